source flow/settings.tcl
source flow/kit.tcl
set out $::env(BACKEND_DIR)

read_db $out/scan.odb
apply_kit_rules
foreach sdc $func_sdc {
    read_sdc $sdc
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
unset_case_analysis [get_ports {test_mode scan_en}]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc microns {value} { return [expr {$value / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    error "[$inst getName] drives no net"
}

# trunk geometry
set core [$block getCoreArea]
set core_bottom [microns [$core yMin]]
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
set hub_y [expr {($bank_top + $capture_bottom) / 2.0}]

# root mux at the clk_core pin
set root_mux [find_inst u_mux_core.u_cell]
set clock_pin [[$block findBTerm clk_core] getBBox]
set mux_x [microns [$clock_pin xMin]]
set mux_y [expr {$core_bottom + $row_height}]
$root_mux setLocation [dbu $mux_x] [dbu $mux_y]
$root_mux setPlacementStatus PLACED
set root_net [output_net $root_mux]

# region gates
set lane_gates {u_gate_acc.u_cell u_gate_sol.u_cell}
set hub_gates {u_gate_tx.u_cell u_gate_cap.u_cell u_gate_free.u_cell}
set offset -20.0
foreach name $lane_gates {
    set gate [find_inst $name]
    $gate setLocation [dbu [expr {$spine_x + $offset}]] [dbu $lane_y]
    set offset [expr {$offset + 40.0}]
}
set offset -30.0
foreach name $hub_gates {
    set gate [find_inst $name]
    $gate setLocation [dbu [expr {$spine_x + $offset}]] [dbu [expr {$hub_y + 2 * $row_height}]]
    set offset [expr {$offset + 30.0}]
}
foreach name [concat $lane_gates $hub_gates] {
    set gate [find_inst $name]
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] disconnect
}

# spine
# The spine is buffered at each stop and at most 700 um apart between stops. Each buffer's
# output net takes a suffix, since Yosys refuses a netlist whose cell and net share a name.
set spine_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set spine_spacing 700.0
set trunk [list $root_mux]
set net $root_net
set from_y $mux_y
foreach {stop stop_y gates} [list lane $lane_y $lane_gates hub $hub_y $hub_gates] {
    set pieces [expr {int(ceil(($stop_y - $from_y) / $spine_spacing))}]
    for {set piece 1} {$piece <= $pieces} {incr piece} {
        set name [expr {$piece == $pieces ? "clk_core_spine_$stop" : "clk_core_spine_${stop}_$piece"}]
        set buffer [odb::dbInst_create $block $spine_master $name]
        set buffered [odb::dbNet_create $block ${name}_out]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffered
        $buffer setLocation [dbu [expr {$spine_x - 4.0}]] [dbu [expr {$from_y + ($stop_y - $from_y) * $piece / $pieces}]]
        $buffer setPlacementStatus PLACED
        lappend trunk $buffer
        set net $buffered
    }
    foreach name $gates {
        [[find_inst $name] findITerm CLK] connect $net
        lappend trunk [find_inst $name]
    }
    set from_y $stop_y
}

# the trunk is legalized once and then fixed
set_placement_padding -masters $tie_master -left $tie_padding -right $tie_padding
detailed_placement
foreach inst $trunk {
    $inst setPlacementStatus FIRM
}
set report [open $out/trunk.rpt w]
puts $report [format "spine x %.2f, lane stop y %.2f, hub y %.2f, bank gap %.2f to %.2f" $spine_x $lane_y $hub_y $gap_left $gap_right]
foreach inst $trunk {
    lassign [$inst getLocation] x y
    puts $report [format "%-24s %-28s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
close $report

# region trees
# The SRAM clock pins come off the gate nets while the trees are built, since the tree builder
# would give them a branch of their own and clock them early. Each is joined after to the
# leaf net whose driver is nearest to it.
set tree_roots {}
foreach name [concat $lane_gates $hub_gates u_mux_obs.u_cell u_obs_fifo.u_storage_gate.u_cell u_mux_hclk.u_cell] {
    lappend tree_roots [output_net [find_inst $name]]
}
set macro_pins {}
foreach net $tree_roots {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macro_pins $iterm $net
            $iterm disconnect
        }
    }
}

clock_tree_synthesis -clk_nets [lmap net $tree_roots { $net getName }] \
    -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 100 \
    -apply_ndr none -repair_clock_nets

set buffer_pattern {^sky130_fd_sc_hd__(clk)?(buf|dlybuf4s[0-9]+|dlygate4sd[0-9])_[0-9]+$}
proc is_buffer {inst} {
    return [regexp $::buffer_pattern [[$inst getMaster] getName]]
}

# the tree builder's dummy loads drive nothing
proc buffer_output {inst} {
    set net [[$inst findITerm X] getNet]
    return [expr {$net eq "NULL" ? {} : [list $net]}]
}

proc is_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} { return [regexp {^clk[01]$} $pin] }
    return [expr {$pin eq "CLK" && [string match sky130_fd_sc_hd__*df* [$master getName]]}]
}

