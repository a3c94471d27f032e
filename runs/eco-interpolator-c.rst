eco-interpolator-c
==================

The third series of runs of the release 1.3 ECO (Godavari-HMC physical plan,
Release 1.3 ECO), after run eco-interpolator-b. It worked on the build of that
run, whose release 1.2 stages were copied from run release-1.2b, with the RTL
patch that registers the joined product before the interpolator's sum. The
ECO's layout stages ran on 8 threads.

Placement of the copied cells
-----------------------------

In run eco-interpolator-b the setup slack at global route was -4.349 ns. The
worst paths of that trial, read with the place of every cell on them, show
why. The path from ``u_gram.slot[4]`` to ``u_gram.gain[9]`` runs from x = 963
to 1,050 um, east to 1,506 um, back west to 950 um and east again to the
gain register at 1,487 um, and a chain of 21 clkbuf_1 repeaters from
``repair_design`` carries one of its legs. The interpolator's sum zigzags the
same way between x = 944 and 1,410 um. Each new cell was put at the mean place
of the cells that it connects to and then moved to the nearest 20 um bin under
45% full. A cell between two far groups lands halfway, and the bins scatter
cells that share one mean, so a chain of gates crosses the same distance
several times.

The trials below stopped after global routing (``eco/apply.tcl`` cut before
detailed routing, with the worst paths and the place of each cell on them
printed):

======================================  ========  ========  =======  =======  =====
New cells placed by                     WNS (ns)  TNS (ns)  buffers  resized  nets
======================================  ========  ========  =======  =======  =====
means, 8 passes, bins (committed)       -4.349    -70.3     1,378    1,208    3,843
means, 100 passes, bins                 -6.041    -127.3    1,407    1,236    3,926
incremental global placement            -3.704    -129.7    869      705      3,283
global placement, density 0.6, pad 1    -0.051    -0.051    190      287      2,398
global placement, density 0.75, pad 1   +0.030    0.000     175      296      2,381
global placement, density 0.5, pad 1    -0.195    -0.371    176      258      2,372
global placement, density 0.5, pad 2    +0.117    0.000     183      235      2,357
same, legalized with a free site        +0.269    0.000     186      235      2,359
======================================  ========  ========  =======  =======  =====

Buffers and resized cells are those of ``repair_design`` after placement, and
nets are those routed again. Setup is at ss in func, on global-route
parasitics.

A mean over 100 passes pulls the cells of a cone into one point, and the bins
then scatter them further. ``global_placement -incremental`` sets its target
density to the movable area over the free area (0.0198 here), counts the
locked cells in its bins, and so pushed the coefficient words to the sparse
area west of x = 800 um. A plain ``global_placement`` with every other cell
locked keeps them where they belong. No cell of the start database moved,
except the ones that the repair resized (40 of 74 in the trial at 0.6, all of
them resized).

The first full run at density 0.6 and one site of padding routed slowly: 7,987
violations after the first pass of detailed routing and still 84 after the
eleventh, nearly all of them met1 shorts and spacing in one 100 um square
beside the control unit (x 1,300 to 1,400, y 825 to 925 um). There the
coefficient words, their write muxes and the tap select's a222oi gates put up
to 34 new cells into one 25 um square beside 32 old ones. That run was
stopped, and ``eco/apply.tcl`` now places at density 0.5 with two sites of
padding on each side, where no 25 um square gets more than 22 new cells.

Detailed routing
----------------

At density 0.5 with two sites of padding, detailed routing went from 7,507
violations after the first pass to 97 after the fifth, but then slowed and
stayed at 31 from the 16th pass on, at about two minutes a pass (``[INFO
DRT-0199] Number of violations = 31.`` three times running). The last report
showed met1 shorts and spacing spread over the lane and control areas, most
of them between old nets and new cells or the tap-update flops beside them
(for example ``net:_25152_ inst:u_tap_update.acc[183]``). That run was
stopped.

The next run stopped detailed routing after 8 passes (59 violations), took
the 37 signal nets named in them, destroyed their wires and routed again.
The router started over at 472 violations and was at 101 after five more
passes, so rerouting the nets does not clear these spots. Read with the
netlist, they are pin access faults: a new gate (``eco__61654_``) abuts the
flop ``u_tap_update.acc[183]`` in the same row and its three inputs cannot
leave it without crossing the flop's met1, and an old net with 19 loads
(``net10162``) gained a repair buffer in the densest part of the lane band.
Both the new cells and the cells that the repair sizes are now legalized with
a free site on either side, and detailed routing stops after 30 passes.

With the padded legalization, detailed routing reached no violations after
its eighth pass (7,116 after the first, 64 after the sixth), and
``eco/apply.tcl`` took 878 s in all, against about 2,000 s in run
eco-interpolator-b. The antenna stage needed one round: 15 nets over the
ratio took 34 diodes, and it took 372 s, against three rounds and 2,685 s.

Electrical repair
-----------------

