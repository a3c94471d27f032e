source flow/settings.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc result {ok what} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $what"
    if {!$ok} { incr failures }
}

proc microns {value} { return [expr {$value / $::dbu}] }

proc rect {shape} {
    return [list [microns [$shape xMin]] [microns [$shape yMin]] [microns [$shape xMax]] [microns [$shape yMax]]]
}

proc box {object} { return [rect [$object getBBox]] }

proc near {value target tolerance} { return [expr {abs($value - $target) <= $tolerance}] }

# targets of the floorplan
set target_utilization 0.46
set target_aspect 0.75
set target_halo 10.0
set target_channel 60.0
set target_capture_edge 30.0
set target_capture_top 20.0
set target_bank_edge 60.0
set target_bottom_channel 80.0
set target_orientations {u_cap_i MY u_cap_q MY u_cap_obs R0 u_bank0 MX u_bank1 MX u_bank2 MX u_bank3 MX}
set target_signal_layers {met1 met4}
set target_pin_layers {west met3 east met3 north met4 south met4}
set target_edges {
    tx_in_* west
    tx_out_* east
    ahb_* north hclk north rst_ahb_n north
    clk_core south rst_core_n south scan_clk south test_mode south scan_en south scan_in* south scan_out* south
    clk_obs south rst_obs_n south obs_* south
}

# the flow's settings
result [expr {$macro_halo == $target_halo}] "setting macro_halo $macro_halo, target $target_halo"
result [expr {$signal_layers eq $target_signal_layers}] "setting signal_layers $signal_layers, target $target_signal_layers"
result [expr {[lindex $clock_layers 1] eq [lindex $target_signal_layers 1]}] "setting clock_layers $clock_layers, top layer [lindex $target_signal_layers 1]"

# outline
set core [rect [$block getCoreArea]]
lassign $core core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set start_area [odb::dbDoubleProperty_find $block synth_instance_area]
if {$start_area eq "NULL"} {
    result 0 "the database records no synthesized area"
} else {
    set utilization [expr {[$start_area getValue] / ($core_width * $core_height)}]
    result [near $utilization $target_utilization 0.005] [format "starting utilization %.2f%%, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}
result [expr {$core_width > $core_height && [near [expr {$core_height / $core_width}] $target_aspect 0.005]}] \
    [format "core %.2f x %.2f um, aspect %.4f, long side west to east" $core_width $core_height [expr {$core_height / $core_width}]]

# macro orientation
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macros [lindex [split [$inst getName] .] 0] $inst }
}
result [expr {[dict size $macros] == [dict size $target_orientations]}] "[dict size $macros] macros, target [dict size $target_orientations]"
dict for {wrapper orient} $target_orientations {
    if {![dict exists $macros $wrapper]} { result 0 "no macro $wrapper"; continue }
    set found [[dict get $macros $wrapper] getOrient]
    result [expr {$found eq $orient}] "$wrapper orientation $found, target $orient"
}

# channels
# Neighbours in a row stand one channel apart, except across the row's middle gap.
proc row_of {wrappers} {
    global macros
    set boxes {}
    foreach wrapper $wrappers {
        if {[dict exists $macros $wrapper]} { lappend boxes [box [dict get $macros $wrapper]] }
    }
    return [lsort -real -index 0 $boxes]
}
proc check_row {name boxes edge} {
    global core_left core_right target_channel
    if {![llength $boxes]} { result 0 "$name row is empty"; return }
    set west [expr {[lindex $boxes 0 0] - $core_left}]
    set east [expr {$core_right - [lindex $boxes end 2]}]
    result [expr {[near $west $edge 0.5] && [near $east $edge 0.5]}] [format "$name row edge channels %.2f and %.2f um, target %.0f" $west $east $edge]
    set channels {}
    foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
        lappend channels [expr {[lindex $right 0] - [lindex $left 2]}]
    }
    set others [lsort -real $channels]
    set gap [lindex $others end]
    set ok 1
    foreach channel [lrange $others 0 end-1] {
        if {![near $channel $target_channel 0.5]} { set ok 0 }
    }
    result $ok [format "$name row channels %s um, target %.0f" [join [lmap c [lrange $others 0 end-1] { format %.2f $c }] " "] $target_channel]
    result [expr {$gap > $target_channel}] [format "$name row middle gap %.2f um" $gap]
}
set capture_boxes [row_of {u_cap_i u_cap_q u_cap_obs}]
set bank_boxes [row_of {u_bank0 u_bank1 u_bank2 u_bank3}]
check_row capture $capture_boxes $target_capture_edge
check_row bank $bank_boxes $target_bank_edge
set top_strip [expr {$core_top - [tcl::mathfunc::max {*}[lmap b $capture_boxes { lindex $b 3 }]]}]
result [expr {$top_strip >= $target_capture_top && $top_strip < $target_capture_top + $sram_top_grid}] \
    [format "strip above the captures %.2f um, target %.0f to %.1f" $top_strip $target_capture_top [expr {$target_capture_top + $sram_top_grid}]]
set bottom_channel [expr {[tcl::mathfunc::min {*}[lmap b $bank_boxes { lindex $b 1 }]] - $target_halo - $core_bottom}]
result [expr {$bottom_channel >= $target_bottom_channel && $bottom_channel < $target_bottom_channel + $sram_top_grid}] \
    [format "usable channel below the banks %.2f um, target %.0f to %.1f" $bottom_channel $target_bottom_channel [expr {$target_bottom_channel + $sram_top_grid}]]

