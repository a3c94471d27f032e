source flow/settings.tcl
source flow/kit.tcl
set out $::env(BACKEND_DIR)

read_db $out/cts_func.odb
apply_kit_rules
set ::clock_tree_built 1
foreach sdc $shift_sdc {
    read_sdc $sdc
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# hold in the shift mode
# In shift every tree runs from scan_clk, so the chains and the synchronizers between the
# clk_core, clk_obs and hclk trees see the trees' latency differences as hold. The func
# session cannot see these paths, since scan_clk is not a clock there.
report_worst_slack -min -digits 3 > $out/shift_hold.rpt
set hold_margin 0.1
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization -allow_setup_violations
estimate_parasitics -placement
report_worst_slack -min -digits 3 >> $out/shift_hold.rpt
report_worst_slack -max -digits 3 >> $out/shift_hold.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 >> $out/shift_hold.rpt

set_placement_padding -masters $tie_master -left $tie_padding -right $tie_padding
detailed_placement
check_placement -verbose
global_connect
write_db $out/cts.odb
