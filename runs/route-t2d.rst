route-t2d: the frozen RTL of f38bbc4 through the tree, stopped at the route stage's placement check
====================================================================================================

This trial took the RTL of f38bbc4 (the AHB reset window and FIFO fill
changes) with the new synthesis, the fixed outline, the direction-weighted
placement wire RC and the scan stage's test-net trees through placement, the
clock tree, the two-corner shift hold repair and the route stage, on 8 threads
(7 for routing), in the working build folder. Its stages were run one by one
and not through ``make``. It found that the route stage's last check fails. The release run, started
from a clean checkout with func_scan.sdc in the flow, gave the same figures
up to the tree.

Synthesis and placement
-----------------------

Synthesis gave 40,228 cells (37,648 without buffers and ties) and 331,895 um^2
of standard cells, 45.93% of the fixed core with the macros. Setup at ss in
``func`` was -0.020 ns after placement (TNS -0.042 ns), against -0.143 ns in
route-t2c.

The scan stage built the test-net trees, with the region gates and root muxes
already at their tree places:

.. code-block:: text

   before  scan_en    277 buffers  worst slew 1.045 ns at u_gate_acc.u_cell/SCE  52 pins over 0.75 ns
   before  test_mode    7 buffers  worst slew 1.854 ns at u_mux_obs.u_cell/S  8 pins over 0.75 ns
   cells added or resized: 24, of which off the test nets: 0
   after   scan_en    281 buffers  worst slew 0.597 ns at u_solver.operand_a\[15\]$_DFF_P_/SCE  0 pins over 0.75 ns
   after   test_mode   10 buffers  worst slew 0.520 ns at place14290/A  0 pins over 0.75 ns

Tree
----

After the tree and its repair, setup was -0.030 ns and hold +0.228 ns at ss.
The shift session, with ss and ff loaded, took shift hold from -0.590 to
+0.453 ns at ss and from -0.268 to +0.110 ns at ff with 32 hold buffers. The
clock report on placement parasitics (ss, 5% late derate):

.. include:: route-t2d/clock_report_cts.txt
   :literal:

Route
-----

Global routing had no overflow. Its parasitics gave -1.485 ns of setup, where
the tree stage's placement estimate gave -0.030 ns, and ``repair_design``
found 4,053 slew violations, resized 3,795 cells and added 325 buffers. The
placement estimate now weights met1 to met4 by the routed shares, but the gap
stays: the global-route estimate is the pessimistic one (record
``correlation``). Detailed routing reached 0 violations, and one antenna round
left no antenna net. The stage then stopped at its last check:

.. code-block:: text

   [INFO DPL-0001] Placed 269107 filler instances.
   [WARNING DPL-0011] Padding check failed (1).
    _58318_
   [ERROR DPL-0033] detailed placement checks failed.

_58318_ is an a222oi_1. Its one-site padding, set for the router, was broken
by a cell placed after the router's legalization. The padding only served the
router, so the route stage and the ECO now drop it before the fill and the
check. The database was not written, so the neighbour was not identified, and
the ECO and sign-off were not run on this trial.
