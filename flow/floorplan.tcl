# Floorplan: L-shaped outline, rows, tracks, taps, SRAMs, pins and blockages
source [file join [file dirname [info script]] setup.tcl]

read_verilog $build/results/1_netlist.v
link_design updraft_bgs
read_sdc constraints/updraft_bgs.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.46
set row_height 2.72

proc snap_down {value pitch} {
    expr {floor($value / $pitch + 1e-9) * $pitch}
}

proc snap_up {value pitch} {
    expr {ceil($value / $pitch - 1e-9) * $pitch}
}

# Synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline
# The die is a square of side S with the tuner DFE notched out of the northeast corner,
# 0.4 S wide and 0.35 S tall. The core is the L inset by core_margin, which leaves room
# for the supply ring. S is solved so that cells and macros fill the L core to $utilization.
proc l_core_area {side} {
    set margin $::core_margin
    set notch_x [expr {(1.0 - $::notch_width_fraction) * $side}]
    set notch_y [expr {(1.0 - $::notch_height_fraction) * $side}]
    expr {($side - 2 * $margin) * ($notch_y - 2 * $margin) + ($notch_x - 2 * $margin) * ($side - $notch_y)}
}

set target_area [expr {($cell_area + $macro_area) / $utilization}]
set low 500.0
set high 10000.0
while {$high - $low > 0.01} {
    set mid [expr {($low + $high) / 2}]
    if {[l_core_area $mid] < $target_area} { set low $mid } else { set high $mid }
}
set side_for_utilization $high

# The north leg must hold two rows of 2 KB banks with a data channel between them and a
# channel to the north edge, so the macros set a floor on S when the logic is small.
set bank_height 416.54
set north_leg_need [expr {2 * $bank_height + $data_channel + 4.0 + $north_edge_channel + 2 * 6.9 + $core_margin}]
set side_for_macros [expr {$north_leg_need / $notch_height_fraction}]
set side [snap_up [expr {max($side_for_utilization, $side_for_macros)}] 10.0]
if {$side_for_macros > $side_for_utilization} {
    utl::warn FLW 1 [format "Outline set by the macro plan (%.0f um), not by utilization (%.0f um)" $side_for_macros $side_for_utilization]
}

set margin_x [snap_up $core_margin $site_width]
set margin_y [snap_up $core_margin $row_height]
set notch_x [snap_down [expr {(1.0 - $notch_width_fraction) * $side}] 1.0]
set notch_y [snap_down [expr {(1.0 - $notch_height_fraction) * $side}] 1.0]

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + [snap_down [expr {$side - 2 * $margin_x}] $site_width]}]
set core_y1 [expr {$core_y0 + [snap_down [expr {$side - 2 * $margin_y}] $row_height]}]
set notch_core_x [expr {$core_x0 + [snap_down [expr {$notch_x - $margin_x - $core_x0}] $site_width]}]
set notch_core_y [expr {$core_y0 + [snap_down [expr {$notch_y - $margin_y - $core_y0}] $row_height]}]

initialize_floorplan -site unithd \
    -die_area [list 0 0 $side 0 $side $notch_y $notch_x $notch_y $notch_x $side 0 $side] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 $notch_core_y \
                    $notch_core_x $notch_core_y $notch_core_x $core_y1 $core_x0 $core_y1]
source $platform/make_tracks.tcl
foreach {name value} [list core_x0 $core_x0 core_y0 $core_y0 core_x1 $core_x1 core_y1 $core_y1 \
                          core_notch_x $notch_core_x core_notch_y $notch_core_y] {
    odb::dbIntProperty_create $block $name [um $value]
}

set l_area [expr {($core_x1 - $core_x0) * ($notch_core_y - $core_y0) + ($notch_core_x - $core_x0) * ($core_y1 - $notch_core_y)}]
utl::report [format "Outline %.2f x %.2f um, notch %.2f x %.2f um" $side $side [expr {$side - $notch_x}] [expr {$side - $notch_y}]]
utl::report [format "Cells %.0f um2, macros %.0f um2, L core %.0f um2, utilization %.1f%%" \
    $cell_area $macro_area $l_area [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]

# Scan flops
# Every flop becomes its scan twin with the same reset style. Scan enable goes to the
# scan_en port now, so that placement buffers its tree. Scan inputs stay open until the
# chains are stitched.
scan_replace
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sky130_fd_sc_hd__sdf* $master]} continue
    # scan_replace picks the twin with both outputs, where only Q is used. The instance is
    # rebuilt on the single-output twin under its own name, since swapMaster needs equal pins.
    if {[regexp {^sky130_fd_sc_hd__sdf(r|x|s)bp_(\d)$} $master -> style drive]
        && [[$inst findITerm Q_N] getNet] eq "NULL"} {
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__sdf${style}tp_$drive] $name]
        foreach {pin net} $connections {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SCE] connect $scan_enable
    incr scan_flops
}
utl::report "Scan flops: $scan_flops, enables on scan_en"

