source flow/settings.tcl
set out $::env(BACKEND_DIR)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set gds_dir $out/gds
file mkdir $gds_dir

# run-time technology for KLayout
# The kit's .lyt names merged.lef relative to the DEF's folder, and a DEF streamed without
# it loses its vias with only a warning. The copy names every LEF by its absolute path.
set lefs [list $tech_lef $cell_lef]
foreach master $sram_masters {
    lappend lefs $sram_views/lef/$master.lef
}
file copy -force $platform/sky130hd.lyp $gds_dir/sky130hd.lyp
set source [open $platform/sky130hd.lyt]
set technology [read $source]
close $source
set lef_entries [join [lmap lef $lefs { string cat "<lef-files>" [file normalize $lef] "</lef-files>" }] "\n   "]
set technology [string map [list <lef-files>merged.lef</lef-files> $lef_entries] $technology]
regsub {<base-path>[^<]*</base-path>} $technology "<base-path>[file normalize $gds_dir]</base-path>" technology
if {[string first merged.lef $technology] >= 0} { error "the kit's .lyt still names merged.lef" }
set target [open $gds_dir/sky130hd.lyt w]
puts -nonewline $target $technology
close $target

# stream out with the cell and SRAM layouts merged
set layouts [list $cell_views/gds/sky130_fd_sc_hd.gds]
foreach master $sram_masters {
    lappend layouts $sram_views/gds/$master.gds
}
foreach layout $layouts {
    if {![file readable $layout]} { error "no layout $layout" }
}
set log $gds_dir/klayout.log
exec klayout -zz -rd design_name=$top -rd in_def=[file normalize $out/final.def] \
    -rd in_files=[join $layouts " "] -rd seal_file= -rd layer_map= \
    -rd out_file=[file normalize $out/$top.gds] -rd tech_file=[file normalize $gds_dir/sky130hd.lyt] \
    -r $::env(FLOW_HOME)/util/def2stream.py > $log 2>@1

# a LEF that was not read leaves cells or vias empty
set source [open $log]
set messages [read $source]
close $source
foreach pattern {ERROR "has no matching" "not found" "Unable to open"} {
    if {[string first $pattern $messages] >= 0} { error "streaming reported '$pattern', see $log" }
}
puts "wrote $out/$top.gds"
