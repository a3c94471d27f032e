power-buffers: where the repair buffers' power goes in release-1.2b
===================================================================

Repair buffers take 3.803 mW of the 22.034 mW of sustained-transmit
standard-cell power in release-1.2b (``release-1.2b/breakdown-release-1.2b.txt``),
the largest share after logic and registers. This study split that figure by
buffer and by the net each buffer serves, to find which repairs a placement
change could avoid.

Method
------

The study read release-1.2b's ``final.odb`` with the nominal extraction and the
workload's ``activity.vcd``, as ``scripts/power_ratio.tcl`` does, and ran
``report_power -instances`` on the 9,434 repair buffers found by their names.
Each buffer was then traced back through the other repair buffers to the first
driver that is not one, a register or a port. These steps ran from scratch
scripts outside the flow, which are not kept, and nothing was changed in the
design.

Results
-------

The power sits in few buffers. The 1,000 largest take 2.746 mW, and the 6,400
smallest almost nothing, since they serve the resets, scan_en and logic that
does not switch in the workload.

==========================================  =======  ========
Buffers, by the step that added them        Count    mW
==========================================  =======  ========
``repair_design -pre_placement``            2,875    1.035
global placement's timing-driven repair,    4,546    2.493
and placement
long-wire repeaters (``wire``)              1,943    0.246
others (``load_slew``, ``max_cap``, ...)    70       0.029
==========================================  =======  ========

By the driver of the buffered tree:

==========================================  ========
Tree root                                   mW
==========================================  ========
u_basis basis registers (basis_i, basis_q)  0.578
obs_i, obs_q and obs_valid ports            0.588
u_wl_fir delay line (delay_i, delay_q)      0.341
u_basis x2, coef and square registers       0.406
u_tx_input s0 registers                     0.118
tx_out registers                            0.061
other roots                                 1.711
==========================================  ========

The basis and delay-line trees feed the FIR multipliers and belong to the
transmit datapath. The observation trees do not. In the workload the
observation inputs change every clk_obs cycle while the FIFO's storage gate is
closed, so their power is only the wire and pin load of the trees.

The FIFO is placed far from its pins. Its 455 flops lie at x = 1,689 to
2,026 um and y = 767 to 1,000 um, in the east of the TX band, while the obs
pins are on the south edge at x = 1,211 to 1,322 um. Each observation bit
crosses the bank row's centre gap and runs east through a tree of buf_12
and buf_4 cells, two to four deep, to its 16 storage flops (``place13936`` on obs_q[7]
stands at (1,788, 527) um, above u_bank2). The placer pulls the storage toward
its read multiplexer and the capture unit, because the 384 storage outputs
outweigh the 25 input nets. The physical plan puts the FIFO in the centre gap
of the bank row, beside its pins, and the flow does not hold it there. The
clk_obs tree's first buffers are also about 1,400 um from the clock mux for the
same reason.

Next step
---------

Holding ``u_obs_fifo`` in the bank row's centre gap would leave the long wires
on the 25 read-data nets, which switch only during a capture, and would
shorten the clk_obs tree. The saving is at most the 0.588 mW of the
observation trees and a part of clk_obs's 0.127 mW of clock power, about
3% of the workload figure. Together with release 1.2's 3.9% that still falls
short of the 10% sought.

One try of that change stopped at once. A placement region over the centre
gap (from the core's bottom edge to the top of u_bank2's keep-out, between the two inner
banks' keep-outs) with a group of the 456 ``u_obs_fifo`` cells was added to
``flow/global_place.tcl`` on a copy of release-1.2b's placement inputs. The
installed OpenROAD's global placement then found no free area in the region,
as an inclusive and as an exclusive region alike:

.. code-block:: text

   [INFO GPL-0033] ---- Initialize Nesterov Region: obs_fifo
   [WARNING GPL-0302] Target density 0.5000 is too low for the available free area.
   Automatically adjusting to uniform density -0.0000.
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The gap holds rows and taps, and the floorplan puts no blockage in it, so the
fault appears to lie in the placer's region handling. Placing the FIFO cells
into the gap before global placement, or between two global placements, is
the next way to try it. The change was not kept, and no stage after global
placement ran. Run fifo-placement then placed the FIFO's flops in the gap
before global placement.
