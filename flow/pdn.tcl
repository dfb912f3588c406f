# Power grid: met1 rails, met4 and met5 stripes, a met4/met5 ring around the L, SRAM supplies up to met5
source [file join [file dirname [info script]] setup.tcl]

read_db $build/results/2_floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set met4 [$tech findLayer met4]
set met5 [$tech findLayer met5]
connect_supplies

lassign [core_outline] core_x0 core_y0 core_x1 core_y1 notch_x notch_y
set die [$block getDieArea]

# Ring geometry, in DBU
# VGND is the inner band and VPWR the outer, each 5 um wide, 2 um apart and 2 um off the core.
set ring_width [um 5.0]
set ring_gap [um 2.0]
set ring_offset [um 2.0]
set ring_reach [expr {$ring_offset + 2 * $ring_width + $ring_gap}]
set band_offset [dict create VGND [expr {$ring_offset + $ring_width / 2}] \
                             VPWR [expr {$ring_offset + $ring_width + $ring_gap + $ring_width / 2}]]

# Stripes
# The stripes are kept inside the L core by temporary obstructions over the core margin, so
# that the ring can take the margin. Each stripe end is then carried across the ring below.
set margin_obstructions {}
foreach layer [list $met4 $met5] {
    foreach box [list \
        [list 0 0 [$die xMax] [expr {$core_y0 - $ring_offset}]] \
        [list 0 0 [expr {$core_x0 - $ring_offset}] [$die yMax]] \
        [list [expr {$core_x1 + $ring_offset}] 0 [$die xMax] [$die yMax]] \
        [list 0 [expr {$core_y1 + $ring_offset}] [$die xMax] [$die yMax]] \
        [list [expr {$notch_x + $ring_offset}] [expr {$notch_y + $ring_offset}] [$die xMax] [$die yMax]]] {
        lappend margin_obstructions [odb::dbObstruction_create $block $layer {*}$box]
    }
}

set_voltage_domain -name CORE -power VPWR -ground VGND
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs
# The macros' vccd1/vssd1 rings are on met3 and met4. The core's met5 stripes cross their met4
# sides and drop vias onto them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {sky130_sram_.*} \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
foreach obstruction $margin_obstructions {
    odb::dbObstruction_destroy $obstruction
}

# Ring
# Six bands per net follow the L, the horizontal ones on met5 and the vertical ones on met4.
proc ring_bands {net} {
    global core_x0 core_y0 core_x1 core_y1 notch_x notch_y ring_width met4 met5
    set offset [dict get $::band_offset $net]
    set half [expr {$ring_width / 2}]
    set left [expr {$core_x0 - $offset}]
    set bottom [expr {$core_y0 - $offset}]
    set right [expr {$core_x1 + $offset}]
    set top [expr {$core_y1 + $offset}]
    set inner_x [expr {$notch_x + $offset}]
    set inner_y [expr {$notch_y + $offset}]
    list \
        [list $met5 [expr {$left - $half}] [expr {$bottom - $half}] [expr {$right + $half}] [expr {$bottom + $half}]] \
        [list $met4 [expr {$right - $half}] [expr {$bottom - $half}] [expr {$right + $half}] [expr {$inner_y + $half}]] \
        [list $met5 [expr {$inner_x - $half}] [expr {$inner_y - $half}] [expr {$right + $half}] [expr {$inner_y + $half}]] \
        [list $met4 [expr {$inner_x - $half}] [expr {$inner_y - $half}] [expr {$inner_x + $half}] [expr {$top + $half}]] \
        [list $met5 [expr {$left - $half}] [expr {$top - $half}] [expr {$inner_x + $half}] [expr {$top + $half}]] \
        [list $met4 [expr {$left - $half}] [expr {$bottom - $half}] [expr {$left + $half}] [expr {$top + $half}]]
}

proc overlaps {first second spacing} {
    lassign $first layer_a ax0 ay0 ax1 ay1
    lassign $second layer_b bx0 by0 bx1 by1
    expr {$layer_a eq $layer_b && $ax0 < $bx1 + $spacing && $bx0 < $ax1 + $spacing
          && $ay0 < $by1 + $spacing && $by0 < $ay1 + $spacing}
}

set bands [dict create VPWR [ring_bands VPWR] VGND [ring_bands VGND]]
foreach net_name {VPWR VGND} {
    set net [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach band [dict get $bands $net_name] {
        odb::dbSBox_create $swire {*}$band RING
    }
}

# Stubs from each stripe end at the core edge across both bands. A stub that would meet a band
# of the other net on its own layer, which happens only at the notch's inner corner, is left out.
set edge_tolerance [um 3.0]
set spacing [um 2.0]
set stubs 0
set skipped 0
foreach net_name {VPWR VGND} {
    set net [$block findNet $net_name]
    set other [expr {$net_name eq "VPWR" ? "VGND" : "VPWR"}]
    set stub_wire [odb::dbSWire_create $net ROUTED]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
            set layer [$box getTechLayer]
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            set candidates {}
            if {$layer eq $met4} {
                set top_edge [expr {$x0 >= $notch_x ? $notch_y : $core_y1}]
                if {$y0 - $core_y0 < $edge_tolerance} {
                    lappend candidates [list $met4 $x0 [expr {$core_y0 - $ring_reach}] $x1 $y0]
                }
                if {$top_edge - $y1 < $edge_tolerance} {
                    lappend candidates [list $met4 $x0 $y1 $x1 [expr {$top_edge + $ring_reach}]]
                }
            } elseif {$layer eq $met5} {
                set right_edge [expr {$y0 >= $notch_y ? $notch_x : $core_x1}]
                if {$x0 - $core_x0 < $edge_tolerance} {
                    lappend candidates [list $met5 [expr {$core_x0 - $ring_reach}] $y0 $x0 $y1]
                }
                if {$right_edge - $x1 < $edge_tolerance} {
                    lappend candidates [list $met5 $x1 $y0 [expr {$right_edge + $ring_reach}] $y1]
                }
            }
            foreach stub $candidates {
                set clash 0
                foreach band [dict get $bands $other] {
                    if {[overlaps $stub $band $spacing]} { set clash 1 }
                }
                if {$clash} {
                    incr skipped
                } else {
                    odb::dbSBox_create $stub_wire {*}$stub STRIPE
                    incr stubs
                }
            }
        }
    }
}
utl::report "Ring stubs: $stubs placed, $skipped left out at the inner corner"

# Vias between the ring, the stubs and the stripes
pdngen -reset
set_voltage_domain -name CORE -power VPWR -ground VGND
define_pdn_grid -name ring -existing
add_pdn_connect -grid ring -layers {met4 met5}
pdngen

# Supply pins on the ring's met5 bands, where the block is fed
foreach net_name {VPWR VGND} {
    set net [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [expr {$net_name eq "VPWR" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    $bterm setSpecial
    set bpin [odb::dbBPin_create $bterm]
    foreach band [dict get $bands $net_name] {
        if {[lindex $band 0] eq $met5} {
            odb::dbBox_create $bpin {*}$band
        }
    }
    $bpin setPlacementStatus FIRM
}

check_power_grid -net VPWR
check_power_grid -net VGND
write_stage 2_pdn
