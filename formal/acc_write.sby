[tasks]
bridge
free_bridge

[options]
mode prove
timeout 1500
multiclock on
free_bridge: expect fail

[engines]
abc pdr

[script]
bridge: read_slang --top acc_write_miter sky130_fd_sc_hd__sdlclkp_4.v hmc_sync.sv hmc_clock_gate.sv hmc_ctrl.sv hmc_ctrl_mutant.sv acc_write_miter.sv
free_bridge: read_slang -D FREE_BRIDGE --top acc_write_miter sky130_fd_sc_hd__sdlclkp_4.v hmc_sync.sv hmc_clock_gate.sv hmc_ctrl.sv hmc_ctrl_mutant.sv acc_write_miter.sv
prep -top acc_write_miter
techmap t:$shiftx
setundef -anyseq

[files]
sky130_fd_sc_hd__sdlclkp_4.v
acc_write_miter.sv
${PROOF_RTL}/hmc_sync.sv
${PROOF_RTL}/hmc_clock_gate.sv
${PROOF_RTL}/hmc_ctrl.sv
${PROOF_MUTANTS}/hmc_ctrl_mutant.sv
