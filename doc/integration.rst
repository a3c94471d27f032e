Godavari-HMC integration
========================

``hmc_top`` is delivered to the chip as a hard block. It is one flat level on
sky130_fd_sc_hd with seven sky130_sram_macros SRAMs, its signals are routed on
met1 to met4, and its power grid ends in met5 straps that the chip's grid meets
on the west and east edges. Samples enter from the modem on the west edge and
leave for the DAC on the east edge, the observation receiver, clk_core and
the test pins come in on the south edge, and the AHB-Lite slave faces north. The ports and
registers are specified in the interface manual (Godavari-HMC interface), and
the floorplan behind this manual in the physical plan (Godavari-HMC physical
plan).

Figures measured on a layout are from run release-1.2b, the sign-off of
release 1.2, unless another run is named, and are collected under Measured
figures.


Outline
-------

The block is a rectangle with its origin at the lower-left corner of the die.
The views describe it in orientation N, and the edge names in this manual hold
for that orientation.

==============  ========================  ==========================
Item            Size (um)                 Lower-left corner (um)
==============  ========================  ==========================
Die             2,387.40 x 1,795.20       (0, 0)
Core            2,377.28 x 1,784.32       (5.06, 5.44)
==============  ========================  ==========================

The abstract is of class BLOCK with its foreign origin at (0, 0). The outline
is fixed by the synthesized area at 46% starting utilization (Godavari-HMC
specification, RTL freeze), and changes only with the RTL.


Pins
----

Every signal pin is a rectangle 0.3 um wide that reaches 1.2 um into the die
from its edge. Pins on the west and east edges are on met3, and pins on the
north and south edges on met4. Within a row the pins stand on whole tracks at a
fixed pitch, in the order of the tables. A bus runs from its highest bit to
bit 0. The position is the centre of the pin along its edge, measured from the
origin, as read from the routed database of run route-t2c.

West edge, met3, x = 0, pitch 6.12 um, south to north:

=================================  =====================
Pins                               y (um)
=================================  =====================
tx_in_rx_slot                      841.50
tx_in_trigger                      847.62
tx_in_ready                        853.74
tx_in_valid                        859.86
tx_in_i[11] to tx_in_i[0]          865.98 to 933.30
tx_in_q[11] to tx_in_q[0]          939.42 to 1,006.74
=================================  =====================

East edge, met3, x = 2,387.40, pitch 6.12 um, south to north:

=================================  =====================
Pins                               y (um)
=================================  =====================
tx_out_valid                       851.02
tx_out_i[11] to tx_out_i[0]        857.14 to 924.46
tx_out_q[11] to tx_out_q[0]        930.58 to 997.90
=================================  =====================

South edge, met4, y = 0, pitch 4.60 um, west to east. clk_core stands at the
middle of the edge.

=================================  =====================
Pins                               x (um)
=================================  =====================
scan_in[7] to scan_in[0]           1,106.30 to 1,138.50
scan_out[7] to scan_out[0]         1,143.10 to 1,175.30
scan_clk                           1,179.90
test_mode                          1,184.50
scan_en                            1,189.10
clk_core                           1,193.70
rst_core_n                         1,198.30
clk_obs                            1,202.90
rst_obs_n                          1,207.50
obs_valid                          1,212.10
obs_i[11] to obs_i[0]              1,216.70 to 1,267.30
obs_q[11] to obs_q[0]              1,271.90 to 1,322.50
=================================  =====================

North edge, met4, y = 1,795.20, pitch 1.84 um, west to east. The row is
centred on the gap between the u_cap_q and u_cap_obs macros.

=================================  =====================
Pins                               x (um)
=================================  =====================
ahb_hwdata[31] to ahb_hwdata[0]    1,473.38 to 1,530.42
ahb_haddr[15] to ahb_haddr[0]      1,532.26 to 1,559.86
ahb_htrans[1] to ahb_htrans[0]     1,561.70 to 1,563.54
ahb_hsize[2] to ahb_hsize[0]       1,565.38 to 1,569.06
ahb_hburst[2] to ahb_hburst[0]     1,570.90 to 1,574.58
ahb_hprot[3] to ahb_hprot[0]       1,576.42 to 1,581.94
ahb_hmastlock                      1,583.78
ahb_hwrite                         1,585.62
ahb_hsel                           1,587.46
ahb_hready                         1,589.30
hclk                               1,591.14
rst_ahb_n                          1,592.98
ahb_hreadyout                      1,594.82
ahb_hresp                          1,596.66
ahb_irq                            1,598.50
ahb_hrdata[31] to ahb_hrdata[0]    1,600.34 to 1,657.38
=================================  =====================

