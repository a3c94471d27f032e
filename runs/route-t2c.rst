route-t2c: first full pass, RTL freeze to sign-off
==================================================

The frozen RTL (read gate of the control unit) was taken from synthesis to GDS
and the hand-off views by ``make signoff`` on 8 threads, and the full sign-off
ran on the result with ``-j 12 --record``. The stages were run as
``make place``, ``make cts``, ``make route`` and ``make signoff``, each picking
up the stages before it by their content stamps, on one build folder that
started empty at synthesis.

Placement and tree
------------------

Synthesis gave 40,124 cells (37,549 without buffers and ties, 333,168 um^2),
and the floorplan a core of 2,377.3 x 1,784.3 um at 45.96% starting
utilization. The placed design had -0.143 ns of setup at ss (TNS -0.554 ns).

The clock script (``flow/cts.tcl``) built the trunk and the region trees of
``trunk-t2b`` with a lean free branch and a tree for the read gate:

.. include:: route-t2c/trees.txt
   :literal:

Before timing repair setup was -0.472 ns and hold -0.070 ns, after it -0.082
and +0.121 ns. The shift session took hold from -0.399 to +0.120 ns.

Routing and ECO
---------------

Global routing had no overflow (19.9% of met1 to met4, at most 27.6% on
met1). Its first parasitics showed 3,839 slew violations and -6.59 ns of setup.
``repair_design`` resized 3,592 cells and added 329 buffers, and
``repair_timing`` took setup from -0.898 to +0.002 ns. Detailed routing
converged to 0 violations with the a222oi_1 cells padded, and one antenna
round left no antenna net. Routing took 67 minutes.

The ECO stage extracted the routed database in a session of its own. In
``func`` at ss it found setup at +0.473 ns and hold at +0.326 ns and changed
nothing. In ``shift`` at ss it took hold from -0.358 to +0.054 ns with 8 hold
buffers and 123 nets routed again, to 0 violations.

Clock trunk, routed
-------------------

``scripts/clock_report.tcl`` on ``final.odb``, extracted, ss, late derate:

.. include:: route-t2c/clock_report.txt
   :literal:

Sign-off
--------

The sign-off's own lines are in ``route-t2c/signoff.txt``. The misses:

- electrical: 71 pins over the 0.75 ns slew limit at ss in both modes, the
  worst the SCE pins of the region gates at 1.20 ns. They sit on scan_en, which
  is constant in both modes, so no repair in the flow touched it.
- slack, ``shift`` only: hold -0.036 ns at tt and -0.060 ns at ff, output hold
  on ahb_hrdata -0.010 and -0.032 ns. The ECO repaired shift hold at ss only.
- constrained: the scan ports had no delay in ``func``.
- rtl: the final netlist against the RTL differs in 264 registers' next state,
  most in the solver, with 208 RTL registers and 45 netlist registers left
  without a partner. The netlist's registers are named after the nets they
  drive at the top (delta_index for the solver's event count, solver_rd_addr),
  so the correspondence fails. Equivalence with the synthesized netlist passes,
  and all twelve bench runs pass on both netlists in gatesim.

Passed: lock, design, bench, coverage, mutants, gatesim (24 runs on the
synthesized and final netlists), size, structure, crossings, equiv, placement,
macros, grid, routing (0 router violations, 2,426,819 um of signal wire),
antenna, power, ir, drc (2,725 s), lvs (1,588 s), corners, parasitics, clocks
(clock-pin slew at most 131 ps at tt), sdc, exceptions and goals. The verdict
was SIGNOFF FAIL, since the pending list did not hold the four misses yet. The
run wrote ``runs/signoff.csv``.

======================  =========================================
Figure                  Value
======================  =========================================
power_mw                72.46 (42.09 of it the SRAMs at 6 mW each)
clock_power_mw          4.73
ir_drop_pct             0.21 (3.9 mV)
setup_slack_ns          +0.047 over both modes and all corners
hold_slack_ns           -0.060 (shift, ff)
======================  =========================================

The sign-off's own clock_latency_ns (4.26) and clock_skew_ns (1.45) are taken
over every clock, mode and corner, not over clk_core at ss as the trunk's
limits are, so they are recorded and not held to 3.5 and 0.6 ns.

The stages took 2 h 51 min on 8 threads: 15 min for global placement, 7 min
for the tree, 67 min for routing, 20 min for the ECO, 6 min for the views and
46 min for the sign-off at ``-j 12`` (drc alone 45 min), and 6 min for the project checks.

Project checks
--------------

=======================================  ==========================  ======
Check                                    Result                      Limit
=======================================  ==========================  ======
clk_core insertion, routed               3.342 ns                    3.5
clk_core skew, routed                    0.470 ns                    0.6
Idle over sustained standard-cell power  2.740 / 23.227 mW, 11.80%   15%
Scan flush                               8 chains, 4,493 flops pass
Four-state, RTL and final netlist        no unknown output
Utilization, routed                      49.69% (starting 45.96%)    46%
=======================================  ==========================  ======

ECO and constraints after the sign-off
--------------------------------------

Three misses were answered after the run, and tried on copies of
``final.odb`` with ``signoff run --only timing,routing,antenna``:

- ``constraints/func_scan.sdc`` gives the scan ports the transmit ports' budgets
  in ``func``, and two ``[[timing.port]]`` entries hold them. constrained and sdc
  then pass.
- The ECO's func round repairs the slew of the test nets with the case analysis
  off, on placement parasitics: ``repair_design`` on the incremental global
  routes had stopped with RSZ-0074. It resized 25 cells and added 13 buffers.
- The shift round repairs hold at ff with the min extraction rules. Shift hold
  went from -0.056 ns to +0.014 ns at ff, and slack then passed all 48 items,
  with setup at +0.047 ns and hold at +0.014 ns over both modes and all corners.

Electrical still failed there, on 11 pins at ss (worst 1.047 ns against
0.75 ns): a dlygate4sd3_1 hold buffer that the ff session placed drives five
loads, and that session cannot see its slew at ss. A second try without delay
cells in the shift round was worse (32 pins, 1.611 ns, one buffer over its
capacitance) and was dropped. The next run repairs shift hold with both corners
loaded. The trials started from ``final.odb``, while the flow now starts the func
round from ``route.odb``, and the full sign-off has not been run on their result.
