# Flatten the hierarchical ORFS netlist, so every instance reads like u_clk.u_gate_half.u_cell
yosys -import
foreach lib $::env(LIBERTY_FILES) {
    read_liberty -lib $lib
}
read_verilog -defer $::env(ORFS_NETLIST)
hierarchy -check -top updraft_bgs
setattr -mod -unset keep_hierarchy
flatten
hierarchy -top updraft_bgs
write_verilog -noattr -noexpr -nohex -nodec $::env(FLAT_NETLIST)
