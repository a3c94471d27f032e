yosys -import
source flow/settings.tcl

# kit cells and macros as black boxes
read_liberty -lib $slow_lib
foreach master $sram_masters {
    read_liberty -lib $kit_dir/$master$sram_lib_suffix
}

# design
read_slang -D SYNTHESIS --top $top --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top

# register names
yosys proc
setattr -set hmc_register 1 {t:$*dff*} {%co:+[Q]} w:* %i

# generic synthesis
synth -top $top -flatten -nofsm -booth -arith_tree -noabc -run :fine
opt -fast -full
memory_map
opt -full

# register set
setattr -set keep 1 {t:$dff} {t:$dffe} {t:$adff} {t:$adffe} {t:$sdff} {t:$sdffe} {t:$sdffce} {t:$aldff} {t:$aldffe} {t:$dffsr} {t:$dffsre}
techmap -map +/techmap.v -map +/choices/kogge-stone.v
setattr -unset keep {t:$_*DFF*}
opt_clean
setattr -set keep 1 {t:$_*DFF*}
opt -fast
opt_clean -purge

# flip-flop names
splitnets
yosys rename -wire {t:$_*DFF*}

# generic netlist
write_json -noscopeinfo $::env(CONE_JSON)
