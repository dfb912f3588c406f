# Clock trees under the gate row, then timing repair with propagated clocks
#
# The test mux and the eight sdlclkp gates stand fixed in one row by the clk_root pin (floorplan).
# The six register gates get trunk-and-rib trees (fishbone.tcl). The SRAM clock pins, on their
# own gates, and the APB registers behind the pclk mux get trees from the tree builder, without
# its latency balancing, which would put delay ahead of the gates. The gates' trees are then
# balanced to one insertion by delay cells at each gate output.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_util.tcl]
source [file join [file dirname [info script]] fishbone.tcl]

# CTS_FROM_TREE restarts from the trees as built, for work on the balance
if {[info exists ::env(CTS_FROM_TREE)]} {
    read_db $build/results/4_0_tree_$clock_tree_style.odb
    read_sdc constraints/updraft_bgs.sdc
    load_parasitics
    set_dont_use $dont_use_cells
} else {
    read_db $build/results/3_scan.odb
    read_sdc constraints/updraft_bgs.sdc
    load_parasitics
    set_dont_use $dont_use_cells

    # Register groups
    set block [ord::get_db_block]
    set fishbone_macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend fishbone_macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
                                              {expr {$value / 1000.0}}]
        }
    }
    set fishbone_macro_boxes [lmap box $fishbone_macro_boxes {
        lassign $box x0 y0 x1 y1
        list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]
    }]
    set_placement_padding -global -left 0 -right 0
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    # The SRAM gates and the pclk mux each drive one clkbuf_16 beside them, which takes the
    # tree builder's long root wire in place of the gate
    set tree_nets {}
    foreach driver {u_clk.u_gate_root_sram.u_cell/GCLK u_clk.u_gate_half_sram.u_cell/GCLK u_clk.u_pclk_mux.u_cell/X} {
        lassign [split $driver /] name pin
        set inst [$block findInst $name]
        set box [$inst getBBox]
        set root_name tree_root_[lindex [split $name .] 1]
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets [[[$inst findITerm $pin] getNet] getName]] \
            -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMax] / 1000.0 + 3.0}]] -buffer_name $root_name
        foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
            if {![$iterm isOutputSignal]} { lappend tree_nets [[[[$iterm getInst] findITerm X] getNet] getName] }
        }
    }
    foreach gate {u_gate_root u_gate_dem u_gate_xfm u_gate_qtr u_gate_acs u_gate_half} {
        if {$clock_tree_style eq "fishbone"} {
            build_gate_fishbones $gate $strip_width $rib_pitch $leaf_size $leaf_span
        } else {
            lappend tree_nets [build_feed $gate]
        }
    }
    utl::report "Fishbone and feed cells: $fishbone_cells"

    # SRAM clock pins, APB registers, and with the builder style every group below its feed
    clock_tree_synthesis -clk_nets $tree_nets \
        -root_buf sky130_fd_sc_hd__clkbuf_16 \
        -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
        -sink_clustering_enable -sink_clustering_size $leaf_size -sink_clustering_max_diameter $leaf_span \
        -no_insertion_delay -apply_ndr none
    source [file join [file dirname [info script]] sram_buffers.tcl]
    buffer_sram_clock_pins
    detailed_placement
    write_db $build/results/4_0_tree_$clock_tree_style.odb
}

set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement
report_gate_insertion $build/reports/4_cts_insertion_raw.txt

# Balance the gates' trees to the slowest one
balance_trees [tree_units]
detailed_placement
estimate_parasitics -placement
report_gate_insertion $build/reports/4_cts_insertion.txt
if {[info exists ::env(CTS_TREE_ONLY)]} {
    exit
}

# The SDC again with the tree built, so that port budgets count from the mean clock arrival
read_sdc constraints/updraft_bgs.sdc
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100
detailed_placement
check_placement -verbose
connect_supplies
report_timing_summary $build/reports/4_1_cts_summary.txt

write_stage 4_1_cts
