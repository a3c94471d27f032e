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

# long scan nets
estimate_parasitics -placement
repair_design -max_utilization $repair_max_utilization

set_placement_padding -masters $tie_master -left $tie_padding -right $tie_padding
detailed_placement
check_placement -verbose
global_connect
write_db $out/scan.odb
