source flow/settings.tcl
source flow/kit.tcl
set out $::env(BACKEND_DIR)
file mkdir $out

read_db $::env(PLACED_DB)
apply_kit_rules
foreach sdc $func_sdc {
    read_sdc $sdc
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
unset_case_analysis [get_ports {test_mode scan_en}]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc microns {value} { return [expr {$value / $::dbu}] }

proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# flops by clock root
# The tree is not built yet, so each clock pin's net is driven by a root mux or a region gate.
# Chains on clk_core run through the regions in this order, so that neighbours in a chain
# are also neighbours on the die.
set core_roots {u_mux_core.u_cell u_gate_acc.u_cell u_gate_sol.u_cell u_gate_tx.u_cell
    u_gate_free.u_cell u_ctrl.u_read_gate.u_cell u_gate_cap.u_cell}
set domain_roots [dict create clk_core $core_roots clk_obs {u_mux_obs.u_cell u_obs_fifo.u_storage_gate.u_cell} hclk u_mux_hclk.u_cell]
set chain_counts {clk_core 6 clk_obs 1 hclk 1}
set by_root {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set driver [expr {$clock_net eq "NULL" ? "NULL" : [$clock_net getFirstOutput]}]
    if {$driver eq "NULL"} { error "scan flop [$inst getName] has an undriven clock pin" }
    dict lappend by_root [[$driver getInst] getName] $inst
}
set known [concat {*}[dict values $domain_roots]]
foreach root [dict keys $by_root] {
    if {$root ni $known} { error "flops clocked from $root, which is neither a root mux nor a region gate" }
}

# placement order
# Flops are taken in 50 um strips from south to north, west to east and back in turn.
set strip 50.0
proc strip_order {insts} {
    global strip
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set row [expr {int($y / $strip)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set sorted [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
    return [lmap entry $sorted { lindex $entry 2 }]
}

# chains
# Scan ports are given in order: chains 0 to 5 on clk_core, 6 on clk_obs, 7 on hclk.
set chains {}
dict for {clock roots} $domain_roots {
    set ordered {}
    foreach root $roots {
        if {[dict exists $by_root $root]} { lappend ordered {*}[strip_order [dict get $by_root $root]] }
    }
    set count [dict get $chain_counts $clock]
    set length [expr {int(ceil([llength $ordered] / double($count)))}]
    for {set index 0} {$index < $count} {incr index} {
        set members [lrange $ordered [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
        if {![llength $members]} { error "chain $index of $clock has no flops" }
        lappend chains $clock $members
    }
}

# A chain never ends on the first stage of a synchronizer, since its scan_out
# would then sample a metastable flop. The last such flop trades places with the nearest
# flop before it that is not one.
set moved_ends 0
set checked {}
foreach {clock members} $chains {
    set last [expr {[llength $members] - 1}]
    if {[string match *stage1* [[lindex $members $last] getName]]} {
        for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
            if {![string match *stage1* [[lindex $members $index] getName]]} break
        }
        if {$index < 0} { error "every flop of a $clock chain is a synchronizer's first stage" }
        set end [lindex $members $index]
        set members [lreplace $members $index $index [lindex $members $last]]
        set members [lreplace $members $last $last $end]
        incr moved_ends
    }
    lappend checked $clock $members
}
set chains $checked

# stitching
set buffer_master [[ord::get_db] findMaster $port_buffer]
proc output_net {inst} {
    global block
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

set index 0
set report [open $out/scan.rpt w]
foreach {clock members} $chains {
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} { error "no port scan_in\[$index\] or scan_out\[$index\]" }

    # scan_in through a port buffer at the pin
    set in_net [$in_port getNet]
    if {[llength [$in_net getITerms]]} { error "scan_in\[$index\] is already connected" }
    set buffer [odb::dbInst_create $block $buffer_master input_scan_in_$index]
    set buffered [odb::dbNet_create $block scan_in_buffered_$index]
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm X] connect $buffered
    set pin_box [$in_port getBBox]
    $buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
    set previous $buffered
    set wire 0.0
    set last_point [list [microns [$pin_box xMin]] [microns [$pin_box yMin]]]
    foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
        set point [centre $inst]
        set wire [expr {$wire + abs([lindex $point 0] - [lindex $last_point 0]) + abs([lindex $point 1] - [lindex $last_point 1])}]
        set last_point $point
    }

    # scan_out takes the chain end in place of its tie cell
    set port_driver [[$out_port getNet] getFirstOutput]
    if {$port_driver eq "NULL"} { error "scan_out\[$index\] has no driver" }
    set port_input [[$port_driver getInst] findITerm A]
    set tie_net [$port_input getNet]
    set tie [expr {$tie_net eq "NULL" ? "NULL" : [$tie_net getFirstOutput]}]
    if {$tie eq "NULL" || [[[$tie getInst] getMaster] getName] ne $tie_master} {
        error "scan_out\[$index\] is not tied low through [[$port_driver getInst] getName]"
    }
    $port_input connect $previous
    if {[llength [$tie_net getITerms]] == 1} {
        set tie_inst [$tie getInst]
        odb::dbInst_destroy $tie_inst
        odb::dbNet_destroy $tie_net
    }

    set first [lindex $members 0]
    set last [lindex $members end]
    puts $report [format "chain %d %-8s %4d flops  %7.0f um  first %s  last %s" $index $clock [llength $members] $wire \
        [$first getName] [$last getName]]
    incr index
}
puts $report "chain ends moved off a synchronizer's first stage: $moved_ends"
close $report

# chain list for the shift test
set listing [open $out/scan_chains.txt w]
set index 0
foreach {clock members} $chains {
    puts $listing "chain $index $clock [llength $members]"
    foreach inst $members {
        puts $listing "  [$inst getName]"
    }
    incr index
}
close $listing

# trunk cells at their clock tree places
# The clock tree stage moves the root muxes to their clock pins and the region gates to the
# lane and the hub, up to 760 um from where placement left them, and their test pins then hang
# on the far ends of scan_en and test_mode. They take those places here with the same
# geometry as in cts.tcl, so that the test nets are built to where their pins will stay.
proc dbu {value} { return [expr {round($value * $::dbu)}] }

proc place_at {name x y} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
}

set core [$block getCoreArea]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set core_centre [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set banks {}
set captures {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $bank_masters} { lappend banks [$inst getBBox] }
    if {$master in $capture_masters} { lappend captures [$inst getBBox] }
}
set bank_top [microns [tcl::mathfunc::max {*}[lmap box $banks { $box yMax }]]]
set capture_bottom [microns [tcl::mathfunc::min {*}[lmap box $captures { $box yMin }]]]
set gap_left [microns [tcl::mathfunc::max {*}[lmap box $banks { expr {[microns [$box xMax]] < $core_centre ? [$box xMax] : 0} }]]]
set gap_right [microns [tcl::mathfunc::min {*}[lmap box $banks { expr {[microns [$box xMin]] > $core_centre ? [$box xMin] : 1e12} }]]]
set spine_x [expr {($gap_left + $gap_right) / 2.0}]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set lane_y [expr {$bank_top + $macro_halo + 10.0}]
set hub_y [expr {($bank_top + $capture_bottom) / 2.0 + 2 * $row_height}]

foreach {name port} {u_mux_core.u_cell clk_core u_mux_obs.u_cell clk_obs u_mux_hclk.u_cell hclk} {
    set pin_box [[$block findBTerm $port] getBBox]
    set y [expr {[microns [$pin_box yMin]] < $core_bottom ? $core_bottom + $row_height : $core_top - 2 * $row_height}]
    place_at $name [microns [$pin_box xMin]] $y
}
place_at u_gate_acc.u_cell [expr {$spine_x - 20.0}] $lane_y
place_at u_gate_sol.u_cell [expr {$spine_x + 20.0}] $lane_y
place_at u_gate_tx.u_cell [expr {$spine_x - 30.0}] $hub_y
place_at u_gate_cap.u_cell $spine_x $hub_y
place_at u_gate_free.u_cell [expr {$spine_x + 30.0}] $hub_y
place_at u_ctrl.u_read_gate.u_cell [expr {$spine_x + 60.0}] $hub_y

# test nets
# scan_en and test_mode are constant in both modes, so no later repair looks at them.
# Their trees are repaired here on their own, with the case analysis off since the start of
# the script and every other net held, so that this step changes no other cell.
proc test_tree {port} {
    global block
    set nets [list [[$block findBTerm $port] getNet]]
    set pending $nets
    set buffers {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^sky130_fd_sc_hd__(clk)?(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} continue
            lappend buffers $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return [list $nets $buffers]
}

proc worst_slew {nets} {
    set worst 0.0
    set worst_pin none
    set over {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set slew [get_property [get_pins $name] slew_max]
            if {$slew > $::test_slew_limit} { lappend over $name }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin $name
            }
        }
    }
    return [list $worst $worst_pin $over]
}

set test_ports {scan_en test_mode}
set test_slew_limit 0.75
set test_report [open $out/test_nets.rpt w]
estimate_parasitics -placement
set test_nets {}
foreach port $test_ports {
    lassign [test_tree $port] nets buffers
    lassign [worst_slew $nets] worst worst_pin over
    dict set buffers_before $port [llength $buffers]
    foreach net $nets {
        dict set test_nets $net 1
    }
    puts $test_report [format "before  %-9s %4d buffers  worst slew %.3f ns at %s  %d pins over %.2f ns" \
        $port [llength $buffers] $worst $worst_pin [llength $over] $test_slew_limit]
}

set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# FIFO storage gate
# The tree builder puts the clk_obs root buffer where the storage gate stands and then moves the
# gate to the middle of its flops, about 270 um east. The gate stays where it is for the tree
# builder, and its SCE takes a buffer of its own at that middle, so that the net is short once
# the gate has moved.
set storage_gate [$block findInst u_obs_fifo.u_storage_gate.u_cell]
set xs {}
set ys {}
foreach iterm [[[$storage_gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend xs [microns $x]
    lappend ys [microns $y]
}
insert_buffer -buffer_cell $port_buffer -load_pins [get_pins [$storage_gate getName]/SCE] -buffer_name storage_scan_enable
set storage_buffer [[[[$storage_gate findITerm SCE] getNet] getFirstOutput] getInst]
place_at [$storage_buffer getName] [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
dict set test_nets [[$storage_gate findITerm SCE] getNet] 1

estimate_parasitics -placement
set held {}
foreach net [$block getNets] {
    if {[dict exists $test_nets $net] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held $net
}
repair_design -slew_margin $test_net_margin -cap_margin $test_net_margin -max_utilization $repair_max_utilization
foreach net $held {
    $net setDoNotTouch 0
}

# Every cell that is new or of another master must have a pin on a test net.
set test_nets {}
foreach port $test_ports {
    foreach net [lindex [test_tree $port] 0] {
        dict set test_nets $net 1
    }
}
set changed 0
set changed_elsewhere {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    incr changed
    set on_test_net 0
    foreach iterm [$inst getITerms] {
        if {[dict exists $test_nets [$iterm getNet]]} { set on_test_net 1 }
    }
    if {!$on_test_net} { lappend changed_elsewhere $name }
}
puts $test_report "cells added or resized: $changed, of which off the test nets: [llength $changed_elsewhere]"
if {[llength $changed_elsewhere]} { error "the test net repair changed cells off the test nets: [lrange $changed_elsewhere 0 9]" }

# long scan nets
estimate_parasitics -placement
repair_design -max_utilization $repair_max_utilization

set_placement_padding -masters $tie_master -left $tie_padding -right $tie_padding
detailed_placement
check_placement -verbose

# test nets after legalization
# Only the slow corner is loaded, so these are the ss figures.
estimate_parasitics -placement
set failed {}
set test_pins {}
foreach port $test_ports {
    lassign [test_tree $port] nets buffers
    lassign [worst_slew $nets] worst worst_pin over
    foreach net $nets {
        foreach iterm [$net getITerms] {
            dict set test_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 1
        }
    }
    puts $test_report [format "after   %-9s %4d buffers  worst slew %.3f ns at %s  %d pins over %.2f ns" \
        $port [llength $buffers] $worst $worst_pin [llength $over] $test_slew_limit]
    puts $test_report "buffers added on $port: [expr {[llength $buffers] - [dict get $buffers_before $port]}]"
    if {[llength $over]} { lappend failed "$port ([llength $over] pins, worst $worst_pin $worst ns)" }
}
close $test_report

# Liberty slew and load limits on the same pins
report_check_types -max_slew -max_capacitance -violators >> $out/test_nets.rpt
set checks [open $out/test_nets.rpt]
foreach line [split [read $checks] \n] {
    if {![string match "*(VIOLATED)*" $line]} continue
    set pin [lindex [split [string trim $line]] 0]
    if {[dict exists $test_pins $pin]} { lappend failed "$pin ($line)" }
}
close $checks
if {[llength $failed]} { error "test net pins over their limits at $slow_corner: [join $failed {, }]" }

global_connect
write_db $out/scan.odb
