Godavari-HMC physical plan
==========================

The block is implemented flat, as one level ``hmc_top`` on sky130hd with seven
sky130 SRAM macros. One clock trunk must hold one skew over every clk_core sink,
and a flat run of this size fits a few hours on eight threads, so no partition is
hardened.

Outline
-------

The seven macros cover 1.616 mm^2 (three 683.1 x 416.5 um capture macros and
four 479.8 x 397.5 um bank macros). The starting utilization is 46%, counted as
standard-cell and macro area over the core, so the core area is::

   core = (standard-cell area + 1.616 mm^2) / 0.46

in a 4:3 rectangle with the long side running west to east. The outline is
fixed from the synthesized area. At TAPS = 2 synthesis gives 330,717 um^2 of
standard cells, so cells and macros come to 1.947 mm^2 and the core to
2375.9 x 1784.3 um (4.24 mm^2, 45.9%), inside a die of 2386.0 x 1795.2 um.
Scan replacement and taps raise the utilization to 47.6%, and placement repair
to 49% (run place-t2).

Because the core came out smaller than the plan's estimate of about
2,450 x 1,840 um, the fixed channels leave an AHB gap of 205.6 um between
u_cap_q and u_cap_obs and a centre gap of 215.7 um between u_bank1 and u_bank2,
against about 280 and 290 um planned. The SRAM rows keep their top edges about
0.8 um above a multiple of 6.9 um.

Floorplan
---------

The transmit datapath runs west to east through the middle of the core, between
a north row of capture macros and a south row of bank macros::

    north: AHB pins over the AHB gap
    +--------------------------------------------------------------------+
    |  20 um strip above the captures                                    |
    |30[u_cap_i FN] 60 [u_cap_q FN]   AHB slave   [u_cap_obs N]30        |
    |  capture band: capture registers, replay front end                |
    |  TX band: tx_in (W) > basis > delay line > multipliers > trees >   |
    |           subtract > tx_out (E), clock hub at the centre           |
    |  lane band: lanes above their banks, solver and tap update         |
    |60[u_bank0 FS]60[u_bank1 FS] centre gap [u_bank2 FS]60[u_bank3 FS]60|
    |  bottom channel, 80 um usable: bank read-data registers            |
    +------------------------ clk_core at the middle --------------------+
    south: scan pins | clk_core | clk_obs and observation pins

=====================  ==========================================================
Item                   Rule
=====================  ==========================================================
Capture row            u_cap_i and u_cap_q flipped (FN) so that clk0 faces the
                       centre, u_cap_obs unflipped (N). Port-0 pins face south
Bank row               all four banks FS, so that port 0's data pins and clk0
                       face the lane band and dout1 the bottom channel
Channels               60 um between macros and between each outer bank and the
                       core edge, 30 um between the outer captures and the west
                       and east edges, 20 um above the captures
Keep-outs              10 um around each macro, counted in the band heights
Blockages              soft placement blockages in channels that only route
Pins                   by script on the edges of the Ports table of the
                       interface manual, met3 and met4
Routing                signals on met1 to met4, power grid on met4 and met5
=====================  ==========================================================

Clock trunk
-----------

clk_core enters at the middle of the south edge and passes the root clock mux
(mux2_8) on its pin and one clkbuf_16 in the centre gap of the bank row, which
drives the spine on met3 and met4 to the ACC and SOL gates at the lane band and
the TX, CAP and free gates at the hub. The TX, CAP, ACC and SOL gates each
drive a tree of clkbuf_16 roots, branches and leaves.
The free gate drives roots and leaves only, and the control unit's read gate hangs on its net with one root
and its leaves. ``flow/cts.tcl`` builds and balances them.
Cell positions, tree sizes and the budget against measured latency are in the
specification (Godavari-HMC specification, Clock trunk). The skew budget of
0.6 ns is 0.3 ns inside a region, 0.2 ns between regions and 0.1 ns reserve.
``scripts/clock_report.tcl`` measures insertion delay and skew from the
clk_core port to every clk_core register and SRAM clock pin, per region and
overall, and fails above 3.5 ns or 0.6 ns.
The limits apply at ss_100C_1v60. With CLOCK_CORNER set to tt_025C_1v80 or
ff_n40C_1v95, the report is made with that corner's cell Liberty and the
typical or minimum extraction rules, and it fails only when it cannot be made.
These figures are for the integrator, who balances the chip's clock against
the block's insertion delay at each corner.

