source flow/settings.tcl
source flow/kit.tcl
set out $::env(BACKEND_DIR)
set name $::env(EXTRACT_DB)

# The extraction leaves the router's patches out of the database it runs on, so it has a
# session of its own and the database is not written back.
read_db $out/$name.odb
extract_parasitics -ext_model_file $rc_rules
write_spef $out/$name.spef
