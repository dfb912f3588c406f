# Libraries, corners and parasitics shared by the flow's OpenROAD stages
source [file join [file dirname [info script]] settings.tcl]

set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8}

set_thread_count $::env(NUM_CORES)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach sram $srams {
    read_lef $build/views/$sram.lef
}

# Setup at the slow corner, hold at both. FLOW_CORNERS names one of them for a session of
# its own: with both loaded, a divided clock at the fast corner takes the slow corner's
# latency up to its gate, and hold repair then pads crossings that have no hold problem.
set flow_corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : {ss_100C_1v60 ff_n40C_1v95}}]
define_corners {*}$flow_corners
foreach corner $flow_corners {
    read_liberty -corner $corner $cell_libs/sky130_fd_sc_hd__$corner.lib
    foreach sram $srams {
        read_liberty -corner $corner $build/views/$sram.lib
    }
}

proc um {value} {
    ord::microns_to_dbu $value
}

# VPWR and VGND for cells and taps, with the SRAMs' vccd1 and vssd1 on the same nets
proc connect_supplies {} {
    add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
    add_global_connection -net VPWR -pin_pattern {^VPB$}
    add_global_connection -net VPWR -pin_pattern {^vccd1$}
    add_global_connection -net VGND -pin_pattern {^VGND$} -ground
    add_global_connection -net VGND -pin_pattern {^VNB$}
    add_global_connection -net VGND -pin_pattern {^vssd1$}
    global_connect
}

# The L core as the floorplan recorded it, in DBU (bounding box x0 y0 x1 y1, then the notch corner)
proc core_outline {} {
    set block [ord::get_db_block]
    set outline {}
    foreach name {core_x0 core_y0 core_x1 core_y1 core_notch_x core_notch_y} {
        lappend outline [[odb::dbIntProperty_find $block $name] getValue]
    }
    return $outline
}

proc l_core_area_um2 {} {
    lassign [core_outline] x0 y0 x1 y1 notch_x notch_y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {(double($x1 - $x0) * ($notch_y - $y0) + double($notch_x - $x0) * ($y1 - $notch_y)) / ($dbu * $dbu)}
}

# Slack per clock at the slow corner, hold at both corners, area and utilization of the L core
proc report_timing_summary {file} {
    set out [open $file w]
    puts $out [format "%-14s %10s %10s %10s" group setup_wns setup_tns endpoints]
    set clocks {}
    foreach clock [all_clocks] {
        lappend clocks [get_name $clock]
    }
    foreach group [concat [lsort $clocks] asynchronous {{path delay}}] {
        set paths [find_timing_paths -path_group [list $group] -path_delay max -corner [lindex $::flow_corners 0] \
                       -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9]
        set wns 1e9
        set tns 0.0
        foreach path $paths {
            set slack [get_property $path slack]
            set wns [expr {min($wns, $slack)}]
            if {$slack < 0} { set tns [expr {$tns + $slack}] }
        }
        puts $out [format "%-14s %10.3f %10.3f %10d" [string map {" " _} $group] $wns $tns [llength $paths]]
    }
    foreach corner $::flow_corners {
        puts $out [format "hold_wns_%s %.3f" $corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
    }
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / 1e6}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] ne "CORE_WELLTAP"} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    puts $out [format "cells %d" $cells]
    puts $out [format "cell_area_um2 %.0f" $cell_area]
    puts $out [format "utilization_l_core %.3f" [expr {($cell_area + $macro_area) / [l_core_area_um2]}]]
    close $out
    puts [exec cat $file]
}

# Clock wires are estimated on met3 across and met4 up and down, as they are routed
proc load_parasitics {} {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    set_wire_rc -clock -layers {met3 met4}
}

proc write_stage {name} {
    write_db $::build/results/$name.odb
}