Wire estimates and repair
-------------------------

Each stage repairs on the parasitics it can see. The clock and global-route
estimates are scaled to the extraction of a routed release, so that repair
acts on slew and delay that the routes will have.

=================  ====================================================  ========================
Stage              Parasitics                                            Slew and load margin
=================  ====================================================  ========================
placement          placement estimate, signal wire by direction as a     10%
                   mix of layers (horizontal 60% met1 and 40% met3,
                   vertical 80% met2 and 20% met4)
clock tree         placement estimate, clock wire on met3 and met4 at    set by the tree's own
                   twice the rules' resistance and 0.83 (met3) and 0.98  sizing (0.45 ns at the
                   (met4) of their capacitance                           sinks)
global route       global-route estimate, each layer's capacitance       30% slew, 20% load
                   scaled by 0.716 (met1), 0.770 (met2), 0.875 (met3)
                   and 0.902 (met4)
ECO                extraction of the detailed routes, drivers sized up,  10% slew
                   then repeaters behind drivers of the largest size
=================  ====================================================  ========================

The global-route estimate joins every pin to its gcell by a stub and counts
each layer with neighbours on both tracks, so on release-1.1 it gave 594 pF
of signal wire where extraction of the same routes gave 419 pF. The factors
are a least-squares fit of each net's extracted wire capacitance to the
estimate's length on each layer (``make wire-calibration``). After the fit,
short nets are still about 1 fF pessimistic and nets over 50 fF a few percent
optimistic. Resistance keeps the rules' value, since the detours that routing
takes round the macros are real. Detailed routing takes some long nets
further round the macros than the global route did, so the global-route
repair keeps 30% of the slew limit, as before the fit. In the ECO the driver
of each pin over the limits is sized up within its cell family, because
``repair_design`` places its buffers by its own Steiner estimate and, on a
net that detours round an SRAM, made the extracted slew worse.

A pin that is still over the limit behind a driver of the largest size has a
long straight wire, such as the met1 runs of about 1,000 um along a bank's
keep-out to u_bank3's east face in release-1.2. The ECO finds the longest
straight piece of that net's routed wire, places a buf_16 at its middle (moved
out of any macro keep-out) and moves the loads nearer the far end to the new
buffer's output. Both nets are then routed again with the other changes.

Antennas
--------

The technology LEF bounds, on each metal layer, the side area (perimeter times
thickness) that a gate sees at that layer's etch over the gate's area. The
limit is 400 with no diffusion joined, and 2,600 + 400 d with d um^2 of
diffusion joined through that layer or a lower one. A diode_2 adds 0.43 um^2,
so it raises the limit by only 174, and a long wire to one small gate needs a
jumper to a higher layer near the gate.

The flow reads run-time copies of the kit's LEFs, written by
``flow/antenna_lef.py`` into ``build/flow/kit``. Each SRAM input gets a gate
area of 0.06 um^2, since the SRAM LEFs give none and ``check_antennas`` skips
a pin without one. The diode cell loses the gate area that the kit's LEF gives
its pin along with its diffusion area. The layout has no gate there, and
``check_antennas`` counts any gate area that a pin is given, so each diode
would lower a net's ratio as well as raise its limit.
``repair_antennas`` runs with jumpers and diodes after global routing, with a
30% ratio margin, and in up to three rounds after each detailed route.

Sign-off's ``drc`` also runs ``signoff/antenna.drc`` on the GDS. It applies
the same rules to the streamed layout with the SRAMs' own metal, gates and
drivers, which ``check_antennas`` does not see, and builds each layer's
connections only up to that layer, so that a driver or diode counts from the
metal that joins it.

Power grid
----------

The grid has met1 rails, met4 vertical and met5 horizontal straps, and met5
straps over each SRAM to its met4 vccd1 and vssd1 pins. It is fed at the ends of
the met5 straps on the west and east core edges, as the chip's grid meets it.
Static IR drop must stay under 3% per rail, with 6 mW added for each SRAM.

