[tasks]
prove
start_missed

[options]
prove: mode prove
prove: depth 2
start_missed: mode bmc
start_missed: depth 40
start_missed: expect fail
multiclock on
timeout 1800

[engines]
prove: smtbmc z3
start_missed: abc bmc3

[script]
prove: read_slang --top sol_quiet_check sky130_fd_sc_hd__sdlclkp_4.v hmc_sync.sv hmc_clock_gate.sv hmc_ctrl.sv hmc_solver.sv hmc_tap_update.sv sol_quiet_check.sv
start_missed: read_slang -D START_MISSED --top sol_quiet_check sky130_fd_sc_hd__sdlclkp_4.v hmc_sync.sv hmc_clock_gate.sv hmc_ctrl.sv hmc_solver.sv hmc_tap_update.sv sol_quiet_check.sv
prep -top sol_quiet_check
cutpoint w:u_solver.result_low w:u_solver.divider_shift
techmap t:$shiftx
setundef -anyseq

[files]
sky130_fd_sc_hd__sdlclkp_4.v
sol_quiet_check.sv
${PROOF_RTL}/hmc_sync.sv
${PROOF_RTL}/hmc_clock_gate.sv
${PROOF_RTL}/hmc_ctrl.sv
${PROOF_RTL}/hmc_solver.sv
${PROOF_RTL}/hmc_tap_update.sv
