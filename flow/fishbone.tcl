# Clock network: one ungated fishbone of inverters below each test mux, with the clock gates
# cloned onto its ribs
#
# After "Fishbone clock networks for ten-million-gate blocks" (trunks and ribs, gates flattened to
# one level). Two root inverters beside the mux drive one feed inverter for each tile. A feed runs
# from the gate row to its tile, where trunk inverters on the spine drive rib inverters, and the
# ribs carry the gate clones as leaves. Every gate is cloned once for each cluster of its
# registers and once for each SRAM clock pin, so a register is reached through the mux, four
# inverters and one gate whatever its domain.

set clock_network_cells 0
# Leaf clusters span at most leaf_band (um) in y
set leaf_band 75.0
set clock_trunk_nets {}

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

proc clock_cell {name master_name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    lassign [fishbone_point $x $y] x y
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    incr ::clock_network_cells
    list $inst $net
}

# Clock pins below a net, each {iterm x y}; an SRAM pin is placed where its gate clone will stand
proc net_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lassign [sram_buffer_location $inst $iterm] x y
            lappend sinks [list $iterm $x $y sram]
        } else {
            lassign [center_of $inst] x y
            lappend sinks [list $iterm $x $y register]
        }
    }
    return $sinks
}

# Registers of one rib side, nearest the spine first, in clusters of at most leaf_size within
# leaf_span. Each run of registers is cut into clusters of equal size, so that the leaves carry
# equal loads.
# The registers of a rib side are first split into bands of leaf_band in y, so that a leaf net
# spans at most leaf_band of the rib pitch: in run 013 leaves of 8 registers spread over the whole
# 150 um pitch reached 151 to 162 ps at tt, over the 150 ps limit.
proc rib_clusters {members spine_x leaf_size} {
    set members [lsort -real -index 0 [lmap sink $members {list [expr {abs([lindex $sink 1] - $spine_x)}] {*}$sink}]]
    set y_low [tcl::mathfunc::min {*}[lmap entry $members {lindex $entry 3}]]
    set bands [dict create]
    foreach entry $members {
        dict lappend bands [expr {int(([lindex $entry 3] - $y_low) / $::leaf_band)}] $entry
    }
    set runs {}
    set clusters {}
    foreach band [lsort -integer [dict keys $bands]] {
        set run {}
        foreach entry [dict get $bands $band] {
            set sink [lrange $entry 1 end]
            if {[lindex $sink 3] eq "sram"} {
                lappend clusters [list $sink]
                continue
            }
            if {[llength $run] && abs([lindex $sink 1] - [lindex $run end 1]) > $::leaf_span / 2.0} {
                lappend runs $run
                set run {}
            }
            lappend run $sink
        }
        if {[llength $run]} { lappend runs $run }
    }
    foreach run $runs {
        set count [expr {int(ceil([llength $run] / double($leaf_size)))}]
        set size [expr {int(ceil([llength $run] / double($count)))}]
        for {set first 0} {$first < [llength $run]} {incr first $size} {
            lappend clusters [lrange $run $first [expr {$first + $size - 1}]]
        }
    }
    return $clusters
}

# A leaf: a clone of the gate (or a buffer where there is no gate) at the cluster's centroid
proc build_leaf {name template cluster rib_net} {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $cluster {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set count [llength $cluster]
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    if {$template eq "NULL"} {
        set master [expr {$count > 6 ? "sky130_fd_sc_hd__clkbuf_8" : "sky130_fd_sc_hd__clkbuf_4"}]
        lassign [clock_cell $name $master $x $y] leaf leaf_net
        [$leaf findITerm A] connect $rib_net
    } else {
        lassign [clock_cell $name [[$template getMaster] getName] $x $y] leaf leaf_net
        [$leaf findITerm CLK] connect $rib_net
        foreach pin {GATE SCE} {
            [$leaf findITerm $pin] connect [[$template findITerm $pin] getNet]
        }
    }
    foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $leaf_net
    }
}

