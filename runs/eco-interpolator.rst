eco-interpolator
================

The first runs of the release 1.3 ECO (Godavari-HMC physical plan, Release 1.3
ECO), which adds the observation interpolator to release 1.2's routed
database. They ran on a build whose release 1.2 stages were copied from run
release-1.2b (a clean checkout of 8799915, 12 threads), so the start database
is the one that ``make`` builds, not one built in the same process. The ECO's
layout stages ran on 8 threads, and the trials of the routing step on 6.

Logic
-----

Synthesis of the patched RTL gave 41,108 cells against 40,252 (+856), and
38,415 without buffers and ties (+736).
``eco/changed_registers.py`` compared the generic netlists of the two RTL
versions:

.. code-block:: text

   4491 registers old and 4642 new, 255 changed, 151 added, 0 removed,
   0 output bits and 0 black-box pins differ

A first comparison reported 417 changed registers, among them 31 bits of
``u_solver.divider_shift`` and the solver's control, whose RTL did not change.
Yosys had regrouped the OR tree of ``acc_sat`` (the lanes' saturation flags)
after the patch renumbered its objects. AND, OR and XOR trees now hash as one
gate over all their operands. The 255 still include registers whose function
did not change but whose cone yosys built differently, most of them in the
control unit's register write decode (``obs_gain``, ``diag_load``,
``pivot_min``, ``align``, ``missed_count``, ``acc_write_data``), which the
new addresses touch. Those cones are copied too.

``eco/cones.py`` then took 2,770 cells from the new netlist into the cones of
the 406 endpoints and 98 connections to nets of release 1.2's netlist that the
database still drives from the same cell. The register read-back mux of the
control unit (``u_ctrl.bridge_read_data``, 875 cells) is the largest cone,
since synthesis maps the whole mux again when eight words join it.

Two faults of the first cone copies were seen in the placed database before
routing:

- With buffers passed through when matching nets of the start netlist, the
  copy took the unbuffered root of the read-back decode, and one nor2b_1
  (``_24624_``) got 169 loads. Buffers now count in the match, so a reused net
  keeps the fanout that synthesis gave it.
- The changed registers' reset pins were connected to a copy of the reset
  bypass mux, which synthesis had mapped as mux2 in the new netlist and as
  o21ai in the old one, so the copy drove 313 reset pins. A changed register
  now keeps its reset net, and the 97 reset pins of added registers take the
  net of the nearest register on the same named reset (``core_rst_n``). The
  scan enable of each added flop is likewise that of the nearest scan flop,
  where the first copy hung all 150 on one buf_12.

Placement and routing
---------------------

Legalization alone placed the new cells at the mean of their connections and
filled the 40 um bins beside the control unit to 100% (x 1,360 to 1,480 um,
y 840 to 920 um). Each cell now goes to the nearest 20 um bin that stays under
a set fill. Global routing of the touched nets then went as follows:

=========  ==================  ========  ==============================
Bin limit  Layer adjustments   Overflow  Detailed routing, passes 0 to 2
=========  ==================  ========  ==============================
70%        0.45/0.35/0.1/0.1   3,612     not run
60%        0.45/0.35/0.1/0.1   5,626     not run
60%        0.2/0.15/0.05/0.05  1,738     not run
60%        none                58        47,783, 37,581, 35,715
45%        0.3/0.25/0.05/0.05  250       29,655, 14,322, 12,957
=========  ==================  ========  ==============================

Overflow is the global router's total after 10 extra iterations of a route of
the nets without wires. The 70% row had the first cone copy, with the reset
and scan enable faults above, and the second row the copy in which buffers
count. The
overflow was round the control unit and the clock hub (x 1,100 to 1,400 um,
y 700 to 1,000 um), mostly met1 and met2 shorts in detailed routing. The
incremental global router (``-start_incremental``, as ``flow/eco.tcl`` uses
it) spent its time in the maze router (``FastRouteCore::mazeRouteMSMD``) and
did not finish any of four attempts of 6 to 10 minutes. A global route of the
nets without wires takes 30 to 60 s and keeps the guides of the others.

The 45% trial stopped in its fourth pass with ``DRT-0206 checkConnectivity
error`` on four buffer nets of release 1.2 (``net13836``, ``net12973``,
``net13059``, ``net13841``). Each had lost a load to the sweep of dead gates
but kept its wire, so a stub was left. The sweep now routes such a net again.

The run with that fix (``make eco-final`` at the committed scripts, 8
threads) routed 4,501 nets globally with 196 overflows and 1,296,937 um of
guides. Its detailed routing went down slowly:

.. code-block:: text

   pass   0      1      2      3     4     5     6    7    8    9    10
   viol   28123  12333  10953  4767  2684  1681  1052 935  615  599  448

Pass 10 took about 8 minutes, and the run was stopped there, so the ECO has
no routed database yet and its timing, clock tree, scan, power and sign-off
were not taken. Of the 448 violations, 347 lie in the 100 um square at x 1,100
to 1,200 um, y 900 to 1,000 um, which holds the TX, CAP and free gates and
their roots (the clock hub), and 362 are on met1. The wire after pass 10 is
3,183,195 um, against 2,342,461 um in a trial of the same flow that changed
only 24 registers, because the bins send the copied cells up to a few hundred
microns from the registers that they join.

What follows from these runs:

- The ECO is too large for an incremental route through the middle of the
  block. 875 of its cells are the read-back mux, which synthesis maps anew.
  An ECO that keeps the old mux and puts one 2:1 stage in front of
  ``bridge_read_data`` for the eight new words, and keeps the write decode of
  the registers whose function did not change, would copy a few hundred cells.
  The cone copy can find it by matching nets of the two netlists by function
  (random simulation over the shared registers, then the sign-off's
  equivalence check) instead of by structure.
- The bins must keep out of the clock hub and the lane band's trunk, where
  the detailed router left three quarters of its last violations.
