set min_annotated_pct 95.0
set macros {u_cap_i.u_macro u_cap_q.u_macro u_cap_obs.u_macro u_bank0.u_macro u_bank1.u_macro u_bank2.u_macro
    u_bank3.u_macro}

proc stop {message} {
    puts "FAIL $message"
    exit 2
}

foreach name {PDK_ROOT POWER_DB POWER_VCD POWER_SCOPE POWER_REPORTS} {
    if {![info exists ::env($name)]} { stop "$name is not set" }
}
set pdk_root $::env(PDK_ROOT)
set cell_lib $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set sram_libs [lmap master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    file join $pdk_root sky130A/libs.ref/sky130_sram_macros/lib ${master}_TT_1p8V_25C.lib
}]
set rc_rules $pdk_root/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
foreach file [list $cell_lib {*}$sram_libs $rc_rules $::env(POWER_DB) $::env(POWER_VCD) constraints/func.sdc] {
    if {![file readable $file]} { stop "cannot read $file" }
}
set reports $::env(POWER_REPORTS)
file mkdir $reports

# typical corner and the func mode with a built clock tree
read_liberty $cell_lib
foreach lib $sram_libs {
    read_liberty $lib
}
read_db $::env(POWER_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set block [ord::get_db_block]

foreach name $macros {
    if {[$block findInst $name] eq "NULL"} { stop "no instance $name" }
}

# parasitics
# A database without wires gets estimates from placement, with the tech LEF's layer RC on
# the layers that flow/kit.tcl names for signal and clock wires.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    extract_parasitics -ext_model_file $rc_rules
    set parasitics "extracted with rules.openrcx.sky130A.nom.calibre"
} else {
    set_wire_rc -signal -layers {met2 met3}
    set_wire_rc -clock -layers {met3 met4}
    estimate_parasitics -placement
    set parasitics "estimated from placement (no routed wires in the database)"
}
puts "parasitics: $parasitics"

# activity
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation > $reports/annotation.rpt

# pins whose activity came from the file
# OpenSTA leaves the SRAM outputs and their fanout at unknown even when the file gives
# them, because its propagation never starts from a macro output. They count as missed.
set pins 0
set origins [dict create]
foreach cell [get_cells *] {
    if {[get_property $cell liberty_cell] eq ""} continue
    foreach pin [get_pins -of_objects $cell] {
        incr pins
        set origin [lindex [get_property $pin activity] 2]
        dict incr origins $origin
    }
}
if {$pins == 0} { stop "the database has no cell pins" }
set annotated [expr {[dict exists $origins vcd] ? [dict get $origins vcd] : 0}]
set annotated_pct [expr {100.0 * $annotated / $pins}]
puts [format "annotated pins: %d of %d (%.1f%%), by origin: %s" $annotated $pins $annotated_pct $origins]

set macro_clocks {}
foreach name $macros {
    foreach pin [get_pins $name/clk*] {
        set density [lindex [get_property $pin activity] 0]
        if {$density > 0} { lappend macro_clocks [get_full_name $pin] }
    }
}
if {[llength $macro_clocks]} {
    puts "note: SRAM clocks toggle in this window ([join $macro_clocks {, }]), so the switching\
        of their read data is missing"
}

# power
report_power -digits 6 > $reports/power.rpt
report_power -digits 6 -instances [get_cells $macros] > $reports/macros.rpt

set total ""
set file [open $reports/power.rpt]
foreach line [split [read $file] \n] {
    if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage sum]} {
        set total $sum
    }
}
close $file
if {![string is double -strict $total]} { stop "no Total row in $reports/power.rpt" }

set macro_total 0.0
set found {}
set file [open $reports/macros.rpt]
foreach line [split [read $file] \n] {
    if {[llength $line] == 5 && [lindex $line 4] in $macros && [string is double -strict [lindex $line 3]]} {
        set macro_total [expr {$macro_total + [lindex $line 3]}]
        lappend found [lindex $line 4]
    }
}
close $file
if {[llength [lsort -unique $found]] != [llength $macros]} {
    stop "$reports/macros.rpt gives [llength [lsort -unique $found]] of [llength $macros] SRAM instances"
}

set cell_mw [expr {($total - $macro_total) * 1e3}]
puts [format "power: total %.4f mW, SRAM macros %.4f mW, standard cells %.4f mW" \
    [expr {$total * 1e3}] [expr {$macro_total * 1e3}] $cell_mw]

if {$annotated_pct < $min_annotated_pct} {
    stop [format "the activity file gave %.1f%% of the cell pins, below %.0f%%, check the scope" \
        $annotated_pct $min_annotated_pct]
}
puts [format "RESULT standard_cell_mw %.6f annotated_pct %.2f" $cell_mw $annotated_pct]
exit 0
