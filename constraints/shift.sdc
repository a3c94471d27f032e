# clocks
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.4 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# the root muxes pass scan_clk to all three trees and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]
# every scan flop shifts and every region gate is held open
set_case_analysis 1 [get_ports scan_en]

# environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 0.75 [current_design]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]

source /opt/signoff/sdc.tcl

# scan chains, scan_clk
set tester_outside [at_mean_arrival scan_clk]
set_input_delay {*}$tester_outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$tester_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$tester_outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$tester_outside -min 0.0 [get_ports {scan_out[*]}]

# resets, scan_clk
# The reset synchronizers are bypassed, so each reset pin reaches its flops directly.
set reset_ports [get_ports {rst_core_n rst_obs_n rst_ahb_n}]
set_input_delay {*}$tester_outside -max 10.0 $reset_ports
set_input_delay {*}$tester_outside -min 0.0 $reset_ports

# functional ports, scan_clk
# The tester drives and strobes the functional pins on the scan clock as well.
set functional_inputs [get_ports {tx_in_valid tx_in_i[*] tx_in_q[*] tx_in_trigger tx_in_rx_slot obs_valid
    obs_i[*] obs_q[*] ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*]
    ahb_hmastlock ahb_hready ahb_hwdata[*]}]
set functional_outputs [get_ports {tx_in_ready tx_out_valid tx_out_i[*] tx_out_q[*] ahb_hreadyout ahb_hresp
    ahb_hrdata[*] ahb_irq}]
set_input_delay {*}$tester_outside -max 10.0 $functional_inputs
set_input_delay {*}$tester_outside -min 0.0 $functional_inputs
set_output_delay {*}$tester_outside -max 10.0 $functional_outputs
set_output_delay {*}$tester_outside -min 0.0 $functional_outputs
