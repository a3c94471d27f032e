# Godavari-HMC

Godavari-HMC is the transmit-chain image and counter-IM3 corrector of a 130 nm
S-band transceiver. It subtracts, from every 12-bit I/Q sample on its way from
the modem to the DAC, an estimate of the I/Q-mismatch image and of the
third-order products that the square-wave LO's third harmonic folds onto the
mirror side of the carrier. It learns the estimate from captures of the
observation receiver: the Gram matrix and cross-correlations are accumulated in
SRAM, solved by a fixed-point LDL^T factorization, and the active taps move
toward the solution by a power-of-two step. Firmware controls it over
AHB-Lite.

The block is one flat level, `hmc_top`, on sky130hd with seven sky130 SRAM
macros and a 75 MHz clk_core, with TAPS = 2 taps per basis. The RTL is frozen
at commit f38bbc4: 40,228 cells (37,648 without buffers and ties) and
331,895 um^2 of standard cells, 45.93% of the core of 2,377.28 x 1,784.32 um
that was fixed at the first freeze (specification, RTL freeze). It is **not
signed off** until a full run of `make signoff` gives SIGNOFF PASS; the status
below names the run.

![routed layout](runs/route-t2c/layout.png)

*Run route-t2c, routed: logic blue, buffers yellow, registers red, SRAMs
outlined, and in green the clk_core trunk, the region gates, roots and branches
with a line from each to its loads.*

## Targets and measured results

Figures from run route-t2c (frozen RTL, `make signoff` on 8 threads, sign-off
with `-j 12`) unless another run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Transmit throughput | 1 cycle per sample | 1.000 | bench `workload` |
| Port-to-port latency, every sample | 8 cycles, no spread | 8 to 8 | bench `workload`, `rxslot` |
| Port-to-port latency, final netlist | 8 cycles, no spread | 8 to 8 | route-t2c, `make latency` |
| Accumulation | at most 27 cycles per sample | 26.02 | bench `estimate` |
| Cells (synthesis, buffers and ties left out) | about 38,000 | 37,549 | route-t2c |
| Setup and hold, func, ss/tt/ff, routed | met | met | route-t2c, sign-off `slack` |
| Hold, shift, routed | met | missed: -0.060 ns at ff, -0.036 ns at tt (+0.014 ns after the ECO change, trial) | route-t2c, sign-off `slack` |
| clk_core insertion delay, all sinks, routed | 3.5 ns at most | 3.342 ns | route-t2c, `make clock-report-routed` |
| clk_core skew, all sinks, routed | 0.6 ns at most | 0.470 ns | route-t2c, `make clock-report-routed` |
| clk_core insertion delay and skew, routed, tt | reported | 1.822 and 0.234 ns | route-t2c, `make clock-report-corners` |
| clk_core insertion delay and skew, routed, ff | reported | 1.200 and 0.149 ns | route-t2c, `make clock-report-corners` |
| SDC of each mode against the view netlist | every object found, no local path | func and shift clean | route-t2c, `make views` |
| Idle over sustained-transmit standard-cell power | 15% at most | 11.80% (2.740 of 23.227 mW) | route-t2c, `make power-ratio` |
| Static IR drop per rail | 3% at most | 0.21% VPWR, 0.20% VGND | route-t2c, sign-off `ir` |
| Starting utilization | 46% | 45.96% (49.69% routed) | route-t2c, `make utilization` |
| Scan shift through every chain | every chain | 8 of 8 chains, 4,493 flops | route-t2c, `make scan-flush` |
| Control outputs known after reset (four-state) | no unknown | none, RTL and final netlist | route-t2c, `make four-state` |
| DRC and LVS | clean | clean, clean | route-t2c, sign-off `drc`, `lvs` |
| Line and branch coverage | 90% | 99.2% and 98.3% | `make ci` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `make ci` |

The SRAMs have typical timing views only, so paths through them are estimates.

## Using it

