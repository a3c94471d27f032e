release-1.2: power and area recovery at the same sign-off
==========================================================

Run release-1.2 is the ``make signoff`` of release 1.2. A clean clone of
23df8e7, beside the specification's locked limits, went from the empty build
to the verdict in one process on 12 threads, with the route stage pinned at 8
and the sign-off at ``-j 12`` with ``--record``. ``signoff run --release`` ran
beside the sign-off on the same database at ``-j 4``. Nothing was resumed.
The clone was taken at 21:42, and ``make signoff`` ended after 7,545 s with
the sign-off failed and every project check passed.

Where the power and area went in release 1.1
--------------------------------------------

``scripts/power_ratio.tcl`` now breaks the sustained-transmit standard-cell
power down by group and by clock region, and ``scripts/utilization.tcl`` the
routed standard-cell area by kind against the synthesized netlist. On the
release-1.1 database (``release-1.2/breakdown-release-1.1.txt``) the TX region
takes 19.91 of the 22.93 mW. Registers take 6.25 mW, logic 9.23 mW, repair
buffers 4.10 mW and the clock network 3.32 mW. Of the 481,871 um^2, registers
hold 126,390 um^2 (97,675 at synthesis, the rest the scan swap), resized logic
83,880 um^2 (45,180 before it was resized) and repair buffers 69,138 um^2,
48,214 of them from global placement.

The work went after the repair that the global-route estimate drove (3,833
cells resized and 278 buffers added on slew that extraction did not show), the
clock network, and the cells that sizing down could recover.

Changes
-------

========================================  ============================================================
Change                                    Reason and record
========================================  ============================================================
global-route capacitance fitted per       the estimate gave 594 pF of wire where extraction gave 419 pF
layer (0.716, 0.770, 0.875, 0.902)        (record calibration)
global-route repair margins 30% and 20%   15% left SRAM address nets over the limit after extraction in
on the fitted estimate                    the trial below
ECO sizes up drivers and runs no          its Steiner-placed buffers raised a detoured net to 3.4 ns in
``repair_design``                         the trial below
clock wire fitted to the routed clock     the region means drifted apart after routing (record
nets, one balance target for all leaves   trunk-calibration)
clkbuf_16 beside the clk_obs mux          0.77 ns on its 1,400 um wire in the trial below
========================================  ============================================================