The first run through the timing rounds (``make eco-final``) met timing:
``flow/eco.tcl`` reported setup +0.211 ns and hold +0.387 ns in func before
its round, and +0.191 ns after it, with hold +0.022 ns at ff in shift after
the shift round. Its slew report, on the extracted routes against sign-off's
0.75 ns, did not pass:

.. code-block:: text

   eco__58845_/Y                           0.75    1.38   -0.63 (VIOLATED)
   eco_repeater_2/A                        0.75    1.38   -0.63 (VIOLATED)
   eco__58891_/Y                           0.75    1.33   -0.58 (VIOLATED)
   eco__58864_/Y                           0.75    1.31   -0.56 (VIOLATED)
   eco__58878_/Y                           0.75    1.28   -0.53 (VIOLATED)

These drivers are the tap select's a222oi_1 gates, which have no larger
size, each driving one load within 20 um that the repair had sized up. Before
the round they were at 0.75 to 0.76 ns, and the round's buf_16 repeater,
whose input is larger still, took them to 1.3 ns and more. The repair had
seen them below its margin on placement estimates, which miss the routes'
detours (the and3_1 ``eco__58893_`` read 1.01 ns at global route and 1.07 ns
extracted).

``eco/apply.tcl`` now runs ``repair_design`` a second time on global-route
parasitics, between incremental global routes. With the same 10% margin it
repaired 64 violations (11 buffers, 48 cells sized), and the second run's
timing rounds still ended with three pins over the limit, at up to 1.47 ns:
an old driver (``_60725_``) whose load the first pass had sized, on a net
that the second pass held because no new cell was on it, and two new drivers
whose loads the round itself sized up. The second pass now frees every net
with a pin on a cell that the first pass sized or added, and keeps a margin
of 30%. At global route it repaired 382 violations (70 buffers, 304 cells
sized) with setup at +1.038 ns (ss, func). In the third run the pins that
entered the timing rounds over their 0.675 ns target were the scan-enable
driver ``place14105`` (0.94 ns, sized up by the round) and four old drivers
at 0.77 to 0.85 ns, where the second pass had sized the loads. That run's
detailed route inside the func round stayed at 26 violations for several
passes, and it was stopped for the fault below.

Sign-off of the first run
-------------------------

``signoff run signoff/hmc_top_eco.toml`` on a copy of the first run's final
database, with an except list made from it, passed lock, design, size,
structure, bench, equiv, coverage, crossings, antenna, grid and placement,
and failed two checks:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 271 s
           fail listed: 1473 frozen.except names that match no change: ANTENNA_2889, ...
   FAIL  routing      5 of 6 items passed, 410 s
           fail opens: 5 of 49737 signal nets open: clknet_3_6__leaf_ahb_clk
           (u_ahb.bridge_write_data[6]$_DFFE_PP_/CLK on li1 at 1483.310 918.060 um does not
           reach clkbuf_3_6__f_ahb_clk/X), ...

The frozen table counts removed and moved cells under placement and added
sinks under the clock tree, and leaves antenna diodes out. ``eco/except_list.py``
now lists only those. On that run it gives 178 clock sinks added, 480 cells
removed and 85 moved, and ``signoff run --only frozen`` then named only 16
moved diodes, which are now left out too. The open clock nets belong to flops
that the repair sized up (``u_ahb.bridge_write_data[6]`` from sdfxtp_1 to
sdfxtp_2), which legalization then moved, while only their signal nets were
routed again. The repair now routes the clock nets of the cells that it sizes
as well.

The run of the committed flow
-----------------------------

The fourth run (``make eco-final eco-gds eco-views`` at 5af7a2a, on the
release 1.2 stages of run release-1.2b) took 42 minutes: ``eco/apply.tcl``
1,162 s, the antenna stage 296 s (one round, 30 diodes), the func round
379 s and the shift round 381 s. The report of ``eco/apply.tcl``:

.. code-block:: text

   registers changed 102, added 178, cone cells 1234, ties 0
   cells removed 490
   repair: 186 buffers added, 52 cells of the start database sized
   nets routed again 2364, of which 0 with one pin
   repair on global routes: 71 buffers added, 372 cells sized or added, 993 nets routed again

Detailed routing reached no violations, and so did the detailed routes of
both timing rounds. The func round sized up 15 drivers (scan-enable and reset
buffers that feed the added flops, and the two old drivers whose loads the
repair had sized) and placed one repeater, on a net of release 1.2 where a
buf_16 drives a diode. After it, ``flow/eco.tcl`` reported setup +0.324 ns,
hold +0.384 ns and no pin over the slew limit in func at ss, and after the
shift round hold +0.005 ns at ff in shift. ``make eco-except`` listed 178
clock sinks added, 483 cells removed and 137 moved or reclocked, and that
list is now committed.

