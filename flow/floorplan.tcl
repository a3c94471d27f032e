source flow/settings.tcl
source flow/kit.tcl
set out $build_dir/floorplan
file mkdir $out

read_verilog $build_dir/synth/$top.v
link_design $top
apply_kit_rules

# outline
# The core is the outline frozen with the RTL, not one computed from this synthesis, so the
# starting utilization is reported here and held to its target by the floorplan check.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set instance_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set instance_area [expr {$instance_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach lib [[ord::get_db] getLibs] {
    if {[set site_object [$lib findSite $site]] ne "NULL"} break
}
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set row_height [expr {[$site_object getHeight] / double($dbu)}]
foreach {size pitch} [list $core_width $site_width $core_height $row_height] {
    if {abs($size / $pitch - round($size / $pitch)) > 1e-6} { error "outline side $size um is not a whole number of $pitch um" }
}
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "starting utilization %.2f%% (%.0f um2 of cells and macros in %.2f x %.2f um)" \
    [expr {100 * $instance_area / ($core_width * $core_height)}] $instance_area $core_width $core_height]
make_tracks
odb::dbDoubleProperty_create $block synth_instance_area $instance_area

set tech [[ord::get_db] getTech]
proc microns {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# macros
# Each row is placed from both core edges inward, so that the gap in its middle takes what is
# left of the width. The row entries name the wrappers, whose SRAM instance is u_macro.
proc row_macros {row masters} {
    set found {}
    for {set index 0} {$index < [llength $row]} {incr index} {
        set wrapper [lindex $row $index]
        if {$wrapper eq "-"} { lappend found - -; continue }
        set orient [lindex $row [incr index]]
        set inst [[ord::get_db_block] findInst $wrapper.u_macro]
        if {$inst eq "NULL"} { error "no macro $wrapper.u_macro in the netlist" }
        set master [[$inst getMaster] getName]
        if {$master ni $masters} { error "$wrapper.u_macro is a $master, not one of $masters" }
        lappend found $inst $orient
    }
    return $found
}

proc snap_top {top rounding} {
    global sram_top_grid sram_top_offset
    set steps [tcl::mathfunc::$rounding [expr {($top - $sram_top_offset) / $sram_top_grid}]]
    return [expr {$steps * $sram_top_grid + $sram_top_offset}]
}

proc place_row {entries y edge_gap} {
    global core_left core_right macro_channel site_width
    set split [lsearch -exact $entries -]
    set west [lrange $entries 0 [expr {$split - 1}]]
    set east [lreverse [lrange $entries [expr {$split + 2}] end]]
    set x [expr {$core_left + $edge_gap}]
    foreach {inst orient} $west {
        set width [microns [[$inst getMaster] getWidth]]
        set snapped [expr {$core_left + ceil(($x - $core_left) / $site_width) * $site_width}]
        place_macro -macro_name [$inst getName] -location [list $snapped $y] -orientation $orient -exact
        set x [expr {$snapped + $width + $macro_channel}]
    }
    set x [expr {$core_right - $edge_gap}]
    foreach {orient inst} $east {
        set width [microns [[$inst getMaster] getWidth]]
        set snapped [expr {$core_left + floor(($x - $width - $core_left) / $site_width) * $site_width}]
        place_macro -macro_name [$inst getName] -location [list $snapped $y] -orientation $orient -exact
        set x [expr {$snapped - $macro_channel}]
    }
}

# The SRAM top edges sit 0.8 um above a multiple of 6.9 um, where their pins were
# found to route. Other offsets overflowed at the pin rows.
set captures [row_macros $capture_row $capture_masters]
set capture_height [microns [[[lindex $captures 0] getMaster] getHeight]]
set capture_top [snap_top [expr {$core_top - $capture_top_gap}] floor]
place_row $captures [expr {$capture_top - $capture_height}] $capture_edge_gap

set banks [row_macros $bank_row $bank_masters]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set bank_top [snap_top [expr {$core_bottom + $bank_bottom_channel + $macro_halo + $bank_height}] ceil]
place_row $banks [expr {$bank_top - $bank_height}] $bank_edge_gap

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != [llength [concat $captures $banks]] / 2 - 2} {
    error "the netlist holds [llength $macros] macros, the rows place [expr {[llength [concat $captures $banks]] / 2 - 2}]"
}
foreach inst $macros {
    if {![$inst isPlaced]} { error "macro [$inst getName] was not placed" }
    $inst setPlacementStatus FIRM
}

