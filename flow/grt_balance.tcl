# Gate clones balanced on global-route parasitics, in a session of its own ahead of global_route.tcl
#
# The clock stage balances the clones on the placement estimate. In run 013 the clk_root skew
# read 0.612 ns there, 0.504 ns on the global routes and 0.650 ns extracted, so the clone that
# arrives latest is only known once the clock wires are routed. The buffers are made in the
# database, and the next session routes the whole design again: edits of that kind inside an
# incremental global route left the estimator inconsistent, and repair_design then stopped with
# EST-0104.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_util.tcl]

read_db $build/results/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/updraft_bgs.sdc
load_parasitics
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_macro_extension 0

set reports $build/reports
global_route -congestion_iterations 100 -congestion_report_file $reports/5_0_congestion.rpt -verbose
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_domain_insertion $reports/5_0_insertion.txt
pad_clones [clone_arrivals] $leaf_margin sky130_fd_sc_hd__clkbuf_2 0.3
detailed_placement
check_placement -verbose
write_stage 5_0_balanced