The project needs, on the PATH: `signoff` (the sign-off command, which judges
every check of the block), Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog 13, KLayout and Python 3 with NumPy, and the sky130A PDK in `$PDK_ROOT`
(default `/opt/pdk`) with sky130_fd_sc_hd and sky130_sram_macros.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks, the flow through global placement with its constraint and layout checks, `signoff run --early` on the placed database and the floorplan rules |
| `make synth`, `make floorplan`, `make place` | the flow stages, each rerun when its inputs' content changes |
| `make scan`, `make cts`, `make route`, `make eco`, `make gds` | the back end: scan chains, clock trunk and trees, routing, timing repair on the routed database, GDS |
| `make views` | the hand-off views in `build/backend/views`: netlist, abstract LEF, Liberty and SPEF for ss, tt and ff, and the SDC of each mode, which is read against the view netlist and must match every object and name no local path |
| `make signoff` | everything from a clean checkout to GDS and views, the full sign-off and the project's checks below; it passes only on SIGNOFF PASS |
| `make clock-report`, `make clock-report-routed` | clk_core insertion delay and skew per region after the tree and on the final layout, against 3.5 and 0.6 ns |
| `make clock-report-corners` | the same report on the final layout at tt and ff, each corner in its own session, without limits |
| `make scan-flush`, `make four-state`, `make power-ratio`, `make latency`, `make utilization` | the project's own checks on the final netlist |
| `make model` | the reference model's self-test, and the committed vectors against a fresh generation |

`make ci` took 19 minutes on 8 threads from a clean clone. The stages of
`make signoff` in run route-t2c took 2 hours 51 minutes on 8 threads, most of
it detailed routing (67 minutes) and the sign-off itself (46 minutes at `-j 12`).
build/ holds every result and is not committed.

## Status

The last full sign-off (run route-t2c) passed 25 checks and failed four, each
listed in `signoff/pending` with its figure:

- rtl: the final netlist's registers are named after the top-level nets they
  drive, so 264 registers, most in the solver, find no partner in the RTL.
  Equivalence with the synthesized netlist passes, and all twelve bench runs
  pass on both netlists.
- electrical: 71 pins over the 0.75 ns slew limit, on scan_en, which is
  constant in both modes. The ECO now repairs it; on a trial 11 pins remain,
  behind one hold buffer of the shift round.
- slack: shift-mode hold at ff and tt, by at most 0.060 ns. The ECO now repairs
  shift hold at ff, and the trial passed every slack item.
- constrained: no func-mode delay on the scan ports, now given by
  `constraints/func_scan.sdc`.

The full sign-off has not been rerun on the ECO and constraint changes that
followed it. Also open:

- The observation path's fractional delay is only partly absorbed
  (signoff/pending, observation_fractional_delay).
- An AHB transfer in the two cycles after rst_ahb_n is released is not seen, as
  the interface manual states.
- STATUS.FILL can read above 16 (a wrapped five-bit value) on a capture that
  fails because rst_obs_n falls during priming. The capture still fails.
- Three mutants survive (capture.sv:120, ctrl.sv:470, ctrl.sv:490); each changes
  nothing that the specification makes visible, by reasoning and by comparing
  every output over the twelve runs, not by proof.

## Documents

- doc/plan.rst: the specification (formats, pipeline, estimation arithmetic,
  control, resets, regions)
- doc/interface.rst: ports, registers and the outcome where requests meet
- doc/physical.rst: floorplan, clock trunk and power grid (the trunk plan and its
  budget are in the specification)
- doc/integration.rst: the block as the chip sees it (outline, pins, routing
  over the block, power feed, clocks, resets, port budgets, test, views)
- doc/model.rst: the reference model, the transmitter model and the vectors
- doc/design_review.rst: the review's cases and what covers them
- scripts/scan_flush.rst, scripts/four_state.rst, scripts/power_ratio.rst,
  scripts/latency.rst: the project's own checks on the final netlist
- runs/: the run table and the records of runs that decided something
