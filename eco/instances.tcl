read_db $::env(INSTANCES_DB)
set block [ord::get_db_block]
set channel [open $::env(INSTANCES_OUT) w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *__fill_* $master]} continue
    lassign [$inst getLocation] x y
    set clock ""
    set pin [$inst findITerm CLK]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { set clock [[$pin getNet] getName] }
    puts $channel "[$inst getName] $master $x $y [$inst getOrient] $clock"
}
close $channel

# nets with the cell and pin that drive them, for the cone copy
if {[info exists ::env(INSTANCES_NETS)]} {
    set channel [open $::env(INSTANCES_NETS) w]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                puts $channel "[$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
            }
        }
    }
    close $channel
}
