release-1.0: make signoff from a clean checkout, release bars
=============================================================

Run release-1.0 is the one ``make signoff`` of release 1.0. A clean clone of
705482c was taken through synthesis, floorplan, placement, scan, the clock
trunk and the shift hold session on 8 threads. Faults of the flow then stopped
it four times. Each time the fault was fixed and committed, the clone moved to
the new commit, and ``make`` resumed at the first stage whose inputs had
changed, by their content stamps, on 12 threads from routing on:

- The trial ``route-t2d`` stopped at the route stage's last placement check
  (DPL-0033 on the padding of an a222oi_1), so the release run's first route
  was stopped by hand and the route stage ran again at ebc8d7b.
- The ECO's detailed route stopped on ``u_ctrl.align[3]/RESET_B``, a pin that
  found no access point (DRT-1231), at ebc8d7b with 14 nets changed, at
  db1f3eb with 3 and at f7cb9a3 with none, so the fault was in the routed
  database and not in the changes. At 6f7e243 the ECO clears the wires of the
  nets whose pins the router names and routes again. One net (net13956, 12
  pins) was cleared, and the route converged to 0 violations.

The clone was taken at 06:03 and ``make signoff`` ended at 09:37, 3 hours 34
minutes with the stops. Synthesis to the tree and the route stage ran once each on their final
content. The database is that of 6f7e243. Two commits followed the run: the
sign-off configuration lists the registers that failed clocks, and the RTL
rewrites one assignment for the four-state check's simulator (2035590).
``signoff run --only rtl`` on this database against that RTL passed (7 of 7
items, 326 s), so the database stands for the release RTL.

Stages
------

=====================  ===============================================  ==========
Stage                  Result                                           Time
=====================  ===============================================  ==========
synthesis              40,228 cells, 331,895 um^2, 45.93% starting      63 s
global placement       -                                                758 s
placement              setup -0.020 ns, TNS -0.042 ns (ss, func)        43 s
scan                   8 chains, 4,491 flops, test-net trees            43 s
tree                   setup -0.030 ns, hold +0.228 ns after repair     302 s
shift hold             -0.590 to +0.453 ns at ss, +0.110 ns at ff       35 s
route                  0 violations, 0 antenna nets, 0 overflow         3,020 s
ECO func, shift        nothing to repair, one net routed again          about 7 min
views and GDS          func 650 and shift 620 SDC lines matched         about 4 min
sign-off (-j 12)       SIGNOFF FAIL, 27 passed, clocks failed           about 42 min
=====================  ===============================================  ==========

The scan stage's test-net trees (``test_nets.rpt``):

.. include:: release-1.0/test_nets.txt
   :literal:

The trees built by ``flow/cts.tcl``:

.. include:: release-1.0/trees.txt
   :literal:

Global routing had no overflow:

.. include:: release-1.0/congestion.txt
   :literal:

Its parasitics gave -1.485 ns of setup against -0.030 ns after the tree, and
``repair_design`` resized 3,795 cells and added 325 buffers for 4,053 slew
violations counted against its 30% margin (record ``correlation``).
``repair_timing`` then met setup. Detailed routing reached 0 violations and one
antenna round left no antenna net. The ECO's ``func`` round found setup at
+0.818 ns and hold at +0.340 ns at ss on the extracted routes and changed
nothing. Its report of the test nets on the extracted wires:

.. code-block:: text

   scan_en   worst slew 0.626 ns at u_solver.operand_a\[15\]$_DFF_P_/SCE, 0 pins over 0.75 ns
   test_mode worst slew 0.584 ns at ANTENNA_2751/DIODE, 0 pins over 0.75 ns

The ``shift`` round, with ss and ff loaded, found shift hold at +0.188 ns (ss)
and +0.066 ns (ff) and changed nothing.

Clock trunk, routed
-------------------

``scripts/clock_report.tcl`` on ``final.odb``, extracted, ss, late derate:

.. include:: release-1.0/clock_report.txt
   :literal:

Insertion delay fell from 3.342 to 3.142 ns and skew from 0.470 to 0.336 ns
against route-t2c. ACC is now inside its 0.30 ns share (0.271 ns), and TX is
over it at 0.329 ns. The limit holds.

Sign-off
--------

The sign-off's own lines are in ``release-1.0/signoff.txt``. It passed 27
checks and failed one:

