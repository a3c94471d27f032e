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
at commit 2035590: 40,252 cells (37,679 without buffers and ties) and
331,598 um^2 of standard cells, 45.93% of the core of 2,377.28 x 1,784.32 um
that was fixed at the first freeze (specification, RTL freeze).

Two releases are built from this checkout. Release 1.2 is the layout of the
frozen RTL, and release 1.3 is release 1.2 with an ECO. Both are signed off:
in run release-1.3d, `make signoff` from a clean checkout beside the
specification's locked limits gave **SIGNOFF PASS** for both configurations
(29 and 30 checks), every project check passed, and `signoff run --release`
passed on both (record runs/release-1.3d.rst). Release 1.2's stages in that
build folder were made by an earlier `make gds views` of the same clone, and
reproduced run release-1.3c's views.

Release 1.2's RTL, bench and constraints are those of commit 8799915. Its
flow scripts changed after that freeze for the antenna repair of the physical
plan (Antennas), which changed its layout. Its power cut is 3.8% where 10%
was sought, and stands in `signoff/pending`. Its sign-off configuration takes the locked limits' planned cell count of 38,000
(40,252 synthesized cells pass `size`) and names what its AHB slave does with
rst_core_n. That slave reads the core reset unsynchronized, so a core reset
inside an hclk setup window can leave a refused write to be done after the
reset and the next access waiting until rst_ahb_n, and a core reset clears
the response that the slave takes unsynchronized (design review, W7 and W8).
Release 1.3 mends both.

Release 1.3 adds an 8-tap interpolator on the observation words ahead of
OBS_GAIN (specification, Observation interpolator), so that firmware can
align the observation to a fraction of a slot, and repairs the AHB slave's
core-reset crossing (interface manual, AHB transfers). rst_core_n reaches the
slave through a data synchronizer, and the bridge's error flag and read data,
which the slave takes once it sees the acknowledge, are kept through a core
reset. An access that the core acknowledged completes with the core's answer,
and register accesses take the wait states of release 1.2: four or five for a
register read, five or six for a write and six or seven for a capture or bank
read at the nominal clock rates. The ECO leaves release 1.2's RTL, bench,
constraints and flow scripts as they are. The change is a patch in `eco/`
that `make` applies to a copy and places into release 1.2's routed database (physical plan, Release
1.3 ECO), with its own sign-off configuration, `signoff/hmc_top_eco.toml`.
Added flops that find no old clock leaf with room nearby take added leaves,
each on delay cells of its own and balanced to its region's old leaves. The patched RTL passes all
twelve bench runs, including the wait-state rounds of the `ahb` run, the AHB
core-reset check with its refused accesses (`make eco-ahb-core-reset`) and
the mutation proofs (`make eco-proofs`), and the model reaches the aligned
figures at every fraction tried. Earlier releases and layouts, and the
commits that rebuild them, are described in the run records.

![routed layout](runs/release-1.3d/layout.png)

*Run release-1.3d, release 1.3 routed: logic blue, buffers yellow, registers red, SRAMs
outlined, and in green the clk_core trunk, the region gates, roots and branches
with a line from each to its loads.*

## Targets and measured results

