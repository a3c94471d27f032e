[tasks]
stuck
read_pointer

[options]
stuck: mode prove
stuck: depth 4
read_pointer: mode bmc
read_pointer: depth 40
read_pointer: expect fail
multiclock on
timeout 900

[engines]
stuck: smtbmc z3
read_pointer: abc bmc3

[script]
stuck: read_slang --top fifo_pop_miter sky130_fd_sc_hd__sdlclkp_4.v hmc_sync.sv hmc_clock_gate.sv hmc_obs_fifo.sv hmc_capture.sv hmc_capture_mutant.sv fifo_pop_miter.sv
read_pointer: read_slang -D READ_POINTER --top fifo_pop_miter sky130_fd_sc_hd__sdlclkp_4.v hmc_sync.sv hmc_clock_gate.sv hmc_obs_fifo.sv hmc_capture.sv hmc_capture_mutant.sv fifo_pop_miter.sv
prep -top fifo_pop_miter
memory_map
opt_clean
setundef -anyseq

[files]
sky130_fd_sc_hd__sdlclkp_4.v
fifo_pop_miter.sv
${PROOF_RTL}/hmc_sync.sv
${PROOF_RTL}/hmc_clock_gate.sv
${PROOF_RTL}/hmc_obs_fifo.sv
${PROOF_RTL}/hmc_capture.sv
${PROOF_MUTANTS}/hmc_capture_mutant.sv
