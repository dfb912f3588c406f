# Timing ECO on the routed database, one step and one corner per session (ECO_STEP, FLOW_CORNERS)
source [file join [file dirname [info script]] setup.tcl]

set step $::env(ECO_STEP)
set work [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "$build/eco"}]
set corner [lindex $flow_corners 0]
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set spef $work/$corner.spef
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.03}]
file mkdir $work

# Every net's terminals and every cell's master and place, to find what a repair changed
proc snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set terms {}
        foreach iterm [$net getITerms] {
            lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend terms [$bterm getName]
        }
        dict set nets [$net getName] [lsort $terms]
    }
    list $cells $nets
}

proc write_slack {file} {
    set out [open $file w]
    foreach {check min_max} {setup max hold min} {
        puts $out "${check}_wns [format %.5f [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]]"
        puts $out "${check}_tns [format %.4f [sta::time_sta_ui [sta::total_negative_slack_cmd $min_max]]]"
        puts $out "${check}_violations [sta::endpoint_violation_count $min_max]"
        set path [lindex [find_timing_paths -path_delay $min_max -sort_by_slack -group_path_count 1] 0]
        puts $out "${check}_worst [get_full_name [get_property $path endpoint]]"
    }
    puts $out "slew_violations [sta::max_slew_violation_count]"
    puts $out "capacitance_violations [sta::max_capacitance_violation_count]"
    close $out
}

proc read_notes {file} {
    set notes {}
    if {[file exists $file]} {
        set in [open $file]
        foreach line [split [read $in] \n] {
            if {[regexp {^(\S+)\s+(.*)$} $line -> key value]} {
                dict set notes $key $value
            }
        }
        close $in
    }
    return $notes
}