# a leaf net drives flops, not only the dummy loads
proc leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} { lappend pending {*}[buffer_output $inst] }
            if {[is_sink $iterm]} { set leaf 1 }
        }
        if {$leaf} { lappend leaves $net }
    }
    return $leaves
}

foreach {iterm root} $macro_pins {
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 1e18
    foreach leaf [leaf_nets $root] {
        lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} { set best $leaf; set best_distance $distance }
    }
    $iterm connect $best
}

set_placement_padding -masters $tie_master -left $tie_padding -right $tie_padding
detailed_placement

# propagated clocks and port budgets from the built tree
set ::clock_tree_built 1
foreach sdc $func_sdc {
    read_sdc $sdc
}
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement

# region balance
# Each region's sinks are brought to the latest region's mean latency by clock delay cells
# ahead of its gate. The synchronizer flops of the reset, which hang on the root net,
# get theirs at their own clock pins. Latency is measured in the func mode, because with
# test_mode and scan_en free the mux and gate arcs of every condition count, 1 ns more.
set_case_analysis 0 [get_ports {test_mode scan_en}]
proc region_sinks {root} {
    set sinks {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend pending {*}[buffer_output $inst]
            } elseif {[is_sink $iterm]} {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $sinks
}

proc mean_latency {sinks} {
    set total 0.0
    foreach sink $sinks {
        set total [expr {$total + [get_property [get_pins $sink] arrival_max_rise]}]
    }
    return [expr {$total / [llength $sinks]}]
}

set regions {}
foreach name [concat $lane_gates $hub_gates] {
    set gate [find_inst $name]
    dict set regions $name [list [region_sinks [output_net $gate]] [list "$name/CLK"]]
}
set root_sinks [region_sinks $root_net]
dict set regions root [list $root_sinks $root_sinks]

set target 0.0
dict for {name entry} $regions {
    set target [expr {max($target, [mean_latency [lindex $entry 0]])}]
}

proc remove_delay {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

set delay_cells {sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkbuf_2}
set tolerance 0.04
set max_delays 12
set report [open $out/balance.rpt w]
puts $report [format "target mean latency %.3f ns" $target]
dict for {name entry} $regions {
    lassign $entry sinks roots
    set before [mean_latency $sinks]
    set first_root [sta::sta_to_db_pin [get_pins [lindex $roots 0]]]
    set added {}
    foreach cell $delay_cells {
        while {$target - [mean_latency $sinks] > $tolerance} {
            if {[llength $added] >= $max_delays} { error "$name needs more than $max_delays delay cells" }
            insert_buffer -buffer_cell $cell -load_pins [get_pins $roots] -buffer_name clock_delay
            set delay [[[$first_root getNet] getFirstOutput] getInst]
            estimate_parasitics -placement
            if {[mean_latency $sinks] > $target + $tolerance} {
                remove_delay $delay
                estimate_parasitics -placement
                break
            }
            lappend added $cell
        }
    }
    puts $report [format "%-20s %5d sinks  %.3f -> %.3f ns  %s" $name [llength $sinks] $before [mean_latency $sinks] $added]
}
close $report
unset_case_analysis [get_ports {test_mode scan_en}]

set_placement_padding -masters $tie_master -left $tie_padding -right $tie_padding
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $out/cts_before_repair.rpt
report_worst_slack -min -digits 3 >> $out/cts_before_repair.rpt
report_tns -digits 3 >> $out/cts_before_repair.rpt
write_db $out/cts_tree.odb

# timing repair
# Setup repair is bounded in passes, since the placed netlist misses by several nanoseconds
# and repair cannot close that.
set setup_passes [expr {[info exists ::env(SETUP_PASSES)] ? $::env(SETUP_PASSES) : 3}]
# Only the slow corner is loaded, so hold is repaired with 0.1 ns to spare for the fast one.
set hold_margin 0.1
repair_timing -setup -max_passes $setup_passes -repair_tns 20 -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization -allow_setup_violations

set_placement_padding -masters $tie_master -left $tie_padding -right $tie_padding
detailed_placement
check_placement -verbose
global_connect
write_db $out/cts.odb

# reports in the func mode
set_case_analysis 0 [get_ports {test_mode scan_en}]
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3 > $out/cts_timing.rpt
report_worst_slack -min -digits 3 >> $out/cts_timing.rpt
report_tns -digits 3 >> $out/cts_timing.rpt
report_clock_skew -digits 3 >> $out/cts_timing.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 >> $out/cts_timing.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $out/cts_timing.rpt
