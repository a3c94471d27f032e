release-1.3
===========

One ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` from a clean clone of
c1ef98b with an empty build folder, in one process with no resume, and then
``signoff run --release`` on both configurations in the same checkout. The
clone sat beside the specification's lock, so that sign-off's ``lock`` check
compared it. The commits after c1ef98b change records and documents only.

.. code-block:: text

   SIGNOFF PASS hmc_top: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   project checks passed: clock-report clock-report-routed clock-report-tt_025C_1v80
   clock-report-ff_n40C_1v95 utilization scan-flush four-state power-ratio latency
   make signoff-1.2 1517 s
   SIGNOFF PASS hmc_top_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   ECO project checks passed
   make eco-signoff 1607 s
   make signoff passed: release 1.2 and its ECO, release 1.3
   make signoff rc=0 after 5536 s

``signoff run --release`` on both configurations, in the same checkout and
beside the lock:

.. code-block:: text

   SIGNOFF PASS hmc_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hmc_top_eco: 31 passed; not applicable: rebuilt, levels, faults

Release 1.2's sign-off inside ``make signoff`` ran before the clone could see
the lock, so its ``lock`` check was not applicable there; the ``--release``
run above includes it. Release 1.2's build took 2,378 s to the views (route
1,408 s), the ECO's stages 1,503 s, release 1.2's sign-off and project checks
1,517 s beside the ECO, and the ECO's sign-off and project checks 1,607 s.

Every figure equals the development runs: release 1.2's database gave run
release-1.2b's timing, the ECO reproduced the committed except list (``make
eco-except`` passed inside ``make eco-signoff``), and ``runs/signoff.csv``
came out equal to the committed file for both configurations. The ECO's
figures and project checks are those of run eco-core-reset: setup +0.324 ns,
hold +0.067 ns, clock pins at most 129.09 ps at tt, clk_core insertion
3.441 ns and skew 0.551 ns at ss, with ACC at 0.497 ns over its 0.30 ns share
(``eco_region_skew`` in ``signoff/pending``), idle over workload power 14.01%,
latency 8 cycles, scan flush through 8 chains of 4,669 flops, four-state and
the AHB core-reset check passed.
