eco-core-reset
==============

The release 1.3 ECO with the AHB slave's core-reset crossing added to the
interpolator (Godavari-HMC interface, AHB transfers), run on a new build of
release 1.2 made on this machine with ``make gds views THREADS=12`` (2,213 s
in all, route 1,306 s). That build gave release-1.2b's figures: setup
+0.324 ns and hold +0.381 ns in func at ss, setup +15.070 ns and hold
+0.102 ns in shift, from ``flow/eco.tcl``. The ECO's layout stages ran on 8
threads.

The RTL change
--------------

Release 1.2's slave cleared its hclk view of rst_core_n at once and read it
as data in the address decode and the REQUEST and WAIT branches. The patch
(``eco/rtl.patch``) takes rst_core_n through a plain two-flop synchronizer
without reset, registers the bridge request from the next state, and adds
three settle states after the acknowledge. ``scripts/ahb_core_reset.py``,
with each flop of the slave free at the first edge after the fall:

.. code-block:: text

   release 1.2's RTL:        ahb-core-reset FAIL: 180 of 1496 trials failed, the first: read,
                             rst_core_n in cycle 0, mix 4: ALIGN read after the reset: done 0, ERROR 0
   patch without settling:   270 of 1496 trials failed (read OKAY with 00000000)
   patch, two settle edges:  22 of 1496 trials failed
   patch as committed:       ahb-core-reset PASS: 1496 trials, 838 with old values taken,
                             524 accesses answered ERROR, 15 flops (92 bits) of hmc_ahb free

The patched RTL synthesizes to 41,141 cells (41,194 with the interpolator
alone). The cone comparison found 110 changed registers (102 before), 178
added and none removed. Among the changed ones are the slave's state, request
and response registers and the two synchronizer stages, which change from
sdfrtp to sdfxtp.

Runs of the ECO
---------------

The fifth run of the flow stopped in the second repair pass:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_ahb.bridge_address\[7\]$_DFFE_PP_/Q' and net 'u_ahb.bridge_address\[7\]' at grid
   (1348950, 941850): found route to 1 pins, expected 3

A master swap from sdfrtp to sdfxtp fails (``ODB-0045 Failed(termSize) to
swap``), since the new cell has no RESET_B, and the flop kept its old master.
``eco/apply.tcl`` now makes such a flop again under its name and place, with
the nets of the pins that both masters have. The net above is the scan net
into the first synchronizer stage, whose old wire still ended at the
destroyed pin, so those nets are now routed again.

The sixth run, with the clock leaf rule below, added 8 clock leaves, and
detailed routing stalled: 27 violations after 30 passes with two sites of
padding, and 41 in a trial with one site beside it. The antenna stage then
stopped on ``[ERROR DPL-0033] detailed placement checks failed`` with 114
overlaps (for example ``eco__58512_ (sky130_fd_sc_hd__a221oi_4) overlaps
TAP_TAPCELL_ROW_320_14814``). The legalization of the new leaves locked every
other cell and gave back the status of the start cells only, so the copied
cells stayed LOCKED, and those that the repair sized next kept their places.
Every legalization now gives back each status that it changed. In the seventh
run detailed routing reached 0 violations after 10 passes and the antenna
stage needed one round (36 diodes).

Sign-off of the seventh run (``signoff run signoff/hmc_top_eco.toml -j 12
--record``, 27 passed):

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 105 s
           fail port_buffers: 5 ports meet logic with no buffer or pad between: ahb_haddr[0],
           ahb_haddr[1], ahb_hsize[0], ahb_hsize[1], ahb_hsize[2]
   FAIL  clocks       11 of 13 items passed, 176 s
           fail slew/func/tt_025C_1v80: 183.07 ps (at most 150),
           u_ctrl.obs_fir[26]$_DFFE_PN0P_/CLK; 15 of 4669 pins over
   FAIL  frozen       6 of 7 items passed, 186 s
           fail clock_tree: 9 changes: clk_acc_leaf_eco_8 (added), clk_free_leaf_eco_0 (added), ...

- The new address decode took the AHB ports' nets, ahead of their input
  buffers. A port reference now takes the output of the port's buffer.
- The clock leaf rule: in run eco-interpolator-c, added flops joined leaves of
  up to 24 sinks in every region, and the free branch's leaves, which the tree
  stage built with 15, reached 151.73 ps. An added flop now joins a leaf only
  while it has fewer sinks than the largest leaf of its region (free 15, ACC
  and SOL 24, TX 19, CAP 11). The seventh run's 8 new free leaves each took
  flops up to 200 um from their first one (15 sinks over 180 by 150 um for
  ``clk_free_leaf_eco_0``), and the leaf of ``u_ctrl.obs_fir[26]`` reached
  183.07 ps. A new leaf now takes flops within 60 um of its first and then
  moves to their centre: 13 free leaves and one ACC leaf, each within about
  70 by 60 um.
- ``make eco-except`` lists the added leaves too.

The seventh run's project checks all passed, with clk_core skew 0.513 ns at
ss: the free region's spread was 0.456 ns, its latest sink
``u_ctrl.obs_fir[26]`` behind the slow leaf, and ACC's 0.392 ns, against the
specification's 0.30 ns share inside a region.

