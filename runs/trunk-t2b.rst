trunk-t2b: the clock trunk rebuilt on the place-t2b placement
=============================================================

``route-t2`` left the clk_core trunk at 4.563 ns of insertion delay and 0.892 ns
of skew. Its gate outputs came at 1.9 ns, the tree builder gave each region
three to four levels below a root buffer, and the balance padded every region to
the slowest. This run rebuilt ``flow/cts.tcl`` on the ``place-t2b`` placement
and carried it through routing, where detailed routing stalled.

Trunk and trees
---------------

The stage delays of ``route-t2`` at ss, read from its clock paths, were about
0.5 ns for each clkbuf_16 level and 0.5 to 0.8 ns for a gate, whose sdlclkp_4
slows sharply above 0.1 pF. Four changes followed, each checked on the tree
before repair (parasitics from placement, ``scripts/clock_report.tcl``):

- The region trees are built by the script: leaf groups of at most 24 sinks
  within 200 um, branch groups of at most 4 leaves within 400 um, and at most 8
  roots beside each gate, all clkbuf_16, so that no net goes far beyond 0.2 pF.
  The tree builder only builds clk_obs and hclk.
- One spine buffer a quarter of the way to the hub replaces the two at the lane
  band and the hub. The reset synchronizer of clk_core, which stands at the hub,
  moved from the root mux's net to the spine, since its 930 um of wire had put
  0.26 pF on the mux.
- Each leaf gets delay cells at its input, placed on the leaf buffer, up to the
  latest leaf. The first version took the small cells' delays from a path that
  did not drive a clkbuf_16 and overshot by up to 0.19 ns (a clkbuf_1 took
  0.25 ns, not 0.12). With measured delays the leaves came within 0.22 ns.
- The clk_obs and hclk muxes were put on their pins.

=======================================  ==========  ==========
clk_core at ss, placement parasitics     Insertion   Skew
=======================================  ==========  ==========
route-t2                                 4.563       0.892
first script trees, four roots           3.557       0.844
eight roots, one spine buffer, balance   3.439       0.305
delay cells from measured delays         3.324       0.282
=======================================  ==========  ==========

.. image:: trunk-t2b/clock_tree.png

The picture shows the placed cells with the trunk, the gates, roots and
branches in green, and a line from each of those drivers to its loads.

Setup after the tree and repair was -0.024 ns. The shift mode, in a session of
its own (``flow/shift_hold.tcl``), had hold at -2.629 ns before and +0.116 ns
after 216 hold buffers.

Routing
-------

Global routing had no overflow. Its parasitics showed 3,858 slew violations,
which ``repair_design`` cleared with 3,593 resized cells and 330 buffers, and
setup went from -3.44 to -0.34 ns in ``repair_timing``. Detailed routing
stalled in its tail::

    [INFO DRT-0199]   Number of violations = 61.
    [INFO DRT-0199]   Number of violations = 54.
    [INFO DRT-0199]   Number of violations = 54.

Every marker was a met1 spacing or short between x 750 and 880 um and y 690 and
770 um, where 153 a222oi_1 cells stand together among 816 cells. The run was
stopped there. The next run gives each a222oi_1 a free site on both sides
before routing.

Not checked
-----------

The run predates the read gate of the control unit and was not signed off. No
GDS was written.
