# Timing ECO on the routed database, one step and one corner per session (ECO_STEP, FLOW_CORNERS)
source [file join [file dirname [info script]] setup.tcl]
set eco_script [info script]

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

    clock {
        # Relays on the long clock feeds. A feed inverter at the gate row drives its tile's trunk
        # inverters through up to 3.7 mm of routed wire, which left the far trunk inputs over the
        # 0.75 ns slew limit at the slow corner (run 015). A feed whose trunk inputs read more
        # than relay_slew there gets a relay: a clkbuf_16 in the feed inverter's place on the
        # root inverter's net drives the first half of the distance, and the feed inverter moves
        # to the half-way point, so that each driver sees half the wire and the tile keeps its
        # polarity. Relay inverters on the mux's own net, without the extra stage, took the mux's
        # output slew from 0.39 to 1.13 ns and every clock 0.7 ns later.
        read_db $::env(ECO_IN)
        read_spef $spef
        set ::clock_tree_built 1
        read_sdc constraints/updraft_bgs_func.sdc
        set_placement_padding -global -left 0 -right 0
        set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
        set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
        foreach {layer adjustment} $routing_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        set_macro_extension 0
        set block [ord::get_db_block]
        set relay_slew 0.70
        source [file join [file dirname $eco_script] clock_util.tcl]
        source [file join [file dirname $eco_script] fishbone.tcl]
        # Macro keep-outs as the clock network step sets them (flow/cts.tcl)
        set ::fishbone_macro_boxes {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / 1000.0}}] x0 y0 x1 y1
                lappend ::fishbone_macro_boxes [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
                                                    [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
            }
        }
        set rule [$block findNonDefaultRule clock_trunk]
        set relay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

        set relays {}
        foreach feed [$block getInsts] {
            if {![regexp {^(clock_\w+?)_(s\d+_t\d+)_feed$} [$feed getName] -> tree tag]} continue
            set feed_net [[$feed findITerm Y] getNet]
            set slew 0.0
            set far {}
            foreach iterm [$feed_net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
                lassign [center_of [$iterm getInst]] x y
                lassign [center_of $feed] feed_x feed_y
                set distance [expr {abs($x - $feed_x) + abs($y - $feed_y)}]
                if {![llength $far] || $distance > [lindex $far 0]} {
                    set far [list $distance $x $y]
                }
            }
            if {$slew > $relay_slew} {
                lappend relays [list $feed $tree $tag $slew $far]
            }
        }

        # The double rule is lifted around the incremental global route, which otherwise stopped on
        # a new relay net with GRT-0183 (heap underflow), as repair_antennas did in
        # flow/global_route.tcl. The detailed router sees the rule again.
        set ruled_nets {}
        foreach net [$block getNets] {
            if {[$net getNonDefaultRule] ne "NULL"} {
                lappend ruled_nets $net
                $net setNonDefaultRule NULL
            }
        }
        global_route -start_incremental
        set touched {}
        set moved {}
        set notes [open $work/clock_relays.txt w]
        foreach relay $relays {
            lassign $relay feed tree tag slew far
            lassign $far distance far_x far_y
            set root_net [[$feed findITerm A] getNet]
            lassign [center_of $feed] feed_x feed_y

            set new [odb::dbInst_create $block $relay_master ${tree}_${tag}_relay]
            $new setLocation [um $feed_x] [um [expr {$feed_y + 3.0}]]
            $new setPlacementStatus PLACED
            set relay_net [odb::dbNet_create $block ${tree}_${tag}_relay_clk]
            $relay_net setSigType CLOCK
            lappend ruled_nets $relay_net
            [$feed findITerm A] disconnect
            [$new findITerm A] connect $root_net
            [$new findITerm X] connect $relay_net
            [$feed findITerm A] connect $relay_net
            lassign [fishbone_point [expr {($feed_x + $far_x) / 2.0}] [expr {($feed_y + $far_y) / 2.0}]] half_x half_y
            $feed setLocation [um $half_x] [um $half_y]
            connect_supplies
            foreach net [list $root_net [[$feed findITerm Y] getNet] $relay_net] {
                dict set touched [$net getName] 1
            }
            lappend moved $new $feed
            puts $notes [format "relay %s %s slew %.3f ns, feed moved from (%.0f, %.0f) to (%.0f, %.0f) um, far trunk at (%.0f, %.0f)" \
                             $tree $tag $slew $feed_x $feed_y $half_x $half_y $far_x $far_y]
            utl::report [format "Clock relay on %s_%s: trunk slew %.3f ns, feed inverter moved to (%.0f, %.0f) um" $tree $tag $slew $half_x $half_y]
        }
        close $notes

        # The new and moved inverters alone are legalized
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved
                && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        foreach name [dict keys $touched] {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        foreach net $ruled_nets {
            $net setNonDefaultRule $rule
        }
        check_placement -verbose
        write_db $::env(ECO_OUT)
    }

    balance {
        # After the relays: a gate clone in a relayed tile that now rises later than the latest
        # clone elsewhere loses its balance buffers, nearest its rib first, while it is later
        # by more than half the next buffer's own delay. A clone can carry buffers from the
        # clock stage and from the balance session on global routes (flow/clock_util.tcl).
        read_db $::env(ECO_IN)
        read_spef $spef
        set ::clock_tree_built 1
        read_sdc constraints/updraft_bgs_func.sdc
        source [file join [file dirname $eco_script] clock_util.tcl]
        set_placement_padding -global -left 0 -right 0
        set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
        set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
        foreach {layer adjustment} $routing_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        set_macro_extension 0
        set block [ord::get_db_block]
        set relayed {}
        foreach line [split [string trim [exec cat $work/clock_relays.txt]] \n] {
            if {[regexp {^relay (\S+) (\S+) } $line -> tree tag]} {
                lappend relayed ${tree}_$tag
            }
        }

        # Each clone with its tile and the balance buffers in front of it, rib side first
        set clones {}
        foreach entry [clone_arrivals] {
            lassign $entry clone late
            set pads {}
            set driver [[[$clone findITerm CLK] getNet] getFirstOutput]
            while {[regexp {_delay\d+(_1)*$} [[$driver getInst] getName]]} {
                set pads [linsert $pads 0 [$driver getInst]]
                set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
            }
            if {![regexp {^(clock_\w+?_s\d+_t\d+)_} [[$driver getInst] getName] -> tile]} {
                utl::error FLW 5 "ECO balance: no tile above [$clone getName]"
            }
            lappend clones [list $clone $late $tile $pads]
        }
        set target 0.0
        foreach entry $clones {
            lassign $entry clone late tile pads
            if {$tile ni $relayed} {
                set target [expr {max($target, $late)}]
            }
        }

        set ruled_nets {}
        foreach net [$block getNets] {
            if {[$net getNonDefaultRule] ne "NULL"} {
                lappend ruled_nets [list $net [$net getNonDefaultRule]]
                $net setNonDefaultRule NULL
            }
        }
        global_route -start_incremental
        set touched {}
        set notes [open $work/clock_balance.txt w]
        puts $notes [format "target %.3f ns" $target]
        set removals {}
        foreach entry $clones {
            lassign $entry clone late tile pads
            if {$tile ni $relayed} continue
            set excess [expr {$late - $target}]
            foreach pad $pads {
                set name [$pad getName]
                set delay [expr {([get_property [get_pins $name/X] arrival_max_rise] \
                                  - [get_property [get_pins $name/A] arrival_max_rise])}]
                if {$excess <= $delay / 2.0} break
                lappend removals [list $pad $clone $tile $late $delay]
                set excess [expr {$excess - $delay}]
            }
        }
        foreach removal $removals {
            lassign $removal pad clone tile late delay
            set upstream [[$pad findITerm A] getNet]
            set output [[$pad findITerm X] getNet]
            foreach iterm [$output getITerms] {
                if {[$iterm isOutputSignal]} continue
                $iterm disconnect
                $iterm connect $upstream
            }
            [$pad findITerm A] disconnect
            [$pad findITerm X] disconnect
            puts $notes [format "removed %s before %s (%s, %.3f ns, buffer %.3f ns)" [$pad getName] [$clone getName] $tile $late $delay]
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $output
            dict set touched [$upstream getName] 1
        }
        close $notes
        foreach name [dict keys $touched] {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        foreach entry $ruled_nets {
            lassign $entry net rule
            $net setNonDefaultRule $rule
        }
        utl::report "ECO balance: [expr {[llength [split [exec cat $work/clock_balance.txt] \n]] - 1}] balance buffers removed, target [format %.3f $target] ns"
        write_db $::env(ECO_OUT)
    }

    route {
        # The changed nets are routed in a session of their own around the rest held as special
        # wires (flow/eco_held.py), and spliced back into this database's DEF (flow/eco_splice.py).
        # Held nets with li1 wires over a changed cell are freed first. If the route leaves a net
        # open or a violation, a further round frees the held signal nets that block it (those
        # named in a violation, and those with wires within free_reach of an open net's pins) and
        # routes them again with the rest.
        read_db $::env(ECO_IN)
        set block [ord::get_db_block]
        set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
        foreach {layer adjustment} $routing_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        set_macro_extension 0
        set free_reach 5.0
        set unrouted {}
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getSigType] ni {POWER GROUND}
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend unrouted [$net getName]
            }
        }
        foreach file {route_drc.rpt antennas.txt route.txt route_held.txt route_open.txt held_routed.def spliced.def} {
            file delete $work/$file
        }

        # An ECO that changed nothing leaves the routed database as it is
        if {[llength $unrouted] == 0} {
            close [open $work/route_drc.rpt w]
            close [open $work/route_held.txt w]
            set notes [open $work/route.txt w]
            puts $notes "nets_routed 0\nnets_without_wires 0\nrouter_violations 0\nantenna_nets 0\nantenna_rounds 0\nnets_held 0\nnets_freed 0\nrounds 0"
            close $notes
            write_db $::env(ECO_OUT)
            return
        }

        # The L core's outline, kept as block properties, does not travel in a DEF
        set out [open $work/block_properties.txt w]
        foreach name {core_x0 core_y0 core_x1 core_y1 core_notch_x core_notch_y} {
            set property [odb::dbIntProperty_find $block $name]
            if {$property ne "NULL"} {
                puts $out "$name [$property getValue]"
            }
        }
        close $out

        set threads $::env(NUM_CORES)
        set here [file dirname $eco_script]
        set freed {}
        set guided 0
        set rounds 4
        for {set round 1} {$round <= $rounds} {incr round} {
            # Global routes for the freed nets
            set ruled_nets {}
            foreach net [$block getNets] {
                if {[$net getNonDefaultRule] ne "NULL"} {
                    lappend ruled_nets [list $net [$net getNonDefaultRule]]
                    $net setNonDefaultRule NULL
                }
            }
            global_route -start_incremental
            foreach name $freed {
                set net [$block findNet $name]
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
            global_route -end_incremental
            foreach entry $ruled_nets {
                lassign $entry net rule
                $net setNonDefaultRule $rule
            }

            set out [open $work/route_nets.txt w]
            puts $out [join [concat $unrouted $freed] \n]
            close $out
            write_def $work/held.def
            write_guides $work/held.guide

            # A net that the repair passes' incremental global routes left without a route (run
            # 016: two tie nets and a hold buffer's input, each within a gcell or two) gets a guide
            # of its own: its terminals' box, one gcell wider on every side, on li1 to met3
            set gcell [um 6.9]
            set out [open $work/held.guide a]
            foreach name [concat $unrouted $freed] {
                set net [$block findNet $name]
                if {[llength [$net getGuides]] > 0} continue
                set box [$net getTermBBox]
                set x0 [expr {([$box xMin] / $gcell - 1) * $gcell}]
                set y0 [expr {([$box yMin] / $gcell - 1) * $gcell}]
                set x1 [expr {([$box xMax] / $gcell + 2) * $gcell}]
                set y1 [expr {([$box yMax] / $gcell + 2) * $gcell}]
                puts $out "$name\n("
                foreach layer {li1 met1 met2 met3} {
                    puts $out "$x0 $y0 $x1 $y1 $layer"
                }
                puts $out ")"
                incr guided
            }
            close $out

            set failed ""
            foreach {label command} [list \
                held [list env ECO_DIR=$work ECO_REF=[expr {[info exists ::env(ECO_REF)] ? $::env(ECO_REF) : ""}] NUM_CORES=$threads openroad -no_init -threads $threads -python -exit $here/eco_held.py] \
                splice [list python3 $here/eco_splice.py $work/held.def $work/held_routed.def $work/route_nets.txt $work/spliced.def] \
                check [list env ECO_STEP=route_check ECO_DIR=$work ECO_OUT=$::env(ECO_OUT) NUM_CORES=$threads \
                           openroad -no_init -threads $threads -exit $eco_script]] {
                if {[catch {exec {*}$command > $work/route_$label.log 2>@1}]} {
                    puts [exec tail -n 20 $work/route_$label.log]
                    set failed $label
                    break
                }
            }
            if {$failed eq ""} break

            # Held nets with li1 wires over the changed cells are freed before any routing
            set blockers {}
            if {$failed eq "held" && [file exists $work/route_blockers.txt]} {
                set blockers [split [string trim [exec cat $work/route_blockers.txt]] \n]
            }
            if {[llength $blockers] > 0 && $round < $rounds} {
                foreach name $blockers {
                    if {$name ni $freed} {
                        lappend freed $name
                    }
                }
                utl::report "ECO route: round $round frees [llength $blockers] held nets with li1 wires over changed cells"
                continue
            }
            if {$failed ne "check" || ![file exists $work/route.txt] || $round == $rounds} break

            # Second round: the held signal nets in each violation, and those within free_reach
            # of an open net's pins, are routed again too
            set blockers {}
            set in [open $work/route_drc.rpt]
            foreach {match names} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $in]] {
                foreach source [split [string trim $names] " "] {
                    if {[regexp {^net:(.+)$} $source -> name]} {
                        dict set blockers $name 1
                    }
                }
            }
            close $in
            set windows {}
            foreach name [split [string trim [exec cat $work/route_open.txt]] \n] {
                if {$name eq ""} continue
                foreach iterm [[$block findNet $name] getITerms] {
                    set box [$iterm getBBox]
                    lappend windows [list [expr {[$box xMin] - [um $free_reach]}] [expr {[$box yMin] - [um $free_reach]}] \
                                         [expr {[$box xMax] + [um $free_reach]}] [expr {[$box yMax] + [um $free_reach]}]]
                }
            }
            foreach net [$block getNets] {
                if {[$net getWire] eq "NULL" || [$net isSpecial] || [$net getNonDefaultRule] ne "NULL" || [$net getSigType] ne "SIGNAL"} continue
                set box [$net getTermBBox]
                foreach window $windows {
                    lassign $window x0 y0 x1 y1
                    if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
                        dict set blockers [$net getName] 1
                        break
                    }
                }
            }
            foreach name [dict keys $blockers] {
                set net [$block findNet $name]
                if {$net ne "NULL" && $name ni $unrouted && $name ni $freed && [$net getNonDefaultRule] eq "NULL"
                    && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                    lappend freed $name
                }
            }
            utl::report "ECO route: round $round left [exec cat $work/route.txt], second round frees [llength $freed] nets"
            if {![llength $freed]} break
        }
        if {[file exists $work/route.txt]} {
            set out [open $work/route.txt a]
            puts $out "nets_freed [llength $freed]"
            puts $out "nets_given_guides $guided"
            puts $out "rounds [expr {min($round, $rounds)}]"
            close $out
        }
        if {$failed eq "check" && [file exists $work/route.txt]} {
            set notes [read_notes $work/route.txt]
            utl::error FLW 1 "ECO route: [dict get $notes router_violations] router violations,\
                              [dict get $notes nets_without_wires] nets without wires, [dict get $notes antenna_nets] antenna nets"
        } elseif {$failed ne ""} {
            utl::error FLW 4 "ECO route: the $failed session failed, log in $work/route_$failed.log"
        }
        puts [exec cat $work/route_splice.log $work/route.txt]
    }

    route_check {
        read_def $work/spliced.def
        set block [ord::get_db_block]
        set in [open $work/block_properties.txt]
        foreach line [split [string trim [read $in]] \n] {
            lassign $line name value
            odb::dbIntProperty_create $block $name $value
        }
        close $in
        connect_supplies

        set in [open $work/route_nets.txt]
        set unrouted [split [string trim [read $in]] \n]
        close $in
        set open 0
        set open_nets [open $work/route_open.txt w]
        foreach name $unrouted {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net getWire] eq "NULL"} {
                incr open
                puts $open_nets $name
            }
        }
        close $open_nets
        set antennas $work/antennas.txt
        set antenna_nets [check_antennas -report_file $antennas]
        set in [open $work/route_drc.rpt]
        set markers [regexp -all -line {^\s*violation type:} [read $in]]
        close $in
        set held [read_notes $work/route_held.txt]

        set notes [open $work/route.txt w]
        puts $notes "nets_routed [llength $unrouted]"
        puts $notes "nets_without_wires $open"
        puts $notes "router_violations $markers"
        puts $notes "antenna_nets $antenna_nets"
        puts $notes "antenna_rounds [dict get $held antenna_rounds]"
        puts $notes "nets_held [dict get $held nets_held]"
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

        puts $out ""
        foreach file {clock_relays.txt clock_balance.txt} {
            if {[file exists $work/$file]} {
                puts $out [string trim [exec cat $work/$file]]
            }
        }
        foreach {file label} {route_clock.txt "clock relays" route_balance.txt "clock balance" route.txt "timing repair"} {
            if {[file exists $work/$file]} {
                puts $out ""
                puts $out "Route of the $label"
                dict for {key value} [read_notes $work/$file] {
                    puts $out "$key $value"
                }
            }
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
        utl::error FLW 2 "ECO_STEP must be extract, timing, repair, route, route_check or report, not $step"
    }
}
