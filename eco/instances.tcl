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

# the database's netlist, for the cone copy
if {[info exists ::env(INSTANCES_VERILOG)]} {
    write_verilog $::env(INSTANCES_VERILOG)
}
