correlation: placement and global-route parasitics
===================================================

The tree-stage database of ``route-t2c`` (``cts.odb``, the trunk and region
trees built and repaired, not yet routed) was timed twice in one session on 4
threads. The first timing used ``estimate_parasitics -placement``. The second
repeated the steps of ``flow/route.tcl`` up to the first global route (probe
swap, a222oi_1 padding and legalization, SRAM antenna values, met1 to met4
for signals, met3 and met4 for the clock, the same layer adjustments,
``pin_access``, ``global_route``) and used ``estimate_parasitics
-global_routing``. Both are in the ``func`` mode at ss_100C_1v60 with
propagated clocks. The extracted ``route.spef`` of the same run was then read
on its ``route.odb`` to see which estimate the routed result follows. No
detailed routing was run.

Before the change
-----------------

The global route had no overflow and 3,253,005 um of wire, as in
``route-t2c``. The session gave these lines:

.. code-block:: text

   placement             wns   -0.082 ns  tns    -0.082 ns  max_slew violations    78  (pins over 0.525 ns: 8041)
   global route          wns   -1.152 ns  tns  -225.998 ns  max_slew violations   346  (pins over 0.525 ns: 17213)

The -1.152 ns equals the first line of ``global_route_timing.rpt`` in
``route-t2c``. The run record's -6.59 ns for this step was not reproduced. The
3,839 slew violations that ``repair_design`` found there are counted against
the 30% slew margin of ``flow/route.tcl`` (0.525 ns), so the 17,213 pins over
0.525 ns are the comparable figure. At 0.75 ns global routing has 346
violating pins on 109 nets.

On the routed database of the same run the three kinds of parasitics give:

=================================  =========  =========  ==============
Parasitics on ``route.odb``        WNS (ns)   TNS (ns)   Slew pins
=================================  =========  =========  ==============
placement estimate                 +0.476     0.000      65
global-route estimate              -0.067     -0.216     65
extracted ``route.spef``           +0.473     0.000      71
=================================  =========  =========  ==============

Setup follows the placement estimate and not the global-route one.

Cause
-----

The setup gap is spread over every short net and not carried by a few long
ones. The worst global-route path (``delta_index[0]`` to
``u_tap_update.emit_value[29]``, 27 stages of local logic) has +0.087 ns at
placement and -1.152 ns on global routes. Each stage is 0.02 to 0.08 ns
slower and each net carries 2 to 5 fF more. The global-route estimate hangs
every pin on a stub to its GCell node (10 to 13 ohm for each pin of
``net17000`` in its written SPEF), where the placement estimate joins the pins
directly. Wire
capacitance per net on ``route.odb``, averaged over nets binned by their
extracted capacitance, shows the effect:

=============  ======  ==========  ============  ===========
Extracted C    Nets    Placement   Global route  Extracted
=============  ======  ==========  ============  ===========
under 5 fF     34,591  2.1 fF      4.0 fF        1.8 fF
5 to 10 fF     4,753   8.1 fF      10.5 fF       7.1 fF
10 to 20 fF    3,805   16.8 fF     19.1 fF       14.3 fF
20 to 50 fF    3,898   35.9 fF     40.6 fF       32.1 fF
50 to 100 fF   1,463   74.1 fF     80.2 fF       67.4 fF
over 100 fF    477     150.1 fF    165.9 fF      145.7 fF
=============  ======  ==========  ============  ===========

In total the global-route estimate has 617 pF of wire against 443 pF
extracted and 496 pF at placement. This pessimism belongs to the estimator
and not to the routes, so no placement setting should copy it.

The slew violations sit on few nets. Of the 109 nets, 55 are repeater
pairs from placement repair that stand at y = 88 um in the 80 um channel
under the banks and at y = 513 um above them, with the straight line between
them across a bank. The macros obstruct met1 to met4, so the router takes
each of them out through a bank gap and back, and the placement estimate,
which ignores obstructions, cannot see that. Five more are SRAM address nets
driven from the centre gap to the west pins of ``u_bank0`` and ``u_bank1``,
which pass ``u_bank1`` the same way. Three are ``scan_en`` nets (SCE pins of
the region gates and flops). Eleven nets violate at placement already: the
three ``scan_en`` nets, four clock-gate enables (``acc_enable``,
``sol_enable``, ``cap_enable`` and the clk_obs FIFO enable), the net to the
A1 pins of the root muxes and three nets across a macro. The other 41 nets
were not examined one by one. No clock net is among the 109. The 20 worst nets on global routes (guide box length by layer,
so an upper bound):

