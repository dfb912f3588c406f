# Clock network helpers: the gates it replaces, and its arrival by domain

set clock_gates {u_gate_root u_gate_root_sram u_gate_xfm u_gate_dem u_gate_half u_gate_half_sram u_gate_acs u_gate_qtr}

# Arrival of every register and SRAM clock pin at the slow corner, by clock: {clock {count min mean max}}.
# The latencies come from the SDC's own helper, so they count from the clock's edge at the port.
proc domain_insertion {} {
    set result [dict create]
    dict for {clock pins} [::clock_arrival::latencies {}] {
        set times {}
        dict for {pin corners} $pins {
            if {[dict exists $corners ss_100C_1v60]} {
                lappend times [expr {[dict get $corners ss_100C_1v60] * 1e9}]
            }
        }
        if {![llength $times]} continue
        dict set result $clock [list [llength $times] [tcl::mathfunc::min {*}$times] \
                                     [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
    }
    return $result
}

proc report_domain_insertion {file} {
    set out [open $file w]
    puts $out [format "%-10s %6s %8s %8s %8s %8s" clock pins min mean max skew]
    dict for {clock figures} [domain_insertion] {
        lassign $figures count low mean high
        puts $out [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f" $clock $count $low $mean $high [expr {$high - $low}]]
    }
    close $out
    puts [exec cat $file]
}

# Late rising arrival at a clock cell's output at the slow corner, in ns
proc clock_cell_arrival {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set pin "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
    sta::redirect_string_begin
    report_arrival -scene ss_100C_1v60 $pin
    set text [sta::redirect_string_end]
    set late {}
    foreach {match time} [regexp -all -inline {\(clk_(?:root|half|qtr) \^\) r [-0-9.]+:([-0-9.]+)} $text] {
        lappend late $time
    }
    if {![llength $late]} {
        utl::error FLW 21 "No clock arrival at $pin"
    }
    tcl::mathfunc::max {*}$late
}

# Balance by delay, after the structure. A gate clone whose output rises more than margin
# before the latest one gets a buffer in front of its clock pin, and a second one if it is a
# buffer's delay (step) earlier still. One pass, since a buffer there does not change the
# load on the rib. parasitics is placement or global_routing. The buffers are made in the
# database and legalized by the caller, since insert_buffer's own legalizer stops on a
# routed design.
proc balance_leaves {margin cell step parasitics} {
    estimate_parasitics -$parasitics
    pad_clones [clone_arrivals] $margin $cell $step
}

# Late arrival at every gate clone's output, {inst time}, on the parasitics already estimated.
# On global routes the caller measures ahead of global_route -start_incremental, since an
# estimate inside the incremental step leaves the estimator inconsistent (EST-0104).
proc clone_arrivals {} {
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^u_clk\.u_gate_\w+\.u_cell_leaf\d+$} [$inst getName]]} {
            lappend arrivals [list $inst [clock_cell_arrival $inst]]
        }
    }
    return $arrivals
}

proc pad_clones {arrivals margin cell step} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set latest [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 1}]]
    set padded 0
    foreach entry $arrivals {
        lassign $entry inst late
        set name [$inst getName]
        lassign [center_of $inst] x y
        set load [$inst findITerm CLK]
        for {set stage 0} {$stage < 2 && $late + $stage * $step < $latest - $margin} {incr stage} {
            set buffer_name ${name}_delay$stage
            while {[$block findInst $buffer_name] ne "NULL"} { append buffer_name _1 }
            set buffer [odb::dbInst_create $block $master $buffer_name]
            $buffer setLocation [um $x] [um [expr {$y + 3.0 * ($stage + 1)}]]
            $buffer setPlacementStatus PLACED
            set upstream [$load getNet]
            set net [odb::dbNet_create $block ${buffer_name}_clk]
            $net setSigType CLOCK
            $load disconnect
            $load connect $net
            [$buffer findITerm X] connect $net
            [$buffer findITerm A] connect $upstream
            set load [$buffer findITerm A]
            incr padded
        }
    }
    utl::report [format "Clock balance: latest gate clone at %.3f ns, %d buffers in front of %d clones" $latest $padded [llength $arrivals]]
}

proc center_of {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
