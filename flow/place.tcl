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

# electrical repair
estimate_parasitics -placement
repair_design -max_utilization $repair_max_utilization -slew_margin $repair_margin -cap_margin $repair_margin
global_connect
write_db $out/repaired.odb

# legal placement
set_placement_padding -masters $tie_master -left $tie_padding -right $tie_padding
detailed_placement
check_placement -verbose
global_connect
write_db $out/$top.odb

# reports at ss in the func mode
set_case_analysis 0 [get_ports {test_mode scan_en}]
estimate_parasitics -placement
report_design_area > $out/area.rpt
report_worst_slack -max -digits 3 > $out/timing.rpt
report_wns -digits 3 >> $out/timing.rpt
report_tns -digits 3 >> $out/timing.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 >> $out/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $out/electrical.rpt
