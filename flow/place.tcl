# Electrical repair and legalization of the global placement
source [file join [file dirname [info script]] setup.tcl]

read_db $build/results/3_1_global_place.odb
read_sdc constraints/updraft_bgs.sdc
load_parasitics
set_dont_use $dont_use_cells

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# conb_1 next to some cells breaks npc.2, so it gets a site of padding either side
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

write_stage 3_place
