# Timing, area and utilization of a stage's database (STAGE), at the slow corner with both loaded
source [file join [file dirname [info script]] setup.tcl]

set stage $::env(STAGE)
read_db $build/results/$stage.odb
read_sdc constraints/updraft_bgs.sdc
load_parasitics
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports
report_timing_summary $reports/${stage}_summary.txt
report_checks -path_delay max -corner ss_100C_1v60 -group_path_count 30 -endpoint_path_count 1 \
    -fields {fanout slew cap} -digits 3 > $reports/${stage}_setup_paths.txt
report_checks -path_delay min -corner ff_n40C_1v95 -group_path_count 10 -endpoint_path_count 1 \
    -digits 3 > $reports/${stage}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt

# Worst paths of each clock: start, end, slack and the number of cells on the way
set out [open $reports/${stage}_long_paths.txt w]
foreach clock {clk_root clk_half clk_qtr pclk} {
    puts $out "$clock"
    foreach path [find_timing_paths -path_group $clock -path_delay max -corner ss_100C_1v60 \
                      -group_path_count 15 -endpoint_path_count 1] {
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {[lindex $cells end] ne $cell} { lappend cells $cell }
        }
        puts $out [format "  %7.3f  %3d  %s -> %s" [get_property $path slack] [expr {[llength $cells] - 1}] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
close $out
