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
macros and a 75 MHz clk_core. It is **not signed off**: the flow reaches
placement, and routing, the clock trunk and the full sign-off run are still
open (see Status).

![placed layout](runs/place-t2/layout.png)

*Placement of run place-t2 (see runs/).*

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Transmit throughput | 1 cycle per sample | 1.000 | bench `workload` |
| Port-to-port latency, every sample | 8 cycles, no spread | 8 to 8 | bench `workload`, `rxslot` |
| Accumulation | at most 87 cycles per sample | 26.02 | bench `estimate` |
| Cells (synthesis, buffers left out) | about 38,000 | 37,496 at TAPS = 2 | runs/synth-sizing.rst |
| Setup at ss_100C_1v60, placed | within 5% of 13.333 ns | see runs/README.rst | runs |
| clk_core insertion delay | 3.5 ns at most | not measured yet | |
| clk_core skew, all sinks | 0.6 ns at most | not measured yet | |
| Idle over sustained-transmit power | 15% at most | not measured yet | |
| Static IR drop per rail | 3% at most | not measured yet | |
| Starting utilization | 46% | see runs/README.rst | runs |

## Using it

The project needs, on the PATH: `signoff` (the sign-off command, which judges
every check of the block), Yosys with read_slang, OpenROAD, Verilator, KLayout
and Python 3 with NumPy, and the sky130A PDK in `$PDK_ROOT` (default
`/opt/pdk`) with sky130_fd_sc_hd and sky130_sram_macros.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutants checks, the flow through global placement with its constraint and layout checks, `signoff run --early` on the placed database and the floorplan rules |
| `make synth`, `make floorplan`, `make place` | the flow stages, each rerun when its inputs' content changes |
| `make model` | the reference model's self-test and the test vectors |

build/ holds every result and is not committed.

## Documents

- doc/plan.rst: the specification (formats, pipeline, estimation arithmetic,
  control, resets, regions)
- doc/interface.rst: ports, registers and the outcome where requests meet
- doc/physical.rst: floorplan, clock trunk and power grid
- doc/model.rst: the reference model, the transmitter model and the vectors
- doc/design_review.rst: the review's cases and what covers them
- runs/: the run table and the records of runs that decided something