Three further steps were tried and not kept: clkbuf_8 and clkbuf_4 leaves
(sign-off's clock-pin slew at tt, record trunk-calibration), sizing down cells
with slack (0.9% saved, 56 slew pins broken, record power-recovery), and
diodes moved under the wire that breaks the antenna ratio (stopped at the fill
check, record route-antennas). Placement buffers were also removed and
repaired again in a trial, which gave more area (record calibration).

Trial of the whole flow
-----------------------

Before the release run, the tree stage and everything after it ran on the
release-1.1 placement with the calibrated trunk and the fitted global-route
estimate, with 15% of slew and load kept at the global route, on 4 threads
(the route stage at its pinned 8). Its figures decided three changes.

=====================================  ==================  ==================
Figure                                 release-1.1         trial
=====================================  ==================  ==================
global-route repair: resized, buffers  3,833, 278          115, 46
global-route WNS, TNS after repair     -0.063, -0.145 ns   -0.021, -0.024 ns
antenna rounds after detailed routing  3                   2
route stage                            5,491 s             2,921 s
extracted WNS after the route stage    +0.743 ns           +0.232 ns
pins over 0.75 ns after the route      1                   55
=====================================  ==================  ==================

The ECO's ``repair_design`` then found 44 slew violations at its 10% margin,
resized 35 cells and added 11 buffers in 19 nets. Its buffers sit where its
Steiner estimate puts them, and on nets that detour round the banks the
extraction after the ECO's route gave 30 violating pins, up to 3.40 ns at
``place13920/A``. Sizing up the driver of each violating pin within its cell
family, on the extracted wires, cleared every pin but seven on the same
database (42 drivers in three passes). Two SRAM address nets stayed over the
limit behind buf_16 drivers (``u_bank3`` addr1[1] at 0.86 ns) and one
a222oi_1 net at 0.81 ns, which a repeater on the global route mends and
sizing cannot. The clk_obs mux (mux2_8) drove its 1,400 um wire to the tree
builder's first buffers at 0.77 ns.

The flow was changed before the release run: the ECO sizes drivers and no
longer runs ``repair_design``, the global-route repair keeps 30% of slew and
20% of load on the fitted estimate, and a clkbuf_16 beside the clk_obs mux
drives that wire.

The trial's routed clock report (ss, late derate, its own extraction) gave
insertion 3.226 ns, skew 0.322 ns, 0.082 ns between region means and SOL
0.300 ns inside its region. With the release-1.1 activity on its netlist
(96.5% of pins annotated), its standard-cell power came to 20.953 mW, and its
routed standard-cell area to 456,289 um^2.

Stages
------

Synthesis, floorplan and placement gave the same figures as release-1.1
(40,252 cells, 45.93% starting utilization, -0.038 ns after placement), since
those stages did not change. The tree stage built clkbuf_16 leaves under the
calibrated balance. The global route found 1,324 slew violations at its 30%
margin on the fitted estimate, where release-1.1 found 4,074 on the rules'
values, and resized 1,213 cells and added 109 buffers, against 3,833 and 278.
Its WNS after the repairs was -0.022 ns (release-1.1 -0.063 ns). Detailed
routing reached 0 violations, and two antenna rounds followed it (79 and 3
diodes), against three in release-1.1. The route stage took 2,474 s, against
5,491 s.

The ECO's ``func`` round found the extracted setup at +0.324 ns and sized up 11
drivers in two passes. Four pins stayed over the slew limit less its margin
behind buf_16 drivers, which have no larger size, and its own extraction after
the incremental route gave two of them over the limit itself:

.. code-block:: text

   u_bank3.u_macro/addr1[3]                0.75    0.85   -0.10 (VIOLATED)
   u_bank3.u_macro/addr1[1]                0.75    0.76   -0.01 (VIOLATED)

Both are port-1 address pins on u_bank3's east face, driven from the row above
the banks. ``place9540`` and ``wire16474`` are buf_16 repeaters that
``repair_design`` placed at the global route by its Steiner estimate, and the
routes run round the bank to the east channel. A repeater placed on the route,
or a driver moved into the channel, is the fix. Sizing cannot do it, and the
ECO no longer runs ``repair_design``, whose buffers made such nets worse in
the trial above. The ECO's ``func`` round took 283 s against 998 s and needed
no antenna round.

Repairs by stage
----------------

``make stage-table`` on each build (func at ss, each stage on its own
parasitics: placement estimate for placement and the tree, global-route
estimate for the global route, extraction after that):

.. code-block:: text

   release-1.1
   stage             resized  buffers  hold  removed  diodes  WNS      TNS     slew
   global placement  1610     6702     0     0        0       -        -       -
   placement         423      1791     0     0        0       -0.038   -0.091  0
   scan              75       63       0     0        0       -        -       -
   tree              12       1        63    0        0       -0.148   -0.196  0
   global route      3963     302      0     2        2639    -0.063   -0.145  4
   detailed route    0        0        0     0        90      +0.743   0.000   1
   ECO func          0        0        0     0        3       +0.743   0.000   0
   ECO shift         0        0        2     0        2       +15.076  0.000   0

   release-1.2
   stage             resized  buffers  hold  removed  diodes  WNS      TNS     slew
   global placement  1610     6702     0     0        0       -        -       -
   placement         423      1791     0     0        0       -0.038   -0.091  0
   scan              75       63       0     0        0       -        -       -
   tree              25       4        65    0        0       -0.057   -0.091  0
   global route      1218     113      0     0        2806    -0.022   -0.022  0
   detailed route    0        0        0     0        82      +0.324   0.000   2
   ECO func          0        0        0     0        0       +0.324   0.000   2
   ECO shift         0        0        0     0        0       +15.077  0.000   0

The table counts what the repair commands report. The ECO's driver sizing
uses ``replace_cell`` and is not in it (11 drivers in release-1.2, one in
release-1.1). The ECO shift row's slew column counts the test nets only,
which that round reports. The extracted setup after the route stage fell from
+0.743 to +0.324 ns, since far fewer cells were sized up on the global routes.

Stage times and threads
-----------------------

Every OpenROAD stage runs with the Makefile's ``THREADS`` (8 by default, 12 on
the command line of both releases). ``flow/route.tcl`` pins its own sessions
to 8 with ``set_thread_count``, so the route stage repeats at 8 whatever
``THREADS`` is. Synthesis and the GDS step run on one thread, and sign-off
takes ``-j 12`` (``SIGNOFF_JOBS``).

