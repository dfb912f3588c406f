# Filler cells in every free site, then the final database, DEF and netlist
source [file join [file dirname [info script]] setup.tcl]

read_db $build/results/5_5_eco_patched.odb
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
connect_supplies

write_db $build/results/final.odb
write_def $build/results/final.def
write_verilog $build/results/final.v