# keep-outs
# No row may reach into a keep-out. Cells are judged once they are legalized, since the
# global placer leaves a few ties at the SRAM pins that detailed placement then moves out.
set keep_outs {}
dict for {wrapper inst} $macros {
    lassign [box $inst] left bottom right top
    lappend keep_outs $wrapper [list [expr {$left - $target_halo}] [expr {$bottom - $target_halo}] \
        [expr {$right + $target_halo}] [expr {$top + $target_halo}]]
}
proc inside_keep_out {object_box} {
    global keep_outs
    lassign $object_box left bottom right top
    foreach {wrapper keep_out} $keep_outs {
        lassign $keep_out keep_left keep_bottom keep_right keep_top
        if {$left < $keep_right && $keep_left < $right && $bottom < $keep_top && $keep_bottom < $top} { return $wrapper }
    }
    return ""
}
set row_heights {}
set rows_inside {}
foreach row [$block getRows] {
    set row_box [box $row]
    dict set row_heights [lindex $row_box 1] 1
    if {[set wrapper [inside_keep_out $row_box]] ne ""} { lappend rows_inside "[$row getName] by $wrapper" }
}
result [expr {![llength $rows_inside]}] "rows within $target_halo um of a macro: [llength $rows_inside] [lrange $rows_inside 0 4]"
set intruders {}
set legal 1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set inst_box [box $inst]
    if {![dict exists $row_heights [lindex $inst_box 1]]} { set legal 0 }
    if {[set wrapper [inside_keep_out $inst_box]] ne ""} { lappend intruders "[$inst getName] by $wrapper" }
}
if {$legal} {
    result [expr {![llength $intruders]}] "cells within $target_halo um of a macro: [llength $intruders] [lrange $intruders 0 4]"
} else {
    puts "NOTE the placement is not legalized yet, and [llength $intruders] cells lie in keep-outs for now"
}

# pins
set band_bottom [expr {[tcl::mathfunc::max {*}[lmap b $bank_boxes { lindex $b 3 }]] + $target_halo}]
set band_top [expr {[tcl::mathfunc::min {*}[lmap b $capture_boxes { lindex $b 1 }]] - $target_halo}]
set capture_east [lsort -real -index 0 $capture_boxes]
set gap_left 0
set gap_right 0
foreach left [lrange $capture_east 0 end-1] right [lrange $capture_east 1 end] {
    if {[lindex $right 0] - [lindex $left 2] > $gap_right - $gap_left} {
        set gap_left [lindex $left 2]
        set gap_right [lindex $right 0]
    }
}
lassign [rect [$block getDieArea]] die_left die_bottom die_right die_top
set misplaced {}
set pin_count 0
set south_x {}
set core_centre [expr {($core_left + $core_right) / 2}]
set clock_x ""
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} { lappend misplaced "$name has [llength $pins] pins"; continue }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    lassign [rect $shape] left bottom right top
    set layer [[$shape getTechLayer] getName]
    set edge ""
    if {$left <= $die_left} { set edge west } elseif {$right >= $die_right} { set edge east } \
        elseif {$bottom <= $die_bottom} { set edge south } elseif {$top >= $die_top} { set edge north }
    set wanted ""
    foreach {pattern side} $target_edges {
        if {[string match $pattern $name]} { set wanted $side; break }
    }
    set x [expr {($left + $right) / 2}]
    set y [expr {($bottom + $top) / 2}]
    if {$wanted eq ""} { lappend misplaced "$name has no planned edge"; continue }
    if {$edge ne $wanted} { lappend misplaced "$name on the [expr {$edge eq "" ? "inside" : $edge}], planned $wanted"; continue }
    if {$layer ne [dict get $target_pin_layers $edge]} { lappend misplaced "$name on $layer" }
    if {$edge in {west east} && ($y < $band_bottom || $y > $band_top)} { lappend misplaced "$name outside the transmit band" }
    if {$edge eq "north" && ($x < $gap_left || $x > $gap_right)} { lappend misplaced "$name outside the AHB gap" }
    if {$name eq "clk_core"} { set clock_x $x }
    dict set south_x $name $x
    incr pin_count
}
if {$clock_x eq "" || ![near $clock_x $core_centre 5.0]} {
    lappend misplaced "clk_core at [expr {$clock_x eq "" ? "no place" : $clock_x}], the south edge's middle is $core_centre"
} else {
    dict for {name x} $south_x {
        if {[string match scan_* $name] && $x >= $clock_x} { lappend misplaced "$name east of clk_core" }
        if {([string match obs_* $name] || $name in {clk_obs rst_obs_n}) && $x <= $clock_x} { lappend misplaced "$name west of clk_core" }
    }
}
result [expr {![llength $misplaced]}] "$pin_count signal pins on their planned edges and layers: [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# routing layers
set top_level [[$tech findLayer [lindex $target_signal_layers 1]] getRoutingLevel]
set high {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} { lappend high [$net getName]; break }
    }
}
result [expr {![llength $high]}] "signal nets above [lindex $target_signal_layers 1]: [llength $high] [lrange $high 0 4]"

# scan flops
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sky130_fd_sc_hd__*df* $master]} { incr flops }
    if {[string match sky130_fd_sc_hd__sdf* $master]} { incr scan_flops }
}
set synthesized [odb::dbIntProperty_find $block synth_flops]
set expected [expr {$synthesized eq "NULL" ? -1 : [$synthesized getValue]}]
result [expr {$flops > 0 && $scan_flops == $flops && $flops == $expected}] \
    "scan flops $scan_flops of $flops flops, $expected flops synthesized"

if {$failures} { error "$failures floorplan checks failed" }
puts "all floorplan checks passed"
