source flow/settings.tcl
set out $::env(BACKEND_DIR)
set views $out/views
set view $::env(VIEW)
set database $out/final.odb
file mkdir $views

set rc_corners {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
set rules_dir $pdk_root/sky130A/libs.tech/openlane
set modes {func shift}
if {$view ni [list layout check {*}$modes {*}[dict keys $rc_corners]]} {
    error "VIEW is $view, not layout, check, [join $modes {, }] or one of [dict keys $rc_corners]"
}

# netlists and abstract
if {$view eq "layout"} {
    read_db $database
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]

    # netlists
    # The plain netlist leaves out the cells without logic, and the powered one keeps every cell for LVS.
    set physical_only {sky130_fd_sc_hd__tap* sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*}
    write_verilog -remove_cells $physical_only $views/$top.v
    write_verilog -include_pwr_gnd $views/$top.pwr.v

    # met5 holds only the grid
    # The abstract leaves met5 open between the straps, so any other shape there must stop the run.
    set top_layer [$tech findLayer met5]
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [[$inst getMaster] getName] [$inst getMaster]
    }
    dict for {name master} $masters {
        set shapes [$master getObstructions]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] { lappend shapes {*}[$mpin getGeometry] }
        }
        foreach shape $shapes {
            if {[$shape getTechLayer] eq $top_layer} { error "$name has a shape on met5" }
        }
    }
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} continue
        $decoder begin $wire
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            if {[$decoder getLayer] eq $top_layer} { error "signal net [$net getName] is routed on met5" }
        }
    }

    # supply pins on the met5 straps
    # The floorplan pins each strap only where it meets the die edge. Every met5 shape of the grid
    # is added to the supply pin, in this session only, so that the top can join a strap anywhere.
    set straps {}
    foreach net_name {VPWR VGND} {
        set bterm [$block findBTerm $net_name]
        if {$bterm eq "NULL"} { error "no supply pin $net_name" }
        set bpin [lindex [$bterm getBPins] 0]
        dict set straps $net_name 0
        foreach swire [[$bterm getNet] getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] || [$shape getTechLayer] ne $top_layer} continue
                odb::dbBox_create $bpin $top_layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                dict incr straps $net_name
            }
        }
        if {![dict get $straps $net_name]} { error "$net_name has no met5 strap" }
    }

    # obstructions below met5
    # Every occupied layer is obstructed whole. The well layers and met5 are then dropped from the
    # abstract, because the wells are never routed and met5 carries only the supply pins.
    set obs_layers {li1 met1 met2 met3 met4}
    set lef $views/$top.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set source [open $lef]
    set lines [split [read -nonewline $source] \n]
    close $source
    set kept {}
    set in_obs 0
    set keep 1
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
            set keep 1
        } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set keep [expr {$layer in $obs_layers}]
        }
        if {$keep} { lappend kept $line }
    }
    set target [open $lef w]
    puts $target [join $kept \n]
    close $target

    # abstract read back
    # A fresh database reads the technology LEF and the abstract, as the top will.
    set check [odb::dbDatabase_create]
    odb::read_lef $check $tech_lef
    set master [[odb::read_lef $check $lef] findMaster $top]
    if {$master eq "NULL"} { error "$lef has no macro $top" }
    set die [$block getDieArea]
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} { error "$lef is not the size of the die" }
    set signal_pins 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL"} { error "$lef has no pin $name" }
        set shapes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
        set layers [lsort -unique [lmap shape $shapes { [$shape getTechLayer] getName }]]
        if {[$bterm getSigType] ni {POWER GROUND}} {
            if {![llength $shapes]} { error "pin $name has no shape in $lef" }
            incr signal_pins
        } elseif {$layers ne "met5" || [llength $shapes] < [dict get $straps $name]} {
            error "$name has [llength $shapes] shapes on $layers in $lef, not its [dict get $straps $name] met5 straps"
        }
    }
    if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
        error "$lef has [llength [$master getMTerms]] pins, the block [llength [$block getBTerms]]"
    }
    set found [lsort -unique [lmap shape [$master getObstructions] { [$shape getTechLayer] getName }]]
    if {$found ne [lsort $obs_layers]} { error "$lef obstructs $found, not $obs_layers" }
    puts "abstract read back: $signal_pins signal pins, VPWR [dict get $straps VPWR] and VGND [dict get $straps VGND] met5 straps, obstructions on [join $obs_layers {, }]"
    exit 0
}

