eco-bridge-response
===================

The release 1.3 ECO with the AHB bridge's response kept through a core reset
(Godavari-HMC interface, AHB transfers), run on the development build of
release 1.2 that run eco-core-reset used. The ECO's layout stages ran on 8
threads, ``make eco-final eco-gds eco-views`` in 1,539 s.

The RTL change
--------------

Release 1.3's slave took rst_core_n through a two-flop synchronizer and then
waited three settle edges after the acknowledge, because rst_core_n cleared
the core side's acknowledge, error flag and read data at once. The slave's
WAIT branch reads the error flag without a synchronizer, so a fall in the
setup window of the edge that takes the acknowledge could still split its
state, ahb_hresp and ahb_hreadyout. The settle edges also added three wait
states to every access. The patch (``eco/rtl.patch``) now leaves the error
flag and read data without a reset and loads them only while
``response_held``, a copy of the acknowledge that the reset sets, is low, and
the settle states are gone.

``make eco-ahb-core-reset``, with four refused access kinds and the AHB-Lite
ERROR rule added to the check, and the bench's new wait-state rounds in the
``ahb`` run:

.. code-block:: text

   settle-edge patch:  ahb-core-reset FAIL: 37 of 4488 trials failed, the first: unmapped read,
                       rst_core_n in cycle 4, mix 10: read of 002c: ERROR first cycle followed by
                       hreadyout 0, hresp 0
                       bench: FAIL bench 17 of 18 items passed, ahb: checks 2872, failures 270,
                       the first: register read of 0000, 15 hclk cycles after the previous
                       transfer ended, took 7 wait states, at most 5 allowed
   patch as committed: ahb-core-reset PASS: 4488 trials, 2485 with old values taken,
                       3265 accesses answered ERROR, 15 flops (92 bits) of hmc_ahb free
                       bench: PASS bench 18 of 18 items passed
                       register read alone: 4 to 4 wait states in 126 transfers, at most 5 allowed
                       register write alone: 5 to 5 wait states in 72 transfers, at most 6 allowed
                       capture or bank read alone: 6 to 6 wait states in 72 transfers, at most 7 allowed

A first form of the patch also qualified the core side's accesses by the new
flag. Every register that a write loads then had a new cone, and the run was
stopped after ``eco/apply.tcl``:

.. code-block:: text

   registers changed 288, added 179, cone cells 1601, ties 0
   cells removed 862
   clock leaves added 17

Only the response's load needs the flag, since the flag is already high
whenever the acknowledge is up. The committed patch keeps the acknowledge and
the write enables as they were, and 109 registers change (110 in run
eco-core-reset), among them the 33 response flops, which lose their reset pin
and are made again as sdfxtp.

The run
-------

.. code-block:: text

   registers changed 109, added 179, cone cells 1296, ties 0
   cells removed 563
   clock leaves added 14
   repair: 187 buffers added, 51 cells of the start database sized
   nets routed again 2477, of which 0 with one pin
   repair on global routes: 73 buffers added, 356 cells sized or added, 1005 nets routed again

Detailed routing reached 0 violations, and one antenna round added 51 diodes.
``signoff run signoff/hmc_top_eco.toml -j 10 --record`` on the result (924 s):

.. code-block:: text

   PASS  slack        48 of 48 items passed, 103 s
   PASS  clocks       13 of 13 items passed, 185 s
   PASS  frozen       7 of 7 items passed, 179 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS hmc_top_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO's figures, within the configuration's goals: 1,761 cells added (at
most 3,000), 555 removed (2,000), 195 resized (600), 135 moved (600) and
4,104 nets routed again (6,000). The worst setup path is now a crossing, from
``u_ahb.bridge_address[0]`` into ``u_ctrl.bridge_read_data[23]`` against its
10 ns maximum delay, through the copied read-data cone and the sdfxtp's
0.459 ns setup.

==========================  ==============  ===================
Slack (ns)                  eco-core-reset  eco-bridge-response
==========================  ==============  ===================
setup, func, ss             +0.324          +0.177
setup, func, tt             +3.439          +3.439
setup, func, ff             +4.307          +4.306
setup, shift, ss            +15.086         +15.101
hold, func, ss              +0.531          +0.503
hold, func, tt              +0.215          +0.216
hold, func, ff              +0.103          +0.104
hold, shift, ss             +0.372          +0.331
hold, shift, tt             +0.166          +0.158
hold, shift, ff             +0.067          +0.056
==========================  ==============  ===================

The layout picture (``eco-bridge-response/layout.png``) marks the cells that
the ECO added in magenta, and ``eco-bridge-response/reports.txt`` holds
excerpts of the stage reports and ``make stage-table``. ``make
eco-project-checks`` passed every check (692 s):

================================  ===============  ===================
Check                             eco-core-reset   eco-bridge-response
================================  ===============  ===================
clk_core insertion, ss (3.5 ns)   3.441 ns         3.385 ns
clk_core skew, ss (0.6 ns)        0.551 ns         0.497 ns
worst region skew (0.30 ns)       ACC 0.497 ns     free 0.439 ns
ACC skew                          0.497 ns         0.291 ns
spread of region means (0.20 ns)  0.090 ns         0.117 ns
insertion and skew, tt            1.899, 0.317 ns  1.832, 0.251 ns
insertion and skew, ff            1.251, 0.208 ns  1.198, 0.155 ns
routed utilization                49.45%           49.45%
idle over workload power (15%)    14.01%           13.99%
standard-cell power, idle         3.171 mW         3.164 mW
standard-cell power, workload     22.624 mW        22.618 mW
scan flush                        8 chains, 4,669  8 chains, 4,670
four-state, RTL and netlist       pass             pass
latency, RTL and netlist          8 cycles         8 cycles
AHB core-reset check              1,496 trials     4,488 trials
================================  ===============  ===================

The free region spreads 0.439 ns. Its latest sinks (``u_ctrl.done`` at
3.385 ns) sit on leaves whose balancing delay cell also drives two or three of
the ECO's added leaves: ``clock_delay16168``, ``16170`` and ``16159`` feed
``clk_free_leaf_5``, ``7`` and ``11`` and seven added leaves, whose inputs
arrive at 2.89 to 2.91 ns, against 2.64 to 2.66 ns at leaves that drive alone.
The leaf rule is the one of run eco-core-reset. With it ACC is now within
its share and free is further over it. Why the two runs differ there was not
traced.

Not done here
-------------

- Balancing the added leaves against the old ones, for example by hanging
  them on delay cells of their own (``eco_region_skew`` in
  ``signoff/pending``).
- The release run, which is recorded in release-1.3b.

Weaknesses of the new checks, seen in their development runs:

- The bench's allowance for a transfer within three hclk cycles of another
  (four more wait states) is loose: the settle-edge patch passes every such
  case and reaches the limit exactly. Only the transfers timed alone catch it.
- The repaired RTL gave the same count at all 18 phases, so the upper figures
  of the interface manual (5, 6 and 7 alone) were never reached, and a
  simulation without delays cannot show a synchronizer resolving late.
- Accesses answered ERROR and accesses while the engine is busy have no
  stated wait-state bound and are not timed.
- The core-reset check bounds ERROR from below only, and sees a refused
  write's lack of effect only where the effect would outlast the core reset
  (``scripts/ahb_core_reset.rst``, Limits).
- The interface manual does not say that a trigger is taken only in the TX
  state OPEN (the specification does), and CTRL.TX_OPEN does not give that
  state, which the check's first setup of a busy engine met.
