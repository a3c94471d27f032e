source flow/settings.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
set core [$block getCoreArea]
set failures {}

# macros
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
            && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend failures "macros $name and $other overlap"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $boxes]} { lappend failures "the database holds no macro" }

# supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        } elseif {[$net getSigType] ne [$iterm getSigType]} {
            lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
        }
    }
}
foreach net_name {VPWR VGND} {
    if {[catch {check_power_grid -net $net_name -floorplanning} result] || !$result} {
        lappend failures "the $net_name grid is not in one piece"
    }
}

foreach failure [lrange $failures 0 19] { puts "FAIL $failure" }
if {[llength $failures]} { error "[llength $failures] macro or supply failures" }
puts "macros and supplies: [expr {[llength $boxes] / 2}] macros legal, every supply pin connected"
