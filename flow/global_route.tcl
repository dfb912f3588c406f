# Global routing on met1 to met4, repair with routed parasitics, antenna repair
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_util.tcl]

read_db $build/results/5_0_balanced.odb
set ::clock_tree_built 1
read_sdc constraints/updraft_bgs.sdc
load_parasitics
set_dont_use $dont_use_cells
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Every gate clone shares its template's GATE and SCE nets, so one tie cell can drive hundreds of
# pins (352 in run 011, 15 ns of slew at ss). Each load gets a tie of its own, after the clock
# stage, since splitting them ahead of its balance changed the balance and the skew.
repair_tie_fanout -separation 1 sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout -separation 1 sky130_fd_sc_hd__conb_1/LO
detailed_placement

# Signals on met1 to met4, clocks on met3 and met4; met5 carries only the supply
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
# Capacity held back on the lower layers, where pin access crowds
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# SRAM pins sit on the macro edge, so the gcells around a macro keep their capacity
set_macro_extension 0

set reports $build/reports
global_route -congestion_iterations 100 -congestion_report_file $reports/5_1_congestion.rpt -verbose

# The clock network on the routed clock wires
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_domain_insertion $reports/5_1_insertion.txt

# Repair with global-route parasitics; each round of placement changes is routed again
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_timing.rpt

# Hold on the routed clock wires, with the SDC read again so that port budgets count from their
# mean arrival. The stage runs at ss alone (FLOW_CORNERS), since a global route of this layout
# takes 20 minutes. With ff loaded as well, the divided clocks, defined at the gate clones, took
# the slow corner's 2.9 ns up to the clones at ff too, and 2,954 endpoints showed hold misses
# of up to 2.2 ns that sign-off does not see. Hold at ff is repaired after the clock network.
read_sdc constraints/updraft_bgs.sdc
estimate_parasitics -global_routing
report_timing_summary $reports/5_1_grt_hold_before.txt
repair_timing -hold -hold_margin 0.08
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_hold.rpt

# Slew again after the setup and hold changes. In run 012 the ECO on extracted parasitics still
# found 36 nets within 10% of the limit, after a first repair here with a margin of 20%. In run
# 013, 198 of the 231 pins over the limit at ss were antenna diodes on 16 single-load nets of
# 300 to 960 um, which the antenna repair below and after detailed routing had loaded with 3 to
# 36 diodes each. Long nets are therefore cut by repeaters here, ahead of the antenna repair, and
# the margin covers the diodes that still come.
estimate_parasitics -global_routing
repair_design -slew_margin 50 -cap_margin 20 -max_wire_length 400
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_slew.rpt

# Antennas, with margin for the detailed router's detours
# The SRAM pin nets are dont_touch, and a diode on one of them would stop the repair (ODB-0373).
# The clock network's double rule is lifted too: with it, rerouting a rib net after its diode
# stopped the router with GRT-0183 (heap underflow). The detailed router still sees the rule.
set held_nets {}
set ruled_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend held_nets $net
    }
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        $net setNonDefaultRule NULL
        lappend ruled_nets [list $net $rule]
    }
}
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
foreach net $held_nets {
    $net setDoNotTouch 1
}
foreach entry $ruled_nets {
    lassign $entry net rule
    $net setNonDefaultRule $rule
}
check_placement -verbose
check_antennas -report_file $reports/5_1_antennas.txt
connect_supplies

estimate_parasitics -global_routing
report_timing_summary $reports/5_1_grt_summary.txt
write_guides $build/results/route.guide
write_stage 5_1_grt