==================  ===========  ===========
Stage               release-1.1  release-1.2
==================  ===========  ===========
synthesis           96 s         55 s
global placement    882 s        612 s
placement           55 s         32 s
scan                65 s         36 s
tree                356 s        129 s
shift hold          45 s         29 s
route               5,491 s      2,474 s
ECO func            998 s        283 s
ECO shift           717 s        271 s
==================  ===========  ===========

Release-1.1's ECO times are those of its resumed clone, and both runs shared
the machine with other jobs, so only the route stage and the ECO's ``func``
round, which did less work, compare.

Sign-off
--------

The sign-off's own lines are in ``release-1.2/signoff.txt``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   FAIL  electrical   17 of 19 items passed, 199 s
           fail slew/func/ss_100C_1v60: 2 pins over; worst u_bank3.u_macro/addr1[3] 0.8515 ns (at most 0.75), u_bank3.u_macro/addr1[1] 0.7579 ns (at most 0.75)
           fail slew/shift/ss_100C_1v60: 2 pins over; worst u_bank3.u_macro/addr1[3] 0.8515 ns (at most 0.75), u_bank3.u_macro/addr1[1] 0.7579 ns (at most 0.75)
   PASS  clocks       13 of 13 items passed, 339 s
   SIGNOFF FAIL hmc_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

``signoff run --release`` beside it failed on the same two pins (29 passed,
``release-1.2/signoff_release.txt``). Release 1.2 is therefore not signed off,
and the two pins stand in ``signoff/pending``. ``runs/signoff.csv`` holds the
figures that the run recorded.

A trial on a copy of the final database placed a buf_16 at the middle of the
longest straight wire of each net, found by walking the net's wire, and moved
the SRAM pin and the net's diodes to its output. Detailed placement moved no
other cell, the incremental route ended with 0 violations and 0 antenna nets,
and the max-rules extraction gave:

======================================  ==================  ==================
ss_100C_1v60, func                      final.odb           with repeaters
======================================  ==================  ==================
u_bank3.u_macro/addr1[3]                0.851 ns            0.292 ns
u_bank3.u_macro/addr1[1]                0.758 ns            0.273 ns
slew and load violators                 2                   0
worst setup, hold                       +0.324, +0.381 ns   +0.324, +0.381 ns
======================================  ==================  ==================

The routes run along the top of the bank halo at y = 498 and 505 um (1,033 and
952 um of met1) and drop on met2 to the east face. The repeater belongs in the
ECO, for every pin over the limit behind a driver of the largest size, and a
release run must then start again from a clean checkout. That was not done in
this run.

Slack per mode and corner, with the 5% derates (sign-off ``slack``):

=====  ======  ===================  ===================
Mode   Corner  Setup, 1.1 / 1.2     Hold, 1.1 / 1.2
=====  ======  ===================  ===================
func   ss      +0.743 / +0.324      +0.385 / +0.381
func   tt      +3.467 / +3.439      +0.181 / +0.179
func   ff      +4.333 / +4.307      +0.108 / +0.102
shift  ss      +15.076 / +15.077    +0.338 / +0.400
shift  tt      +16.965 / +16.948    +0.152 / +0.182
shift  ff      +17.763 / +17.743    +0.053 / +0.100
=====  ======  ===================  ===================

Other sign-off figures: power 71.08 mW (72.04 in release-1.1), clock 4.68 mW,
static IR drop 3.5 mV (0.20%), 0 DRC, 2,319,811 um of signal wire, 50.07%
utilization as sign-off counts it.

Clock trunk, routed
-------------------

``scripts/clock_report.tcl`` on ``final.odb``, extracted, ss, late derate
(``release-1.2/clock_report.txt``):

