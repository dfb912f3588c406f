# Constants propagated across the former module boundaries (flow/constants.py)
yosys -import
foreach lib $::env(LIBERTY_FILES) {
    read_liberty -lib $lib
}
read_verilog -defer $::env(FLAT_NETLIST)
hierarchy -check -top updraft_bgs
set work [file rootname $::env(CONST_NETLIST)]
write_json $work.in.json

exec python3 [file join [file dirname [info script]] constants.py] $work.in.json [lindex $::env(LIBERTY_FILES) 0] \
    $work.out.json $::env(CONST_REPORT) >@ stdout

design -reset
foreach lib $::env(LIBERTY_FILES) {
    read_liberty -lib $lib
}
read_json $work.out.json
hierarchy -check -top updraft_bgs
opt_clean
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $::env(CONST_NETLIST)
file delete $work.in.json $work.out.json