Figures from run release-1.3d (8 threads for release 1.2's stages, 8 for the
ECO's, sign-off with `-j 12`). Release 1.1's figures, and those of earlier
layouts, are in their records.

| Target | Limit | release-1.3d, release 1.2 | release-1.3d, release 1.3 | Check |
|---|---|---|---|---|
| Transmit throughput | 1 cycle per sample | 1.000 | 1.000 | bench `workload` |
| Port-to-port latency, RTL and final netlist, every sample | at most 8 cycles, no spread | 8 to 8, RTL and netlist | 8 to 8, RTL and netlist | bench `workload`, `make latency` |
| Accumulation | at most 27 cycles per sample | 26.02 | 26.04 | bench `estimate` |
| Cells (synthesis, buffers and ties left out) | about 38,000 | 37,679 | 41,327 with buffers and ties | sign-off `size` |
| Starting utilization | 46% | 45.93% (49.17% routed) | 45.93% (49.52% routed) | `make utilization` |
| Setup, routed, 5% OCV | met | +0.343 ns at ss, +3.417 tt, +4.293 ff; shift +15.105 | +0.342 ns at ss, +3.449 tt, +4.313 ff; shift +15.157 | sign-off `slack` |
| Hold, routed, 5% OCV | met | +0.097 ns worst in func (ff); shift +0.096 (ff) | +0.098 ns worst in func (ff); shift +0.041 (ff) | sign-off `slack` |
| clk_core insertion delay, all sinks, ss, late derate, routed | 3.5 ns at most | 3.205 ns | 3.241 ns | `make clock-report-routed` |
| clk_core skew, all sinks, same conditions | 0.6 ns at most | 0.325 ns (worst region ACC 0.257, means within 0.061) | 0.355 ns (worst region ACC 0.288, free 0.178, means within 0.080) | `make clock-report-routed` |
| clk_core insertion delay and skew, tt and ff | reported | tt 1.767 and 0.183 ns, ff 1.163 and 0.121 | tt 1.792 and 0.204 ns, ff 1.185 and 0.142 | `make clock-report-corners` |
| Idle over sustained-transmit standard-cell power | 15% at most | 11.77% (2.596 of 22.055 mW) | 14.44% (3.284 of 22.743 mW) | `make power-ratio` |
| Sustained-transmit standard-cell power | 10% below 22.926 mW | 22.055 mW, 3.8% below, **missed** | 22.743 mW, 0.8% below, **missed** | `make power-ratio` |
| Routed standard-cell area, taps and fill left out | below 481,871 um^2 | 469,413 um^2 (10,120 of it antenna diodes) | 484,204 um^2, the goal is release 1.2's | `make utilization` |
| Static IR drop per rail | 3% at most | 0.20% (3.5 mV) | 0.20% (3.6 mV) | sign-off `ir` |
| Slew, capacitance and fanout | Liberty and 0.75 ns | met, 19 of 19 items | met, 19 of 19 items | sign-off `electrical` |
| Clock-pin slew at tt | 150 ps | met, 13 of 13 items | met, 13 of 13 items (138.2 ps) | sign-off `clocks` |
| DRC and LVS | clean | clean, clean | clean, clean | sign-off `drc`, `lvs` |
| Antenna ratios on the GDS, with the SRAMs' own metal, gates and drivers | technology LEF, none over | none over | none over | sign-off `drc` (`own/antenna`) |
| Final netlist against the RTL | equivalent | equivalent | equivalent | sign-off `rtl`, `equiv` |
| Scan shift through every chain | every chain | 8 of 8 chains, 4,491 flops | 8 of 8 chains, 4,670 flops | `make scan-flush` |
| Control outputs known after reset (four-state) | no unknown | none unknown, RTL and netlist | none unknown, RTL and netlist | `make four-state` |
| Line and branch coverage | 90% | 99.2% and 98.3% | 99.2% and 98.4% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | sign-off `mutants` |
| AHB wait states of a transfer alone, nominal clocks | interface manual: register read 4 or 5, write 5 or 6, capture or bank read 6 or 7 | not checked | 4, 5 and 6 at 18 phases of hclk against clk_core | bench `ahb` |

The SRAMs have typical timing views only, so paths through them are estimates.

## Using it

The project needs, on the PATH: `signoff` (the sign-off command, which judges
every check of the block), Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog 13, KLayout, Python 3 with NumPy, SBY and z3 (the proofs, and the
ECO's cone match), and the sky130A PDK in `$PDK_ROOT`
(default `/opt/pdk`) with sky130_fd_sc_hd and sky130_sram_macros.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks, the same lock, design and bench checks of the release 1.3 ECO configuration, the AHB core-reset check on release 1.3's RTL, the flow through global placement with its constraint and layout checks, `signoff run --early` on the placed database and the floorplan rules |
| `make synth`, `make floorplan`, `make place` | the flow stages, each rerun when its inputs' content changes |
| `make scan`, `make cts`, `make route`, `make eco`, `make gds` | the back end: scan chains, clock trunk and trees, routing, timing repair on the routed database, GDS |
| `make views` | the hand-off views in `build/backend/views`: netlist, abstract LEF, Liberty and SPEF for ss, tt and ff, and the SDC of each mode, which is read against the view netlist and must match every object and name no local path |
| `make signoff` | everything from a clean checkout to GDS and views, the full sign-off and the project's checks below, for release 1.2 and then for its ECO (release 1.3); it passes only on SIGNOFF PASS of both |
| `make signoff-1.2` | the same for release 1.2 alone |
| `make eco-final`, `make eco-gds`, `make eco-views` | the release 1.3 ECO in `build/eco`: patched copy, synthesis, changed registers and their cones, cone copy with placement, clocks, scan and routing, the timing rounds, GDS and views |
| `make eco-function` | sign-off's lock, design and bench checks of the ECO configuration on the patched RTL and bench (part of `make ci`) |
| `make eco-ahb-core-reset` | rst_core_n falling in each hclk cycle of a register read and write and of four refused accesses, with each flop of the AHB slave free at the first edge after the fall and every transfer held to the AHB-Lite ERROR response, on release 1.3's RTL (part of `make ci`; release 1.2's slave fails it) |
| `make eco-except`, `make eco-project-checks` | the ECO's added, removed and moved cells against the committed list, and the project's checks on the ECO's layout |
| `make clock-report`, `make clock-report-routed` | clk_core insertion delay and skew per region after the tree and on the final layout, against 3.5 and 0.6 ns |
| `make clock-report-corners` | the same report on the final layout at tt and ff, each corner in its own session, without limits |
| `make scan-flush`, `make four-state`, `make power-ratio`, `make latency`, `make utilization` | the project's own checks on the final netlist |
| `make stage-table` | cells resized and buffers, hold buffers and diodes added by each stage's repairs, with each stage's WNS, TNS and slew violators |
| `make wire-calibration` | the per-layer capacitance factors of the global-route estimate, fitted to the extraction of the routed build |
| `make model` | the reference model's self-test, and the committed vectors against a fresh generation |
| `make proofs` | the formal proofs that mutants 5, 2 and 91 change no output, the proofs of the properties that the second and third assume (of hmc_ctrl, and of the SOL region with its gate closed), and the tasks that must fail or cover |
| `make eco-proofs` | the same proofs on release 1.3's patched RTL, with the harnesses patched by `eco/formal.patch` |

`make ci` took 22 minutes from a clean clone at 5f6e5a5, with an empty HOME,
at low priority beside a release run. In run release-1.3d, on 8 threads beside
other runs, synthesis to the tree took 15 minutes, routing 67 minutes (three
antenna rounds after detailed routing), the timing ECO 33 minutes (four
rounds) and release 1.2's sign-off about 40 minutes at `-j 12`, most of it in
`drc` (2,347 s with the project's antenna deck). The ECO's stages took 63
minutes.
`make proofs` runs the mutation proofs (733 s in the last run, outside CI).
build/ holds every result and is not committed.

## Status

Releases 1.2 and 1.3 are signed off (run release-1.3d).

The flow works from extracted figures where the estimates mislead:

- The global-route estimate is fitted per layer to the extraction (`make
  wire-calibration`, record calibration), so its repair resized 1,218 cells and
  added 113 buffers where release 1.1's unfitted estimate led it to resize
  3,963 and add 302 on slew that extraction did not show.
- The tree stage estimates the clock wire from the extraction of routed clock
  nets and balances every leaf to one target, so the routed region means lie
  within 0.066 ns (record trunk-calibration).
- The ECO sizes up the drivers of pins over the slew limit on the extracted
  routes and no longer places buffers by a Steiner estimate. Where the driver
  has no larger size, it places a buf_16 at the middle of the net's longest
  routed wire (record slew-repeaters). A clkbuf_16 drives the clk_obs wire
  from its mux.

Open, and listed in `signoff/pending` or in the design review:

- The sustained-transmit power is 3.8% below release 1.1, not 10%, after three
  attempts (record release-1.2): the fitted estimate, smaller clock leaves
  (over sign-off's 150 ps clock-pin slew at tt) and sizing down cells with
  slack (0.9%, record power-recovery). The TX region holds 19.1 of the 22.1 mW.
  Repair buffers take 3.8 mW, and 0.59 mW of it drives the observation inputs
  to a FIFO that placement puts about 900 um from its pins (record
  power-buffers). Holding the FIFO's flops beside their pins saved 0.17 mW in
  a trial, and cost 0.24 ns of setup on its read side, so it was not kept
  (record fifo-placement).
- Antenna repair needs a detailed route for each round after detailed
  routing, and after it only diodes are inserted. Jumpers go two layers up, so
  met3 and met4 pieces take diodes alone, 4,044 of them in release 1.2's
  layout. One net (the D pin of u_gram.g_lane[3].u_lane.bank_word[30]) breaks
  the met1 limit through the route stage's last round and every round of the
  ECO's `func` pass, since each diode beside the flop is joined to a met1
  piece that reaches the pin only through met2. The `shift` pass clears it
  (record antenna-gds). A diode moved under the failing piece lowered the
  ratio from 942 to 569 in a trial round, and was not made part of the flow.
- The project's antenna deck (`signoff/antenna.drc`, run by sign-off's `drc`)
  takes the limit as 2,600 + 400 d for any diode area d. The technology LEF's
  limit is lower between 0.0125 and 0.0225 um^2 of diffusion, where no cell
  of this block lies. It takes every diffusion that is not under poly as a
  diode, and it takes about 17 minutes of one core on this block.
- In release 1.3 the idle power is 14.44% of the sustained-transmit power
  against the 15% limit. The free region is never gated, so the ECO's added
  clock leaves, their branch buffer and delay cells run in idle.
- Three mutants survive the testbench. Mutant 5 is proved equivalent under the
  AHB bridge's handshake, and mutant 2 (extra FIFO pops outside a capture)
  under two properties of hmc_ctrl that a further proof shows (`make proofs`,
  outside CI). Mutant 91 (the SOL gate held open) changes no port in any run
  and is proved equivalent. Its miter (`sol_gate`, 261 s) assumes that the
  SOL region is quiet while its gate is closed and that the solver is drained
  in IDLE and FINISH, and `sol_quiet` proves both of the design by k-induction
  (10 s, design review, Mutation survivors).
- A weakness of the reset window change: rst_ahb_n falling inside an hclk
  setup window can leave HREADYOUT metastable for one cycle in reset (design
  review, W6).

## Documents

- doc/plan.rst: the specification (formats, pipeline, estimation arithmetic,
  control, resets, regions)
- doc/interface.rst: ports, registers and the outcome where requests meet
- doc/physical.rst: floorplan, clock trunk, power grid and the release 1.3 ECO
  (the trunk plan and its budget are in the specification)
- doc/integration.rst: the block as the chip sees it (outline, pins, routing
  over the block, power feed, clocks, resets, port budgets, test, views)
- doc/model.rst: the reference model, the transmitter model and the vectors
- doc/design_review.rst: the review's cases and what covers them
- scripts/scan_flush.rst, scripts/four_state.rst, scripts/power_ratio.rst,
  scripts/latency.rst: the project's own checks on the final netlist
- scripts/ahb_core_reset.rst: the AHB slave against rst_core_n falling in
  each hclk cycle of a transfer
- runs/: the run table and the records of runs that decided something