The four rows hold 202 signal pins. With VPWR and VGND the abstract has 204
pins, and the three timing models have the same 204.


Routing over the block
----------------------

The block's signals and clocks use met1 to met4, and its grid uses met4 and
met5. The abstract obstructs li1 and met1 to met4 over the whole outline, so
the chip routes nothing across the block on those layers.

met5 carries the grid and nothing else, and the view build stops if any other
shape appears there. The met5 straps run west to east over the full width of
the die, 3.2 um wide on a 20 um pitch, alternately VGND and VPWR. Two narrow
pieces (1.6 um) of VPWR and VGND also run along the north edge of the core,
between y = 1,782.5 and 1,787.5 um. The abstract gives every met5 shape of the
grid as a supply pin and leaves the rest of met5 open.

The chip can therefore route over the block on met5 only from west to east, in
the 16.8 um gaps between the straps. On the kit's met5 tracks (3.4 um pitch)
a gap holds three or four wires. A route must keep the met5 spacing to every strap. No route can
cross the block from north to south on any layer. Inside the block, the
placement keep-outs of 10 um around each SRAM and the routing-only channels
between the macros are the block's own and need nothing from the chip.


Power
-----

The block has one supply pair. VPWR is the power pin and VGND the ground pin,
both on met5 only. Inside the block the standard cells' VPWR and VPB pins and
the SRAMs' vccd1 pins are connected to VPWR, and VGND, VNB and the SRAMs'
vssd1 pins to VGND.

=================  ==========================================================
Layer              Grid
=================  ==========================================================
met1               rails 0.48 um wide along every cell row
met4               vertical straps 1.6 um wide, 120 um pitch
met5               horizontal straps 3.2 um wide, 40 um pitch per net, over
                   the SRAMs as well, joined to each SRAM's met4 ring
=================  ==========================================================

The met5 straps are the block's feed points. VGND straps are centred at
y = 15.44 + 40 k um (k = 0 to 44) and VPWR straps at y = 35.44 + 40 k um
(k = 0 to 43). Each strap reaches both die edges, where the floorplan places a
pin at each end. The chip's met5 grid must continue every strap at the same
height and width on both the west and the east edge. The IR drop under
Measured figures was computed with all 89 straps fed at both ends, so a strap left unjoined at one
end raises it.

Sign-off computes the static IR drop with ideal supplies at the west and east
ends of the straps, from the activity of sustained transmit and 6 mW for each SRAM. It is
given under Measured figures against the block's limit of 3% per rail, and
the VPWR drop of run release-1.2b is 7% of that limit. It adds to the chip's own drop up to the
west and east edges, so a chip that holds 3% from its supply to every cell
keeps 2.79% for its own grid.


Clocks
------

Each clock enters on a pin of its own and passes a root clock mux that stands
on the pin. When test_mode is 1, every root mux selects scan_clk.

============  ======================  ==========  =================================
Clock         Pin                     Frequency   Relation
============  ======================  ==========  =================================
clk_core      south, x = 1,193.70     75 MHz      core clock
clk_obs       south, x = 1,202.90     75 MHz      asynchronous, from the
                                                  observation ADC
hclk          north, x = 1,591.14     50 MHz      asynchronous, AHB fabric
scan_clk      south, x = 1,179.90     25 MHz      shift clock, all three trees
============  ======================  ==========  =================================

clk_core reaches four gated regions and the control unit through one trunk.
The root mux drives a clkbuf_16 in the centre gap of the bank row, which drives
the spine north to the region gates, and each gate drives a tree of clkbuf_16
roots, branches and leaves balanced by delay cells. The cell positions, the
region latencies and the budget against the measured latency are given in the
specification (Godavari-HMC specification, Clock trunk). The routed figures per
region are under Measured figures.

The chip balances its own clk_core sinks against the block's insertion delay,
which is measured from the clk_core pin to every clk_core register and SRAM
clock pin. The timing models also carry the latency of clk_core, clk_obs and
hclk as the minimum and maximum clock tree path of each clock pin, so a chip
clock tree that reads the models balances against them directly.


Resets
------