The eighth run
--------------

The eighth run took 1,406 s to the views (``eco/apply.tcl`` 525 s, antenna
189 s, func round 433 s, shift round 188 s). Detailed routing reached 0
violations after 14 passes, and one antenna round added 44 diodes.

.. code-block:: text

   registers changed 110, added 178, cone cells 1277, ties 0
   cells removed 502
   clock leaves added 14
   repair: 180 buffers added, 49 cells of the start database sized
   nets routed again 2418, of which 0 with one pin
   repair on global routes: 62 buffers added, 336 cells sized or added, 948 nets routed again

``flow/eco.tcl`` reported setup +0.324 ns and hold +0.376 ns in func at ss
after its round, and hold +0.067 ns at ff in shift after the shift round.
``signoff run signoff/hmc_top_eco.toml -j 12 --record`` on it, a run on the
development build (run release-1.3 then signed the same database off as a
release):

.. code-block:: text

   PASS  clocks       13 of 13 items passed, 207 s
           (slew/func/tt_025C_1v80: 129.09 ps (at most 150), u_gram.fir_product[25]$_DFF_P_/CLK)
   PASS  frozen       7 of 7 items passed
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS hmc_top_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO's figures, within the configuration's goals: 1,724 cells added (at
most 3,000), 495 removed (2,000), 156 resized (600), 120 moved (600) and
3,910 nets routed again (6,000). Sign-off's slack per mode and corner:

==========================  ============  ==================  ==============
Slack (ns)                  release-1.2b  eco-interpolator-c  eco-core-reset
==========================  ============  ==================  ==============
setup, func, ss             +0.324        +0.324              +0.324
setup, func, tt             +3.436        +3.440              +3.439
setup, func, ff             +4.305        +4.307              +4.307
setup, shift, ss            +15.070       +15.097             +15.086
hold, func, ss              +0.381        +0.385              +0.531
hold, func, tt              +0.179        +0.181              +0.215
hold, func, ff              +0.102        +0.103              +0.103
hold, shift, ss             +0.400        +0.355              +0.372
hold, shift, tt             +0.182        +0.149              +0.166
hold, shift, ff             +0.100        +0.045              +0.067
==========================  ============  ==================  ==============

The layout picture (``eco-core-reset/layout.png``) marks the cells that the
ECO added in magenta, and ``eco-core-reset/reports.txt`` holds excerpts of the
stage reports and ``make stage-table``. ``make eco-project-checks`` passed
every check:

================================  ===============  ==================  ===============
Check                             release-1.2b     eco-interpolator-c  eco-core-reset
================================  ===============  ==================  ===============
clk_core insertion, ss (3.5 ns)   3.225 ns         3.243 ns            3.441 ns
clk_core skew, ss (0.6 ns)        0.334 ns         0.348 ns            0.551 ns
worst region skew (0.30 ns)       ACC 0.276 ns     ACC 0.292 ns        ACC 0.497 ns
spread of region means (0.20 ns)  0.066 ns         0.083 ns            0.090 ns
insertion and skew, tt            1.778, 0.192 ns  1.793, 0.208 ns     1.899, 0.317 ns
insertion and skew, ff            1.166, 0.121 ns  1.184, 0.139 ns     1.251, 0.208 ns
routed utilization                49.10%           49.44%              49.45%
idle over workload power (15%)    11.71%           13.29%              14.01%
standard-cell power, idle         2.580 mW         2.980 mW            3.171 mW
standard-cell power, workload     22.034 mW        22.434 mW           22.624 mW
scan flush                        8 chains, 4,491  8 chains, 4,669     8 chains, 4,669
four-state, RTL and netlist       pass             netlist only        pass
latency, RTL and netlist          8 cycles         8 cycles            8 cycles
AHB core-reset check              fails            not run             pass
================================  ===============  ==================  ===============

The skew stays within the specification's 0.6 ns, but two regions spread
beyond their 0.30 ns share of it: ACC 0.497 ns, whose latest sink
``u_gram.product_high[20]`` is on ``clk_acc_leaf_61``, which took one added
flop up to 200 um away beside its 23 sinks, and free 0.345 ns, on the branches
that feed the new leaves. ACC's leaves 45, 52 and 59 grew from 6, 2 and 3 sinks
to 24. The idle power rises by 0.19 mW over the interpolator alone, on the
free branch's 14 new leaves, and the ratio stays under 15%.

A ninth run took added flops into existing leaves only within 60 um, as the
new leaves, to keep the old leaves short. It added 22 leaves (9 in ACC), met
sign-off's clock-pin slew, and failed the clock report: insertion 3.778 ns and
skew 0.886 ns at ss, ACC 0.831 ns, with ``u_gram.product_high[7]`` latest. A
new leaf hangs on the branch net of the nearest leaf, and nine of them on ACC's
branches delayed every leaf of those branches. The flow went back to the
eighth run's rule, and a tenth run of it rebuilt the eighth run's database:
the same except list, and reports of ``eco/apply.tcl``, the antenna stage and
both timing rounds equal byte for byte.

Not done here
-------------

- Balancing the added leaves against the old ones (a leaf of the ECO is a
  clkbuf_16 on an existing branch with whatever load it gathers), which the
  region shares would need.
