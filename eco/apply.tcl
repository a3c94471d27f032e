source flow/settings.tcl
source flow/kit.tcl
set start $::env(ECO_START_DIR)
set out $::env(ECO_BACKEND_DIR)
set cones_file $::env(ECO_CONES)
file mkdir $out

read_db $start/final.odb
apply_kit_rules
set ::clock_tree_built 1
foreach sdc $func_sdc {
    read_sdc $sdc
}

# global routing of the touched nets
# The global router routes the nets without wires and keeps the guides of the others, whose
# routes count as used tracks. The route stage's adjustments (0.45, 0.35, 0.1, 0.1) reserve room
# for wires still to come, and here they count part of it twice, so about two thirds of them are
# taken. With none, the guides ran through the control unit's full gcells and detailed routing
# stood at 35,715 violations after three passes. The incremental router (-start_incremental)
# did not finish its maze route of these nets in ten minutes.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} {met1 0.3 met2 0.25 met3 0.05 met4 0.05} {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set db [ord::get_db]
set report [open $out/apply.rpt w]
proc progress {step} {
    puts "apply: [clock format [clock seconds] -format %T] $step"
    flush stdout
}

remove_fillers

set before {}
set start_masters {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getPlacementStatus]
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

# registers of the database by their RTL names
set registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first {$_} $name] < 0} continue
    dict set registers [lindex [split [string map {\\ {}} $name] $] 0] $inst
}

proc scan_master {master_name} {
    set scan [string map {__df __sdf} $master_name]
    set master [[ord::get_db] findMaster $scan]
    if {$master eq "NULL"} { error "no scan flop $scan for $master_name" }
    return $master
}

proc database_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

set cone_lines {}
set channel [open $cones_file]
while {[gets $channel line] >= 0} {
    if {[string trim $line] ne ""} { lappend cone_lines $line }
}
close $channel

set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL"} { dict set touched [$net getName] $net }
}

progress "added registers"
# added registers, as scan flops under the names of the new netlist
set added {}
foreach line $cone_lines {
    if {[lindex $line 0] ne "register" || [lindex $line 1] ne "added"} continue
    lassign $line - - name instance master
    if {[dict exists $registers $name]} { error "added register $name is already in the database" }
    set inst [odb::dbInst_create $block [scan_master $master] [database_name $instance]]
    dict set registers $name $inst
    lappend added $inst
}

# nets of the new cones
set new_nets {}
set tie_count 0
proc net_of {ref} {
    global block new_nets registers tie_count db
    lassign [split $ref :] kind a b
    switch $kind {
        new {
            set ref_name [string range $ref 4 end]
            if {![dict exists $new_nets $ref_name]} {
                set net_name "eco_[regsub -all {[^A-Za-z0-9]+} $ref_name _]"
                while {[$block findNet $net_name] ne "NULL"} { append net_name _x }
                dict set new_nets $ref_name [odb::dbNet_create $block $net_name]
            }
            return [dict get $new_nets $ref_name]
        }
        flop {
            set parts [split [string range $ref 5 end] :]
            set pin [lindex $parts end]
            set name [join [lrange $parts 0 end-1] :]
            if {![dict exists $registers $name]} { error "register $name of the new cones is not in the database" }
            set iterm [[dict get $registers $name] findITerm $pin]
            if {[$iterm getNet] eq "NULL"} {
                set net [odb::dbNet_create $block "eco_[regsub -all {[^A-Za-z0-9]+} $name _]_$pin"]
                $iterm connect $net
            }
            return [$iterm getNet]
        }
        net {
            set name [string range $ref 4 end]
            foreach candidate [list $name [database_name $name]] {
                set net [$block findNet $candidate]
                if {$net ne "NULL"} { return $net }
            }
            error "net $name of the start netlist is not in the database"
        }
        port {
            set bterm [$block findBTerm [string range $ref 5 end]]
            if {$bterm eq "NULL"} { error "port of $ref is not in the database" }
            return [port_net [$bterm getNet]]
        }
        inst {
            set parts [split [string range $ref 5 end] :]
            set inst [$block findInst [database_name [lindex $parts 0]]]
            if {$inst eq "NULL"} { set inst [$block findInst [lindex $parts 0]] }
            if {$inst eq "NULL"} { error "instance of $ref is not in the database" }
            return [[$inst findITerm [lindex $parts 1]] getNet]
        }
        const {
            set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] eco_tie_[incr tie_count]]
            set net [odb::dbNet_create $block eco_tie_net_$tie_count]
            [$tie findITerm [expr {$a ? "HI" : "LO"}]] connect $net
            return $net
        }
    }
    error "unknown reference $ref"
}

