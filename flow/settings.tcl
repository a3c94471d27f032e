# kit
set pdk_root $::env(PDK_ROOT)
set cell_views $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd
set sram_views $pdk_root/sky130A/libs.ref/sky130_sram_macros
set tech_lef $cell_views/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $cell_views/lef/sky130_fd_sc_hd.lef
set slow_corner ss_100C_1v60
set slow_lib $cell_views/lib/sky130_fd_sc_hd__$slow_corner.lib
set rc_rules $pdk_root/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set sram_lib_suffix _TT_1p8V_25C.lib
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master sky130_fd_sc_hd__conb_1

# cells kept out of mapping and repair
# Flops with an inverted output or an enable have slow or large scan twins, and the
# clock gates and latches are placed only by hand in the RTL.
set dont_use {
    sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__*_0
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__sdlclkp_* sky130_fd_sc_hd__dlclkp_*
    sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__sedfxtp_* sky130_fd_sc_hd__sedfxbp_*
    sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfbbn_*
    sky130_fd_sc_hd__sdfxbp_* sky130_fd_sc_hd__sdfrbp_* sky130_fd_sc_hd__sdfsbp_* sky130_fd_sc_hd__sdfbbn_*
}

# layers
set signal_layers {met1 met4}
set clock_layers {met3 met4}

# signal wire shares by direction
# The placement estimate takes each direction's wire as this mix of layers. Routing lays 61% of
# the horizontal wire on met1 and 83% of the vertical on met2, and met1 has seven times the
# resistance of met3, so an estimate on met3 alone gave nets over 20 fF a fifth to a third
# of their extracted resistance.
set signal_horizontal_shares {met1 0.6 met3 0.4}
set signal_vertical_shares {met2 0.8 met4 0.2}

# build folders
set top hmc_top
# make passes its BUILD folder, so that a trial build elsewhere never writes into build/flow
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
set kit_dir $build_dir/kit

# synthesis
# ABC maps for 8 ns against the 13.3 ns period, since it sees no wires, repair buffers or
# scan muxes. Trial synthesis gave 0.4 ns more slack than a 10.5 ns target at the same area.
set synth_delay_target_ps 8000
set abc_driver sky130_fd_sc_hd__buf_2
set abc_load_ff 10

# floorplan outline, frozen with the RTL
set core_width 2377.28
set core_height 1784.32
set core_margin 5.0

# macro rows, west to east, with the gap marked -
set capture_masters sky130_sram_2kbyte_1rw1r_32x512_8
set bank_masters sky130_sram_1kbyte_1rw1r_32x256_8
set capture_row {u_cap_i FN u_cap_q FN - u_cap_obs N}
set bank_row {u_bank0 FS u_bank1 FS - u_bank2 FS u_bank3 FS}
set macro_halo 10.0
set macro_channel 60.0
set capture_edge_gap 30.0
set capture_top_gap 20.0
set bank_edge_gap 60.0
set bank_bottom_channel 80.0
set sram_top_grid 6.9
set sram_top_offset 0.8

# pins
set pin_layers {met3 met4}
set pin_pitch 6.0
set south_pin_pitch 5.0

# rows and taps
set tap_distance 14.0
set row_min_width 15.0

# power grid
set rail_width 0.48
set strap_width_met4 1.6
set strap_pitch_met4 120.0
set strap_offset_met4 30.0
set strap_width_met5 3.2
set strap_pitch_met5 40.0
set strap_offset_met5 10.0

# constraints by mode
set func_sdc {constraints/func.sdc constraints/func_scan.sdc}
set shift_sdc {constraints/shift.sdc}

# placement
set port_buffer sky130_fd_sc_hd__buf_4
set tie_padding 1
set place_density 0.50
set timing_overflow 30
set place_padding 1
set repair_max_utilization 70
# Repair leaves 10% of the slew and load limits, since legalizing moves cells afterwards.
set repair_margin 10
set repair_tns_percent 100

# scan chains
# The test nets keep 20% of the slew and load limits, since the clock tree stage and
# routing later move their cells and lengthen their wires.
set test_net_margin 20