# bands between the macro rows
proc macro_box {inst} {
    set box [$inst getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set bank_row_top [tcl::mathfunc::max {*}[lmap {inst orient} $banks { expr {$inst eq "-" ? 0 : [lindex [macro_box $inst] 3]} }]]
set capture_row_bottom [tcl::mathfunc::min {*}[lmap {inst orient} $captures { expr {$inst eq "-" ? 1e9 : [lindex [macro_box $inst] 1]} }]]
set transmit_band_centre [expr {($bank_row_top + $capture_row_bottom) / 2.0}]
set core_centre [expr {($core_left + $core_right) / 2.0}]

proc gap_between {entries} {
    set split [lsearch -exact $entries -]
    set west [lindex $entries [expr {$split - 2}]]
    set east [lindex $entries [expr {$split + 2}]]
    return [list [lindex [macro_box $west] 2] [lindex [macro_box $east] 0]]
}
lassign [gap_between $captures] ahb_gap_left ahb_gap_right

# pins
# Pins are spread from a centre along their edge on whole tracks, west and east on met3,
# north and south on met4, in the order given.
proc edge_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched [lsort -dictionary -decreasing [lmap port [get_ports $pattern] { get_full_name $port }]]
        if {![llength $matched]} { error "no port matches $pattern" }
        lappend names {*}$matched
    }
    return $names
}

proc place_pin_row {names edge centre pitch {anchor ""}} {
    global pin_layers tech dbu die
    set layer [lindex $pin_layers [expr {$edge in {north south}}]]
    set layer_object [$tech findLayer $layer]
    set track [microns [$layer_object getPitch]]
    set offset [microns [$layer_object getOffset]]
    set width [microns [$layer_object getWidth]]
    set length [expr {4 * $width}]
    set pitch [expr {max(1, round($pitch / $track)) * $track}]
    set first [expr {$anchor eq "" ? -($pitch * ([llength $names] - 1) / 2.0) : -$pitch * [lsearch -exact $names $anchor]}]
    set first [expr {$offset + round(($centre + $first - $offset) / $track) * $track}]
    set index 0
    foreach name $names {
        set along [expr {$first + $index * $pitch}]
        switch $edge {
            west  { set location [list [expr {[microns [$die xMin]] + $length / 2}] $along]; set size [list $length $width] }
            east  { set location [list [expr {[microns [$die xMax]] - $length / 2}] $along]; set size [list $length $width] }
            south { set location [list $along [expr {[microns [$die yMin]] + $length / 2}]]; set size [list $width $length] }
            north { set location [list $along [expr {[microns [$die yMax]] - $length / 2}]]; set size [list $width $length] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

set west_ports [edge_ports {tx_in_rx_slot tx_in_trigger tx_in_ready tx_in_valid tx_in_i[*] tx_in_q[*]}]
place_pin_row $west_ports west $transmit_band_centre $pin_pitch
set east_ports [edge_ports {tx_out_valid tx_out_i[*] tx_out_q[*]}]
place_pin_row $east_ports east $transmit_band_centre $pin_pitch

# clk_core takes the middle of the south edge, with scan west of it and observation east
set south_ports [edge_ports {scan_in[*] scan_out[*] scan_clk test_mode scan_en clk_core rst_core_n
    clk_obs rst_obs_n obs_valid obs_i[*] obs_q[*]}]
place_pin_row $south_ports south $core_centre $south_pin_pitch clk_core

set north_ports [edge_ports {ahb_hwdata[*] ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hburst[*] ahb_hprot[*]
    ahb_hmastlock ahb_hwrite ahb_hsel ahb_hready hclk rst_ahb_n ahb_hreadyout ahb_hresp ahb_irq ahb_hrdata[*]}]
set north_width [expr {$ahb_gap_right - $ahb_gap_left - 2 * $macro_halo}]
place_pin_row $north_ports north [expr {($ahb_gap_left + $ahb_gap_right) / 2.0}] \
    [expr {min($pin_pitch, $north_width / [llength $north_ports])}]

set placed_ports [concat $west_ports $east_ports $south_ports $north_ports]
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] ni $placed_ports} { error "port [get_full_name $port] has no place on an edge" }
}

# rows, keep-outs and taps
# Rows are cut 10 um around each macro, and row pieces too short to hold a tap are dropped.
# A hard blockage over each keep-out holds the global placer out of it as well.
foreach inst $macros {
    lassign [macro_box $inst] macro_left macro_bottom macro_right macro_top
    create_blockage -region [list [expr {$macro_left - $macro_halo}] [expr {$macro_bottom - $macro_halo}] \
        [expr {$macro_right + $macro_halo}] [expr {$macro_top + $macro_halo}]]
}
tapcell -distance $tap_distance -tapcell_master $tap_master -tap_prefix TAP_ \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# routing-only channels
# The placer otherwise fills the channels between macros, and their mouths then overflow
# in global routing. Soft blockages keep the global placer out and still admit repair buffers.
proc channel_blockages {entries} {
    global core_left core_right macro_channel
    set boxes [lmap {inst orient} $entries { expr {$inst eq "-" ? "-" : [macro_box $inst]} }]
    set bottom [tcl::mathfunc::min {*}[lmap box $boxes { expr {$box eq "-" ? 1e9 : [lindex $box 1]} }]]
    set top [tcl::mathfunc::max {*}[lmap box $boxes { expr {$box eq "-" ? 0 : [lindex $box 3]} }]]
    set edges [list $core_left]
    foreach box $boxes {
        if {$box eq "-"} { lappend edges -; continue }
        lappend edges [lindex $box 0] [lindex $box 2]
    }
    lappend edges $core_right
    set made 0
    foreach {left right} [lsearch -all -inline -not -exact $edges -] {
        if {$right - $left > $macro_channel + 1.0} continue
        create_blockage -region [list $left $bottom $right $top] -soft
        incr made
    }
    return $made
}
set capture_channels [channel_blockages $captures]
set bank_channels [channel_blockages $banks]

# scan flops
# Every flop becomes its scan twin before placement, so that placement sees the final sizes.
# Until the chains are stitched, each scan input holds the flop's own output and every scan
# enable follows scan_en, so no pin is left floating.
set flops_before [llength [get_cells -filter "ref_name =~ sky130_fd_sc_hd__df*"]]
odb::dbIntProperty_create $block synth_flops $flops_before
scan_replace

# For flops with a reset, scan_replace picks the twin with an inverted output, which is larger.
# That output is never used, so the twin without it takes the name and the nets. Neither
# replace_cell nor swapMaster accepts the change, since the pin lists differ.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__sdf.)bp(_\d+)$} $master -> stem size]} continue
    if {[[$inst findITerm Q_N] getNet] ne "NULL"} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster ${stem}tp$size] $name]
    foreach {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
}