# An input port feeds new logic through its own input buffer, as it feeds the flow's logic.
# Taken from the port's net, five AHB inputs met gates with no buffer between.
proc port_net {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { return $net }
    set buffer [[lindex $loads 0] getInst]
    if {![regexp {__(clk)?buf_[0-9]+$} [[$buffer getMaster] getName]]} { return $net }
    set output [[$buffer findITerm X] getNet]
    if {$output eq "NULL"} { return $net }
    return $output
}

progress "cone cells"
# cells of the new cones
set new_cells {}
foreach line $cone_lines {
    if {[lindex $line 0] ne "cell"} continue
    lassign $line - name master connections
    set master_object [$db findMaster $master]
    if {$master_object eq "NULL"} { error "master $master is not in the libraries" }
    set inst [odb::dbInst_create $block $master_object "eco_[regsub -all {[^A-Za-z0-9]+} $name _]"]
    lappend new_cells $inst
    foreach {pin ref} $connections {
        set net [net_of $ref]
        [$inst findITerm $pin] connect $net
        touch $net
    }
}

progress "endpoints"
# endpoints: register inputs and macro pins
set group_pins {}
set groups {}
foreach line $cone_lines {
    if {[lindex $line 0] eq "group"} { dict set groups [lindex $line 1] [lindex $line 2] }
}
# A flop that loses a pin, such as a synchronizer that no longer has a reset, cannot swap its
# master, so it is made again under its name and place with the nets of the pins that both keep.
# Those nets are routed again, since their old wires end at pins that no longer exist, and the
# net of a pin that it loses is swept like the nets of the old cones.
proc replace_master {inst master} {
    global block old_nets
    set name [$inst getName]
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set nets [[$iterm getMTerm] getName] $net
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orientation
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    dict for {pin net} $nets {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            lappend old_nets $net
            touch $net
            continue
        }
        $iterm connect $net
        touch $net
    }
    return $inst
}

set old_nets {}
set changed 0
foreach line $cone_lines {
    switch [lindex $line 0] {
        register {
            lassign $line - kind name instance master connections clock
            set inst [dict get $registers $name]
            # a kind of flop that the new netlist changed takes its scan cell, and a size that the
            # timing repair chose stays
            set current [[$inst getMaster] getName]
            set family [regsub {_[0-9]+$} [[scan_master $master] getName] {}]
            if {$kind eq "changed" && [regsub {_[0-9]+$} $current {}] ne $family} {
                puts $report "master of $name: $current to [[scan_master $master] getName]"
                if {![$inst swapMaster [scan_master $master]]} {
                    set inst [replace_master $inst [scan_master $master]]
                    dict set registers $name $inst
                }
            }
            foreach {pin ref} $connections {
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL"} { error "$name has no pin $pin" }
                if {[string match group:* $ref]} {
                    lappend group_pins [list $iterm [string range $ref 6 end]]
                    continue
                }
                if {[$iterm getNet] ne "NULL"} {
                    lappend old_nets [$iterm getNet]
                    touch [$iterm getNet]
                    $iterm disconnect
                }
                set net [net_of $ref]
                $iterm connect $net
                touch $net
            }
            if {$kind eq "changed"} { incr changed }
        }
        pin {
            lassign $line - instance pin ref
            set inst [$block findInst [database_name $instance]]
            if {$inst eq "NULL"} { set inst [$block findInst $instance] }
            set iterm [$inst findITerm $pin]
            if {[$iterm getNet] ne "NULL"} {
                lappend old_nets [$iterm getNet]
                touch [$iterm getNet]
                $iterm disconnect
            }
            set net [net_of $ref]
            $iterm connect $net
            touch $net
        }
    }
}
puts $report "registers changed $changed, added [llength $added], cone cells [llength $new_cells], ties $tie_count"

