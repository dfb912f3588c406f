# Hold repair on global-route parasitics, one corner a session (FLOW_CORNERS)
#
#   FLOW_CORNERS=ss_100C_1v60  GRT_HOLD_IN=5_1_grt.odb                GRT_HOLD_OUT=5_1_grt_hold_ss.odb
#   FLOW_CORNERS=ss_100C_1v60  GRT_HOLD_SDC=the shift mode's SDC, from that to 5_1_grt_hold_shift.odb
#   FLOW_CORNERS=ff_n40C_1v95  from that to 5_1_grt_hold.odb
#
# The flow's SDC leaves scan_en and test_mode free and times the shift paths, but it times the
# data ports against scan_clk only where they are scan ports. In shift mode every data port is
# on scan_clk, and the prdata registers on the pclk tree launched early against the mean
# scan_clk arrival (run 007: output hold -0.417 ns at ss on 34 prdata ports), so one session
# reads the shift mode's SDC.
#
# The hold repair after the clock trees sees the placement estimate of the clock wires. Routed,
# the half and quarter trees reach some registers later than the root tree does, and the
# root-to-half crossings then miss hold: in run 007, -0.58 ns at ss and -0.35 ns at ff by
# OpenRCX on the routed wires, where global-route parasitics had given -0.55 ns at ss. So
# hold is repaired once more here, on the global routes, at each corner in a session of its
# own (with both loaded, a divided clock takes the slow latency at the fast corner too). The
# new cells are legalized and routed globally in the same session, so that detailed routing
# finds a guide for every net.
source [file join [file dirname [info script]] setup.tcl]

read_db $::env(GRT_HOLD_IN)
set ::clock_tree_built 1
set sdc [expr {[info exists ::env(GRT_HOLD_SDC)] ? $::env(GRT_HOLD_SDC) : "constraints/updraft_bgs.sdc"}]
read_sdc $sdc
load_parasitics
set_dont_use $dont_use_cells
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set corner [lindex $flow_corners 0]
set tag $corner[expr {[info exists ::env(GRT_HOLD_SDC)] ? "_[file rootname [file tail $::env(GRT_HOLD_SDC)]]" : ""}]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_macro_extension 0
global_route -congestion_iterations 100 -verbose

# The SDC again on the routed clock wires, so that port budgets count from their mean arrival
estimate_parasitics -global_routing
read_sdc $sdc
estimate_parasitics -global_routing
report_timing_summary $build/reports/5_1_grt_hold_${tag}_before.txt
repair_timing -hold -hold_margin 0.08 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
connect_supplies

estimate_parasitics -global_routing
report_timing_summary $build/reports/5_1_grt_hold_${tag}_after.txt
write_db $::env(GRT_HOLD_OUT)
