yosys -import
source flow/settings.tcl
set out $build_dir/synth
file mkdir $out

# kit cells and macros as black boxes
read_liberty -lib $slow_lib
foreach master $sram_masters {
    read_liberty -lib $kit_dir/$master$sram_lib_suffix
}

# design
read_slang -D SYNTHESIS --top $top --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top

# register names
# A register's output net has other names in the units it feeds, and flattening keeps the
# first of them in alphabetical order. An attribute on the register's own net keeps its name.
yosys proc
setattr -set hmc_register 1 {t:$*dff*} {%co:+[Q]} w:* %i

# generic synthesis
# Multipliers are Booth coded, adder chains become carry-save trees and carry chains are
# Kogge-Stone. Without the Kogge-Stone map the adders came out rippled, 6.8 ns over the
# 13.3 ns period at ss before placement. State machines keep their RTL encoding, since a
# one-hot recoding gave u_solver.phase another reset value than the RTL's.
synth -top $top -flatten -nofsm -booth -arith_tree -noabc -run :fine
opt -fast -full
memory_map
opt -full

# register set
# From here on no flip-flop is merged with an equal one or dropped for a constant input, so the
# netlist keeps every register of the RTL under its own name, as the RTL comparison reads it.
# Only flops that drive nothing are removed.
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

# flip-flops
set dont_use_args [concat {*}[lmap cell $dont_use { list -dont_use $cell }]]
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt -purge

# combinational mapping
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
abc -liberty $slow_lib -D $synth_delay_target_ps -constr $out/abc.constr {*}$dont_use_args
opt_clean -purge

# ties and clean-up
setundef -zero
hilomap -hicell $tie_master HI -locell $tie_master LO
insbuf -buf sky130_fd_sc_hd__buf_2 A X
opt_clean -purge
check

# reports
# The second count reads the cell library alone, so that its area leaves the macros out.
tee -o $out/stat.txt stat -liberty $slow_lib {*}[concat {*}[lmap master $sram_masters { list -liberty $kit_dir/$master$sram_lib_suffix }]]
tee -o $out/cells.txt stat -liberty $slow_lib
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