switch $step {
    extract {
        read_db $::env(ECO_IN)

        # Contact resistances from the kit's technology LEF, which the platform's LEF leaves out
        set tlef [open $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef]
        set layer ""
        foreach line [split [read $tlef] \n] {
            if {[regexp {^LAYER (\S+)} $line -> name]} {
                set layer $name
            } elseif {[regexp {^\s+RESISTANCE ([0-9.]+) ;} $line -> ohms]} {
                [[ord::get_db_tech] findLayer $layer] setResistance $ohms
            }
        }
        close $tlef

        # The kit's OpenRCX rules for the corner's process end
        set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
        write_spef $spef

        # Never write this database on. Extraction rewrites every net's wire as one tree of paths and
        # drops the router's patches, and detailed_route cannot read those paths back.
    }

    timing {
        read_db $::env(ECO_IN)
        read_spef $spef
        set ::clock_tree_built 1
        read_sdc constraints/updraft_bgs_$mode.sdc
        write_slack $work/slack_$::env(ECO_LABEL)_${corner}_$mode.txt
    }

    repair {
        read_db $::env(ECO_IN)
        load_parasitics
        read_spef $spef
        set ::clock_tree_built 1
        read_sdc constraints/updraft_bgs_$mode.sdc
        set_dont_use $dont_use_cells
        set_placement_padding -global -left 0 -right 0
        set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
        set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
        foreach {layer adjustment} $routing_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        set_macro_extension 0
        set block [ord::get_db_block]
        lassign [snapshot] cells_before nets_before

        # Repair on the extracted parasitics
        global_route -start_incremental
        if {$corner eq "ss_100C_1v60" && $mode eq "func"} {
            repair_design -slew_margin 10 -cap_margin 10
            repair_timing -setup -setup_margin 0.0
        }
        repair_timing -hold -hold_margin $hold_margin

        # Changed cells only are legalized
        set changed {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
                dict set changed $name 1
            }
        }
        # Tie cells stay free as well: locked, a tie whose padding a new neighbour took stopped
        # the placement check with DPL-0033 (run 014)
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]
                && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }

        # Cells added, resized, removed or moved, and the nets whose wires no longer fit
        lassign [snapshot] cells_after nets_after
        set added {}
        set resized {}
        set moved {}
        set removed {}
        set touched {}
        dict for {name cell} $cells_after {
            if {![dict exists $cells_before $name]} {
                lappend added "$name [lindex $cell 0]"
            } else {
                set old [dict get $cells_before $name]
                if {[lindex $old 0] ne [lindex $cell 0]} {
                    lappend resized "$name [lindex $old 0] [lindex $cell 0]"
                } elseif {[lrange $old 1 2] ne [lrange $cell 1 2]} {
                    lappend moved $name
                } else {
                    continue
                }
            }
            foreach iterm [[$block findInst $name] getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] 1
                }
            }
        }
        dict for {name cell} $cells_before {
            if {![dict exists $cells_after $name]} {
                lappend removed "$name [lindex $cell 0]"
            }
        }
        dict for {name terms} $nets_after {
            if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $terms} {
                dict set touched $name 1
            }
        }
        foreach name [dict keys $touched] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        check_placement -verbose
        connect_supplies

        set notes [open $work/changes_${corner}_$mode.txt w]
        puts $notes "added [llength $added]"
        puts $notes "resized [llength $resized]"
        puts $notes "removed [llength $removed]"
        puts $notes "moved [llength $moved]"
        puts $notes "nets [dict size $touched]"
        foreach {kind list} [list add $added resize $resized remove $removed move $moved] {
            foreach item $list {
                puts $notes "$kind $item"
            }
        }
        close $notes
        utl::report "ECO $corner $mode: [llength $added] cells added, [llength $resized] resized, [llength $removed] removed,\
                     [dict size $touched] nets to route again"
        write_db $::env(ECO_OUT)
    }

    route {
        read_db $::env(ECO_IN)
        set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
        set unrouted {}
        foreach net [[ord::get_db_block] getNets] {
            if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getSigType] ni {POWER GROUND}
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend unrouted [$net getName]
            }
        }

        # An ECO that changed nothing leaves the routed database as it is
        set drc $work/route_drc.rpt
        set antennas $work/antennas.txt
        set rounds 0
        if {[llength $unrouted] > 0} {
            set route_args [list -output_drc $drc -droute_end_iter 64 -verbose 1]
            detailed_route {*}$route_args
            set held_nets {}
            foreach net [[ord::get_db_block] getNets] {
                if {[$net isDoNotTouch]} {
                    lappend held_nets $net
                }
            }
            while {[check_antennas -report_file $antennas] && $rounds < 3} {
                # SRAM pin nets are dont_touch, and a diode on one would stop the repair (ODB-0373)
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
            connect_supplies
        } else {
            close [open $drc w]
        }
        set antenna_nets [check_antennas -report_file $antennas]

        set in [open $drc]
        set markers [regexp -all -line {^\s*violation type:} [read $in]]
        close $in
        set open 0
        foreach name $unrouted {
            if {[[[ord::get_db_block] findNet $name] getWire] eq "NULL"} {
                incr open
            }
        }
        set notes [open $work/route.txt w]
        puts $notes "nets_routed [llength $unrouted]"
        puts $notes "nets_without_wires $open"
        puts $notes "router_violations $markers"
        puts $notes "antenna_nets $antenna_nets"
        puts $notes "antenna_rounds $rounds"
        close $notes
        write_db $::env(ECO_OUT)
        if {$markers > 0 || $open > 0 || $antenna_nets > 0} {
            utl::error FLW 1 "ECO route: $markers router violations, $open nets without wires, $antenna_nets antenna nets"
        }
    }

    report {
        set out [open $::env(ECO_REPORT) w]
        puts $out "Timing ECO on [file normalize $::env(ECO_IN)]"
        puts $out ""
        puts $out [format "%-14s %-6s %6s %8s %8s %6s %6s" corner mode added resized removed moved nets]
        set all_changes {}
        set order {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
        set passes {}
        foreach file [glob -nocomplain $work/changes_*.txt] {
            regexp {changes_(.+)_(func|shift)\.txt} [file tail $file] -> pass_corner pass_mode
            lappend passes [list [lsearch $order $pass_corner] $pass_mode $pass_corner $file]
        }
        foreach pass [lsort -index 0 -integer [lsort -index 1 $passes]] {
            lassign $pass index pass_mode pass_corner file
            set notes [read_notes $file]
            puts $out [format "%-14s %-6s %6d %8d %8d %6d %6d" $pass_corner $pass_mode \
                           [dict get $notes added] [dict get $notes resized] [dict get $notes removed] \
                           [dict get $notes moved] [dict get $notes nets]]
            set in [open $file]
            foreach line [split [read $in] \n] {
                if {[lindex $line 0] in {add resize remove}} {
                    lappend all_changes "$pass_corner $pass_mode $line"
                }
            }
            close $in
        }

        set route [read_notes $work/route.txt]
        puts $out ""
        dict for {key value} $route {
            puts $out "$key $value"
        }

        puts $out ""
        puts $out [format "%-14s %-6s %-7s %10s %10s %6s %10s %10s %6s %6s %4s" corner mode db \
                       setup_wns setup_tns count hold_wns hold_tns count slew cap]
        set tables {}
        foreach file [glob -nocomplain $work/slack_*.txt] {
            regexp {slack_(before|after)_(.+)_(func|shift)\.txt} [file tail $file] -> label slack_corner slack_mode
            lappend tables [list [lsearch $order $slack_corner] $slack_mode [expr {$label eq "after"}] $slack_corner $label $file]
        }
        set worst {}
        foreach table [lsort -index 0 -integer [lsort -index 1 [lsort -index 2 $tables]]] {
            lassign $table index slack_mode after slack_corner label file
            set slack [read_notes $file]
            puts $out [format "%-14s %-6s %-7s %10.4f %10.4f %6d %10.5f %10.4f %6d %6d %4d" $slack_corner $slack_mode $label \
                           [dict get $slack setup_wns] [dict get $slack setup_tns] [dict get $slack setup_violations] \
                           [dict get $slack hold_wns] [dict get $slack hold_tns] [dict get $slack hold_violations] \
                           [dict get $slack slew_violations] [dict get $slack capacitance_violations]]
            lappend worst "$slack_corner $slack_mode $label: worst setup at [dict get $slack setup_worst],\
                           worst hold at [dict get $slack hold_worst]"
        }
        puts $out ""
        foreach line $worst {
            puts $out $line
        }

        puts $out ""
        puts $out "Cells added, resized and removed"
        foreach change $all_changes {
            puts $out $change
        }
        close $out
        puts [exec head -40 $::env(ECO_REPORT)]
    }

    default {
        utl::error FLW 2 "ECO_STEP must be extract, timing, repair, route or report, not $step"
    }
}
