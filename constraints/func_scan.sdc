# scan ports, clk_core
# In func the scan ports carry nothing: scan_en is held low, so scan_in reaches only SCD pins
# that the flops do not select, and scan_out follows the last flop of each chain. The delays
# are those of the transmit ports on the same clock, so that every port has a budget.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival clk_core]
set_input_delay {*}$scan_outside -max 5.3 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 6.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {scan_out[*]}]
