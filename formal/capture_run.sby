[tasks]
prove
start

[options]
prove: mode prove
prove: depth 6
start: mode cover
start: depth 40
multiclock on
timeout 900

[engines]
prove: smtbmc z3
start: smtbmc yices

[script]
prove: read_slang --top capture_run_check sky130_fd_sc_hd__sdlclkp_4.v hmc_sync.sv hmc_clock_gate.sv hmc_ctrl.sv hmc_capture.sv capture_run_check.sv
start: read_slang -D COVER --top capture_run_check sky130_fd_sc_hd__sdlclkp_4.v hmc_sync.sv hmc_clock_gate.sv hmc_ctrl.sv hmc_capture.sv capture_run_check.sv
prep -top capture_run_check
techmap t:$shiftx
setundef -anyseq

[files]
sky130_fd_sc_hd__sdlclkp_4.v
capture_run_check.sv
${PROOF_RTL}/hmc_sync.sv
${PROOF_RTL}/hmc_clock_gate.sv
${PROOF_RTL}/hmc_ctrl.sv
${PROOF_RTL}/hmc_capture.sv