# Macro slots
# Each slot is given by one corner and snapped so that the macro's top edge lies 0.8 um above
# a multiple of 6.9 um, which routed cleanly where other offsets overflowed.
proc top_snap_down {top} {
    expr {floor(($top - 0.8) / 6.9) * 6.9 + 0.8}
}

proc top_snap_up {top} {
    expr {ceil(($top - 0.8) / 6.9) * 6.9 + 0.8}
}

proc macro_inst {name} {
    set inst [$::block findInst $name.u_macro]
    if {$inst eq "NULL"} {
        utl::error FLW 2 "No SRAM instance $name.u_macro"
    }
    return $inst
}

proc macro_size {name} {
    set master [[macro_inst $name] getMaster]
    list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

# Place by lower-left x and top edge y
proc place_sram {name x top orientation} {
    lassign [macro_size $name] width height
    set x [expr {round($x / $::site_width) * $::site_width}]
    set inst [macro_inst $name]
    $inst setOrient $orientation
    $inst setLocation [um $x] [um [expr {$top - $height}]]
    $inst setPlacementStatus FIRM
    $inst setHalo [um $::macro_halo] [um $::macro_halo] [um $::macro_halo] [um $::macro_halo] 0
    dict set ::slots $name [list $x [expr {$top - $height}] [expr {$x + $width}] $top]
}

proc slot {name side} {
    lassign [dict get $::slots $name] x0 y0 x1 y1
    dict get [dict create left $x0 bottom $y0 right $x1 top $y1] $side
}

set slots [dict create]
set edge_gap [expr {$macro_channel + 5.0}]
set data_edge_gap $edge_data_channel
set side_gap [expr {$macro_channel + 15.0}]
set facing_gap [expr {$data_channel + 4.0}]
set clock_x [expr {0.38 * $side}]
lassign [macro_size sym_bank0] bank_width bank_height
lassign [macro_size surv_bank0] surv_width surv_height

# East leg: sym_bank0, sym_bank1 and prev_bank0 stacked down from the notch, against the east
# edge so that the strip between them and the inner corner stays whole for the transform logic.
# sym_bank0 is mirrored to bring its port 1 clock pin south, within reach of clk_root. Its
# port 0 then faces the notch, across a channel wide enough for the read data registers.
set east_x [expr {$core_x1 - $edge_gap - $bank_width}]
place_sram sym_bank0 $east_x [top_snap_down [expr {$notch_core_y - $data_edge_gap}]] MX
place_sram sym_bank1 $east_x [top_snap_down [expr {[slot sym_bank0 bottom] - $facing_gap}]] R0
place_sram prev_bank0 $east_x [top_snap_down [expr {[slot sym_bank1 bottom] - $facing_gap}]] R0

# North leg: sym_bank3 and sym_bank2 on the leg's base, port 0 facing the body below.
# sym_bank3 keeps to the west edge, sym_bank2 to the notch, with logic between them.
set north_y [top_snap_up [expr {$notch_y + $bank_height}]]
place_sram sym_bank3 [expr {$core_x0 + $edge_gap}] $north_y R0
place_sram sym_bank2 [expr {$notch_core_x - $edge_gap - $bank_width}] $north_y R0

# prev_bank1 at the north edge above sym_bank2, mirrored for the clock reach like sym_bank0,
# with port 0 facing the north edge. Port 0 of a previous-carrier bank is only written, so no
# read data registers need the room that the other data edges keep. The northwest corner stays
# free of macros, since it lies beyond 3.3 mm of clk_root, and holds the gap I/O instead.
place_sram prev_bank1 [slot sym_bank2 left] [top_snap_down [expr {$core_y1 - $north_edge_channel}]] MX
if {[slot prev_bank1 bottom] - [slot sym_bank2 top] < $data_channel} {
    utl::error FLW 3 "North leg too short for sym_bank2 and prev_bank1"
}

# West column: ens_table below sym_bank3, then fib_ring, data edges facing each other
set west_x [expr {$core_x0 + $edge_gap}]
place_sram ens_table $west_x [top_snap_down [expr {$notch_y - $facing_gap}]] R0
place_sram fib_ring $west_x [top_snap_down [expr {[slot ens_table bottom] - $facing_gap}]] R0

# South edge: the survivor banks either side of clk_root, leaving a gap for the clock gate row.
# Their port 0 faces the south edge.
set clock_gap 150.0
set south_top [top_snap_up [expr {$core_y0 + $data_edge_gap + $surv_height}]]
place_sram surv_bank0 [expr {$clock_x - $clock_gap / 2 - $surv_width}] $south_top R0
place_sram surv_bank1 [expr {$clock_x + $clock_gap / 2}] $south_top R0

# Reach
# No register may lie more than clock_reach (Manhattan) from the clk_root pin. Rows are trimmed
# to that diamond, which takes the northwest corner of the north leg and the notch corner of the
# east leg out of placement. This goes ahead of the taps, so every remaining row gets its own.
set trimmed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set half_width [um [expr {$clock_reach - [$box yMax] / double($dbu)}]]
    set reach_x0 [expr {[um $clock_x] - $half_width}]
    set reach_x1 [expr {[um $clock_x] + $half_width}]
    if {[$box xMin] >= $reach_x0 && [$box xMax] <= $reach_x1} continue
    set site [$row getSite]
    set site_step [$site getWidth]
    set first [expr {max(0, ($reach_x0 - [$box xMin] + $site_step - 1) / $site_step)}]
    set last [expr {min([$row getSiteCount], ($reach_x1 - [$box xMin]) / $site_step)}]
    lassign [list [$row getName] [$box xMin] [$box yMin] [$row getOrient]] name row_x row_y orient
    odb::dbRow_destroy $row
    if {$last - $first > 0} {
        odb::dbRow_create $block $name $site [expr {$row_x + $first * $site_step}] $row_y $orient \
            HORIZONTAL [expr {$last - $first}] $site_step
    }
    incr trimmed
}
utl::report "Rows trimmed to the clock reach: $trimmed"