The block has one active-low reset per clock domain (Godavari-HMC interface,
Ports, and Godavari-HMC specification, Clock domains and resets). The minimum
lengths are counted in cycles of the reset's own clock.

============  ================  ==============================================
Reset         Minimum length    After release
============  ================  ==============================================
rst_core_n    16 clk_core       tx_in_ready rises at the fourth clk_core edge
rst_obs_n     16 clk_obs        a trigger before the third clk_obs edge fails
                                its capture
rst_ahb_n     16 hclk           transfers are performed from the third hclk
                                edge
============  ================  ==============================================

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. The three resets may be asserted together, in
any order and at any time, so the chip needs no reset sequence. The clock of
each domain must run while its reset is low, because the minimum lengths are
counted in its cycles and the AHB response registers settle only on hclk
edges.

An AHB transfer whose address phase ends at the first or the second hclk edge
after rst_ahb_n rises gets the two-cycle ERROR response and has no effect.
Firmware repeats such a transfer once the reset has ended (Godavari-HMC
interface, AHB transfers).

The reset pins are bounded to 6.0 ns from the pin to their synchronizers and
have no hold check, since they are asynchronous.


Port timing
-----------

The block is timed in two modes. In ``func`` test_mode and scan_en are 0, and
in ``shift`` both are 1. Every budget is a maximum external delay in ns, with a
minimum of 0 for hold.

=========================================  ======  =========  ======  =======
Ports                                      Mode    Clock      Input   Output
=========================================  ======  =========  ======  =======
tx_in_valid, tx_in_i, tx_in_q,             func    clk_core   5.3
tx_in_trigger, tx_in_rx_slot
tx_in_ready                                func    clk_core           5.3
tx_out_valid, tx_out_i, tx_out_q           func    clk_core           6.0
obs_valid, obs_i, obs_q                    func    clk_obs    6.7
AHB inputs (ahb_hsel to ahb_hwdata)        func    hclk       10.0
ahb_hreadyout, ahb_hresp, ahb_hrdata,      func    hclk               9.0
ahb_irq
scan_in[0] to scan_in[5]                   func    clk_core   5.3
scan_out[0] to scan_out[5]                 func    clk_core           6.0
scan_in[6]                                 func    clk_obs    6.7
scan_out[6]                                func    clk_obs            6.0
scan_in[7]                                 func    hclk       10.0
scan_out[7]                                func    hclk               9.0
scan_in, resets, functional inputs         shift   scan_clk   10.0
every output                               shift   scan_clk           10.0
=========================================  ======  =========  ======  =======

In ``func`` the scan ports carry nothing, because scan_en is held low. Each
takes the clock of its chain and the budgets of that clock's functional
interface, so that every port is timed and no path to or from it crosses
between clocks. The clock pins carry no budget, and test_mode and scan_en are held constant
in each mode.

Every budget is counted from the clock edge as it reaches the block's
registers, not from the clock pin. The constraints take as reference the
register whose clock arrival lies nearest the mean arrival of the clock's
registers at every corner (``at_mean_arrival``), and the SDC views name that
register. An input budget of 5.3 ns is therefore met when the data reaches the
pin at most 5.3 ns after the edge at the block's mean register.

Every input is driven by a sky130_fd_sc_hd__buf_2 and every output drives
10 fF. The maximum transition is 0.75 ns. The clock uncertainty is 0.4 ns for
setup on clk_core, clk_obs and scan_clk, 0.6 ns on hclk, and 0.05 ns for hold
on every clock. Cell and wire delays are derated by 5% early and late, and the
SRAM cells by 10%.


Observation alignment
---------------------

The observation receiver's delay is set in three registers. ALIGN moves the
observation capture in whole slots, OBS_GAIN undoes the path's complex gain,
and OBS_FIR (release 1.3) moves the observation by the remaining fraction of a
slot. clk_obs is asynchronous to clk_core, so the fraction is in general not
zero, and it moves when the two clocks drift. The FIFO is primed again at every
trigger, which can also move the observation by one whole word from one capture
to the next. Firmware therefore measures the delay on every capture.

1. Arm the engine with CTRL.ACC_ONLY set and trigger while the modem sends a
   wideband signal (the estimation multitone or traffic of the same band).
2. After DONE, read the x part of CAP_I and CAP_Q (bits 11:0) and CAP_OBS
   (bits 11:0 and 27:16), 512 words each.
