# Good and bad inputs for the ECO route step, from the routed gcd database (ECO_CASE_IN, ECO_CASE_DIR)
read_db $::env(ECO_CASE_IN)
set block [ord::get_db_block]
set dir $::env(ECO_CASE_DIR)

# Supply nets under the project's names, so connect_supplies finds them
[$block findNet VDD] rename VPWR
[$block findNet VSS] rename VGND

# Every 40th routed signal net of two to four cell pins, in name order, loses its wires as
# after a repair pass. Its global route stays, as global_route -end_incremental leaves it.
set names {}
foreach net [$block getNets] {
    set pins [llength [$net getITerms]]
    if {[$net getSigType] eq "SIGNAL" && $pins >= 2 && $pins <= 4 && [llength [$net getBTerms]] == 0
        && [$net getWire] ne "NULL" && [llength [$net getGuides]] > 0} {
        lappend names [$net getName]
    }
}
set names [lsort $names]
set cleared {}
for {set i 0} {$i < [llength $names]} {incr i 40} {
    lappend cleared [lindex $names $i]
}
foreach name $cleared {
    odb::dbWire_destroy [[$block findNet $name] getWire]
}
utl::report "Wires destroyed on [llength $cleared] nets: [join $cleared]"
write_db $dir/good.odb

# Bad copy: the first cleared net's first pin is covered by a VGND shape on li1 and met1, which
# the route step holds like every other special net, so the net can reach that pin only through
# a short
set planted [lindex $cleared 0]
set iterm [lindex [[$block findNet $planted] getITerms] 0]
set box [$iterm getBBox]
set swire [odb::dbSWire_create [$block findNet VGND] ROUTED]
foreach layer {li1 met1} {
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] [expr {[$box xMin] - 200}] [expr {[$box yMin] - 200}] \
        [expr {[$box xMax] + 200}] [expr {[$box yMax] + 200}] STRIPE
}
utl::report "Pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] of $planted covered by VGND"
write_db $dir/bad.odb

set out [open $dir/planted.txt w]
puts $out "cleared [llength $cleared]"
puts $out "planted $planted"
close $out
