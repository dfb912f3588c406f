# Detailed routing on met1 to met4, then antenna repair rounds until check_antennas is clean
source [file join [file dirname [info script]] setup.tcl]

read_db $build/results/5_1_grt.odb
set_thread_count $::env(NUM_CORES)
set reports $build/reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set route_args [list -output_drc $reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1]

detailed_route {*}$route_args

# The SRAM pin nets are dont_touch, and a diode on one of them would stop the repair (ODB-0373)
set held_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
        lappend held_nets $net
    }
}

set rounds 0
while {[check_antennas -report_file $reports/5_2_antennas.txt] && $rounds < 3} {
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
    foreach net $held_nets {
        $net setDoNotTouch 1
    }
    detailed_route {*}$route_args
    incr rounds
}
utl::report "Antenna repair rounds after detailed routing: $rounds"
connect_supplies
write_stage 5_2_route
