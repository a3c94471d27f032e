read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(PICTURE_CSV) w]

# core outline
set core [$block getCoreArea]
puts $out "core,core,[expr {[$core xMin] / $dbu}],[expr {[$core yMin] / $dbu}],[expr {[$core xMax] / $dbu}],[expr {[$core yMax] / $dbu}]"

# every placed instance, grouped by kind
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match *fill* $cell] || [string match *decap* $cell]} continue
    set name [$inst getName]
    if {[$master isBlock]} {
        set group macro
    } elseif {[regexp {^(u_mux_|u_gate_|clk_core_spine|clk_[a-z]+_(root|branch|leaf)_|clock_delay)} $name]} {
        set group clock
    } elseif {[regexp {__(s?df|sdlclkp|dl)} $cell]} {
        set group register
    } elseif {[regexp {__(clk)?(buf|inv|dly)} $cell]} {
        set group buffer
    } else {
        set group logic
    }
    set box [$inst getBBox]
    puts $out "$group,$name,[expr {[$box xMin] / $dbu}],[expr {[$box yMin] / $dbu}],[expr {[$box xMax] / $dbu}],[expr {[$box yMax] / $dbu}]"
}
# clk_core trunk and the upper tree levels, driver to each load
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
foreach inst [$block getInsts] {
    if {![regexp {^(u_mux_core|clk_core_spine|u_gate_|clk_[a-z]+_(root|branch)_)} [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [centre $inst] x0 y0
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            lassign [centre [$load getInst]] x1 y1
            puts $out "wire,[$inst getName],$x0,$y0,$x1,$y1"
        }
    }
}
close $out
