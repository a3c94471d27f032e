set target_start 46.0
set tolerance 0.5

if {![info exists ::env(UTILIZATION_DB)] || ![file readable $::env(UTILIZATION_DB)]} {
    puts "FAIL no readable database in UTILIZATION_DB"
    exit 2
}
set database $::env(UTILIZATION_DB)
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set core_area [expr {$core_width * $core_height}]
if {$core_area <= 0} {
    puts "FAIL $database has no core area"
    exit 2
}

# area by kind of instance
set left_out {fill sky130_fd_sc_hd__fill_* tap sky130_fd_sc_hd__tap* decap sky130_fd_sc_hd__decap_*}
set counts [dict create cells 0 macros 0 fill 0 tap 0 decap 0]
set areas [dict create cells 0.0 macros 0.0 fill 0.0 tap 0.0 decap 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    set kind cells
    if {[$master isBlock]} {
        set kind macros
    } else {
        foreach {name pattern} $left_out {
            if {[string match $pattern [$master getName]]} { set kind $name; break }
        }
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
if {![dict get $counts cells]} {
    puts "FAIL $database has no standard cells"
    exit 2
}

proc percent {area} { return [expr {100.0 * $area / $::core_area}] }

puts "utilization of $database"
puts [format "core %.2f x %.2f um, %.0f um2" $core_width $core_height $core_area]
puts [format "%-16s %8s %12s %8s" "" instances "area um2" "of core"]
foreach kind {cells macros} label {"standard cells" macros} {
    puts [format "%-16s %8d %12.0f %7.2f%%" $label [dict get $counts $kind] [dict get $areas $kind] [percent [dict get $areas $kind]]]
}
set design_area [expr {[dict get $areas cells] + [dict get $areas macros]}]
puts [format "%-16s %8d %12.0f %7.2f%%" design [expr {[dict get $counts cells] + [dict get $counts macros]}] $design_area [percent $design_area]]
puts "left out of the standard cells:"
foreach {kind pattern} $left_out {
    puts [format "%-16s %8d %12.0f   (%s)" $kind [dict get $counts $kind] [dict get $areas $kind] $pattern]
}

# starting utilization
# The floorplan records the area of the synthesized netlist, cells and macros together, and sizes
# the core for it. That area over this database's core gives the starting figure.
set property [odb::dbDoubleProperty_find $block synth_instance_area]
if {$property eq "NULL"} {
    puts "FAIL $database records no synthesized area"
    exit 2
}
set start [percent [$property getValue]]
set ok [expr {abs($start - $target_start) <= $tolerance}]
puts [format "%s starting utilization %.2f%% (%.0f um2 synthesized), target %.0f%% within %.1f points" \
    [expr {$ok ? "PASS" : "FAIL"}] $start [$property getValue] $target_start $tolerance]
exit [expr {$ok ? 0 : 1}]
