source flow/settings.tcl
set corner_libs [dict create ss $slow_lib ff $cell_views/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set corner_rules [dict create ss $rc_rules ff $pdk_root/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]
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
# Hold binds at ff and slew at ss, so both corners are loaded and a hold buffer is only kept
# where it meets the slew limit and setup at every corner.
set report $out/shift_hold.rpt
file delete $report
report_corners $report

set instances_before {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set instances_before [$inst getName] 1
}
set hold_margin 0.1
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
estimate_parasitics -placement

report_corners $report
set hold_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $instances_before [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set hold_nets [$net getName] 1 }
    }
}
report_net_slews [dict keys $hold_nets] ss $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report

set_placement_padding -masters $tie_master -left $tie_padding -right $tie_padding
detailed_placement
check_placement -verbose
global_connect
write_db $out/cts.odb
