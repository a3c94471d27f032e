source flow/settings.tcl
source flow/kit.tcl
set out $build_dir/place
file mkdir $out

read_db $build_dir/floorplan/$top.odb
apply_kit_rules
foreach sdc $func_sdc {
    read_sdc $sdc
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# test nets
# The flow repairs test_mode and scan_en as ordinary nets, so that the scan enable tree is
# buffered for shift as well. The func mode's case analysis on them is restored in place.tcl.
unset_case_analysis [get_ports {test_mode scan_en}]

# port buffers
# buffer_ports passes over test_mode and scan_en, which reach the clock muxes and gates,
# so they get their buffers by name.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port {test_mode scan_en} {
    insert_buffer -net $port -buffer_cell $port_buffer -buffer_name input_$port
}

# high-fanout nets
# The resets and scan_en reach thousands of pins. Buffering them before placement took the
# placer's own repair pass from 15 minutes to 3.
repair_design -pre_placement

# global placement
# conb_1 gets a site of padding each side, since it breaks npc.2 beside some cells.
set_placement_padding -masters $tie_master -left $tie_padding -right $tie_padding
# The placer repairs and reweights nets once, late, because each repair at this size takes minutes.
global_placement -timing_driven -timing_driven_net_reweight_overflow $timing_overflow \
    -density $place_density -pad_left $place_padding -pad_right $place_padding
global_connect
write_db $out/global.odb