======  ===================  ===================
Region  Mean, 1.1 / 1.2      Skew, 1.1 / 1.2
======  ===================  ===================
TX      3.014 / 2.991        0.198 / 0.213
CAP     2.961 / 3.015        0.175 / 0.223
ACC     2.959 / 3.055        0.250 / 0.276
SOL     2.921 / 3.045        0.261 / 0.227
free    3.148 / 2.990        0.137 / 0.129
======  ===================  ===================

Insertion is 3.225 ns (3.221) and skew over all sinks 0.334 ns (0.420). The
region means now lie within 0.066 ns of each other (0.226 ns in release-1.1),
inside the plan's 0.20 ns share, and every region inside its 0.30 ns share
(worst ACC 0.276 ns). At tt the figures are 1.778 and 0.192 ns, at ff 1.166
and 0.121 ns.

Power and area
--------------

Sustained-transmit standard-cell power at tt (``make power-ratio``, the same
workload), by group (``release-1.2/breakdown-release-1.2.txt``):

=====================  ===========  ===========
Group (mW)             release-1.1  release-1.2
=====================  ===========  ===========
clock network          3.321        3.317
registers              6.252        6.236
logic                  9.228        8.652
repair buffers         4.099        3.803
hold and port buffers  0.026        0.026
standard cells         22.926       22.034
idle, all gates shut   2.629        2.580
idle over workload     11.47%       11.71%
=====================  ===========  ===========

The cut is 0.892 mW (3.9%), against the 10% sought. It comes from logic and
repair buffers that the global route no longer sizes up. The clock network
is unchanged, since its leaves are clkbuf_16 again, and the registers are
clocked every cycle in TX. The target stays in ``signoff/pending``
(``standard_cell_power_cut``) after the three attempts named above.

Routed standard-cell area by kind (``make utilization``, taps and fill left
out):

=====================  ===========  ===========
Kind (um^2)            release-1.1  release-1.2
=====================  ===========  ===========
logic as synthesized   179,025      192,083
registers              126,390      126,172
resized logic          83,880       58,366
repair buffers         69,138       65,499
hold buffers           648          648
clock tree             12,278       12,668
test-net buffers       2,690        2,731
port buffers           706          676
tie cells              274          274
antenna diodes         6,842        7,227
standard cells         481,871      466,345
=====================  ===========  ===========

The area is 15,526 um^2 (3.2%) below release-1.1. Fewer cells were resized
(5,155 against 6,885), so more of the logic keeps its synthesized size.

Project checks
--------------

=====================  ===========================================================
Check                  Result in the run
=====================  ===========================================================
clock reports          ss 3.225 and 0.334 ns, tt 1.778 and 0.192, ff 1.166 and 0.121
utilization            45.93% starting, 49.10% routed
scan flush             8 chains, 4,491 flops, 1,364 shifts
four-state             RTL and netlist, 2,660 output samples known each
power ratio            11.71% (2.580 of 22.034 mW), limit 15%
latency                RTL and netlist 8 cycles on every sample
=====================  ===========================================================

Targets of this release
-----------------------

==================================================  ===========================  ===========
Target                                              Result                       Status
==================================================  ===========================  ===========
sustained-transmit power 10% below 22.926 mW        22.034 mW, 3.9% below        missed
idle ratio at most 15%                              11.71%                       met
routed standard-cell area below 481,871 um^2        466,345 um^2                 met
outline, pins, macro rows, trunk entry unchanged    unchanged                    met
trunk shares 0.30 and 0.20 ns, limits 3.5, 0.6 ns   0.276, 0.066, 3.225, 0.334   met
every locked limit, SIGNOFF PASS                    electrical fails on 2 pins   missed
==================================================  ===========================  ===========

What was not run
----------------

The repeater fix was tried on a copy of the final database only, at ss in the
func mode, and not in a clean run. No release run was repeated after the
failure, so release 1.1 stays the signed-off release. The antenna rounds are
those of release-1.1, and the route stage still needs a detailed route for
each round. The repeater pairs that placement puts across the bank row were
not moved. The fitted factors were not checked at the fast corner.

The ECO was then given the repeater (record slew-repeaters), and the next
release run, release-1.2b, signed release 1.2 off.
