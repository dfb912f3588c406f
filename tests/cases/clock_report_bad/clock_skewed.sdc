# Functional mode of the skewed block, clocked like updraft_bgs
set_case_analysis 0 [get_ports test_mode]
create_clock -name clk_root -period 12.20703125 [get_ports clk_root]
create_generated_clock -name clk_half -source [get_ports clk_root] -master_clock clk_root \
    -edges {1 2 5} [get_pins gate_half/GCLK]
create_generated_clock -name clk_qtr -source [get_ports clk_root] -master_clock clk_root \
    -edges {1 2 9} [get_pins gate_qtr/GCLK]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
