# clocks
create_clock -name clk_core -period 13.333 [get_ports clk_core]
create_clock -name clk_obs -period 13.333 [get_ports clk_obs]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.4 [get_clocks {clk_core clk_obs}]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_obs hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# the root muxes pass the functional clocks and the region gates follow their enables
set_case_analysis 0 [get_ports test_mode]
# every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

# environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 0.75 [current_design]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]

source /opt/signoff/sdc.tcl

# transmit input, clk_core
set core_outside [at_mean_arrival clk_core]
set transmit_inputs [get_ports {tx_in_valid tx_in_i[*] tx_in_q[*] tx_in_trigger tx_in_rx_slot}]
set_input_delay {*}$core_outside -max 5.3 $transmit_inputs
set_input_delay {*}$core_outside -min 0.0 $transmit_inputs
set_output_delay {*}$core_outside -max 5.3 [get_ports tx_in_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports tx_in_ready]

# transmit output, clk_core
set transmit_outputs [get_ports {tx_out_valid tx_out_i[*] tx_out_q[*]}]
set_output_delay {*}$core_outside -max 6.0 $transmit_outputs
set_output_delay {*}$core_outside -min 0.0 $transmit_outputs

# observation input, clk_obs
set obs_outside [at_mean_arrival clk_obs]
set obs_inputs [get_ports {obs_valid obs_i[*] obs_q[*]}]
set_input_delay {*}$obs_outside -max 6.7 $obs_inputs
set_input_delay {*}$obs_outside -min 0.0 $obs_inputs

# ahb-lite, hclk
set ahb_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
    ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*]}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq}]
set_input_delay {*}$ahb_outside -max 10.0 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 9.0 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0.0 $ahb_outputs

# resets
# Each reset is asserted asynchronously and released through its own reset synchronizer,
# so its port is bounded to keep the wire to the synchronizer short and has no hold check.
set reset_ports [get_ports {rst_core_n rst_obs_n rst_ahb_n}]
set_max_delay 6.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# crossings
# The observation FIFO's Gray pointers, the rst_obs_n synchronizer and the FIFO words cross between
# clk_obs and clk_core. Each path is bounded below one receiving period, so a pointer never skips
# a code at the synchronizer and a word is settled before the pointer that releases it.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_obs] -to [get_clocks clk_core]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_obs]
set_false_path -hold -from [get_clocks clk_obs] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_obs]
# The AHB bridge carries register accesses by request and acknowledge, with the data held from
# request to acknowledge. The bound keeps the data settled before the synchronized request.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
