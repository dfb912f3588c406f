# Trunk-and-rib clock trees for the large register groups, after "Fishbone clock networks for
# ten-million-gate blocks" (trunk, ribs and leaf buffers)
#
# Each gate output feeds a short run of repeaters from the gate row to the middle of its group,
# where a junction buffer drives two half trunks, south and north, along the group's median x.
# Every half trunk drives one rib driver per side at each rib. Ribs run east and west every
# rib_pitch, and each rib drives leaf buffers that clock at most leaf_size registers within
# leaf_span of one another. The tree is then four buffers deep below the feed.

set fishbone_cells 0

proc fishbone_point {x y} {
    # Points that fall in a macro's keep-out move to the nearest side of it
    foreach box $::fishbone_macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x - $x0}] [expr {$x0 - 4.0}] $y] [list [expr {$x1 - $x}] [expr {$x1 + 4.0}] $y] \
                           [list [expr {$y - $y0}] $x [expr {$y0 - 4.0}]] [list [expr {$y1 - $y}] $x [expr {$y1 + 4.0}]]]
            lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
        }
    }
    list $x $y
}

proc fishbone_buffer {name master_name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    lassign [fishbone_point $x $y] x y
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    incr ::fishbone_cells
    list $inst $net
}

# Clock pins on a gate's output, each with its place: {iterm x y}
proc gate_sinks {gate} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set gated [[[$block findInst u_clk.$gate.u_cell] findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                   [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    return $sinks
}

# A group wider than strip_width is cut into strips of equal width, each with its own fishbone
proc build_gate_fishbones {gate strip_width rib_pitch leaf_size leaf_span} {
    set sinks [gate_sinks $gate]
    set xs [lsort -real [lmap sink $sinks {lindex $sink 1}]]
    set x_min [lindex $xs 0]
    set x_max [lindex $xs end]
    set strips [expr {max(1, int(ceil(($x_max - $x_min) / $strip_width)))}]
    set width [expr {($x_max - $x_min) / $strips + 1e-3}]
    set groups [dict create]
    foreach sink $sinks {
        dict lappend groups [expr {min($strips - 1, int(([lindex $sink 1] - $x_min) / $width))}] $sink
    }
    set heads {}
    dict for {strip members} $groups {
        lappend heads [build_fishbone ${gate}_s$strip $gate $members $rib_pitch $leaf_size $leaf_span]
    }
    return $heads
}

# One fishbone for the sinks given. Returns its first feed repeater, which hangs on the gate's output.
proc build_fishbone {name gate sinks rib_pitch leaf_size leaf_span} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set gate_inst [$block findInst u_clk.$gate.u_cell]
    set gated [[$gate_inst findITerm GCLK] getNet]
    set xs [lsort -real [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -real [lmap sink $sinks {lindex $sink 2}]]
    set trunk_x [lindex $xs [expr {[llength $xs] / 2}]]
    set y_min [lindex $ys 0]
    set y_max [lindex $ys end]
    set ribs [expr {max(1, int(ceil(($y_max - $y_min + 1.0) / $rib_pitch)))}]

    # Sinks by rib and side
    set groups [dict create]
    foreach sink $sinks {
        lassign $sink iterm x y
        set rib [expr {min($ribs - 1, int(($y - $y_min) / $rib_pitch))}]
        set side [expr {$x < $trunk_x ? "west" : "east"}]
        dict lappend groups [list $rib $side] $sink
    }

    # Leaf buffers along each rib side, then the rib drivers
    set rib_drivers [dict create]
    set leaves 0
    dict for {key members} $groups {
        lassign $key rib side
        set rib_y [expr {$y_min + ($rib + 0.5) * $rib_pitch}]
        set members [lsort -real -index 1 $members]
        if {$side eq "west"} { set members [lreverse $members] }
        set clusters {}
        set cluster {}
        foreach sink $members {
            if {[llength $cluster] >= $leaf_size
                || ([llength $cluster] && abs([lindex $sink 1] - [lindex $cluster 0 1]) > $leaf_span)} {
                lappend clusters $cluster
                set cluster {}
            }
            lappend cluster $sink
        }
        lappend clusters $cluster

        lassign [fishbone_buffer fishbone_${name}_rib${rib}_$side sky130_fd_sc_hd__clkbuf_16 \
                     [expr {$trunk_x + ($side eq "west" ? -6.0 : 6.0)}] $rib_y] driver rib_net
        dict lappend rib_drivers [expr {$rib < $ribs / 2 ? "south" : "north"}] $driver
        foreach cluster $clusters {
            set sum_x 0.0
            set sum_y 0.0
            foreach sink $cluster {
                set sum_x [expr {$sum_x + [lindex $sink 1]}]
                set sum_y [expr {$sum_y + [lindex $sink 2]}]
            }
            set count [llength $cluster]
            set master [expr {$count > 10 ? "sky130_fd_sc_hd__clkbuf_16" : ($count > 5 ? "sky130_fd_sc_hd__clkbuf_8" : "sky130_fd_sc_hd__clkbuf_4")}]
            lassign [fishbone_buffer fishbone_${name}_leaf$leaves $master \
                         [expr {$sum_x / $count}] [expr {$sum_y / $count}]] leaf leaf_net
            [$leaf findITerm A] connect $rib_net
            foreach sink $cluster {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $leaf_net
            }
            incr leaves
        }
    }

    # Half trunks, south and north, each driven from its middle
    set junction_y [expr {($y_min + $y_max) / 2.0}]
    set trunk_drivers {}
    foreach half {south north} {
        if {![dict exists $rib_drivers $half]} continue
        set drivers [dict get $rib_drivers $half]
        set rib_ys [lmap driver $drivers {expr {[[$driver getBBox] yMin] / double($dbu)}}]
        set middle [expr {([tcl::mathfunc::min {*}$rib_ys] + [tcl::mathfunc::max {*}$rib_ys]) / 2.0}]
        lassign [fishbone_buffer fishbone_${name}_trunk_$half sky130_fd_sc_hd__clkbuf_16 $trunk_x $middle] trunk trunk_net
        foreach driver $drivers {
            [$driver findITerm A] connect $trunk_net
        }
        lappend trunk_drivers $trunk
    }
    lassign [fishbone_buffer fishbone_${name}_junction sky130_fd_sc_hd__clkbuf_16 $trunk_x $junction_y] junction junction_net
    foreach trunk $trunk_drivers {
        [$trunk findITerm A] connect $junction_net
    }

    # Feed from the gate to the junction: up from the gate row, then across, with a repeater
    # at the gate and about every 700 um
    set gate_box [$gate_inst getBBox]
    set gate_x [expr {[$gate_box xMin] / double($dbu)}]
    set gate_y [expr {[$gate_box yMax] / double($dbu) + 4.0}]
    set length [expr {abs($junction_y - $gate_y) + abs($trunk_x - $gate_x)}]
    set repeaters [expr {1 + int($length / 700.0)}]
    set downstream $junction
    for {set index $repeaters} {$index >= 1} {incr index -1} {
        # Distance along the path from the gate
        set along [expr {$length * ($index - 1) / double($repeaters)}]
        set rise [expr {abs($junction_y - $gate_y)}]
        if {$along <= $rise} {
            set x $gate_x
            set y [expr {$gate_y + ($junction_y > $gate_y ? $along : -$along)}]
        } else {
            set y $junction_y
            set x [expr {$gate_x + ($trunk_x > $gate_x ? 1 : -1) * ($along - $rise)}]
        }
        lassign [fishbone_buffer fishbone_${name}_feed$index sky130_fd_sc_hd__clkbuf_16 $x $y] repeater feed_net
        [$downstream findITerm A] connect $feed_net
        set downstream $repeater
    }
    [$downstream findITerm A] connect $gated

    utl::report [format "Fishbone %s: %d sinks, trunk at x %.0f um from y %.0f to %.0f um, %d ribs, %d leaves, %d feed repeaters" \
        $name [llength $sinks] $trunk_x $y_min $y_max $ribs $leaves $repeaters]
    return $downstream
}

# Feed only: repeaters from the gate row to the middle of the group, whose sinks stay on the
# last repeater's net for the tree builder. Returns that net's name.
proc build_feed {gate} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set gate_inst [$block findInst u_clk.$gate.u_cell]
    set gated [[$gate_inst findITerm GCLK] getNet]
    set xs {}
    set ys {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set center_x [lindex $xs [expr {[llength $xs] / 2}]]
    set center_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2.0}]
    set gate_box [$gate_inst getBBox]
    set gate_x [expr {[$gate_box xMin] / double($dbu)}]
    set gate_y [expr {[$gate_box yMax] / double($dbu) + 4.0}]
    set rise [expr {abs($center_y - $gate_y)}]
    set length [expr {$rise + abs($center_x - $gate_x)}]
    set repeaters [expr {1 + int($length / 700.0)}]
    # The last repeater, at the group's middle, takes every sink
    set sinks [lmap iterm [$gated getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    lassign [fishbone_buffer feed_${gate}_root sky130_fd_sc_hd__clkbuf_16 $center_x $center_y] root root_net
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $root_net
    }
    set downstream $root
    for {set index [expr {$repeaters - 1}]} {$index >= 0} {incr index -1} {
        set along [expr {$length * $index / double($repeaters)}]
        if {$along <= $rise} {
            set x $gate_x
            set y [expr {$gate_y + ($center_y > $gate_y ? $along : -$along)}]
        } else {
            set y $center_y
            set x [expr {$gate_x + ($center_x > $gate_x ? 1 : -1) * ($along - $rise)}]
        }
        lassign [fishbone_buffer feed_${gate}_$index sky130_fd_sc_hd__clkbuf_16 $x $y] repeater feed_net
        [$downstream findITerm A] connect $feed_net
        set downstream $repeater
    }
    [$downstream findITerm A] connect $gated
    utl::report [format "Feed %s: %d sinks, %d repeaters to (%.0f, %.0f) um" $gate [llength $sinks] $repeaters $center_x $center_y]
    return [$root_net getName]
}