progress "sweep"
# sweep
# A cell whose outputs reach no load is removed, and so are the antenna diodes on its nets.
proc is_load {iterm} {
    return [expr {[$iterm isInputSignal] && ![string match *diode* [[[$iterm getInst] getMaster] getName]]}]
}
proc is_sweepable {inst} {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE"} { return 0 }
    if {[regexp {__(s?df|dlx|dlr|s?dlclkp|tap|fill|decap|diode)} $master]} { return 0 }
    return 1
}
set removed_cells {}
set pending $old_nets
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[$block findNet [$net getName]] eq "NULL"} continue
    if {[llength [$net getBTerms]]} continue
    set driver ""
    set live 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        if {[is_load $iterm]} { set live 1 }
    }
    if {$live} {
        touch $net
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match *diode* [[$inst getMaster] getName]]} {
            lappend removed_cells [[$inst getMaster] getName]
            odb::dbInst_destroy $inst
        }
    }
    dict unset touched [$net getName]
    if {$driver ne "" && [is_sweepable $driver]} {
        set outputs_live 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { set outputs_live 1 }
        }
        if {!$outputs_live} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
            }
            lappend removed_cells [[$driver getMaster] getName]
            odb::dbInst_destroy $driver
        }
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    } else {
        touch $net
    }
}
puts $report "cells removed [llength $removed_cells]"

progress "placement"
set new_insts [concat $added $new_cells]
if {$tie_count} {
    foreach inst [$block getInsts] {
        if {[string match eco_tie_* [$inst getName]]} { lappend new_insts $inst }
    }
}
set is_new {}
foreach inst $new_insts { dict set is_new [$inst getName] 1 }
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# The new cells are placed by global placement with every other cell LOCKED, so that only they
# move, and then legalized below. Placed at the mean of their neighbours and spread over bins
# instead, the cones' cells ended up scattered and setup missed by 4.35 ns at global route.
# The density counts the locked cells. At 0.6 with one site of padding, the register file's
# coefficient words and their muxes packed 34 new cells into 25 um squares beside the control
# unit, and detailed routing there still had 84 violations after eleven passes.
set eco_place_density 0.5
foreach inst $new_insts {
    $inst setPlacementStatus NONE
}
foreach inst [$block getInsts] {
    if {[dict exists $is_new [$inst getName]]} continue
    if {[$inst getPlacementStatus] in {PLACED FIRM}} { $inst setPlacementStatus LOCKED }
}
global_placement -density $eco_place_density -pad_left 2 -pad_right 2
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [dict get $before [$inst getName]]
    }
}
set places {}
foreach inst $new_insts {
    dict set places [$inst getName] [$inst getLocation]
}

# legalize the new cells alone
# Each moving cell keeps a site free on either side. Abutting the old cells, a new gate beside a
# tap-update flop and an old net gaining a repair buffer left 59 violations after eight passes of
# detailed routing, and rerouting their nets made it 101. Every cell that a call locks gets its
# own status back, new cells too: left locked after the new clock leaves were legalized, the
# cells that the repair then sized kept their places, and 114 of them overlapped a neighbour.
proc legalize {movable} {
    global block
    set moving {}
    foreach inst $movable {
        dict set moving [$inst getName] 1
        dpl::set_padding_inst $inst 1 1
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $moving [$inst getName]]} continue
        if {[$inst getPlacementStatus] in {PLACED FIRM}} {
            lappend locked [list $inst [$inst getPlacementStatus]]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach item $locked {
        lassign $item inst status
        $inst setPlacementStatus $status
    }
}
set_placement_padding -masters $tie_master -left $tie_padding -right $tie_padding
legalize $new_insts

set moved 0.0
foreach inst $new_insts {
    lassign [dict get $places [$inst getName]] x y
    set moved [expr {max($moved, abs([lindex [$inst getLocation] 0] - $x) + abs([lindex [$inst getLocation] 1] - $y))}]
}
puts $report [format "largest move in legalization %.1f um" [expr {$moved / 1000.0}]]