.. code-block:: text

   FAIL  clocks       13 of 16 items passed, 442 s
           fail port_skew/func/ss_100C_1v60/clk_obs: 1.0892 ns (at most 0.5), u_reset_obs.stage1$_DFF_PN0_/CLK at 1.703, mean 2.792; 1 of 402 port registers over
           fail port_skew/func/tt_025C_1v80/clk_obs: 0.59778 ns (at most 0.5), u_reset_obs.stage1$_DFF_PN0_/CLK at 0.9277, mean 1.525; 1 of 402 port registers over
           fail port_skew/shift/ss_100C_1v60/scan_clk: 1.2385 ns (at most 1.2), u_obs_fifo.storage[15][22]$_DFFE_PP_/CLK at 4.625, mean 3.387; 410 of 2005 port registers over
   SIGNOFF FAIL hmc_top (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

The clk_obs miss came with the scan ports' new budgets: scan_in[6] now counts
against clk_obs, so the first flop of chain 6, the clk_obs reset synchronizer
on the ungated root, became a port register about 1.1 ns ahead of the FIFO
storage that sets the mean. The shift miss is the FIFO's write side behind its
own gate, 1.24 ns after the shift mean where route-t2c had it just inside.
Both groups are listed under ``[[timing.offset]]`` with their reasons, and
``signoff run --only clocks`` on this database passed (13 of 13 items).

``signoff run --release`` ran beside it on the same database (``-j 4``, 2,539
s) and gave ``SIGNOFF FAIL hmc_top (not signed off): 28 passed; failed:
clocks``.

Worst slack per mode and corner, with the 5% derates (sign-off ``slack``):

=====  ======  ==========  ==========  ==================================================
Mode   Corner  Setup (ns)  Hold (ns)   Worst setup path
=====  ======  ==========  ==========  ==================================================
func   ss      +0.818      +0.340      u_gram.observation[1] to u_gram.product_low[20]
func   tt      +3.491      +0.159      u_bank1 dout1[31] to u_ctrl.bank_word[63]
func   ff      +4.356      +0.092      u_bank1 dout1[31] to u_ctrl.bank_word[63]
shift  ss      +14.794     +0.325      u_bank1 dout1[31] to u_ctrl.bank_word[63]
shift  tt      +16.882     +0.195      u_bank1 dout1[31] to u_ctrl.bank_word[63]
shift  ff      +17.726     +0.113      u_bank1 dout1[31] to u_ctrl.bank_word[63]
=====  ======  ==========  ==========  ==================================================

Other figures: power 72.06 mW (42.09 mW the SRAMs at 6 mW each, 4.71 mW the
clock), static IR drop 3.7 mV (0.21%), 0 DRC and 0 router violations,
2,349,621 um of signal wire, 50.5% utilization as sign-off counts it, coverage
99.2% of lines and 98.3% of branches, mutants 28 of 30 and 19 of 20.

Project checks
--------------

=====================  ===========================================================
Check                  Result in the run
=====================  ===========================================================
clock reports          ss 3.142 and 0.336 ns, tt 1.718 and 0.172, ff 1.139 and 0.116
utilization            45.93% starting, 49.53% routed
scan flush             8 chains, 4,491 flops, 1,364 shifts
four-state             could not run: Icarus rejected ``hmc_ahb.sv:130``
power ratio            12.02% (2.783 of 23.147 mW), limit 15%
latency                RTL 8 cycles on every sample; netlist 8 to 8
=====================  ===========================================================

The four-state check's failure was a compile error, ``This assignment
requires an explicit cast``, on the conditional that picks the AHB slave's next
state. 2035590 writes it as an if/else. The check also sampled ahb_hreadyout
and ahb_hresp from the first hclk edge in reset, while the interface manual
gives them their reset values from the second. With both changes the check
passes on the RTL and on this run's netlist (2,660 output samples).

Sign-off with the offset entries
--------------------------------

A full ``signoff run`` of this database with the configuration of 8a94cd5 was
started from the working tree with ``-j 6`` while the release bars ran. Its
own lines are in ``release-1.0/signoff_offsets.txt``:

.. code-block:: text

   PASS  clocks       13 of 13 items passed, 745 s
   PASS  drc          3 of 3 items passed, 2444 s
   SIGNOFF PASS hmc_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its checks that read the RTL (bench, coverage, mutants, rtl, gatesim) read
f38bbc4, since the rewrite of 2035590 came during the run. The ``rtl`` check of
2035590 against this database passed on its own.

What was not run
----------------

No ``make signoff`` from a clean checkout has run on the final configuration
and RTL, so the block is not signed off by the project's definition.

