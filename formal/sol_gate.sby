[tasks]
held_open
read_data

[options]
held_open: mode prove
held_open: depth 2
read_data: mode bmc
read_data: depth 12
read_data: expect fail
multiclock on
timeout 1800

[engines]
held_open: smtbmc z3
read_data: smtbmc yices

[script]
held_open: read_slang --top sol_gate_miter sky130_fd_sc_hd__sdlclkp_4.v hmc_sync.sv hmc_clock_gate.sv hmc_ctrl.sv hmc_ctrl_sol_mutant.sv hmc_solver.sv hmc_tap_update.sv hmc_mem_arb.sv sol_gate_miter.sv
read_data: read_slang -D READ_DATA --top sol_gate_miter sky130_fd_sc_hd__sdlclkp_4.v hmc_sync.sv hmc_clock_gate.sv hmc_ctrl.sv hmc_ctrl_sol_mutant.sv hmc_solver.sv hmc_tap_update.sv hmc_mem_arb.sv sol_gate_miter.sv
prep -top sol_gate_miter
cutpoint w:g_copy[0].u_solver.low_level4 w:g_copy[0].u_solver.high_level4 w:g_copy[0].u_solver.merge_second_sum w:g_copy[0].u_solver.merge_second_carry w:g_copy[0].u_solver.low_total w:g_copy[0].u_solver.product_top
cutpoint w:g_copy[1].u_solver.low_level4 w:g_copy[1].u_solver.high_level4 w:g_copy[1].u_solver.merge_second_sum w:g_copy[1].u_solver.merge_second_carry w:g_copy[1].u_solver.low_total w:g_copy[1].u_solver.product_top
techmap t:$shiftx
setundef -anyseq

[files]
sky130_fd_sc_hd__sdlclkp_4.v
sol_gate_miter.sv
${PROOF_RTL}/hmc_sync.sv
${PROOF_RTL}/hmc_clock_gate.sv
${PROOF_RTL}/hmc_ctrl.sv
${PROOF_RTL}/hmc_solver.sv
${PROOF_RTL}/hmc_tap_update.sv
${PROOF_RTL}/hmc_mem_arb.sv
${PROOF_MUTANTS}/hmc_ctrl_sol_mutant.sv
