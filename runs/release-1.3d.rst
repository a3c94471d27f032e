release-1.3d: releases 1.2 and 1.3 signed off with balanced ECO clock leaves
==============================================================================

A clean clone with an empty build folder, beside the specification's lock, so
that sign-off's ``lock`` check compared it in every run. The clone was made
at 370fe64, and ``make gds views THREADS=8`` built release 1.2 there
(7,140 s). The clone was then moved to 5f6e5a5, which changes only the ECO's
clock step, the ECO except list, the pending list and documents, and
``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` ran in it with a clean
``git status``. Every stage of release 1.2 was taken as up to date, since no
input's content had changed, and the run started at the ECO's patch.
So this is not one ``make signoff`` from an empty build folder: release 1.2's
stages ran in an earlier ``make`` in the same folder, while the ECO's fix was
tried in run eco-leaf-balance.
Release 1.2's build reproduced run release-1.3c's: the views' netlist, LEF,
Liberty and SDC files had the same SHA-256 sums, and the SPEF files differed
only in their date lines.

``signoff run --release`` ran on both configurations in the same checkout,
release 1.2's at ``-j 4`` beside the ECO's sign-off, and release 1.3's at
``-j 6`` from the moment that the ECO's views and except list were done.

.. code-block:: text

   SIGNOFF PASS hmc_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   project checks passed: clock-report clock-report-routed clock-report-tt_025C_1v80
   clock-report-ff_n40C_1v95 utilization scan-flush four-state power-ratio latency
   make signoff-1.2 3592 s
   eco: signoff/hmc_top_eco.except.toml equals this build's list
   SIGNOFF PASS hmc_top_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   idle over workload 14.44%, limit 15%
   ECO project checks passed
   make eco-signoff 4470 s
   make signoff passed: release 1.2 and its ECO, release 1.3

``signoff run --release``:

.. code-block:: text

   SIGNOFF PASS hmc_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hmc_top_eco: 31 passed; not applicable: rebuilt, levels, faults

Release 1.2
-----------

Every figure equals run release-1.3c's: setup +0.343 ns at ss, hold +0.096 ns
(ff, shift), clk_core insertion 3.205 ns and skew 0.325 ns at ss, idle over
sustained transmit 11.77% (2.596 of 22.055 mW), and the scan flush through 8
chains of 4,491 flops. ``runs/signoff.csv`` came out unchanged for
``hmc_top``. The stages took longer than in release-1.3c on 8 threads beside
other runs (route 4,000 s against 3,457 s).

Release 1.3
-----------

The ECO's clock step gave the figures of run eco-leaf-balance: 15 added
leaves on one added branch buffer, 21 delay cells in two passes, and the
added leaves' means at 2.961 to 3.048 ns against 3.021 to 3.053 ns for the
old free leaves, on placement estimates. The except list of 5f6e5a5, made
from that run's build, equalled this build's.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 504 s
   PASS  antenna      1 of 1 items passed, 285 s
   PASS  clocks       13 of 13 items passed, 571 s
   PASS  drc          4 of 4 items passed, 3010 s
   free        557      0     2.953     3.056     3.131     0.178
   overall    4172      -     2.886         -     3.241     0.355
   clock report: insertion and skew within 3.50 and 0.60 ns

The worst hold is +0.041 ns at ff in the shift mode, where it was +0.074 ns
in run release-1.3c: u_ahb.bridge_write_data[9] to the added register
u_ctrl.obs_fir[69], whose leaf (clk_free_leaf_eco_12) now takes the region's
latency. The sign-off lines are in ``release-1.3d/signoff-eco.txt``, the
routed clock report in ``release-1.3d/clock_report.txt`` and the layout of
release 1.3 in ``release-1.3d/layout.png``.

====================================  ======================  ======================
Figure                                release-1.3c            release-1.3d
====================================  ======================  ======================
setup at ss, func                     +0.334 ns               +0.342 ns
hold, worst over corners and modes    +0.074 ns (ff, shift)   +0.041 ns (ff, shift)
hold at ff, func                      +0.098 ns               +0.098 ns
clock-pin slew at tt                  141.6 ps                138.2 ps
clk_core insertion and skew at ss     3.567 and 0.679 ns      3.241 and 0.355 ns
free region spread at ss              0.619 ns                0.178 ns
idle over sustained transmit          14.10%                  14.44%
cells added, removed, resized, moved  1,767, 555, 196, 144    1,788, 555, 195, 143
antenna diodes added by the ECO       52                      58
====================================  ======================  ======================

The ECO's stages took 3,870 s (apply 1,477 s, antenna 995 s) and its views
232 s. Release 1.2's sign-off and project checks took 3,592 s beside the
ECO's build, and the ECO's sign-off and project checks 4,470 s, beside release 1.3's release
bars. ``make signoff`` ran from 05:34 to 08:19.
``runs/signoff.csv`` took the ECO's new figures (setup, hold, cell area,
power and wire length).