# One fishbone below a mux. groups is a list of {template net}: the sinks on each net get leaves
# cloned from the template gate (NULL for plain buffers). Returns the root inverters, whose
# inputs the caller connects.
proc build_clock_fishbone {name mux_inst groups strip_width rib_pitch} {
    set block [ord::get_db_block]
    set sinks {}
    foreach group $groups {
        lassign $group template net
        foreach sink [net_sinks $net] {
            lappend sinks [list {*}$sink $template]
        }
    }
    if {![llength $sinks]} {
        utl::error FLW 20 "Clock fishbone $name has no sinks"
    }

    # Strips of equal sink count, each with its spine at the median x, cut into tiles of equal
    # height. Every tile has a feed of its own, so that no inverter drives more than one tile.
    set sinks [lsort -real -index 1 $sinks]
    set x_range [expr {[lindex $sinks end 1] - [lindex $sinks 0 1]}]
    set strips [expr {max(1, int(ceil($x_range / $strip_width)), int(ceil([llength $sinks] / double($::strip_sinks))))}]
    set per_strip [expr {int(ceil([llength $sinks] / double($strips)))}]

    # Two root inverters share the feeds, which keeps their edges sharp
    lassign [center_of $mux_inst] mux_x mux_y
    set root_nets {}
    set roots {}
    foreach index {0 1} {
        lassign [clock_cell ${name}_root$index sky130_fd_sc_hd__clkinv_16 [expr {$mux_x + ($index - 0.5) * 12.0}] [expr {$mux_y + 6.0}]] root root_net
        lappend roots $root
        lappend root_nets $root_net
    }
    set feed_y [expr {$mux_y + 12.0}]
    set leaves 0
    set feeds 0
    for {set strip 0} {$strip < $strips} {incr strip} {
        set members [lrange $sinks [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]
        if {![llength $members]} continue
        set spine_x [lindex $members [expr {[llength $members] / 2}] 1]
        set strip_ys [lsort -real [lmap sink $members {lindex $sink 2}]]
        set strip_y0 [lindex $strip_ys 0]
        set tiles [expr {max(1, int(ceil(([lindex $strip_ys end] - $strip_y0 + 1.0) / $::tile_height)))}]
        set tile_height [expr {([lindex $strip_ys end] - $strip_y0 + 1.0) / $tiles}]
        set by_tile [dict create]
        foreach sink $members {
            dict lappend by_tile [expr {min($tiles - 1, int(([lindex $sink 2] - $strip_y0) / $tile_height))}] $sink
        }
        dict for {tile tile_members} $by_tile {
            set y_min [expr {$strip_y0 + $tile * $tile_height}]
            set junction_y [expr {$y_min + $tile_height / 2.0}]
            set ribs [expr {max(1, int(ceil($tile_height / $rib_pitch)))}]
            set pitch [expr {$tile_height / $ribs}]
            set tag ${name}_s${strip}_t$tile

            # Feed from the gate row to the middle of the tile. Every feed is a clkinv_16, since a
            # smaller one on a short feed left its tile the latest once routed.
            set feed_length [expr {abs($spine_x - $mux_x) + abs($junction_y - $feed_y)}]
            set feed_master sky130_fd_sc_hd__clkinv_16

            # Far tiles get smaller clusters, whose gate clones switch faster, to make up for the
            # longer feed
            set reach [expr {min(1.0, max(0.0, ($feed_length - $::short_feed) / ($::long_feed - $::short_feed)))}]
            set tile_leaf_size [expr {int(round($::leaf_size - ($::leaf_size - $::far_leaf_size) * $reach))}]
            lassign [clock_cell ${tag}_feed $feed_master [expr {$mux_x + ($feeds - 6) * 8.0}] $feed_y] feed feed_net
            incr feeds
            [$feed findITerm A] connect [lindex $root_nets [expr {$feeds % 2}]]
            lappend ::clock_trunk_nets $feed_net

            # Sinks by rib and side, then one rib inverter for every rib_leaves leaves
            set rib_drivers {}
            set by_rib [dict create]
            foreach sink $tile_members {
                set rib [expr {min($ribs - 1, int(([lindex $sink 2] - $y_min) / $pitch))}]
                set side [expr {[lindex $sink 1] < $spine_x ? "west" : "east"}]
                dict lappend by_rib [list $rib $side] $sink
            }
            dict for {key rib_members} $by_rib {
                lassign $key rib side
                set rib_y [expr {$y_min + ($rib + 0.5) * $pitch}]

                # Leaves of each gate along the rib, nearest the spine first
                set by_template [dict create]
                foreach sink $rib_members {
                    dict lappend by_template [lindex $sink 4] [lrange $sink 0 3]
                }
                set leaf_list {}
                dict for {template template_members} $by_template {
                    foreach cluster [rib_clusters $template_members $spine_x $tile_leaf_size] {
                        set cluster_x [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / [llength $cluster]}]
                        lappend leaf_list [list [expr {abs($cluster_x - $spine_x)}] $cluster_x $template $cluster]
                    }
                }
                set leaf_list [lsort -real -index 0 $leaf_list]
                set chunks [expr {int(ceil([llength $leaf_list] / double($::rib_leaves)))}]
                set chunk_size [expr {int(ceil([llength $leaf_list] / double($chunks)))}]
                for {set chunk 0} {$chunk < $chunks} {incr chunk} {
                    set chunk_leaves [lrange $leaf_list [expr {$chunk * $chunk_size}] [expr {($chunk + 1) * $chunk_size - 1}]]
                    set driver_x [expr {$spine_x + ($side eq "west" ? -6.0 : 6.0)}]
                    lassign [clock_cell ${tag}_rib${rib}_${side}$chunk sky130_fd_sc_hd__clkinv_16 $driver_x \
                                 [expr {$rib_y + 3.0 * $chunk}]] rib_driver rib_net
                    lappend rib_drivers [list $rib_y $rib_driver]
                    lappend ::clock_trunk_nets $rib_net
                    foreach entry $chunk_leaves {
                        lassign $entry distance cluster_x template cluster
                        set base [expr {$template eq "NULL" ? "${name}_leaf" : "[$template getName]_leaf"}]
                        build_leaf ${base}$leaves $template $cluster $rib_net
                        incr leaves
                    }
                }
            }

            # Trunk inverters along the spine, each for trunk_ribs rib inverters in a row
            set rib_drivers [lsort -real -index 0 $rib_drivers]
            set groups [expr {int(ceil([llength $rib_drivers] / double($::trunk_ribs)))}]
            set group_size [expr {int(ceil([llength $rib_drivers] / double($groups)))}]
            for {set group 0} {$group < $groups} {incr group} {
                set trunk_members [lrange $rib_drivers [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]]
                set trunk_y [expr {([lindex $trunk_members 0 0] + [lindex $trunk_members end 0]) / 2.0}]
                lassign [clock_cell ${tag}_trunk$group sky130_fd_sc_hd__clkinv_16 $spine_x $trunk_y] trunk trunk_net
                [$trunk findITerm A] connect $feed_net
                lappend ::clock_trunk_nets $trunk_net
                foreach member $trunk_members {
                    [[lindex $member 1] findITerm A] connect $trunk_net
                }
            }
        }
        utl::report [format "Clock fishbone %s strip %d: %d sinks, spine at x %.0f um from y %.0f to %.0f um, %d tiles" \
            $name $strip [llength $members] $spine_x $strip_y0 [lindex $strip_ys end] $tiles]
    }
    utl::report "Clock fishbone $name: $strips strips, $feeds tiles, $leaves leaves"
    return $roots
}

