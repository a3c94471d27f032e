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
fixed from the synthesized standard-cell area (see Floorplan figures below).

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
(mux2_8), which drives a spine on met4 north through the centre gap of the bank
row to the clock hub in the TX band. The spine is buffered with clkbuf_16 at
most every 700 um. The ACC and SOL gates leave the spine at the lane band, and
the TX and CAP gates and the free branch's gate at the hub. Each gate drives its
own tree, built by clock_tree_synthesis on the gate's output net, with the SRAM
clock pins on the same trees as the flops. The region trees are then balanced
to one target latency at their roots.

=================================================  ===========
Budget at ss with 5% late derate                   ns
=================================================  ===========
Port, root mux and spine to the gate outputs       1.45
Region tree, four levels                           1.95
Total, against the 3.5 ns limit                    3.40
=================================================  ===========

The skew budget of 0.6 ns is 0.3 ns inside a region, 0.2 ns between regions and
0.1 ns reserve.

Power grid
----------

The grid has met1 rails, met4 vertical and met5 horizontal straps, and met5
straps over each SRAM to its met4 vccd1 and vssd1 pins. It is fed at the ends of
the met5 straps on the west and east core edges, as the chip's grid meets it.
Static IR drop must stay under 3% per rail, with 6 mW added for each SRAM.
