# Clock tree helpers: the sinks of each clock gate, their insertion, and balancing by delay at the gate

set clock_gates {u_gate_root u_gate_root_sram u_gate_xfm u_gate_dem u_gate_half u_gate_half_sram u_gate_acs u_gate_qtr}

proc is_tree_cell {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match sky130_fd_sc_hd__clkbuf_* $master] || [string match sky130_fd_sc_hd__buf_* $master]
          || [string match sky130_fd_sc_hd__clkdlybuf* $master]}
}

# Clock pins under a net, through buffers
proc tree_sinks {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [$iterm isSpecial]} continue
            set inst [$iterm getInst]
            if {[is_tree_cell $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            } else {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $sinks
}

proc gate_output_net {gate} {
    [[[ord::get_db_block] findInst u_clk.$gate.u_cell] findITerm GCLK] getNet
}

proc gate_clock {gate} {
    expr {$gate eq "u_gate_qtr" ? "clk_qtr" : ($gate in {u_gate_half u_gate_half_sram u_gate_acs} ? "clk_half" : "clk_root")}
}

# Latency of each gate's sinks from the clk_root port at the slow corner, in ns: {gate {count min mean max}}.
# The latencies come from the SDC's own helper, so they count from the clock's edge at the port.
proc gate_insertion {} {
    set latencies [::clock_arrival::latencies {}]
    set result [dict create]
    foreach gate $::clock_gates {
        set clock [gate_clock $gate]
        set by_pin [dict create]
        if {[dict exists $latencies $clock]} {
            dict for {pin corners} [dict get $latencies $clock] {
                if {[dict exists $corners ss_100C_1v60]} {
                    dict set by_pin [string map {\\ {}} [sta::get_full_name $pin]] [dict get $corners ss_100C_1v60]
                }
            }
        }
        set times {}
        foreach name [tree_sinks [gate_output_net $gate]] {
            set name [string map {\\ {}} $name]
            if {[dict exists $by_pin $name]} {
                lappend times [expr {[dict get $by_pin $name] * 1e9}]
            }
        }
        if {![llength $times]} {
            dict set result $gate {0 0 0 0}
            continue
        }
        dict set result $gate [list [llength $times] [tcl::mathfunc::min {*}$times] \
                                   [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
    }
    return $result
}

proc report_gate_insertion {file} {
    set out [open $file w]
    puts $out [format "%-18s %6s %8s %8s %8s" gate sinks min mean max]
    dict for {gate figures} [gate_insertion] {
        puts $out [format "%-18s %6d %8.3f %8.3f %8.3f" $gate {*}$figures]
    }
    close $out
    puts [exec cat $file]
}

# Latency of the sinks below a net at the slow corner, as {count mean}, from a latency table
proc net_latency {latencies clock net} {
    set by_pin [dict create]
    dict for {pin corners} [dict get $latencies $clock] {
        if {[dict exists $corners ss_100C_1v60]} {
            dict set by_pin [string map {\\ {}} [sta::get_full_name $pin]] [dict get $corners ss_100C_1v60]
        }
    }
    set times {}
    foreach name [tree_sinks $net] {
        set name [string map {\\ {}} $name]
        if {[dict exists $by_pin $name]} { lappend times [dict get $by_pin $name] }
    }
    if {![llength $times]} { return {0 0.0} }
    list [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e9}]
}

# Each tree is a unit {name clock head}: a fishbone's first feed repeater, or a gate whose whole
# output the tree builder took. Delay cells go in front of every unit whose registers are
# clocked earlier on average than the slowest unit's. Each round measures once and inserts the
# whole estimated deficit, slow delay cells first, so that three rounds settle it.
proc unit_means {units} {
    set block [ord::get_db_block]
    set latencies [::clock_arrival::latencies {}]
    set means [dict create]
    foreach unit $units {
        lassign $unit name clock head
        set inst [$block findInst $head]
        dict set means $name [lindex [net_latency $latencies $clock [[$inst findITerm X] getNet]] 1]
    }
    return $means
}

proc insert_delay {head cell name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [$block findInst $head]
    set box [$inst getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu) + 3.0}]]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $head/A] -location $location -buffer_name $name
    # The new buffer drives the old head, and becomes the head
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
    }
}

# The units of a built tree: every fishbone, found by its first feed repeater, and the tree
# builder's root buffer under each SRAM gate
proc tree_units {} {
    set block [ord::get_db_block]
    set units {}
    foreach gate {u_gate_root_sram u_gate_half_sram} {
        foreach iterm [[gate_output_net $gate] getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend units [list [string range $gate 7 end] [gate_clock $gate] [[$iterm getInst] getName]]
            }
        }
    }
    # The APB tree too: in shift mode every register is on scan_clk, and its ports are timed
    # from the mean arrival over all of them
    foreach iterm [[[[$block findInst u_clk.u_pclk_mux.u_cell] findITerm X] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend units [list pclk pclk [[$iterm getInst] getName]]
        }
    }
    foreach inst [$block getInsts] {
        if {[regexp {^fishbone_(u_gate_[a-z]+)_s\d+_feed1$} [$inst getName] -> gate]} {
            lappend units [list [string range [$inst getName] 9 end] [gate_clock $gate] [$inst getName]]
        }
    }
    return $units
}

proc balance_trees {units} {
    # Slow-corner delays of one delay cell and of one clock buffer, corrected after each round
    set slow_delay 0.80
    set fast_delay 0.22
    set inserted 0
    for {set round 0} {$round < 3} {incr round} {
        set means [unit_means $units]
        set target [tcl::mathfunc::max {*}[dict values $means]]
        set next {}
        set added 0
        foreach unit $units {
            lassign $unit name clock head
            set deficit [expr {$target - [dict get $means $name]}]
            utl::report [format "Clock balance round %d: %-24s mean %.3f ns, %.3f ns short" $round $name [dict get $means $name] $deficit]
            set slow [expr {$round == 0 ? int($deficit / $slow_delay) : 0}]
            set fast [expr {int(($deficit - $slow * $slow_delay) / $fast_delay + ($round == 0 ? 0.0 : 0.3))}]
            for {set index 0} {$index < $slow + $fast} {incr index} {
                set cell [expr {$index < $slow ? "sky130_fd_sc_hd__clkdlybuf4s50_1" : "sky130_fd_sc_hd__clkbuf_8"}]
                set head [insert_delay $head $cell clock_balance_$inserted]
                incr inserted
                incr added
            }
            lappend next [list $name $clock $head]
        }
        set units $next
        if {!$added} break
        estimate_parasitics -placement
    }
    set means [unit_means $units]
    dict for {name mean} $means { utl::report [format "Clock balance final: %-24s mean %.3f ns" $name $mean] }
    utl::report "Clock balance: $inserted delay cells"
}
