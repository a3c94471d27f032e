# scan ports
# In func the scan ports carry nothing: scan_en is held low, so scan_in reaches only SCD pins
# that the flops do not select, and scan_out follows the last flop of each chain. Each port
# takes the clock of its chain and the budgets of that clock's functional interface, so that
# every port has a budget and no path to or from it crosses between clocks.
source /opt/signoff/sdc.tcl

# chains 0 to 5, clk_core
set scan_core [at_mean_arrival clk_core]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$scan_core -max 5.3 $core_scan_in
set_input_delay {*}$scan_core -min 0.0 $core_scan_in
set_output_delay {*}$scan_core -max 6.0 $core_scan_out
set_output_delay {*}$scan_core -min 0.0 $core_scan_out

# chain 6, clk_obs
set scan_obs [at_mean_arrival clk_obs]
set_input_delay {*}$scan_obs -max 6.7 [get_ports {scan_in[6]}]
set_input_delay {*}$scan_obs -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$scan_obs -max 6.0 [get_ports {scan_out[6]}]
set_output_delay {*}$scan_obs -min 0.0 [get_ports {scan_out[6]}]

# chain 7, hclk
set scan_ahb [at_mean_arrival hclk]
set_input_delay {*}$scan_ahb -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$scan_ahb -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$scan_ahb -max 9.0 [get_ports {scan_out[7]}]
set_output_delay {*}$scan_ahb -min 0.0 [get_ports {scan_out[7]}]