Release 1.3 ECO
---------------

Release 1.3 is release 1.2's final routed database with the observation
interpolator (Godavari-HMC specification, Observation interpolator), the
AHB slave's synchronized view of rst_core_n and the bridge response that the
core reset keeps (Godavari-HMC interface, AHB transfers) added by ECO. The frozen design is not touched. ``make`` still builds release 1.2 from
``rtl/``, ``tb/``, ``constraints/`` and ``flow/``, and the change is applied to a
copy in ``build/eco`` as follows.

1. The RTL and testbench patches (``eco/rtl.patch``, ``eco/tb.patch``) are
   applied to copies, and the patched RTL is synthesized by ``flow/synth.tcl``
   with the frozen settings.
2. ``eco/changed_registers.py`` runs the generic part of the synthesis script
   on both RTL versions and compares every register's next-state cone as a
   hash over its gates, down to registers (by name), ports and macros. Inputs
   of symmetric gates are sorted and AND, OR and XOR trees are hashed as one
   gate, since yosys regroups them when a patch renumbers its objects. A
   register whose cone is restructured with the same function is still
   reported as changed here, and the next step finds it equal.
3. ``eco/cones.py`` takes the fan-in cone of each changed or added register
   from the new netlist and compares its nets by function with the nets of the
   routed database, whose netlist ``eco/instances.tcl`` writes. Both netlists
   are simulated with the Liberty functions of the cells on 4,096 patterns per
   register, port and macro output that they share, half of them leaning
   towards 0 or 1 so that wide decodes take their rare values. A new net whose
   values equal those of a start net, or their complement, is a candidate, and
   z3 proves each candidate pair over every value of the shared leaves before
   it is used (``eco/matching.py``). The cone then ends on the proved start net,
   or on an inverter on it, and of several proved nets the one whose driver
   lies nearest to the registers that the cone feeds is taken. A changed
   register whose data input then comes to its own start net is left alone. A
   changed register keeps its reset net, and an added register takes its
   reset from the nearest register on the same named reset net, so the
   buffered reset tree is not bypassed. Synthesis restructures the whole
   register read-back mux when a word is added, and by structure alone the
   copy took 2,770 cells, 1,427 of them in the read-back cone.
