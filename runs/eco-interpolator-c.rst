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
