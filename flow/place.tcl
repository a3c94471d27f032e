source flow/settings.tcl
source flow/kit.tcl
set out $build_dir/place

read_db $out/global.odb
apply_kit_rules
foreach sdc $func_sdc {
    read_sdc $sdc
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
unset_case_analysis [get_ports {test_mode scan_en}]
set summary [open $out/summary.rpt w]

# electrical repair
estimate_parasitics -placement
repair_design -max_utilization $repair_max_utilization -slew_margin $repair_margin -cap_margin $repair_margin
global_connect
write_db $out/repaired.odb
puts $summary "after repair_design: wns [format %.3f [sta::worst_slack -max]] ns, tns [format %.3f [sta::total_negative_slack -max]] ns"

# setup repair
repair_timing -setup -repair_tns $repair_tns_percent -max_utilization $repair_max_utilization
global_connect
puts $summary "after repair_timing: wns [format %.3f [sta::worst_slack -max]] ns, tns [format %.3f [sta::total_negative_slack -max]] ns"

# legal placement
set_placement_padding -masters $tie_master -left $tie_padding -right $tie_padding
detailed_placement
check_placement -verbose
global_connect
write_db $out/$top.odb

# reports at ss in the func mode
set_case_analysis 0 [get_ports {test_mode scan_en}]
estimate_parasitics -placement
puts $summary "placed, func mode at $slow_corner: wns [format %.3f [sta::worst_slack -max]] ns, tns [format %.3f [sta::total_negative_slack -max]] ns"
close $summary
report_worst_slack -max -digits 3 > $out/timing.rpt
report_wns -digits 3 >> $out/timing.rpt
report_tns -digits 3 >> $out/timing.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 >> $out/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $out/electrical.rpt
report_design_area
