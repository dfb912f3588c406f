# Constraint check in one mode (SDC_MODE: func, shift or flow) on the placed database
source [file join [file dirname [info script]] setup.tcl]

read_db $build/results/3_place.odb
set sdc_mode $::env(SDC_MODE)
read_sdc constraints/updraft_bgs.sdc
load_parasitics
estimate_parasitics -placement

set report $build/reports/sdc_$sdc_mode.txt
set out [open $report w]
set clocks {}
foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
}
puts $out "mode $sdc_mode, clocks [lsort $clocks]"
close $out
check_setup -verbose > $build/reports/sdc_${sdc_mode}_check_setup.txt
report_checks -unconstrained -path_delay max -group_path_count 5 -corner ss_100C_1v60 \
    -format end >> $report
report_clock_properties >> $report
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    puts "$corner setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]"
    puts "$corner hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]"
}
set issues [exec wc -l < $build/reports/sdc_${sdc_mode}_check_setup.txt]
puts "check_setup ($sdc_mode): $issues lines in $build/reports/sdc_${sdc_mode}_check_setup.txt"
