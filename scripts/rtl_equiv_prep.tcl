# One side of the RTL equivalence check as RTLIL, every module kept apart with kit cells flattened into it
yosys -import

# Kit cells
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
read_liberty -ignore_miss_func $cell_lib
# The clock gate cells have no function in the Liberty, so they stay boxes like the SRAMs
read_liberty -lib -nooverwrite $cell_lib
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
    read_liberty -lib $sram_dir/${macro}_TT_1p8V_25C.lib
}

# Design, with the front end settings of synthesis
if {$::env(EQUIV_SIDE) eq "rtl"} {
    set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top updraft_bgs]
    if {[info exists ::env(ACS_UNITS)] && $::env(ACS_UNITS) ne ""} {
        lappend slang_args -G ACS_UNITS=$::env(ACS_UNITS)
    }
    read_slang {*}$slang_args {*}$::env(EQUIV_RTL)
    setattr -unset init
} else {
    read_verilog $::env(EQUIV_NETLIST)
}
hierarchy -check -top updraft_bgs

# Flatten the kit cells only
setattr -mod -set keep_hierarchy 1 *
setattr -mod -unset keep_hierarchy sky130_fd_sc_hd__*
if {$::env(EQUIV_SIDE) eq "rtl"} {
    yosys proc
    flatten
    memory
} else {
    flatten
}
opt_clean
write_rtlil $::env(EQUIV_OUT)