# The register and SRAM network below the root mux, and the APB network below the pclk mux
proc build_clock_network {strip_width rib_pitch} {
    set block [ord::get_db_block]
    set mux [$block findInst u_clk.u_root_mux.u_cell]
    set mux_net [[$mux findITerm X] getNet]
    set groups {}
    foreach gate $::clock_gates {
        set inst [$block findInst u_clk.$gate.u_cell]
        lappend groups [list $inst [[$inst findITerm GCLK] getNet]]
    }
    foreach root [build_clock_fishbone clock_core $mux $groups $strip_width $rib_pitch] {
        [$root findITerm A] connect $mux_net
    }

    # The original gates no longer drive anything and leave the mux's net
    foreach group $groups {
        lassign $group inst net
        [$inst findITerm CLK] disconnect
        [$inst findITerm GCLK] disconnect
        [$inst findITerm GATE] disconnect
        [$inst findITerm SCE] disconnect
        odb::dbInst_destroy $inst
    }

    set pclk_mux [$block findInst u_clk.u_pclk_mux.u_cell]
    set pclk_net [[$pclk_mux findITerm X] getNet]
    foreach root [build_clock_fishbone clock_apb $pclk_mux [list [list NULL $pclk_net]] $strip_width $rib_pitch] {
        [$root findITerm A] connect $pclk_net
    }
    utl::report "Clock network cells: $::clock_network_cells"
}
