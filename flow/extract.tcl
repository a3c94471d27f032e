source flow/settings.tcl
source flow/kit.tcl
set out $::env(BACKEND_DIR)
set name $::env(EXTRACT_DB)
# min rules for the fast corner, else the max rules of the slow one
set spef $name
if {[info exists ::env(EXTRACT_RULES)] && $::env(EXTRACT_RULES) eq "min"} {
    set rc_rules $pdk_root/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
    set spef ${name}_ff
}

# The extraction leaves the router's patches out of the database it runs on, so it has a
# session of its own and the database is not written back.
read_db $out/$name.odb
extract_parasitics -ext_model_file $rc_rules
write_spef $out/$spef.spef
