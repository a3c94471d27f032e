release-1.2b: release 1.2 signed off
=====================================

Run release-1.2b is the second ``make signoff`` of release 1.2, after
release-1.2 failed ``electrical`` on two SRAM address pins. A clean clone of
8799915, beside the specification's locked limits, went from the empty build
to the verdict in one process on 12 threads, with the route stage pinned at 8
and the sign-off at ``-j 12`` with ``--record``. ``signoff run --release`` ran
beside the sign-off on the same database at ``-j 4``. Nothing was resumed.
The clone was taken at 00:23, and ``make signoff`` ended after 7,057 s with
SIGNOFF PASS and every project check passed.

Change since release-1.2
------------------------

The ECO's ``func`` round places a buf_16 at the middle of the longest
straight routed wire of every net whose pin stays over the slew limit behind
a driver of the largest size (record slew-repeaters). The signoff/pending row
of the slew miss was removed. Every other stage is as in release-1.2, and
synthesis, placement, the tree and the route stage gave the same figures.

.. code-block:: text

   pass 2, u_bank3.u_macro/addr1[3]: driver place9540 (sky130_fd_sc_hd__buf_16) has no larger size
   drivers sized up for slew and load: 11
   repeater eco_repeater_0 on net9540 at (1806.9 498.3), wire 1032.7 um, 1 loads moved
   repeater eco_repeater_1 on net16474 at (1846.9 508.6), wire 951.7 um, 1 loads moved
   repeater eco_repeater_2 on net16503 at (311.6 508.6), wire 518.0 um, 3 loads moved
   repeater eco_repeater_3 on net16496 at (316.2 508.6), wire 509.7 um, 3 loads moved
   nets routed again: 40
   antenna rounds: 0

Sign-off
--------

The sign-off's own lines are in ``release-1.2b/signoff.txt`` and those of
``--release`` in ``release-1.2b/signoff_release.txt``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 175 s
   PASS  slack        48 of 48 items passed, 180 s
   PASS  drc          3 of 3 items passed, 1743 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hmc_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS hmc_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

``runs/signoff.csv`` holds the figures recorded by the run. Against
release-1.2 only the cell area (466,345 to 466,455 um^2 as sign-off counts
it), the wire length (2,319,811 to 2,321,937 um), the power (71.0815 to
71.0807 mW) and the hold slack (0.100065 to 0.100057 ns) changed.

Slack per mode and corner, with the 5% derates (sign-off ``slack``):

=====  ======  ===============================  ===============================
Mode   Corner  Setup, 1.1 / 1.2 / 1.2b          Hold, 1.1 / 1.2 / 1.2b
=====  ======  ===============================  ===============================
func   ss      +0.743 / +0.324 / +0.324         +0.385 / +0.381 / +0.381
func   tt      +3.467 / +3.439 / +3.436         +0.181 / +0.179 / +0.179
func   ff      +4.333 / +4.307 / +4.305         +0.108 / +0.102 / +0.102
shift  ss      +15.076 / +15.077 / +15.070      +0.338 / +0.400 / +0.400
shift  tt      +16.965 / +16.948 / +16.944      +0.152 / +0.182 / +0.182
shift  ff      +17.763 / +17.743 / +17.740      +0.053 / +0.100 / +0.100
=====  ======  ===============================  ===============================

Other sign-off figures: power 71.08 mW, clock 4.68 mW, static IR drop
3.5 mV (0.20%), 0 DRC, 2,321,937 um of signal wire, 50.08% utilization as
sign-off counts it.

Repairs by stage
----------------

``make stage-table`` on the build (func at ss, each stage on its own
parasitics):

.. code-block:: text

   stage             resized  down  buffers  hold  removed  diodes  WNS      TNS     slew
   global placement  1610     0     6702     0     0        0       -        -       -
   placement         423      0     1791     0     0        0       -0.038   -0.091  0
   scan              75       0     63       0     0        0       -        -       -
   tree              25       0     4        65    0        0       -0.057   -0.091  0
   global route      1218     0     113      0     0        2806    -0.022   -0.022  0
   detailed route    0        0     0        0     0        82      +0.324   0.000   2
   ECO func          0        0     0        0     0        0       +0.324   0.000   0
   ECO shift         0        0     0        0     0        0       +15.070  0.000   0