progress "clocks"
# resets of the added registers, from the nearest register on the same reset net
foreach item $group_pins {
    lassign $item iterm group
    lassign [centre [$iterm getInst]] x y
    set best ""
    set best_distance 1e12
    foreach candidate [dict get $groups $group] {
        set parts [split $candidate :]
        set candidate_name [join [lrange $parts 0 end-1] :]
        if {![dict exists $registers $candidate_name]} continue
        set other [dict get $registers $candidate_name]
        if {[dict exists $is_new [$other getName]]} continue
        set other_pin [$other findITerm [lindex $parts end]]
        if {$other_pin eq "NULL" || [$other_pin getNet] eq "NULL"} continue
        lassign [centre $other] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best_distance} {
            set best $other_pin
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no register of reset group $group is left in the database" }
    $iterm connect [$best getNet]
    touch [$best getNet]
}
puts $report "reset pins taken from the nearest register: [llength $group_pins]"

# clocks of the added registers
# Each takes the nearest leaf of its region within 200 um that has fewer sinks than the largest
# leaf that the tree stage built there. With room up to 24 sinks in every region, the free
# branch's leaves of 15 took 24 and their clock pins reached 151.73 ps at tt. An added leaf takes
# flops within 60 um of its first and then moves to their centre: gathered within 200 um of its
# first flop, a leaf of 15 sinks spread over 180 by 150 um and reached 183.07 ps.
set leaf_span 200000
set new_leaf_span 60000
set leaf_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set new_leaves {}
set leaves {}
set leaf_size {}
foreach leaf [$block getInsts] {
    if {![regexp {^clk_([a-z]+)_leaf_[0-9a-z_]+$} [$leaf getName] -> leaf_region]} continue
    dict lappend leaves $leaf_region $leaf
    set sinks [expr {[llength [[[$leaf findITerm X] getNet] getITerms]] - 1}]
    if {![dict exists $leaf_size $leaf_region] || $sinks > [dict get $leaf_size $leaf_region]} {
        dict set leaf_size $leaf_region $sinks
    }
}
dict for {leaf_region size} $leaf_size {
    puts $report "largest leaf of $leaf_region: $size sinks"
}

# leaf latency
# A leaf's latency is the mean arrival at its sinks at ss in the func mode, on placement
# estimates, as the tree stage measured it when it balanced the leaves.
proc leaf_mean {leaf} {
    set total 0.0
    set sinks 0
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
        if {[$iterm getInst] eq $leaf} continue
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr sinks
    }
    return [expr {$total / $sinks}]
}