# Taps
# Row pieces shorter than 20 um, left between a macro's keep-out and the reach limit, are dropped
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 20
connect_supplies

# Pins
# Each group goes on its side from pin_sides, met2 on horizontal edges and met3 on vertical ones
proc pin_side {port} {
    foreach {pattern side} $::pin_sides {
        if {[string match $pattern $port]} {
            return $side
        }
    }
    utl::error FLW 4 "No side planned for port $port"
}

# Positions along the edge snap to the layer's routing tracks
proc place_row {ports start pitch} {
    set edge [pin_side [lindex $ports 0]]
    set layer [expr {$edge in {south north notch_south} ? "met2" : "met3"}]
    set size [expr {$layer eq "met2" ? {0.28 2.0} : {2.0 0.3}}]
    lassign [expr {$layer eq "met2" ? {0.23 0.46} : {0.34 0.68}}] track_offset track_pitch
    foreach port $ports {
        set position [expr {$track_offset + round(($start - $track_offset) / $track_pitch) * $track_pitch}]
        set start [expr {$start + $pitch}]
        switch $edge {
            south       { set location [list $position 1.0] }
            north       { set location [list $position [expr {$::side - 1.0}]] }
            notch_south { set location [list $position [expr {$::notch_y - 1.0}]] }
            west        { set location [list 1.0 $position] }
            notch_west  { set location [list [expr {$::notch_x - 1.0}] $position] }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -placed_status
    }
}

proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    lsort -dictionary $names
}

# DFE samples on the notch's south edge, west of sym_bank0's shadow
set dfe_ports [concat [port_names dfe_i*] [port_names dfe_q*] dfe_valid]
place_row $dfe_ports [expr {$notch_x + 20.0}] \
    [expr {([slot sym_bank0 left] - $notch_x - 40.0) / [llength $dfe_ports]}]
place_row dfe_sync [expr {$notch_y + 20.0}] 0

# Gap control on the north edge, west part, within reach of clk_root
set gap_ports [concat gap_window gap_ack gap_retune [port_names gap_freq*]]
set gap_start [expr {$clock_x - ($clock_reach - $side) + 20.0}]
place_row $gap_ports $gap_start [expr {([slot prev_bank1 left] - $gap_start - 20.0) / [llength $gap_ports]}]

