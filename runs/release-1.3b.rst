release-1.3b
============

One ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` from a clean clone of
1c2e6eb with an empty build folder, in one process with no resume, and then
``signoff run --release`` on both configurations in the same checkout. The
clone sat beside the specification's lock, so that sign-off's ``lock`` check
compared it in every run. It signs off release 1.3 with the AHB bridge's
response kept through a core reset (run eco-bridge-response). The commits
after 1c2e6eb change records, documents and the proofs' harness patch, which
``make signoff`` does not run (``make eco-proofs`` passed on it, 402 s).

.. code-block:: text

   SIGNOFF PASS hmc_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   project checks passed: clock-report clock-report-routed clock-report-tt_025C_1v80
   clock-report-ff_n40C_1v95 utilization scan-flush four-state power-ratio latency
   make signoff-1.2 1505 s
   eco: signoff/hmc_top_eco.except.toml equals this build's list
   SIGNOFF PASS hmc_top_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   ECO project checks passed
   make eco-signoff 1645 s
   make signoff passed: release 1.2 and its ECO, release 1.3
   make signoff rc=0 after 5431 s

``signoff run --release`` on both configurations, in the same checkout:

.. code-block:: text

   SIGNOFF PASS hmc_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hmc_top_eco: 31 passed; not applicable: rebuilt, levels, faults

Release 1.2's build took 2,202 s of stages to the views (route 1,366 s), and
the ECO's stages 1,284 s. Release 1.2's sign-off and project checks ran
beside the ECO's build, and the ECO's sign-off and project checks took
1,645 s. The whole run, ``--release`` included, took 6,336 s.

Every figure equals the development runs. Release 1.2's database gave run
release-1.2b's timing (setup +0.324 ns, hold +0.100 ns), the ECO reproduced
the committed except list, and ``runs/signoff.csv`` came out equal to the
committed file for both configurations. The ECO's figures and project checks
are those of run eco-bridge-response: setup +0.177 ns, hold +0.056 ns, clock
pins at most 134.03 ps at tt, clk_core insertion 3.385 ns and skew 0.497 ns
at ss, with free at 0.439 ns over its 0.30 ns share (``eco_region_skew`` in
``signoff/pending``), idle over workload power 13.99%, latency 8 cycles, scan
flush through 8 chains of 4,670 flops, four-state and the AHB core-reset check
(4,488 trials) passed.
