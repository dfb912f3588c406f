# Flatten the hierarchical ORFS netlist, so every instance reads like u_clk.u_gate_half.u_cell.
# opt_clean then keeps one name for each net, the outermost, as a flattened RTL does, so that a
# register's output net has the name that the RTL gives it; and it drops the logic that fed only
# unread module outputs (port-0 read registers of SRAM wrappers whose port 0 is written only).
yosys -import
foreach lib $::env(LIBERTY_FILES) {
    read_liberty -lib $lib
}
read_verilog -defer $::env(ORFS_NETLIST)
hierarchy -check -top updraft_bgs
setattr -mod -unset keep_hierarchy
flatten -noscopeinfo
opt_clean
hierarchy -top updraft_bgs
write_verilog -noattr -noexpr -nohex -nodec $::env(FLAT_NETLIST)
