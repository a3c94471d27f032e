route-t2: scan, clock trunk and routing of the TAPS = 2 placement
=================================================================

The placed database of ``place-t2`` was carried through ``flow/scan.tcl``,
``flow/cts.tcl``, ``flow/route.tcl`` and ``flow/finish.tcl`` on 8 threads. The
layout routes clean, but the clock trunk misses both of its limits and setup
misses by 0.35 ns after the tree.

Scan
----

The first attempt stopped at once::

    Error: scan.tcl, 43 flops clocked from u_obs_fifo.u_storage_gate.u_cell,
    which is neither a root mux nor a region gate

The observation FIFO's storage sits behind a local gate on clk_obs, which the
scan and clock scripts did not know as a root. Both now take it as part of
clk_obs, so its 400 flops join the clk_obs chain and its output net gets a
tree. The eight chains then stitched in 32 s:

=====  ========  ===========  ======================
Chain  Clock     Flops        Wire (est.)
=====  ========  ===========  ======================
0-5    clk_core  658 to 662   15,141 to 20,321 um
6      clk_obs   414          10,004 um
7      hclk      95           3,096 um
=====  ========  ===========  ======================

No chain end had to be moved off a synchronizer's first stage.

Clock trunk
-----------

The trunk cells stand where the plan puts them: the root mux at (1192.8,
8.2) um on the clk_core pin, a clkbuf_16 at the lane band (516.8 um) beside
the ACC and SOL gates, and one at the hub (924.8 um) beside the TX, CAP and
free gates. ``scripts/clock_report.tcl`` on ``cts.odb`` (parasitics from
placement, ss_100C_1v60, late derate):

.. include:: route-t2/clock_report.txt
   :literal:

The trunk reaches the gates at about 1.9 ns against the planned 1.45 ns, the
region trees are three to four levels of clkbuf_16, and the balancing step
pads every region to the slowest one (about 4.4 ns). Skew is worst in ACC,
whose deepest leaf reaches u_bank3's clk1. The fix needs shallower region
trees (more clusters per level, clkbuf_16 only near the gates) and a spine
without the extra buffer at the lane band. It is the next clock run.

Timing and routing
------------------

=====================================  ===========  ===========  ========
Point                                  WNS (ns)     TNS (ns)     Hold (ns)
=====================================  ===========  ===========  ========
after the tree, before repair          -0.282       -2.081       -0.010
after repair                           -0.353       -0.516       0.188
global route                           -1.105       -            0.111
=====================================  ===========  ===========  ========

The worst endpoints are still ``u_gram.product[25]`` and ``[26]``, the
observation-gain multiply of ``place-t2``. Global routing ended with no
overflow (19.5% of the met1 to met4 resources). Detailed routing converged to
0 violations, with 2,372 mm of signal wire on met1 to met4 and none on met5.
After it, ``check_antennas`` still reports 21 nets, which another round of
repair_antennas and detailed_route must clear. The run took 33 s for scan,
6.6 min for the tree and 44.5 min for routing, partly beside a CI run on the
same machine, and 24 s for the GDS.

Sign-off, timing and layout groups
-----------------------------------

``signoff run signoff/hmc_top.toml --only timing,layout`` on ``route.odb``
(full log lines in ``route-t2/signoff_timing_layout.txt``) ended in SIGNOFF
FAIL with placement, grid, macros, corners, routing, exceptions and sdc
passing. In the ``func`` mode setup and hold are met at all three corners
(setup_slack_ns 0.012 over both modes), with two spine nets unannotated. The
misses, each the next run's work:

- power and ir could not run: Yosys refused the final netlist because the
  spine buffer ``clk_core_spine_hub`` and its output net shared a name.
  ``flow/cts.tcl`` now gives the nets a suffix. The same two nets
  (``clk_core_spine_lane``, ``clk_core_spine_hub``) lack parasitics.
- antenna: the 21 nets that the flow also reports.
- electrical: 577 slew misses at ss, the worst on antenna diodes (2.3 ns), and
  15 capacitance misses, the worst on ``acc_enable``. Diodes need a slew margin
  in the repair, as the closing notes of the sign-off command warn.
- slack, ``shift`` mode only: hold misses up to -1.92 ns (196 endpoints at ss)
  from the FIFO's ``obs_alive`` into its synchronizer and along the chains,
  removal on the core reset synchronizer, and output hold on ahb_hrdata. The
  back end repairs hold in ``func`` only.
- clocks: clock-pin slew up to 309 ps at tt against 150 ps in the lanes'
  leaves, and scan-port register skew in ``shift``.
- constrained: the scan ports have no delay in ``func``, where they must get
  one or be named as held by case analysis.

``--only decks`` (DRC and LVS) was started on the same database and had not
finished when this record was written.

Not checked
-----------

Power, IR drop, DRC, LVS, gate-level simulation of the final netlist and the
chain flush. The routed database predates the gram change that followed
``place-t2``.