set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL" || ![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    $scan_data connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCE] connect $scan_enable
}

# power grid
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$} -power
add_global_connection -net VPWR -pin_pattern {^vccd1$} -power
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$} -ground
add_global_connection -net VGND -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width_met4 -pitch $strap_pitch_met4 -offset $strap_offset_met4
add_pdn_stripe -grid core -layer met5 -width $strap_width_met5 -pitch $strap_pitch_met5 -offset $strap_offset_met5 \
    -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The SRAM rings are on met3 and met4, so the core's met5 straps cross each macro and
# join its met4 ring sides.
define_pdn_grid -name sram -macro -cells $sram_masters -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {met4 met5}
pdngen

# feed points
# The grid is fed at both ends of every met5 strap, on the west and east core edges.
# These points are the sign-off configuration's power sources.
set sources [open $out/power_sources.toml w]
foreach net_name {VPWR VGND} {
    set points {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} continue
            if {[microns [$wire xMin]] > $core_left || [microns [$wire xMax]] < $core_right} continue
            set y [microns [expr {([$wire yMin] + [$wire yMax]) / 2}]]
            lappend points "\[\"met5\", $core_left, $y\]" "\[\"met5\", $core_right, $y\]"
        }
    }
    puts $sources "sources.$net_name = \[[join $points {, }]\]"
}
close $sources

# reports
set report [open $out/floorplan.rpt w]
puts $report [format "core %.2f x %.2f um at (%.2f, %.2f)" $core_width $core_height $core_left $core_bottom]
puts $report [format "die %.2f x %.2f um" [microns [$die xMax]] [microns [$die yMax]]]
puts $report "synthesized cells and macros [format %.0f $instance_area] um2, [format %.1f [expr {100 * $instance_area / ($core_width * $core_height)}]]% of the core"
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $report "after scan and taps [format %.0f $placed_area] um2, [format %.1f [expr {100 * $placed_area / ($core_width * $core_height)}]]% of the core"
foreach inst $macros {
    puts $report "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [macro_box $inst]"
}
puts $report [format "transmit band centre %.2f, ahb gap %.2f to %.2f" $transmit_band_centre $ahb_gap_left $ahb_gap_right]
puts $report "soft channel blockages: capture row $capture_channels, bank row $bank_channels"
puts $report "scan flops [llength [get_cells -filter {ref_name =~ sky130_fd_sc_hd__sdf*}]] of $flops_before flops"
close $report

write_db $out/$top.odb
