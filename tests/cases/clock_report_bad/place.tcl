# Places a skewed block (CLOCK_CASE, clock_skewed by default) and writes its database to CLOCK_DB
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef
read_liberty $platform/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib
set case [expr {[info exists ::env(CLOCK_CASE)] ? $::env(CLOCK_CASE) : "clock_skewed"}]
read_verilog [file join [file dirname [info script]] $case.v]
link_design $case

initialize_floorplan -die_area {0 0 600 600} -core_area {10 10 590 590} -site unithd
source $platform/make_tracks.tcl
place_macro -macro_name sram -location {20 20} -orientation R0
place_pins -hor_layers met3 -ver_layers met2
global_placement -density 0.5
detailed_placement
write_db $::env(CLOCK_DB)