# pins of the abstract against each timing model
if {$view eq "check"} {
    read_lef $tech_lef
    read_lef $views/$top.lef
    set lef_pins [lsort [lmap mterm [[[ord::get_db] findMaster $top] getMTerms] { $mterm getName }]]
    foreach corner [dict keys $rc_corners] {
        read_liberty $views/${top}_$corner.lib
        set model_pins {}
        foreach pin [get_lib_pins -of_objects [get_lib_cells ${top}_$corner/$top]] {
            if {![$pin is_bus]} { lappend model_pins [get_name $pin] }
        }
        if {[lsort $model_pins] ne $lef_pins} {
            error "the $corner model and the abstract differ in pins: [llength $model_pins] and [llength $lef_pins]"
        }
    }
    puts "abstract and [dict size $rc_corners] timing models agree on [llength $lef_pins] pins"

    # each mode's SDC against the view netlist
    # The SDC goes to the integrator alone, so every object it names must be in the netlist and
    # no path of this machine may be left in it. read_sdc only warns on an object it cannot find,
    # so its messages are captured and any warning fails the view.
    read_lef $cell_lef
    foreach master $sram_masters {
        read_lef $sram_views/lef/$master.lef
    }
    read_liberty $slow_lib
    foreach master $sram_masters {
        read_liberty $kit_dir/$master$sram_lib_suffix
    }
    read_verilog $views/$top.v
    link_design $top
    set local_path {(/(var|opt|work|tmp|home|root|usr)/|(^|[^[:alnum:]_])build/)}
    foreach mode $modes {
        set sdc $views/${top}_$mode.sdc
        set source [open $sdc]
        set lines [split [read -nonewline $source] \n]
        close $source
        set number 0
        foreach line $lines {
            incr number
            if {[regexp $local_path $line]} { error "$sdc line $number names a local path: $line" }
        }
        sta::redirect_string_begin
        set status [catch { read_sdc $sdc } result]
        set messages [sta::redirect_string_end]
        puts -nonewline $messages
        if {$status} { error "$sdc does not read: $result" }
        set warnings [regexp -all -line {^\[(WARNING|ERROR)} $messages]
        if {$warnings} { error "$sdc does not match $views/$top.v, $warnings STA messages" }
        puts "$mode SDC: [llength $lines] lines match the view netlist"
    }
    exit 0
}

# cell views and wire rules of the corner
# kit.tcl reads the cell Liberty named by slow_lib, and apply_kit_rules takes the wire rules from
# rc_rules. A corner session points both at its own corner, and a mode session stays at the slow one.
# The SRAMs have only a typical view, which every corner reads with the SDC's 10% derate.
set mode [expr {$view in $modes ? $view : "func"}]
set corner [expr {$view in $modes ? $slow_corner : $view}]
set slow_lib $cell_views/lib/sky130_fd_sc_hd__$corner.lib
set rc_rules $rules_dir/rules.openrcx.sky130A.[dict get $rc_corners $corner].calibre
source flow/kit.tcl
read_db $database
apply_kit_rules
set block [ord::get_db_block]
set spef $views/${top}_$corner.spef

# parasitics
# Extraction comes before the SDC, whose port budgets count from the registers' clock arrival.
# extract_parasitics leaves the timer unannotated, so the SPEF it writes is read back for timing.
if {$view in $modes} {
    read_spef $spef
} else {
    set routed 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} { set routed 1; break }
    }
    if {$routed} {
        extract_parasitics -ext_model_file $rc_rules
        write_spef $spef
        read_spef $spef
    } elseif {[info exists ::env(DEV_ESTIMATE)] && $::env(DEV_ESTIMATE) eq "1"} {
        puts "NOTE $database has no routed wires, and DEV_ESTIMATE=1 takes parasitics from placement"
        estimate_parasitics -placement -spef_file $spef
    } else {
        error "$database has no routed wires to extract"
    }
}
report_parasitic_annotation

# constraints as read
# The func SDC drives every input from buf_2, the clock ports too, and write_timing_model counts
# that cell's delay and slew into each clock's arrival. Every arc of a model that starts at a clock
# is late by it, so clock-to-output and the inputs' hold grow and the inputs' setup shrinks.
set ::clock_tree_built 1
foreach sdc [set ${mode}_sdc] {
    read_sdc $sdc
}
if {$view in $modes} {
    write_sdc -no_timestamp $views/${top}_$mode.sdc
    exit 0
}

# timing model
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
