Runs
====

Each row is a run that decided something. Timing is at ss_100C_1v60 in the
``func`` mode, with 5% derates and 0.4 ns uncertainty, ideal clocks up to
placement and propagated clocks after the tree. Hold is at the same corner.
A dash means that the stage was not reached or the figure was not taken.

===================  ==========  =====  =========  ==========  ========  ========  =====  ===========================
Run                  Stage       TAPS   WNS (ns)   TNS (ns)    Hold      Overflow  DRC    Area, utilization
===================  ==========  =====  =========  ==========  ========  ========  =====  ===========================
synth-sizing         synthesis   2,3,4  -          -           -         -         -      330,533 um^2 cells at TAPS 2
place-t3             placement   3      -8.50      -795.2      -         -         -      core 2412 x 1812 um, 47.8%
backend-first-pass   routing     3      -6.135     -503.8      0.116     0         0      263,020 fill cells
place-t2             placement   2      -0.177     -0.199      -         -         -      core 2376 x 1784 um, 49%
route-t2             routing     2      -0.353     -0.516      0.188     0         0      21 antenna nets left
place-t2b            placement   2      -0.077     -0.298      -         -         -      core 2376 x 1784 um
trunk-t2b            routing     2      -0.024     -0.024      0.424     0         54     stopped in detailed routing
place-t2c            placement   2      -0.143     -0.554      -         -         -      core 2377 x 1784 um, 46.0%
route-t2c            sign-off    2      +0.473     0.000       0.326     0         0      49.7% routed, 2,107,685 um^2
correlation          routing     2      -1.152     -225.998    -         0         -      first global route of cts.odb
route-t2d            routing     2      -1.485     -           0.228     0         0      stopped at the fill check
release-1.0          sign-off    2      +0.818     0.000       0.340     0         0      49.53% routed, 45.93% start
release-1.1          sign-off    2      +0.743     0.000       0.385     0         0      49.47% routed, 45.93% start
trunk-calibration    tree        2      -0.075     -0.116      0.382     -         -      release-1.1 placement
calibration          routing     2      +0.023     0.000       0.383     0         -      global route of release-1.1 cts.odb
power-recovery       routing     2      +0.276     0.000       0.364     0         0      ECO func of release-1.1, not kept
route-antennas       routing     2      -          -           -         0         0      stopped at the fill check
release-1.2          sign-off    2      +0.324     0.000       0.381     0         0      49.10% routed, electrical fails
slew-repeaters       routing     2      +0.324     0.000       0.381     0         0      ECO of release-1.2, 4 buffers
release-1.2b         sign-off    2      +0.324     0.000       0.381     0         0      49.10% routed, SIGNOFF PASS
fifo-placement       routing     2      +0.084     0.000       0.349     0         0      not kept, 21.860 mW
eco-interpolator     routing     2      -          -           -         196       448    stopped, release 1.3 ECO
eco-interpolator-b   global rt.  2      -4.349     -70.3       -         13        -      ECO by function, not met
eco-interpolator-c   ECO         2      +0.324     0.000       0.384     0         0      ECO met, release run to come
eco-core-reset       ECO         2      +0.324     0.000       0.376     0         0      49.45% routed, AHB reset ECO
release-1.3          sign-off    2      +0.324     0.000       0.376     0         0      49.45% routed, release 1.3
eco-bridge-response  ECO         2      +0.171     0.000       0.368     0         0      49.45% routed, bridge response
release-1.3b         sign-off    2      +0.177     0.000       0.056     0         0      49.45% routed, release 1.3
antenna-gds          ECO         2      +0.343     0.000       0.371     0         0      4,044 diodes, GDS antennas met
release-1.3c         sign-off    2      +0.334     0.000       0.074     0         0      1.2 SIGNOFF PASS, 1.3 clock miss
eco-leaf-balance     ECO         2      +0.342     0.000       0.361     0         0      clock 3.241 and 0.355 ns
release-1.3d         sign-off    2      +0.342     0.000       0.041     0         0      1.2 and 1.3 SIGNOFF PASS
===================  ==========  =====  =========  ==========  ========  ========  =====  ===========================

``place-t3`` was the first placement of the full RTL, taken while the units
were still being integrated. Its record is folded into ``backend-first-pass``,
which carried that database through scan, the clock trunk and routing to show
that the stages work.

``trunk-t2b`` gives the slack after the tree and its repair; detailed routing
stopped with 54 markers. ``place-t2c`` is the placement of the frozen RTL, whose
record is part of ``route-t2c``. The ``route-t2c`` slack is the ECO stage's
extraction of the routed database in ``func`` at ss, and its hold at ss; the
sign-off figures of every mode and corner are in its record.