proc leaf_means {leaf_list} {
    set means {}
    foreach leaf $leaf_list { lappend means [leaf_mean $leaf] }
    return $means
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc range_text {values} {
    return [format "%.3f to %.3f ns" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

estimate_parasitics -placement
set start_means {}
dict for {leaf_region leaf_list} $leaves {
    dict set start_means $leaf_region [leaf_means $leaf_list]
}

# The tree stage drives each leaf through its own delay cells. An added leaf gets its own too,
# since sharing them loaded a clkdlybuf4s25_2 with five leaves and put their sinks 0.4 ns late.
# The added leaves hang on an added copy of the buffer that drives the nearest leaf's delay
# cells, on that buffer's input net. Hung on the old buffers, 15 added leaves put the old free
# leaves 0.08 ns late on placement estimates.
proc balance_input {leaf} {
    set net [[$leaf findITerm A] getNet]
    while {[string match clock_delay* [[[$net getFirstOutput] getInst] getName]]} {
        set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
    return $net
}

set new_branches {}
proc added_branch {net region} {
    global block new_branches
    set driver [[$net getFirstOutput] getInst]
    if {![string match sky130_fd_sc_hd__clkbuf_* [[$driver getMaster] getName]]} { return $net }
    set input [[$driver findITerm A] getNet]
    foreach branch $new_branches {
        if {[[$branch findITerm A] getNet] eq $input} { return [[$branch findITerm X] getNet] }
    }
    set name clk_${region}_branch_eco_[llength $new_branches]
    set branch [odb::dbInst_create $block [$driver getMaster] $name]
    [$branch findITerm A] connect $input
    [$branch findITerm X] connect [odb::dbNet_create $block $name]
    $branch setLocation {*}[$driver getLocation]
    $branch setPlacementStatus PLACED
    lappend new_branches $branch
    touch $input
    return [[$branch findITerm X] getNet]
}

foreach line $cone_lines {
    if {[lindex $line 0] ne "register" || [lindex $line 1] ne "added"} continue
    lassign $line - - name instance master connections clock
    set gate [lindex [split [string range $clock 5 end] :] 0]
    if {![regexp {^u_gate_(\w+)\.u_cell$} $gate -> region]} { error "$name is clocked by $gate, not by a region gate" }
    set inst [dict get $registers $name]
    lassign [centre $inst] x y
    set best ""
    set best_distance 1e12
    set nearest ""
    set nearest_distance 1e12
    foreach leaf [dict get $leaves $region] {
        lassign [centre $leaf] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
        set sinks [expr {[llength [[[$leaf findITerm X] getNet] getITerms]] - 1}]
        set span [expr {$leaf in $new_leaves ? $new_leaf_span : $leaf_span}]
        if {$sinks < [dict get $leaf_size $region] && $distance < $span && $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        set input [added_branch [balance_input $nearest] $region]
        set best [odb::dbInst_create $block $leaf_master clk_${region}_leaf_eco_[llength $new_leaves]]
        odb::dbNet_create $block clk_${region}_leaf_eco_[llength $new_leaves]
        [$best findITerm A] connect $input
        [$best findITerm X] connect [$block findNet clk_${region}_leaf_eco_[llength $new_leaves]]
        $best setLocation $x $y
        $best setPlacementStatus PLACED
        lappend new_leaves $best
        dict lappend leaves $region $best
        touch $input
    }
    [$inst findITerm CLK] connect [[$best findITerm X] getNet]
    touch [[$best findITerm X] getNet]
}
foreach leaf $new_leaves {
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
        if {[$iterm getInst] eq $leaf} continue
        lassign [centre [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr sinks
    }
    set box [$leaf getBBox]
    $leaf setLocation [expr {round($sum_x / $sinks - [$box getDX] / 2.0)}] [expr {round($sum_y / $sinks - [$box getDY] / 2.0)}]
}
if {[llength $new_leaves]} {
    legalize [concat $new_branches $new_leaves]
}
puts $report "clock leaves added [llength $new_leaves], branch buffers [llength $new_branches]"

# balance of the added leaves
# Each added leaf is brought to the mean latency of its region's old leaves, measured again in
# each pass, with the tree stage's delay cells, tolerance and passes. A cell stands on its leaf.
# The added branch loads the region's gate, so the old leaves move together and stay balanced
# among themselves (0.05 ns later in the free region, on placement estimates).
set leaf_delays {sky130_fd_sc_hd__clkdlybuf4s50_2 0.95 sky130_fd_sc_hd__clkdlybuf4s25_2 0.53
    sky130_fd_sc_hd__clkdlybuf4s15_2 0.40 sky130_fd_sc_hd__clkbuf_2 0.21}
set tolerance 0.04
set old_leaves {}
set added_leaves {}
dict for {leaf_region leaf_list} $leaves {
    foreach leaf $leaf_list {
        if {$leaf in $new_leaves} {
            dict lappend added_leaves $leaf_region $leaf
        } else {
            dict lappend old_leaves $leaf_region $leaf
        }
    }
}
set leaf_delay_cells {}
foreach pass {1 2 3} {
    set inserted 0
    set spread 0.0
    estimate_parasitics -placement
    dict for {leaf_region leaf_list} $added_leaves {
        set target [mean [leaf_means [dict get $old_leaves $leaf_region]]]
        foreach leaf $leaf_list {
            set gap [expr {$target - [leaf_mean $leaf]}]
            set spread [expr {max($spread, abs($gap))}]
            foreach {cell delay} $leaf_delays {
                while {$gap - $delay > -$tolerance && $gap > $tolerance} {
                    insert_buffer -buffer_cell $cell -load_pins [get_pins [$leaf getName]/A] -buffer_name clock_delay_eco
                    set delay_inst [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
                    $delay_inst setLocation {*}[$leaf getLocation]
                    $delay_inst setPlacementStatus PLACED
                    lappend leaf_delay_cells $delay_inst
                    set gap [expr {$gap - $delay}]
                    incr inserted
                }
            }
        }
    }
    puts $report [format "leaf balance pass %d: largest gap %.3f ns before, %d delay cells inserted" $pass $spread $inserted]
}
if {[llength $leaf_delay_cells]} {
    legalize [concat $new_branches $new_leaves $leaf_delay_cells]
}
foreach leaf $new_leaves {
    set net [[$leaf findITerm A] getNet]
    touch $net
    while {[string match clock_delay* [[[$net getFirstOutput] getInst] getName]]} {
        set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
        touch $net
    }
}
estimate_parasitics -placement
dict for {leaf_region leaf_list} $added_leaves {
    puts $report [format "%-4s leaf latency: old leaves %s before the ECO, %s after, added leaves %s" $leaf_region \
        [range_text [dict get $start_means $leaf_region]] [range_text [leaf_means [dict get $old_leaves $leaf_region]]] \
        [range_text [leaf_means $leaf_list]]]
}

progress "scan"
# scan
# The added flops go into the clk_core chain whose flop lies nearest their mean place, after
# that flop, in nearest-neighbour order. The chain file of the start is written again.
set chains {}
set chain_clock {}
set channel [open $start/scan_chains.txt]
while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> chain clock count]} {
        set current $chain
        dict set chains $chain {}
        dict set chain_clock $chain $clock
        continue
    }
    dict lappend chains $current [string trim $line]
}
close $channel
if {[llength $added]} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $added {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set mean_x [expr {$sum_x / [llength $added]}]
    set mean_y [expr {$sum_y / [llength $added]}]
    set best_chain ""
    set best_index -1
    set best_distance 1e12
    dict for {chain flops} $chains {
        if {[dict get $chain_clock $chain] ne "clk_core"} continue
        for {set index 0} {$index < [llength $flops] - 1} {incr index} {
            set inst [$block findInst [lindex $flops $index]]
            if {$inst eq "NULL"} { error "scan flop [lindex $flops $index] is not in the database" }
            lassign [centre $inst] x y
            set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
            if {$distance < $best_distance} {
                set best_chain $chain
                set best_index $index
                set best_distance $distance
            }
        }
    }
    set flops [dict get $chains $best_chain]
    set after [$block findInst [lindex $flops $best_index]]
    set successor [$block findInst [lindex $flops [expr {$best_index + 1}]]]
    lassign [centre $after] x y
    set order {}
    set left $added
    while {[llength $left]} {
        set pick 0
        set pick_distance 1e12
        for {set index 0} {$index < [llength $left]} {incr index} {
            lassign [centre [lindex $left $index]] next_x next_y
            set distance [expr {abs($next_x - $x) + abs($next_y - $y)}]
            if {$distance < $pick_distance} {
                set pick $index
                set pick_distance $distance
            }
        }
        set inst [lindex $left $pick]
        set left [lreplace $left $pick $pick]
        lappend order $inst
        lassign [centre $inst] x y
    }
    # each added flop takes the scan enable of the nearest flop of the start
    set scan_flops {}
    dict for {chain flops} $chains {
        foreach flop $flops {
            set inst [$block findInst $flop]
            if {$inst ne "NULL" && [[$inst findITerm SCE] getNet] ne "NULL"} { lappend scan_flops [list $inst {*}[centre $inst]] }
        }
    }
    set scan_in [[$successor findITerm SCD] getNet]
    [$successor findITerm SCD] disconnect
    foreach inst $order {
        lassign [centre $inst] x y
        set nearest ""
        set nearest_distance 1e12
        foreach item $scan_flops {
            lassign $item other other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$distance < $nearest_distance} {
                set nearest $other
                set nearest_distance $distance
            }
        }
        set scan_enable [[$nearest findITerm SCE] getNet]
        [$inst findITerm SCD] connect $scan_in
        [$inst findITerm SCE] connect $scan_enable
        touch $scan_in
        touch $scan_enable
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "eco_scan_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"]
        }
        set scan_in [$q getNet]
    }
    [$successor findITerm SCD] connect $scan_in
    touch $scan_in
    set names [lmap inst $order {$inst getName}]
    dict set chains $best_chain [linsert $flops [expr {$best_index + 1}] {*}$names]
    puts $report "scan: [llength $order] flops into chain $best_chain after [lindex $flops $best_index]"
}
set channel [open $out/scan_chains.txt w]
dict for {chain flops} $chains {
    puts $channel "chain $chain [dict get $chain_clock $chain] [llength $flops]"
    foreach flop $flops { puts $channel "  $flop" }
}
close $channel

progress "repair"
# repair of the new nets
# The cones come as synthesis mapped them, without the buffering and sizing that the placement
# stages gave release 1.2, and unrepaired their long nets reached 10 ns of slew, which the timing
# rounds could not mend. repair_design buffers and sizes them on placement estimates, with every
# net without a new pin held by dont_touch, and the clock, reset and scan enable nets of the new
# flops held as well. A cell of the start database may be sized up where it drives a new pin, and
# is then legalized with the new cells, since dont_touch on the cells also stops buffering in
# front of them (RSZ-3006).
# A net is held unless it has a pin on a new cell, a repair buffer or a start cell that a repair
# has sized, since a larger load can take its driver over the slew limit.
proc repair_pass {margin} {
    global block is_new start_masters new_leaves repair_max_utilization
    set held_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set hold 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $is_new $name] || ![dict exists $start_masters $name] ||
                [dict get $start_masters $name] ne [[$inst getMaster] getName]} {
                set hold 0
            }
            if {[[$iterm getMTerm] getName] in {CLK RESET_B SET_B SCE GATE}} {
                set hold 1
                break
            }
        }
        if {$hold && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    repair_design -max_utilization $repair_max_utilization -slew_margin $margin -cap_margin $margin
    foreach net $held_nets { $net setDoNotTouch 0 }
    set changed {}
    set added 0
    foreach inst [$block getInsts] {
        if {$inst in $new_leaves} continue
        if {[dict exists $masters [$inst getName]]} {
            if {[dict get $masters [$inst getName]] eq [[$inst getMaster] getName]} continue
        } else {
            incr added
        }
        lappend changed $inst
    }
    # A sized cell moves when it is legalized, so its clock net is routed again too. Left alone,
    # five clock leaves were open at the moved flops' clock pins.
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} { touch [$iterm getNet] }
        }
    }
    return [list $added $changed]
}
estimate_parasitics -placement
lassign [repair_pass $repair_margin] added changed
set repair_insts {}
set resized 0
foreach inst $changed {
    if {[dict exists $is_new [$inst getName]]} continue
    lappend repair_insts $inst
    if {[dict exists $before [$inst getName]]} { incr resized }
}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { touch [$iterm getNet] }
    }
}
legalize [concat $new_insts $repair_insts]
puts $report "repair: $added buffers added, $resized cells of the start database sized"

