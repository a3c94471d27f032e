source flow/settings.tcl
source flow/kit.tcl
set out $build_dir/ci
file mkdir $out
set mode $::env(CHECK_MODE)

read_db $::env(CHECK_DB)
apply_kit_rules
foreach sdc [set ${mode}_sdc] {
    read_sdc $sdc
}

check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
    -loops -generated_clocks > $out/$mode.setup

# items that this mode leaves untimed
# Registers whose clock pin is held at a constant, and the clock pins of macros, are not items.
# Port budgets are left to the sign-off's early run, which holds each mode to its own.
proc held {pin} {
    return [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
}
set kinds {
    "input ports missing set_input_delay" input_delay
    "output ports missing set_output_delay" output_delay
    "unclocked register/latch pins" unclocked
    "unconstrained endpoints" endpoint
    "combinational loops" loop
}
set items {}
set kind ""
set report [open $out/$mode.setup]
while {[gets $report line] >= 0} {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> what]} {
        if {![dict exists $kinds $what]} { error "check_setup reported '$what', which this check does not know" }
        set kind [dict get $kinds $what]
        continue
    }
    if {![regexp {^\s+(\S.*)$} $line -> name]} {
        if {[string trim $line] ne ""} { error "unread line from check_setup: $line" }
        continue
    }
    switch $kind {
        input_delay - output_delay continue
        unclocked {
            set pin [get_pins $name]
            if {[held $pin] || [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] isBlock]} continue
        }
    }
    lappend items "$kind $name"
}
close $report

set list [open $out/$mode.items w]
puts -nonewline $list [join [lsort -unique $items] \n]
if {[llength $items]} { puts $list "" }
close $list
puts "$mode: [llength $items] items untimed in this mode"