# Results on the south edge, west of surv_bank0
set res_ports [concat [port_names res_data*] res_valid res_ready res_phase]
place_row $res_ports [expr {$core_x0 + 20.0}] \
    [expr {([slot surv_bank0 left] - $core_x0 - 40.0) / [llength $res_ports]}]

# clk_root between the survivor banks, with reset, test and scan ports either side
place_row clk_root $clock_x 0
set test_west [concat rst_n test_mode scan_en scan_clk]
set test_east [concat [port_names scan_in*] [port_names scan_out*]]
place_row $test_west [expr {$clock_x - 4.0 * [llength $test_west]}] 4.0
place_row $test_east [expr {$clock_x + 4.0}] 4.0

# APB on the west edge below fib_ring
set apb_ports [concat pclk presetn psel penable pwrite [port_names paddr*] [port_names pwdata*] \
    [port_names prdata*] pready pslverr]
place_row $apb_ports [expr {$core_y0 + 30.0}] \
    [expr {([slot fib_ring bottom] - $core_y0 - 60.0) / [llength $apb_ports]}]

# Clock gate row
# The clock muxes and gates are fixed in one row just inside the clk_root pin, between the
# survivor banks, so the tree starts from one point. Taps already in the row are stepped over.
set clock_cells {}
foreach inst [$block getInsts] {
    if {[string match u_clk.u_*.u_cell [$inst getName]]} {
        lappend clock_cells $inst
    }
}
set clock_row_y [um [expr {$core_y0 + 4 * $row_height}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $clock_row_y && [$box xMin] < [um $clock_x] && [$box xMax] > [um $clock_x]} {
        set clock_row $row
    }
}
set taps {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMin] == $clock_row_y} {
        lappend taps [list [$box xMin] [$box xMax]]
    }
}
set row_width 0
foreach inst $clock_cells {
    incr row_width [[$inst getMaster] getWidth]
}
set site [um $site_width]
set row_x0 [[$clock_row getBBox] xMin]
set x [expr {$row_x0 + ([um $clock_x] - $row_width / 2 - $row_x0) / $site * $site}]
set taps [lsort -integer -index 0 $taps]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $clock_cells] {
    set width [[$inst getMaster] getWidth]
    foreach tap $taps {
        lassign $tap tap_x0 tap_x1
        if {$x < $tap_x1 && $x + $width > $tap_x0} {
            set x $tap_x1
        }
    }
    $inst setOrient [$clock_row getOrient]
    $inst setLocation $x $clock_row_y
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width}]
}
utl::report "Clock gate row holds [llength $clock_cells] cells"

# Blockages
# Soft placement blockages over every channel between two macros and between a macro and the
# core edge, so the placer leaves the channel mouths to the router.
proc soft_blockage {x0 y0 x1 y1} {
    if {$x1 - $x0 < 1.0 || $y1 - $y0 < 1.0} return
    set blockage [odb::dbBlockage_create $::block [um $x0] [um $y0] [um $x1] [um $y1]]
    $blockage setSoft
}

set names [dict keys $slots]
foreach first $names {
    lassign [dict get $slots $first] ax0 ay0 ax1 ay1
    foreach second $names {
        if {$first eq $second} continue
        lassign [dict get $slots $second] bx0 by0 bx1 by1
        # second above first, overlapping in x
        if {$by0 >= $ay1 && $by0 - $ay1 < 120.0 && min($ax1, $bx1) > max($ax0, $bx0)} {
            soft_blockage [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0
        }
        # second east of first, overlapping in y
        if {$bx0 >= $ax1 && $bx0 - $ax1 < 120.0 && min($ay1, $by1) > max($ay0, $by0)} {
            soft_blockage $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]
        }
    }
    if {$ax0 - $core_x0 < 60.0} { soft_blockage $core_x0 $ay0 $ax0 $ay1 }
    if {$core_x1 - $ax1 < 60.0} { soft_blockage $ax1 $ay0 $core_x1 $ay1 }
    if {$ay0 - $core_y0 < 60.0} { soft_blockage $ax0 $core_y0 $ax1 $ay0 }
    set ceiling [expr {$ax0 < $notch_core_x ? $core_y1 : $notch_core_y}]
    if {$ax1 > $notch_core_x && $ax0 < $notch_core_x} { set ceiling $notch_core_y }
    if {$ceiling - $ay1 < 60.0} { soft_blockage $ax0 $ay1 $ax1 $ceiling }
}

report_design_area
write_stage 2_floorplan
write_def $build/results/2_floorplan.def