``signoff run signoff/hmc_top_eco.toml --only
frozen,routing,electrical,slack,antenna,goals`` on the result:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 108 s
   PASS  electrical   19 of 19 items passed, 127 s
   PASS  slack        48 of 48 items passed, 128 s
   PASS  frozen       7 of 7 items passed, 130 s
           note: placement: frozen.except allows 620 changes
           note: clock_tree: frozen.except allows 179 changes

The layout picture (``eco-interpolator-c/layout.png``) marks the cells that
the ECO added in magenta: the coefficient words and their muxes beside the
control unit, and the interpolator's product and sum in the lane band.
``eco-interpolator-c/reports.txt`` holds the reports of the stages and
``make stage-table``.

The same run measured the ECO's own figures, all within the configuration's
goals: 1,680 cells added (at most 3,000), 483 removed (2,000), 164 resized
(600), 137 moved (600) and 3,974 nets routed again (6,000). Its goals item
stopped with an error only because that selection of checks measures no
bench or area figure. Sign-off's slack per mode and corner, against run
release-1.2b:

==========================  ============  ==================
Slack (ns)                  release-1.2b  eco-interpolator-c
==========================  ============  ==================
setup, func, ss             +0.324        +0.324
setup, func, tt             +3.436        +3.440
setup, func, ff             +4.305        +4.307
setup, shift, ss            +15.070       +15.097
hold, func, ss              +0.381        +0.385
hold, func, tt              +0.179        +0.181
hold, func, ff              +0.102        +0.103
hold, shift, ss             +0.400        +0.355
hold, shift, tt             +0.182        +0.149
hold, shift, ff             +0.100        +0.045
==========================  ============  ==================

Setup at ss in func is unchanged at +0.324 ns. Hold in shift at ff falls from
+0.100 to +0.045 ns, and the shift round placed seven hold buffers (``make
stage-table``); which path sets that figure was not read.

Project checks
--------------

``make eco-project-checks`` on the fourth run, against run release-1.2b:

================================  ===============  ==================
Check                             release-1.2b     eco-interpolator-c
================================  ===============  ==================
clk_core insertion, ss (3.5 ns)   3.225 ns         3.243 ns
clk_core skew, ss (0.6 ns)        0.334 ns         0.348 ns
worst region skew (0.30 ns)       ACC 0.276 ns     ACC 0.292 ns
spread of region means (0.20 ns)  0.066 ns         0.083 ns
insertion and skew, tt            1.778, 0.192 ns  1.793, 0.208 ns
insertion and skew, ff            1.166, 0.121 ns  1.184, 0.139 ns
routed utilization                49.10%           49.44%
idle over workload power (15%)    11.71%           13.29%
standard-cell power, idle         2.580 mW         2.980 mW
standard-cell power, workload     22.034 mW        22.434 mW
scan flush                        8 chains, 4,491  8 chains, 4,669
four-state, netlist               pass             pass
latency, RTL and netlist          8 cycles         8 cycles
================================  ===============  ==================

The idle power rises by 0.40 mW, all of it on the free branch (1.349 to
1.749 mW in idle, by the check's power by region), which clocks the 96 new
coefficient flops in idle too. The workload power of every other region is
unchanged.

Two checks failed on their first run. The utilization check compared the
patched synthesis with the area that release 1.2's floorplan recorded, and
the ECO keeps that floorplan, so ``make eco-project-checks`` now gives it
release 1.2's synthesized netlist, and it passes (starting 45.93%). The
four-state check on the patched RTL cannot run: Icarus Verilog 13 stops on
the packed array parameter that holds the coefficient words' reset value in
the patched hmc_ctrl (``sorry: packed array parameters are not supported
yet``). It stands in ``signoff/pending`` as ``four_state_rtl_eco``.

Full sign-off
-------------

``signoff run signoff/hmc_top_eco.toml -j 12`` on the fourth run (a dev run
on the build, not the release run) took 1,845 s, DRC the longest:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 286 s
   FAIL  clocks       11 of 13 items passed, 307 s
           fail slew/func/tt_025C_1v80: 151.73 ps (at most 150), u_ctrl.obs_fir[83]$_DFFE_PN0P_/CLK; 24 of 4669 pins over
           fail slew/shift/tt_025C_1v80: 151.73 ps (at most 150), u_ctrl.obs_fir[83]$_DFFE_PN0P_/CLK; 24 of 4669 pins over
   PASS  lvs          11 of 11 items passed, 1026 s
   PASS  drc          3 of 3 items passed, 1845 s
   PASS  goals        10 of 10 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for hmc_top_eco: run once with --record, and commit it
   SIGNOFF FAIL hmc_top_eco (not signed off): 29 passed; failed: clocks, record; not applicable: rebuilt, levels, faults

The worst pin is an added coefficient flop on the free branch. The added
flops take the nearest leaf of their region with fewer than 24 sinks within
200 um, so a leaf can reach 24 sinks; the load of this one was not read. The
next run needs a lower sink count before
an added flop joins a leaf, or a new leaf buffer. The record item needs the
release run's ``--record``. Not run here: the release run of release 1.3 from
a clean checkout.
