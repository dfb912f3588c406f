# Cell count and area of the synthesized netlist
source [file join [file dirname [info script]] setup.tcl]
read_verilog $build/results/1_synth.v
link_design updraft_bgs

set counts [dict create all 0 logic 0 buffer 0 tie 0 flop 0 macro 0]
set areas [dict create cells 0.0 macros 0.0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        dict incr counts macro
        dict set areas macros [expr {[dict get $areas macros] + $area}]
        continue
    }
    dict incr counts all
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    if {[regexp {__(buf|clkbuf)_} $name]} {
        dict incr counts buffer
    } elseif {[regexp {__conb_} $name]} {
        dict incr counts tie
    } else {
        dict incr counts logic
    }
    if {[regexp {__(s?df|sedf|dl)} $name]} {
        dict incr counts flop
    }
}

set report [open $build/reports/synth_report.txt w]
puts $report "cells_all        [dict get $counts all]"
puts $report "cells_logic      [dict get $counts logic]"
puts $report "cells_buffer     [dict get $counts buffer]"
puts $report "cells_tie        [dict get $counts tie]"
puts $report "registers        [dict get $counts flop]"
puts $report "macros           [dict get $counts macro]"
puts $report [format "cell_area_um2    %.0f" [dict get $areas cells]]
puts $report [format "macro_area_um2   %.0f" [dict get $areas macros]]
close $report
puts [exec cat $build/reports/synth_report.txt]