The table counts what the repair commands report, so the ECO's 11 resized
drivers and 4 repeaters are not in it. The two slew violators of the detailed
route are the u_bank3 pins, which the ECO now clears. Release-1.1 resized
3,963 cells and added 302 buffers at the global route (record release-1.2
gives its whole table).

Stage times and threads
-----------------------

==================  ===========  ===========  ============
Stage               release-1.1  release-1.2  release-1.2b
==================  ===========  ===========  ============
synthesis           96 s         55 s         55 s
global placement    882 s        612 s        562 s
placement           55 s         32 s         34 s
scan                65 s         36 s         35 s
tree                356 s        129 s        129 s
shift hold          45 s         29 s         32 s
route               5,491 s      2,474 s      2,407 s
ECO func            998 s        283 s        250 s
ECO shift           717 s        271 s        248 s
make signoff        8,569 s      7,545 s      7,057 s
==================  ===========  ===========  ============

Every OpenROAD stage ran on 12 threads but the route stage, which
``flow/route.tcl`` pins to 8. The release-1.1 times are those of its
reproduction from 4d355b5, whose route stage had three antenna rounds and
its ECO six. Release-1.2b's route stage had two, and its ECO none.

Clock trunk, routed
-------------------

``scripts/clock_report.tcl`` on ``final.odb``, extracted, ss, late derate
(``release-1.2b/clock_report.txt``):

======  ===================  ===================
Region  Mean, 1.1 / 1.2b     Skew, 1.1 / 1.2b
======  ===================  ===================
TX      3.014 / 2.991        0.198 / 0.213
CAP     2.961 / 3.015        0.175 / 0.223
ACC     2.959 / 3.055        0.250 / 0.276
SOL     2.921 / 3.045        0.261 / 0.227
free    3.148 / 2.990        0.137 / 0.129
======  ===================  ===================

Insertion is 3.225 ns (3.221 in release-1.1) and skew over all sinks
0.334 ns (0.420). The region means lie within 0.066 ns of each other (0.226),
inside the plan's 0.20 ns share, and every region inside its 0.30 ns share.
At tt the figures are 1.778 and 0.192 ns, at ff 1.166 and 0.121 ns, the same
as release-1.2.

Power and area
--------------

Sustained-transmit standard-cell power at tt (``make power-ratio``, the same
workload), by group (``release-1.2b/breakdown-release-1.2b.txt``):

=====================  ===========  ============
Group (mW)             release-1.1  release-1.2b
=====================  ===========  ============
clock network          3.321        3.317
registers              6.252        6.236
logic                  9.228        8.652
repair buffers         4.099        3.803
hold and port buffers  0.026        0.026
standard cells         22.926       22.034
idle, all gates shut   2.629        2.580
idle over workload     11.47%       11.71%
=====================  ===========  ============

The four repeaters drive address pins of banks whose region is shut in the
workload, so the figures equal release-1.2's. The cut is 0.892 mW (3.9%)
against the 10% sought, and the target stays in ``signoff/pending``
(``standard_cell_power_cut``) after the three attempts of record release-1.2.

Routed standard-cell area by kind (``make utilization``, taps and fill left
out):

=====================  ===========  ============
Kind (um^2)            release-1.1  release-1.2b
=====================  ===========  ============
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
other added cells      0            110
standard cells         481,871      466,455
=====================  ===========  ============

The other added cells are the ECO's four repeaters, which the script does not
name as repair buffers. The area is 15,416 um^2 (3.2%) below release-1.1.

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
routed standard-cell area below 481,871 um^2        466,455 um^2                 met
outline, pins, macro rows, trunk entry unchanged    unchanged                    met
trunk shares 0.30 and 0.20 ns, limits 3.5, 0.6 ns   0.276, 0.066, 3.225, 0.334   met
every locked limit, SIGNOFF PASS in func and shift  SIGNOFF PASS, 29 and 30      met
==================================================  ===========================  ===========

What was not run
----------------

The antenna rounds after detailed routing are those of release-1.1, so the
route stage still needs a detailed route for each round (two here). The
diodes moved under the wire that breaks the ratio (record route-antennas)
were not run again. The repeater pairs that placement puts across the bank
row were not moved, and the fitted wire factors were not checked at the fast
corner.
