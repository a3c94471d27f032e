source flow/settings.tcl

# corner
# The limits hold at the slow corner. The typical and fast corners are reported for the
# integrator with their own cell views and extraction rules, and fail only when they cannot run.
set rc_corners {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : $slow_corner}]
if {![dict exists $rc_corners $corner]} {
    puts "FAIL CLOCK_CORNER is $corner, not one of [dict keys $rc_corners]"
    exit 2
}
set slow_lib $cell_views/lib/sky130_fd_sc_hd__$corner.lib
set rc_rules $pdk_root/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rc_corners $corner].calibre
foreach file [list $slow_lib $rc_rules] {
    if {![file readable $file]} {
        puts "FAIL cannot read $file"
        exit 2
    }
}
source flow/kit.tcl

set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 3.5}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 0.6}]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc stop {message} {
    puts "FAIL $message"
    exit 2
}

if {![info exists ::env(CLOCK_DB)] || ![file readable $::env(CLOCK_DB)]} {
    stop "no readable database in CLOCK_DB"
}
read_db $::env(CLOCK_DB)
apply_kit_rules
set ::clock_tree_built 1
foreach sdc $func_sdc {
    read_sdc $sdc
}
set block [ord::get_db_block]

# parasitics
# A routed database is extracted with the kit's rules, a placed one is estimated.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
# The extraction reaches the timer only through a SPEF read back, so it is written beside the
# database, or to CLOCK_SPEF, and read again.
if {$routed} {
    extract_parasitics -ext_model_file $rc_rules
    set spef [file rootname $::env(CLOCK_DB)]_clock_report[expr {$corner eq $slow_corner ? "" : "_$corner"}].spef
    if {[info exists ::env(CLOCK_SPEF)]} { set spef $::env(CLOCK_SPEF) }
    write_spef $spef
    read_spef $spef
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# sinks by region
# The clock is followed from the port through the root mux, buffers and gates. A sink
# belongs to the region of the last gate it is behind, and to root when it is behind none.
set region_names {u_gate_tx.u_cell TX u_gate_cap.u_cell CAP u_gate_acc.u_cell ACC u_gate_sol.u_cell SOL
    u_gate_free.u_cell free}
set pass_pattern {^sky130_fd_sc_hd__((clk)?(buf|dlybuf4s[0-9]+|dlygate4sd[0-9])_[0-9]+|mux2_[0-9]+|sdlclkp_[0-9]+)$}
proc is_tied {iterm} {
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    return [expr {$driver ne "NULL" && [string match sky130_fd_sc_hd__conb_* [[[$driver getInst] getMaster] getName]]}]
}

proc is_sink {inst pin} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return [regexp {^clk[01]$} $pin] }
    return [expr {$pin eq "CLK" && [string match sky130_fd_sc_hd__*df* [$master getName]]}]
}

set port_net [[$block findBTerm clk_core] getNet]
if {$port_net eq "NULL"} { stop "clk_core drives nothing" }
set sinks {}
set pending [list $port_net root]
set seen {}
while {[llength $pending]} {
    set pending [lassign $pending net region]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp $pass_pattern $master] && $pin ni {S GATE SCE}} {
            set next $region
            if {[dict exists $region_names [$inst getName]]} { set next [dict get $region_names [$inst getName]] }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] $next }
            }
        } elseif {[is_sink $inst $pin]} {
            dict lappend sinks $region "[$inst getName]/$pin"
        }
    }
}

# every register and SRAM clock pin must be clocked
# A tied macro clock pin is left out, a dangling one is not.
set all_sinks [concat {*}[dict values $sinks]]
set core_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set name [[$iterm getMTerm] getName]
    if {[is_sink $inst $name] && ![is_tied $iterm]} { lappend core_pins "[$inst getName]/$name" }
}
foreach pin $core_pins {
    if {$pin ni $all_sinks} { fail "$pin is clocked by clk_core but not reached from the port" }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![is_sink $inst $pin]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} { fail "[$inst getName]/$pin has no clock" }
    }
}

# latency at every sink
set rows {}
set overall_min 1e9
set overall_max -1e9
set count 0
set extremes {}
set region_skews {}
set region_means {}
foreach region {root TX CAP ACC SOL free} {
    if {![dict exists $sinks $region]} continue
    set low 1e9
    set high -1e9
    set total 0.0
    set macros 0
    foreach name [dict get $sinks $region] {
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            fail "$name has no clock arrival"
            continue
        }
        if {[string match clk? [file tail $name]]} { incr macros }
        if {$arrival < $low} { set low $arrival; set earliest $name }
        if {$arrival > $high} { set high $arrival; set latest $name }
        set total [expr {$total + $arrival}]
    }
    set size [llength [dict get $sinks $region]]
    incr count $size
    lappend rows [format "%-8s %6d %6d %9.3f %9.3f %9.3f %9.3f" $region $size $macros $low [expr {$total / $size}] $high [expr {$high - $low}]]
    lappend extremes [format "%-8s earliest %s, latest %s" $region $earliest $latest]
    if {$region ne "root"} {
        dict set region_skews $region [expr {$high - $low}]
        dict set region_means $region [expr {$total / $size}]
    }
    set overall_min [expr {min($overall_min, $low)}]
    set overall_max [expr {max($overall_max, $high)}]
}
if {!$count} { stop "no clk_core sinks found" }

puts "clk_core latency at $corner, late derate, parasitics $parasitics, [llength $core_pins] register clock pins in STA"
puts [format "%-8s %6s %6s %9s %9s %9s %9s" region sinks srams min mean max skew]
foreach row $rows {
    puts $row
}
puts [format "%-8s %6d %6s %9.3f %9s %9.3f %9.3f" overall $count - $overall_min - $overall_max [expr {$overall_max - $overall_min}]]
foreach line $extremes {
    puts $line
}

# skew shares of the trunk plan
# The plan gives 0.30 ns inside a region and 0.20 ns between the region means. They are a
# budget under the 0.6 ns limit, so they are reported and not enforced.
set inside_share 0.30
set between_share 0.20
set worst_region [lindex [lsort -stride 2 -index 1 -real -decreasing $region_skews] 0]
set worst_skew [dict get $region_skews $worst_region]
set means [lsort -real [dict values $region_means]]
set spread [expr {[lindex $means end] - [lindex $means 0]}]
puts [format "share inside a region %.2f ns: worst %s %.3f ns, %s" $inside_share $worst_region $worst_skew \
    [expr {$worst_skew > $inside_share ? "over" : "within"}]]
puts [format "share between region means %.2f ns: %.3f ns, %s" $between_share $spread \
    [expr {$spread > $between_share ? "over" : "within"}]]

if {$corner eq $slow_corner && $overall_max > $insertion_limit} {
    fail [format "insertion delay %.3f ns exceeds %.3f ns" $overall_max $insertion_limit]
}
if {$corner eq $slow_corner && $overall_max - $overall_min > $skew_limit} {
    fail [format "skew %.3f ns exceeds %.3f ns" [expr {$overall_max - $overall_min}] $skew_limit]
}
if {$failures} {
    puts "clock report: $failures failures"
    exit 1
}
if {$corner ne $slow_corner} {
    puts "clock report at $corner: reported, the limits apply at $slow_corner only"
    exit 0
}
puts "clock report: insertion and skew within [format %.2f $insertion_limit] and [format %.2f $skew_limit] ns"
exit 0
