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
close $out
