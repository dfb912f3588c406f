# Hold repair after the clock trees, in a session with the fast corner alone (FLOW_CORNERS)
source [file join [file dirname [info script]] setup.tcl]

read_db $build/results/4_1_cts.odb
set ::clock_tree_built 1
read_sdc constraints/updraft_bgs.sdc
load_parasitics
set_dont_use $dont_use_cells
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Margin for the routed wires, which the placement estimate does not see
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
connect_supplies
report_timing_summary $build/reports/4_cts_hold_summary.txt

write_stage 4_cts
