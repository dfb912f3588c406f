# Global placement, timing-driven
source [file join [file dirname [info script]] setup.tcl]

read_db $build/results/2_pdn.odb
read_sdc constraints/updraft_bgs.sdc
load_parasitics
set_dont_use $dont_use_cells

# Port buffers, in place of the synthesis buffers, which the placer's own repair replaces
remove_buffers
buffer_ports

# Without the routability mode, at a density that leaves room for repair
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

write_stage 3_1_global_place