progress "routes"
# routes of every touched net
set rerouted 0
set single 0
dict for {name net} $touched {
    if {[$block findNet $name] eq "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { incr single }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
}
puts $report "nets routed again $rerouted, of which $single with one pin"
progress "global route of $rerouted nets"
global_route -allow_congestion -congestion_iterations 10 -verbose -congestion_report_file $out/apply_congestion.rpt

# second repair on global-route parasitics
# Placement estimates miss the detours of the routes. After the first repair alone, the extracted
# routes had pins up to 1.07 ns against 0.75, and where the driver had no larger size (a222oi_1)
# the timing rounds' repeater made it 1.38 ns. The margin of 30% leaves room for the loads that
# the timing rounds size up, since they size drivers only.
progress "repair on global routes"
estimate_parasitics -global_routing
global_route -start_incremental
set touched {}
lassign [repair_pass 30] added changed
set moving {}
foreach inst $changed {
    lappend moving $inst
    if {[dict exists $before [$inst getName]] && ![dict exists $is_new [$inst getName]]} { lappend repair_insts $inst }
}
legalize $moving
dict for {name net} $touched {
    if {[$block findNet $name] eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
puts $report "repair on global routes: $added buffers added, [llength $changed] cells sized or added, [dict size $touched] nets routed again"

write_db $out/apply_placed.odb

progress "detailed route"
detailed_route -output_drc $out/apply_drc.rpt -drc_report_iter_step 5 -droute_end_iter 30 -verbose 1
close $report

write_db $out/apply_routed.odb