3. Find the whole-slot lag l0 of the largest cross-correlation of the
   observation with x over lags -64 to 64. Fit the observation o(j) to
   x(j - l) for l = l0 - 4 .. l0 + 4 by complex least squares. The fitted
   response B(w) over the band (w up to 0.29 of the sample rate either side) gives the
   delay d as minus the slope of its phase, and the gain H as its mean
   magnitude with the phase at w = 0. The delay counts from the capture's
   ALIGN.
4. Predict the delay of the next capture as d plus the change of d since the
   previous capture (zero for the first). Add the whole part of the prediction
   to ALIGN. With f its fraction, write OBS_FIR[k] as the taps c(k - 3),
   k = 0 .. 7, that minimize the squared difference between the sum of
   c(m) exp(jwm) and exp(jwf) over the band, rounded to Q1.10. Write OBS_GAIN
   as 1 / H rounded to Q2.13 and clipped to its range.
5. Save the tap accumulators (TAP_ACC), clear ACC_ONLY and start the round.
6. After DONE, apply step 3 to the round's capture. If its delay differs from
   the prediction of step 4 by more than 1/8 slot, the FIFO moved or the
   clocks drifted faster than predicted. The round is then discarded: the
   saved accumulators are written back and loaded with CTRL.TAP_LOAD, and the
   prediction starts again from this capture alone. Steps 4 to 6 repeat for
   every round.

The writes are refused while BUSY, so each run uses the registers of its
start. The procedure is ``model/obs_delay.py``, and ``python3
model/closed_loop.py`` runs it in the closed loop (Godavari-HMC reference
model, Observation delay). With the observation a quarter, a half or three
quarters of a slot late, or 1.89 slots late, the image and the counter-IM3
after 30 rounds are within 1 dB of the aligned figures or better, where the
reset values of OBS_FIR leave the counter-IM3 at -34 to -14 dBc. A delay that
moves by up to 0.1 slot from one round to the next (about 5 ppm between the
clocks at 18,000 cycles a round) and a one-word jump of the FIFO are followed
with the same result, the jump at the cost of one repeated round. Faster
drift than the procedure was run at is not characterized.

Test
----

In ``shift`` every root mux passes scan_clk, every region gate is held open
through its SCE pin, and the reset synchronizers are bypassed. scan_clk runs
at 25 MHz (40 ns) while shifting. The registers form eight chains, and chain
n runs from scan_in[n] to scan_out[n]. Within a chain the flops are taken
region by region, each region in 50 um strips from south to north. No chain
ends on the first stage of a synchronizer.

=====  ===========  ===========  ================  =======================
Chain  Input        Output       Functional clock  Flops (run release-1.2b)
=====  ===========  ===========  ================  =======================
0      scan_in[0]   scan_out[0]  clk_core          664
1      scan_in[1]   scan_out[1]  clk_core          664
2      scan_in[2]   scan_out[2]  clk_core          664
3      scan_in[3]   scan_out[3]  clk_core          664
4      scan_in[4]   scan_out[4]  clk_core          664
5      scan_in[5]   scan_out[5]  clk_core          662
6      scan_in[6]   scan_out[6]  clk_obs           415
7      scan_in[7]   scan_out[7]  hclk              94
=====  ===========  ===========  ================  =======================

The 4,491 flops of run release-1.2b are in the eight chains of the final
netlist. The chain lengths depend on the netlist, and the scan step writes
every chain's flops in order to ``scan_chains.txt`` in the back-end folder.


Views
-----

The hand-off views are built from the routed database by ``make views`` into
``build/backend/views``. ``make signoff`` builds everything from a clean
checkout to GDS and views, runs the full sign-off and the project's checks, and
passes only on SIGNOFF PASS. ``make gds`` writes the layout to
``build/backend/hmc_top.gds`` with the standard-cell and SRAM layouts merged.

==============================  =============================================
File                            Contents
==============================  =============================================
hmc_top.v                       netlist without tap, fill and decap cells
hmc_top.pwr.v                   netlist of every cell with its supply pins,
                                for LVS
hmc_top.lef                     abstract with the outline, signal pins, VPWR
                                and VGND on every met5 strap, and
                                obstructions on li1 to met4
