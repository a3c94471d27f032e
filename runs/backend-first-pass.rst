backend-first-pass: scan, clock tree and routing of the first placed database
=============================================================================

The placed database ``build/flow/place/hmc_top.odb`` (73,987 instances, 3,995
scan flops, worst setup slack -8.50 ns at ss_100C_1v60) was taken through
``flow/scan.tcl``, ``flow/cts.tcl`` and ``flow/route.tcl``, each run directly
with ``openroad -threads 8`` on a copy in ``build/backend``. Its timing is far
from closed, so the pass shows that the stages work on the full design, not a
layout ready for sign-off.

Scan
----

The chains were stitched by an odb script rather than by ``execute_dft_plan``.
The ports and their tie cells already exist in the netlist, the chains must
keep to their clock and avoid the synchronizers' first stages, and
``execute_dft_plan`` adds ports of its own, adds no lockup latch and has no
rule for chain ends. The script reuses the port buffers of scan_out and adds
one buf_4 at each scan_in pin.

=====  ========  =====  ============  ==========================================
Chain  Clock     Flops  Wire (est.)   Ends on
=====  ========  =====  ============  ==========================================
0      clk_core  565    23,949 um     solver_regs[0][241]
1      clk_core  565    13,375 um     solver_regs[7][112]
2      clk_core  565    14,053 um     solver_regs[6][240]
3      clk_core  565    13,150 um     solver_regs[1][152]
4      clk_core  565    16,157 um     g_tap[14].u_mac.b[8]
5      clk_core  560    17,997 um     cap_addr[6]
6      clk_obs   30     2,261 um      obs_ptr[3]
7      hclk      580    12,553 um     ahb_hrdata[14]
=====  ========  =====  ============  ==========================================

No chain ended on a first stage, so no end had to be moved. The stitched nets
added 47 slew and 8 capacitance misses, which ``repair_design`` fixed with 84
buffers.

Clock trunk
-----------

=====================  ==========  =========  =========
Instance               Cell        x (um)     y (um)
=====================  ==========  =========  =========
u_mux_core.u_cell      mux2_8      1181.74    8.16
clk_core_spine_lane    clkbuf_16   1178.52    516.80
u_gate_acc.u_cell      sdlclkp_4   1161.50    516.80
u_gate_sol.u_cell      sdlclkp_4   1201.52    514.08
clk_core_spine_hub     clkbuf_16   1178.52    913.92
u_gate_tx.u_cell       sdlclkp_4   1151.38    919.36
u_gate_cap.u_cell      sdlclkp_4   1181.74    919.36
u_gate_free.u_cell     sdlclkp_4   1211.64    919.36
=====================  ==========  =========  =========

The bank gap of this database runs from x = 1085.14 to 1277.88 um, so the spine
at x = 1181.5 um lies on the clk_core pin. The legs are 508 and 397 um long.
The regions were balanced by delay cells ahead of the gates: one clkbuf_2 ahead
of ACC, one clkdlybuf4s25_2 ahead of SOL, two cells ahead of CAP and three ahead
of free. The two flops of the clk_core reset synchronizer, which hang on the
root net, got four cells at their own clock pins.

Clock latency
-------------

``scripts/clock_report.tcl`` on ``cts.odb``, parasitics estimated from
placement, at ss_100C_1v60 with the 5% late derate::

    region    sinks  srams       min      mean       max      skew
    root          2      0     4.211     4.211     4.211     0.000
    TX          976      0     3.874     4.016     4.088     0.214
    CAP          20      3     3.774     3.965     4.056     0.282
    ACC         272      8     3.375     4.042     4.366     0.990
    SOL        2048      0     3.859     3.987     4.077     0.217
    free         78      0     4.057     4.086     4.232     0.175
    overall    3396      -     3.375         -     4.366     0.990
    FAIL insertion delay 4.366 ns exceeds 3.500 ns
    FAIL skew 0.990 ns exceeds 0.600 ns

Both limits are missed. The trunk reaches the TX gate output at 1.89 ns against
the 1.45 ns budget (port and mux 0.58, two spine buffers 0.79, gate 0.52), and
the region trees have three to four levels of clkbuf_16 at about 0.5 ns each.
The skew comes from the ACC tree, whose depth varies from three to four levels
and whose latest sink is u_bank3's clk0 on a leaf net. A first run with the
tree builder's own sink clusters gave 4.297 ns and 0.894 ns, so the larger
clusters of 30 sinks and 100 um used here did not help.

The check was seen to fail on bad input as well: with the clk0 pin of
u_bank0 disconnected it reports that pin as unclocked and exits 1, with no
database it exits 2, and with the limits raised to 5.0 and 1.0 ns by
CLOCK_INSERTION_LIMIT and CLOCK_SKEW_LIMIT it passes and exits 0.

Timing after the tree
---------------------

Setup repair was stopped after three passes on 20% of the violating endpoints,
since the worst paths are far beyond what sizing can mend.

====================================  ==============  =============
At ss, func mode                      Before repair   After repair
====================================  ==============  =============
Worst setup slack                     -8.826 ns       -6.135 ns
Total negative slack                  -947.3 ns       -503.8 ns
Worst hold slack (0.1 ns margin)      -0.053 ns       0.116 ns
====================================  ==============  =============

The worst path runs from u_cap_q's dout0, launched at the falling edge, through
about 30 cells to bank_sum[1][30] at the next rising edge. The interface
manual asks for the SRAM outputs to be registered with no logic in front, so
this path is for the RTL to remove. The clock-gating checks also see 3.3 ns of
skew, since the enable registers sit deep in the free tree while each gate is
clocked from the trunk.

Routing
-------

Global routing kept signals on met1 to met4 and the clock on met3 and met4,
with layer adjustments of 0.45, 0.35, 0.1 and 0.1 on met1 to met4. It ended
with no overflow (16.3% of the resources used, 2,597 mm of wire). At global
route the worst setup slack was -6.68 ns and the worst hold slack 0.137 ns.

Five rounds of antenna repair with a 30% ratio margin, diodes only, inserted
1,756 diodes and left 2 nets in violation (547 before).

The detailed router at first refused net23112 (``DRT-0155 Guide in net
net23112 uses layer met5``). Its driver is a probec_p_8 that repair placed in
the placement stage. The kit's dont_use list names probe_* but not probec_*,
and probec_p has its output pin on met5. ``flow/route.tcl`` now replaces the
five such cells by buf cells of the same drive before global routing, and the
dont_use list should name probec_* as well.

Detailed routing converged in six iterations (14,025, 6,614, 5,786, 587, 14
and 0 violations) with no violation left, 2,273 mm of wire on met1 to met4
and none on met5. The antenna check after detailed routing found 35 nets (41
pins) in violation, which a further round of repair_antennas and
detailed_route must clear. Fill placed 263,020 filler cells. KLayout streamed
the DEF with the cell and SRAM layouts merged into an 87 MB GDS, with every
LEF cell matched.

====================================  ==========
Stage                                 Run time
====================================  ==========
scan (stitching, repair, legalizing)  29 s
cts (trunk, trees, balance, repair)   7 min
route, pin access, global route       7 min
detailed route, fill and output       15 min
GDS                                   16 s
====================================  ==========

Not checked
-----------

Hold was repaired at the slow corner only. Neither the shift mode nor the
fast corner was timed, the chains were not flushed in simulation, and sign-off
was not run on the routed database.