.. code-block:: text

   net16689   slew 1.95 wire16688/A  fanout 1 hpwl 426 um guides {met1 69, met2 607, met3 586} clkbuf_2
   net16680   slew 1.92 wire16679/A  fanout 1 hpwl 441 um guides {met1 428, met2 600, met3 242} clkbuf_2
   acc_enable slew 1.89 u_gate_acc.u_cell/GATE fanout 2 hpwl 691 um guides {met1 34, met2 28, met3 352, met4 380} sdfrtp_1
   net16858   slew 1.89 wire16857/A  fanout 1 hpwl 425 um guides {met1 490, met2 552, met3 242} clkbuf_2
   net16603   slew 1.83 wire16602/A  fanout 1 hpwl 443 um guides {met1 359, met2 607, met3 262} clkbuf_2
   net16596   slew 1.76 wire16595/A  fanout 1 hpwl 443 um guides {met1 649, met2 607, met3 21} clkbuf_2
   net16938   slew 1.75 wire16937/A  fanout 1 hpwl 425 um guides {met1 373, met2 538, met3 255, met4 34} clkbuf_2
   net16578   slew 1.73 wire16577/A  fanout 1 hpwl 442 um guides {met1 366, met2 614, met3 255, met4 28} clkbuf_2
   net16912   slew 1.71 wire16911/A  fanout 1 hpwl 424 um guides {met1 14, met2 28, met3 586, met4 435} clkbuf_2
   net16929   slew 1.69 wire16928/A  fanout 1 hpwl 425 um guides {met1 331, met2 504, met3 269} clkbuf_2
   net16973   slew 1.67 wire16972/A  fanout 1 hpwl 426 um guides {met1 235, met2 124, met3 317, met4 414} clkbuf_2
   net16956   slew 1.65 wire16955/A  fanout 1 hpwl 430 um guides {met1 386, met2 497, met3 214, met4 48} clkbuf_2
   net16992   slew 1.62 wire16991/A  fanout 1 hpwl 425 um guides {met1 331, met2 545, met3 242, met4 14} clkbuf_2
   net16625   slew 1.62 wire16624/A  fanout 1 hpwl 449 um guides {met1 14, met2 469, met3 524, met4 21} clkbuf_2
   net16921   slew 1.62 wire16920/A  fanout 1 hpwl 425 um guides {met1 552, met2 566, met3 159} buf_2
   net16964   slew 1.60 wire16963/A  fanout 1 hpwl 425 um guides {met1 269, met2 435, met3 262, met4 21} clkbuf_2
   net16982   slew 1.59 wire16981/A  fanout 1 hpwl 425 um guides {met1 297, met2 448, met3 262, met4 21} clkbuf_2
   net16403   slew 1.56 wire16402/A  fanout 1 hpwl 430 um guides {met1 490, met2 455, met3 62, met4 14} clkbuf_2
   net16830   slew 1.55 wire16829/A  fanout 1 hpwl 428 um guides {met1 173, met2 228, met3 290, met4 435} clkbuf_2
   net16895   slew 1.54 wire16894/A  fanout 1 hpwl 425 um guides {met1 235, met2 448, met3 269, met4 14} clkbuf_2

On ``cts.odb`` these repeater nets have 0.079 pF and 353 ohm at placement
and 0.17 to 0.24 pF and 164 to 978 ohm on global routes. The address net
``net9915`` goes from 0.267 pF and 138 ohm to 0.412 pF and 1,204 ohm.

Global routing does not favour met1 and met2 for long nets. Nets with more
than 500 um of guides have 59% of their horizontal guides on met1 and 75% of
their vertical guides on met2, close to the 61% and 83% of the routed wire as
a whole. A global route with ``-resistance_aware`` gave -1.147 ns, -223.9 ns
and 346 slew pins, so neither the layer range nor the adjustments account for
the gap.

The placement estimate does have one error of its own. ``set_wire_rc
-layers {met2 met3}`` takes horizontal wire from met3 and vertical wire from
met2, while routing lays most horizontal wire on met1. With the max rules
met1 and met2 have 0.832 ohm/um and met3 and met4 0.116 ohm/um. On
``route.odb`` the placement estimate gave nets of 20 to 50 fF 69 ohm against
350 ohm extracted, and nets over 100 fF 242 ohm against 671 ohm.

Fix
---

``apply_kit_rules`` now sets the signal wire of each direction from the
layer shares in the layers section of ``flow/settings.tcl`` (horizontal 60%
met1 and 40% met3, vertical 80% met2 and 20% met4). The result is
0.546 ohm/um and 0.218 fF/um horizontally and 0.689 ohm/um and 0.186 fF/um
vertically, against 0.116 ohm/um and 0.228 fF/um, and 0.832 ohm/um and
0.186 fF/um before. The clock wire is unchanged.

After the change
----------------

The same two measurements on the same database:

=================================  =========  ==========  ==========  ================
Estimate on ``cts.odb``            WNS (ns)   TNS (ns)    Slew pins   Pins over 0.525
=================================  =========  ==========  ==========  ================
placement, before                  -0.082     -0.082      78          8,041
placement, after                   +0.014     0.000       78          7,283
global route, before and after     -1.152     -225.998    346         17,213
=================================  =========  ==========  ==========  ================

The global-route figures do not move, because they use the per-layer values,
which are unchanged. On ``route.odb`` the new placement estimate gives
+0.513 ns against +0.473 ns extracted. Wire capacitance over all nets comes
to 483 pF against 443 pF extracted. Nets over 100 fF average 393 ohm against
671 ohm extracted, where they had 242 ohm before. Placement-stage WNS on the
tree database moves from -0.082 to +0.014 ns. Vertical wire is 17% less
resistive than before, and none of the long horizontal nets that become
slower limits setup there.

The two stages still disagree by about 1.2 ns of setup. The change makes the
placement estimate follow the extraction more closely. It does not make it
follow global routing, because the global-route estimate is pessimistic on
short nets. The macro detours are real and ``repair_design`` in
``flow/route.tcl`` still has to fix them.

Not checked
-----------

The placement, tree and route stages were not run again with the new wire
values, so the effect on repair at those stages, on the routed result and on
sign-off is not known. Only the ``func`` mode at ss was measured. The shift
mode and the tt and ff corners were not. ``scripts/power_ratio.tcl`` keeps its
own ``set_wire_rc -signal -layers {met2 met3}``. Keeping repeater chains from
crossing the banks at placement was not tried.