hmc_top_ss_100C_1v60.lib        ``func`` timing model at ss, 100 C, 1.60 V
hmc_top_tt_025C_1v80.lib        ``func`` timing model at tt, 25 C, 1.80 V
hmc_top_ff_n40C_1v95.lib        ``func`` timing model at ff, -40 C, 1.95 V
hmc_top_ss_100C_1v60.spef       parasitics extracted with the max rules
hmc_top_tt_025C_1v80.spef       parasitics extracted with the nominal rules
hmc_top_ff_n40C_1v95.spef       parasitics extracted with the min rules
hmc_top_func.sdc                ``func`` constraints as read at ss
hmc_top_shift.sdc               ``shift`` constraints as read at ss
SHA256SUMS                      checksums of the files above
==============================  =============================================

Each corner's timing model and SPEF are written in an OpenROAD session of its
own, because with several corners loaded the fast model gets the slow
delays. A last session reads the abstract and the three models back and
checks that they agree on every pin before the checksums are written.


Measured figures
----------------

All figures are from run release-1.2b, on the routed and extracted database.
The pin positions under Pins are from run route-t2c, whose outline and pin
placement the floorplan script gives again, and the chain lengths under Test
are from run release-1.2b.

=============================================  =======  ==================  =====================
Figure                                         Limit    Measured            Source
=============================================  =======  ==================  =====================
clk_core insertion delay, latest sink, ss,     3.5 ns   3.225 ns            clock report
5% late derate
clk_core skew, all sinks, same conditions      0.6 ns   0.334 ns            clock report
clk_core earliest sink, same conditions        -        2.892 ns            clock report
clk_core insertion and skew, tt                -        1.778, 0.192 ns     clock report
clk_core insertion and skew, ff                -        1.166, 0.121 ns     clock report
Mean clock arrival at ss, clk_core             -        2.878 ns            sign-off ``slack``
Mean clock arrival at ss, clk_obs              -        2.813 ns            sign-off ``slack``
Mean clock arrival at ss, hclk                 -        1.530 ns            sign-off ``slack``
Static IR drop, VPWR                           3%       0.20% (3.5 mV)      sign-off ``ir``
Power, sustained transmit                      -        71.08 mW, 42.09 mW  sign-off ``power``
                                                        of it the SRAMs
Setup slack, both modes, all corners           0        +0.324 ns           sign-off ``slack``
Hold slack, both modes, all corners            0        +0.100 ns           sign-off ``slack``
Utilization, routed                            -        49.10%              ``make utilization``
=============================================  =======  ==================  =====================

clk_core per region, ss, 5% late derate, from the clock report of run
release-1.2b (``make clock-report-routed``), in ns:

=======  =====  =====  =====  =====  =====  =====
Region   Sinks  SRAMs  Min    Mean   Max    Skew
=======  =====  =====  =====  =====  =====  =====
root     2      0      3.055  3.055  3.055  0.000
TX       1196   0      2.892  2.991  3.105  0.213
CAP      90     3      2.895  3.015  3.117  0.223
ACC      751    8      2.949  3.055  3.225  0.276
SOL      1494   0      2.928  3.045  3.155  0.227
free     460    0      2.930  2.990  3.058  0.129
=======  =====  =====  =====  =====  =====  =====

The 3,993 sinks of the regions make up the overall figures above. The root
sinks are the two flops of the core reset synchronizer, and the free region
includes the control unit's read gate.


Known limits
------------

The SRAMs have only a typical timing view (TT, 1.8 V, 25 C). Every corner reads
it with a 10% derate, so the figures of paths through the macros are
estimates. Their power is taken as 6 mW each, so the power and the IR drop are
estimates as well.

Release 1.2 aligns the observation in whole clk_core cycles only, by ALIGN.
With the observation half a slot off, its counter-IM3 stalls near -27 dBc in the
reference model (Godavari-HMC reference model, Observation delay). Release 1.3
adds the interpolator and the procedure under Observation alignment.

The timing models describe ``func`` only. ``shift`` is given by its SDC view,
and no mode times a capture cycle (test_mode 1 with scan_en 0).

The ``func`` constraints drive the clock pins from buf_2 as well, and the
timing models count that cell's delay and slew into every clock's arrival.
Clock-to-output delay and input hold in the models are larger by that delay,
and input setup smaller.

Sign-off's DRC does not check density, and DRC and LVS take the SRAMs as the
kit's cells without looking inside.

The sign-off of run release-1.2b passed every check (SIGNOFF PASS, 29 checks)
with the registers clocked apart listed, with their reasons, in the sign-off
configuration: the chain-6 reset synchronizer in ``func`` and the FIFO's write
side in ``shift``.
