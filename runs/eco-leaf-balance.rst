eco-leaf-balance: the ECO's added clock leaves balanced against their region
============================================================================

Release 1.3's ECO on the antenna-repaired release 1.2 missed the clk_core
insertion and skew targets in run release-1.3c (3.567 and 0.679 ns at ss).
This run is the ECO of 7d2ab85 on a copy of that run's release 1.2 build, with
``make eco-views``, ``make eco-except`` and ``make eco-project-checks``. The
ECO's stages ran on 8 threads. Sign-off was not run on this build, and
release-1.3d is the release run that follows.

Cause
-----

The tree stage drives every leaf through a delay cell of its own. In release
1.2 each of the 16 free leaves hangs on a clkdlybuf4s25_2, and every leaf
input is reached at 2.62 to 2.64 ns at ss. The ECO's rule hung an added leaf
on the input net of the nearest old leaf, which is the output of that leaf's
delay cell. On release-1.3c's ECO layout, with its extracted routes:

.. code-block:: text

   clk_free_leaf_11      A 3.030 X 3.548 sinkmax 3.552 sinks 15 drv clock_delay16159 clkdlybuf4s25_2 fo 5
   clk_free_leaf_eco_2   A 3.030 X 3.563 sinkmax 3.567 sinks 12 drv clock_delay16159 clkdlybuf4s25_2 fo 5
   clk_free_leaf_eco_12  A 3.030 X 3.482 sinkmax 3.482 sinks  3 drv clock_delay16159 clkdlybuf4s25_2 fo 5
   clk_free_leaf_3       A 2.841 X 3.264 sinkmax 3.269 sinks 15 drv clock_delay16167 clkdlybuf4s25_2 fo 3
   clk_free_leaf_10      A 2.653 X 2.974 sinkmax 2.982 sinks 15 drv clock_delay16160 clkdlybuf4s25_2 fo 1

Every delay cell that took added leaves made its old leaf late too, by about
0.1 ns for each added leaf, and the weak clkdlybuf4s25_2 with five leaves put
the sinks 0.4 ns behind the rest.

Fix
---

Each added leaf now gets the structure that the tree stage gives an old one
(``eco/apply.tcl``, clocks of the added registers). The trials below were run
on the clock step alone, measured on placement estimates at ss as the step
measures them, with the old free leaves at 2.970 to 2.994 ns before the ECO.

======================================================  =================  ==================
Added leaves hang on                                    old free leaves    added leaves
======================================================  =================  ==================
the old roots' nets, own delay cells                    3.048 to 3.083 ns  2.877 to 3.018 ns
an added clkbuf_16 on the gate net, own delay cells     3.021 to 3.053 ns  2.961 to 3.048 ns
an added clkbuf_8 on the gate net, no delay cell fits   2.998 to 3.031 ns  2.996 to 3.094 ns
an added clkbuf_4 on the gate net, no delay cell fits   2.986 to 3.018 ns  3.555 to 3.661 ns
======================================================  =================  ==================

On the old roots, 15 added delay cells loaded the nets that time every old
leaf. The added clkbuf_16 loads only the free gate, which moves the old
leaves together by about 0.05 ns, and the added leaves are then balanced to
the old leaves' mean as measured in each pass (the first row used the mean
before the ECO, and left the added leaves early). The smaller buffers leave
the added leaves late or far late, since they drive 15 leaves over the free
region. The committed rule is the second row: the added branch buffer is a
copy of the buffer that drives the nearest leaf's delay cells, placed beside
it on its input net, and each added leaf takes delay cells by the tree
stage's table, its tolerance of 0.04 ns and three passes.

.. code-block:: text

   clock leaves added 15, branch buffers 1
   leaf balance pass 1: largest gap 0.482 ns before, 15 delay cells inserted
   leaf balance pass 2: largest gap 0.219 ns before, 6 delay cells inserted
   leaf balance pass 3: largest gap 0.094 ns before, 0 delay cells inserted
   free leaf latency: old leaves 2.970 to 2.994 ns before the ECO, 3.021 to 3.053 ns after, added leaves 2.961 to 3.048 ns

A routed read before the antenna stage is not a measure of these nets. The
clock report on ``apply_routed.odb`` put the added leaves' sinks at 2.62 ns,
because the added leaf and branch nets still bear their cells' names there, and
the SPEF written and read back loses their wires (the branch net read 0 fF of
wire against 175 fF estimated). The antenna stage renames those nets, and the
final database reads them in full.

Result
------

``make eco-project-checks`` passed. The routed clock report at ss:

.. code-block:: text

   region    sinks  srams       min      mean       max      skew
   root          2      0     3.061     3.061     3.061     0.000
   TX         1196      0     2.886     2.996     3.114     0.228
   CAP          90      3     2.898     3.028     3.137     0.239
   ACC         833      8     2.953     3.076     3.241     0.288
   SOL        1494      0     2.934     3.050     3.161     0.226
   free        557      0     2.953     3.056     3.131     0.178
   overall    4172      -     2.886         -     3.241     0.355
   share inside a region 0.30 ns: worst ACC 0.288 ns, within
   share between region means 0.20 ns: 0.080 ns, within
   clock report: insertion and skew within 3.50 and 0.60 ns

====================================  ====================  ===================================
Figure                                release-1.3c, ECO     eco-leaf-balance
====================================  ====================  ===================================
clk_core insertion at ss              3.567 ns              3.241 ns
clk_core skew at ss                   0.679 ns              0.355 ns
free region spread at ss              0.619 ns              0.178 ns
insertion and skew at tt              1.929 and 0.343 ns    1.792 and 0.204 ns
insertion and skew at ff              1.259 and 0.214 ns    1.185 and 0.142 ns
added clock buffers                   15 leaves             15 leaves, 1 branch, 21 delay cells
antenna rounds and diodes in the ECO  2 and 49              3 and 54
setup and hold after the func round   +0.342 and +0.359 ns  +0.342 and +0.361 ns
idle over workload power              14.10%                14.44%
free region power in the workload     1.949 mW              2.039 mW
====================================  ====================  ===================================

Scan flush (8 chains, 4,670 flops), four-state, latency and the AHB core-reset
check (4,488 trials) passed as before. ``make eco-except`` failed as expected
on the committed list, which lacked the added buffers, and the list of this
build was committed (5f6e5a5).

The added branch buffer, delay cells and leaves run in idle, since the free
region is never gated, so the idle power ratio rose by 0.34 points. It
stands 0.56 points below the 15% limit.