``correlation`` timed the tree-stage database of ``route-t2c`` on placement and
on first global-route parasitics. ``route-t2d`` is a trial of the frozen RTL of
f38bbc4 through the route stage, which stopped at its fill check; its slack is
that of the first global route and its hold that after the tree. ``release-1.0``
is the release run, whose slack and hold are the ECO stage's extraction in
``func`` at ss. ``release-1.1`` gives the same figures of its final ECO
extraction, and ``runs/signoff.csv`` now holds the figures recorded by its
sign-off.

``trunk-calibration`` rebuilt the tree stage on the ``release-1.1`` placement
with the clock wire estimate scaled to extraction and one balance target for all
regions. Its slack and hold are those after the tree's repair, and it was not
routed.

``calibration`` fitted the global-route estimate to the extraction of
release-1.1 and repeated the route stage's global route and repairs on its
tree database. Its slack and hold are those on the fitted estimate after the
repairs. ``power-recovery`` sized cells down in the ECO's ``func`` round of
release-1.1; its figures are its own extraction after the incremental route,
which left 56 pins over the slew limit, and the step was not kept.
``route-antennas`` took the global-route database of release-1.1 through a
detailed route and antenna rounds that move each diode under the wire that
breaks the ratio; it stopped at the fill check, and the change was not kept.

``release-1.2`` is the release run of release 1.2, from a clean checkout in one
process. Its slack and hold are the ECO stage's extraction in ``func`` at ss.
Its sign-off failed ``electrical`` on two SRAM address pins, and its record
also holds the trial of the whole flow that preceded it.

``slew-repeaters`` ran the ECO stage again on a copy of release-1.2's build,
with repeaters for pins over the slew limit behind drivers of the largest
size. Its slack and hold are the ECO stage's extraction in ``func`` at ss.

``release-1.2b`` is the second release run of release 1.2, from a clean
checkout in one process with the ECO's repeaters. Its slack and hold are the
ECO stage's extraction in ``func`` at ss, and it gave SIGNOFF PASS.

``power-buffers`` has no row, since it ran no stage of the flow. It split the
repair buffers' power on release-1.2b's final database by buffer and by the
net each serves.

``fifo-placement`` held the observation FIFO's flops beside their pins during
global placement and went through the ECO and the power ratio. Its slack and
hold are the ECO stage's extraction in ``func`` at ss, and the change was not
kept.

``eco-interpolator`` gathers the first runs of the release 1.3 ECO on a copy of
release-1.2b's build. Its row gives the last run: global-route overflow of the
touched nets and the detailed router's violations after pass 10, where it was
stopped. Timing was not taken.

``eco-interpolator-b`` is the second series of that ECO, with the cone copy by
function. Its row gives the committed flow's trial at global route (setup at
ss in ``func`` on global-route estimates), where overflow is the global
router's total. An earlier run of the series, without the electrical repair,
routed with no violations and passed sign-off's equivalence check.

``eco-interpolator-c`` is the third series. Its row gives the fourth run of
the committed flow after the timing rounds of ``flow/eco.tcl`` (setup and
hold in ``func`` at ss on the extracted routes), where overflow is the global
router's and DRC the detailed router's count.

``eco-core-reset`` is the series that adds the AHB slave's core-reset crossing
to the ECO. Its row gives the eighth run after the timing rounds, as for
``eco-interpolator-c``.

``release-1.3`` is the release run of release 1.3, from a clean checkout in one
``make signoff``, with ``--release`` on both configurations after it. Its
figures equal run eco-core-reset's.

``eco-bridge-response`` is the ECO with the AHB bridge's response kept through
a core reset. Its row gives the run after the timing rounds, as for
``eco-core-reset``. Sign-off read setup +0.177 ns on the same database.

``release-1.3b`` is the release run of release 1.3 with that ECO, as for
``release-1.3``. Its row gives sign-off's worst setup and hold of the ECO'd
block over every mode and corner, which equal run eco-bridge-response's.

``antenna-gds`` is release 1.2's build with the antenna repair of the physical
plan's Antennas section, through the ECO stage and the GDS. Its row gives the
``func`` timing round at ss, and the deck of ``signoff/antenna.drc`` found
nothing on its GDS where it found 32 nets on the build of c1f44ad.

``release-1.3c`` is the release run of releases 1.2 and 1.3 with the antenna
repair. Its row gives sign-off's worst setup and hold of the ECO'd block over
every mode and corner. Release 1.2 passed sign-off and every project check,
and the ECO passed sign-off and missed the insertion and skew targets in the
project's clock report.

``eco-leaf-balance`` is the ECO with its added clock leaves balanced against
their region, on a copy of release-1.3c's release 1.2 build. Its row gives the
``func`` timing round at ss, and the note the routed clk_core insertion and
skew at ss. Sign-off was not run on it.

``release-1.3d`` is the release run of releases 1.2 and 1.3 with the ECO's
balanced clock leaves. Its row gives sign-off's worst setup and hold of the
ECO'd block over every mode and corner. Both configurations passed sign-off,
the release bars and every project check.
