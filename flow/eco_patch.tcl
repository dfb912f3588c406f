# ECO patch: nets that the ECO routed into another net's RECT patch are routed again
source [file join [file dirname [info script]] setup.tcl]

set here [file dirname [info script]]
set work $build/eco_patch
set threads $::env(NUM_CORES)
file delete -force $work
file mkdir $work

read_db $build/results/5_4_eco_kept.odb
set block [ord::get_db_block]
write_def $work/kept.def
exec openroad -no_init -threads 1 -python -exit $here/eco_patch.py $build/results/5_4_eco_kept.odb \
    $build/results/5_2_route.odb $work/kept.def $work/conflicts.txt > $work/find.log 2>@1
puts [exec cat $work/find.log]
set nets [split [string trim [exec cat $work/conflicts.txt]] \n]
if {[llength $nets] == 0} {
    write_db $build/results/5_5_eco_patched.odb
    exit
}

# Global routes for the nets to route again, with the clock rules lifted as in the ECO's route step
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_macro_extension 0
set ruled_nets {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend ruled_nets [list $net [$net getNonDefaultRule]]
        $net setNonDefaultRule NULL
    }
}
global_route -start_incremental
foreach name $nets {
    odb::dbWire_destroy [[$block findNet $name] getWire]
}
global_route -end_incremental
foreach entry $ruled_nets {
    lassign $entry net rule
    $net setNonDefaultRule $rule
}

set out [open $work/route_nets.txt w]
puts $out [join $nets \n]
close $out
set out [open $work/block_properties.txt w]
foreach name {core_x0 core_y0 core_x1 core_y1 core_notch_x core_notch_y} {
    set property [odb::dbIntProperty_find $block $name]
    if {$property ne "NULL"} {
        puts $out "$name [$property getValue]"
    }
}
close $out
write_def $work/held_base.def
write_guides $work/held.guide

# A net that the incremental global route left without a route gets its terminals' box, one gcell
# wider on every side, on li1 to met3, as in the ECO's route step
set gcell [um 6.9]
set out [open $work/held.guide a]
foreach name $nets {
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
    puts "ECO patch: $name gets a guide of its own"
}
close $out

# The held session reads the patches as segments, and the splice takes the held nets from the
# DEF as written
set widths {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend widths [$layer getName]=[$layer getWidth]
    }
}
exec python3 $here/eco_patch_rects.py $work/held_base.def $work/held.def {*}$widths > $work/rects.log 2>@1
exec env ECO_DIR=$work ECO_REF= NUM_CORES=$threads openroad -no_init -threads $threads -python -exit \
    $here/eco_held.py > $work/route_held.log 2>@1
exec python3 $here/eco_splice.py $work/held_base.def $work/held_routed.def $work/route_nets.txt \
    $work/spliced.def > $work/route_splice.log 2>@1
exec env ECO_STEP=route_check ECO_DIR=$work ECO_OUT=$build/results/5_5_eco_patched.odb NUM_CORES=$threads \
    openroad -no_init -threads $threads -exit $here/eco.tcl > $work/route_check.log 2>@1
puts [exec cat $work/rects.log $work/route_splice.log $work/route.txt]

# The patched database must reach no patch
exec openroad -no_init -threads 1 -python -exit $here/eco_patch.py $build/results/5_5_eco_patched.odb \
    $build/results/5_2_route.odb $work/spliced.def $work/conflicts_after.txt > $work/find_after.log 2>@1
puts [exec cat $work/find_after.log]
if {[string trim [exec cat $work/conflicts_after.txt]] ne ""} {
    utl::error FLW 5 "ECO patch: nets still reach a RECT patch after the route, list in $work/conflicts_after.txt"
}