4. ``eco/apply.tcl`` works on the routed database. It creates the added flops
   as scan flops under their synthesized names, copies the cones, reconnects
   the changed registers' data inputs and removes every gate that is left
   without a load, with its antenna diodes. The new cells are placed by
   ``global_placement`` at a density of 0.5, with two sites of padding on each
   side and every other cell locked, and legalized by detailed placement the
   same way, after which every cell takes back its own status, so no cell of
   the start database moves unless a later repair resizes it. Started at the
   mean place of their neighbours and spread over 20 um bins instead, the
   copied cells lay scattered over about 250 by 300 um and setup missed by
   4.35 ns at global route. Each added flop takes the nearest clock leaf of
   its own region (ACC for the interpolator, free for the register file)
   within 200 um that has fewer sinks than the largest leaf that the tree
   stage built in that region, and the scan enable of the nearest scan flop.
   Where no leaf has room, a clkbuf_16 leaf is added. It takes the flops
   within 60 um of its first one and then moves to their centre. Leaves that
   took up to 24 sinks whatever their region put the free branch's clock pins
   at 151.73 ps at tt, where the tree stage's leaves have 15, and added leaves
   that gathered flops within 200 um reached 183.07 ps. The tree stage drives
   each leaf through delay cells of its own, and an added leaf is built the
   same way. It hangs on an added copy of the buffer that drives the nearest
   leaf's delay cells, placed beside that buffer on its input net, so that no
   old leaf's driver takes a load. It then takes delay cells at its input by
   the tree stage's table, tolerance (0.04 ns) and three passes until its mean
   sink latency at ss, on placement estimates, meets the mean of its region's
   old leaves. The added buffer loads the region's gate, which moves the old
   leaves of that region together (0.05 ns in the free region, run
   eco-leaf-balance). An input port feeds the copied logic
   through its own input buffer. A changed flop
   that loses a pin (the AHB slave's core-reset synchronizer and the bridge's
   error and read data, which no longer have a reset) cannot swap its master, so it is made again under its name
   and place and its nets are routed again. The
   added flops go into the clk_core scan chain whose flop lies nearest to
   them, after that flop, and the chain file is written again. The copied
   cells come as synthesis mapped them, without the buffering and sizing that
   the placement stages gave release 1.2, so ``repair_design`` runs next on
   placement estimates with the placement stage's margins. Every net without a
   pin on a new cell, and the clock, reset and scan enable nets of the new
   flops, are held by dont_touch during the repair, so that it buffers and
   sizes only the copied logic and the start nets that feed it. The cells of
   the start database are not held, because dont_touch on a load also stops
   buffering in front of it (RSZ-3006), and a driver that the repair sizes up
   is legalized with the new cells.
   Every net whose pins changed loses its wires. Global routing then routes
   the nets without wires and keeps the guides of the others. The global
   router takes about two thirds of the route stage's layer adjustments,
   since the routes that stay already occupy their tracks (the reason is
   given in the script). A second ``repair_design`` then runs on the
   global-route parasitics with a margin of 30%, between incremental global
   routes, because placement estimates miss the routes' detours and the
   timing rounds of ``flow/eco.tcl`` size drivers only: behind an a222oi_1,
   which has no larger size, their buf_16 repeater raised the slew from 0.76
   to 1.38 ns. In that pass a net is free when it has a pin on a new cell, a
   repair buffer or a start cell that the first pass sized, since a larger
   load can take an old driver over the limit. The moving cells are legalized
   with a free site on either side, because new gates that abutted old flops
   left pins without access and detailed routing stalled. Detailed routing
   stops after 30 passes, and the database is written
   (``apply_routed.odb``).
   ``eco/antenna.tcl`` then runs the antenna rounds and fill in a session of
   its own. The rounds run on detailed routes only, because where some nets
   have them the repair leaves its own wires from the global routes of the
   others in place. ``repair_antennas`` names each diode ANTENNA_n, counting
   on from the first free number, and crashes on a name that is taken further
   up. The sweep frees the names of the diodes that it removes, so the diodes
   above the first free number are held under other names until the last
   route, and the new diodes then take the free numbers, lowest first. The
   renaming waits for the last route because the detailed router stops
   (DRT-0297) on a cell renamed after it has run in the same session. Every
   other cell is locked while the diodes are legalized. A net named like a
   cell (a new clock leaf, an inverter) takes a suffix, since a Verilog
   netlist has one namespace for both, and release 1.2's four repeaters are
   renamed, since ``flow/eco.tcl`` numbers its own from eco_repeater_0.
5. The timing rounds of ``flow/eco.tcl`` (func, then shift) run on the result,
   and GDS and the hand-off views are built from it as in release 1.2.

The ECO's layout stages run on 8 threads whatever the build uses, so that
their cells and routes repeat exactly. ``signoff/hmc_top_eco.toml`` signs the
result off with the same locked limits, the patched RTL and testbench, and a
[frozen] table against release 1.2's final database. The cells that the ECO
removed or moved, and the clock sinks, clock buffers and delay cells that it
added, are listed in ``signoff/hmc_top_eco.except.toml``. ``make eco-except``
writes the list from the two databases and compares it with the committed
file. Antenna diodes are
not listed, since that table leaves them out.

The sign-off configuration bounds the ECO by its own goals: at most 3,000
cells added, 2,000 removed, 600 resized, 600 moved and 6,000 nets routed
again. In run eco-interpolator-c the cone copy added 1,234 cells and 178
flops, the two repairs 257 buffers and the antenna stage 30 diodes, 490 cells
were removed, and 2,364 nets were routed again, with 993 of them routed a
second time after the repair on global routes. The timing rounds left setup
at +0.324 ns and hold at +0.384 ns in func at ss, and hold at +0.005 ns at ff
in shift. The runs, their figures and the changes that they point to are in
the run records eco-interpolator, eco-interpolator-b and eco-interpolator-c.
