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
macros and a 75 MHz clk_core, with TAPS = 2 taps per basis. It is **not signed
off**. The RTL, the testbench, the model and the flow through placement are in
place and the placed trial netlist is within 0.08 ns of setup at the slow
corner. The back end (scan, clock trunk, routing, GDS) runs end to end, but the
clock trunk misses its insertion and skew limits and the full sign-off run has
not been made.

![placed layout](runs/place-t2/layout.png)

*Placement of run place-t2: logic blue, buffers yellow, registers red, SRAMs outlined.*

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Transmit throughput | 1 cycle per sample | 1.000 | bench `workload` |
| Port-to-port latency, every sample | 8 cycles, no spread | 8 to 8 | bench `workload`, `rxslot` |
| Accumulation | at most 87 cycles per sample | 26.02 | bench `estimate` |
| Cells (synthesis, buffers left out) | about 38,000 | 37,496 at TAPS = 2 | runs/synth-sizing.rst |
| Setup at ss_100C_1v60, placed | within 5% of 13.333 ns | -0.077 ns WNS | place-t2b |
| Setup and hold, routed, func, ss/tt/ff | met | met, worst setup +0.012 ns (two spine nets unannotated) | route-t2, `signoff --only timing,layout` |
| Hold, routed, shift | met | missed, -1.92 ns at ss | route-t2 |
| clk_core insertion delay, all sinks | 3.5 ns at most | 4.563 ns (missed, placement parasitics) | route-t2 |
| clk_core skew, all sinks | 0.6 ns at most | 0.892 ns (missed) | route-t2 |
| Idle over sustained-transmit power | 15% at most | not measured yet | |
| Static IR drop per rail | 3% at most | not measured yet | |
| Starting utilization | 46% | 45.9% | place-t2 |
| Line and branch coverage | 90% | 99.0% and 98.1% | `make ci` |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | `make ci` |

## Using it

The project needs, on the PATH: `signoff` (the sign-off command, which judges
every check of the block), Yosys with read_slang, OpenROAD, Verilator, KLayout
and Python 3 with NumPy, and the sky130A PDK in `$PDK_ROOT` (default
`/opt/pdk`) with sky130_fd_sc_hd and sky130_sram_macros.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutants checks, the flow through global placement with its constraint and layout checks, `signoff run --early` on the placed database and the floorplan rules |
| `make synth`, `make floorplan`, `make place` | the flow stages, each rerun when its inputs' content changes |
| `make scan`, `make cts`, `make route`, `make gds` | the back end: scan chains, clock trunk and trees, routing, GDS |
| `make clock-report` | clk_core insertion delay and skew per region against 3.5 and 0.6 ns |
| `make model` | the reference model's self-test, and the committed vectors against a fresh generation |

Figures in this file come from the runs named in the table, made at commits
of this repository on 2026-12-24. `make ci` took 20 minutes on 8
threads from a clean clone, most of it global placement. `make signoff` is not written yet.

build/ holds every result and is not committed.

## Status

Open, each with its record or pending row:

- The clock trunk misses 3.5 ns insertion and 0.6 ns skew (doc/physical.rst, Clock trunk).
- Setup misses by 0.08 ns after placement, in the solver's divider (runs/place-t2.rst).
  The routed run route-t2 predates the gram fix that took placement from -0.18 ns.
- Sign-off's timing and layout groups on the routed database fail on antennas (21
  nets), slew and capacitance, clock-pin slew, shift-mode hold and the scan ports'
  func-mode delays (runs/route-t2.rst). Power and IR drop could not run on that
  database. DRC, LVS, the logic group, the scan flush and `make signoff` are not done.
- The observation path's fractional delay is only partly absorbed (signoff/pending).
- An AHB transfer in the two cycles after rst_ahb_n is released is not seen, as the
  interface manual states.

## Documents

- doc/plan.rst: the specification (formats, pipeline, estimation arithmetic,
  control, resets, regions)
- doc/interface.rst: ports, registers and the outcome where requests meet
- doc/physical.rst: floorplan, clock trunk and power grid
- doc/model.rst: the reference model, the transmitter model and the vectors
- doc/design_review.rst: the review's cases and what covers them
- runs/: the run table and the records of runs that decided something
