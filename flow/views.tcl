# Timing views of the routed block at one corner (VIEWS_TASK: resolve, replay or liberty)
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "$name is not set" }
    return $default
}

set corner [setting VIEWS_CORNER]
set mode [setting VIEWS_MODE func]
set task [setting VIEWS_TASK]
set out [setting VIEWS_OUT]
set spef [setting VIEWS_SPEF]
set tag ${mode}_$corner
file mkdir $out

# Libraries and the routed block
set pdk_libs $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $pdk_libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
    read_liberty $pdk_libs/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}
read_db [setting VIEWS_DB]
read_spef $spef

proc ns {seconds} {
    format %.4f [expr {$seconds * 1e9}]
}

# Worst setup and hold slack through each signal port, with the clocks of the registers behind it
proc write_port_slacks {file} {
    set register_clocks [dict create]
    foreach pin [all_registers -clock_pins] {
        set instance [get_full_name [get_cells -of_objects $pin]]
        foreach clock [get_property $pin clocks] {
            dict lappend register_clocks $instance [get_name $clock]
        }
    }
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set stream [open $file w]
    puts $stream "port\tdirection\tsetup_ns\thold_ns\tclocks"
    foreach port [lsort -dictionary [lmap port [all_inputs] {get_full_name $port}]] {
        lappend ports $port input
    }
    foreach port [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]] {
        lappend ports $port output
    }
    foreach {name direction} $ports {
        set port [get_ports $name]
        if {$name in $clock_ports} continue
        if {$direction eq "input"} {
            set ends [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]
        } else {
            set ends [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]
        }
        set clocks {}
        foreach pin $ends {
            if {[get_property $pin is_port]} continue
            set instance [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $register_clocks $instance]} {
                lappend clocks {*}[dict get $register_clocks $instance]
            }
        }
        if {[llength $clocks]} {
            set setup [slack_text [get_property $port slack_max]]
            set hold [slack_text [get_property $port slack_min]]
        } else {
            set setup none
            set hold none
        }
        puts $stream [join [list $name $direction $setup $hold [join [lsort -unique $clocks] ,]] \t]
    }
    close $stream
}

proc slack_text {value} {
    expr {abs($value) > 1e6 ? "none" : [format %.4f $value]}
}

# Rising-edge arrival of each clock at the register and SRAM clock pins, midway between early and late
proc write_latency {file} {
    set clock_ports [dict create]
    foreach clock [all_clocks] {
        if {![get_property $clock is_generated]} {
            dict set clock_ports [get_full_name [get_property $clock sources]] 1
        }
    }
    set stream [open $file w]
    puts $stream "clock\tport\tclock_pins\tmin_ns\tmean_ns\tmax_ns"
    set arrivals [dict create]
    foreach pin [all_registers -clock_pins] {
        dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
            dict lappend arrivals $clock [lindex $corners 1]
        }
    }
    dict for {clock times} $arrivals {
        set port ""
        foreach start [get_fanin -to [get_property [get_clocks $clock] sources] -startpoints_only -flat] {
            if {[dict exists $clock_ports [get_full_name $start]]} { set port [get_full_name $start] }
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $stream [join [list $clock $port [llength $times] [ns [tcl::mathfunc::min {*}$times]] [ns $mean] \
                                [ns [tcl::mathfunc::max {*}$times]]] \t]
    }
    close $stream
}

# write_sdc keeps each port delay's -reference_pin. The timer takes the late arrival of the pin
# for a -max delay and the early one for -min, so the number that replaces it is the delay
# plus that arrival on an input, and less it on an output. The arrival already holds the
# divided clocks' latency up to their gates, which -source_latency_included keeps the timer
# from adding a second time.
proc resolve_references {written resolved header} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set text [read [set stream [open $written]]][close $stream]
    set lines {}
    foreach line [split [regsub -all {\\\n\s*} $text " "] \n] {
        if {[regexp {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
                $line -> command delay middle pin rest]} {
            regexp -- {-clock \[get_clocks \{([^\}]+)\}\]} $middle -> clock
            set side [expr {[string match *-max* $middle] ? "max" : "min"}]
            set arrivals [::clock_arrival::edges [lindex [[get_pins $pin] vertices] 0] rise $side]
            set found ""
            dict for {key seconds} $arrivals {
                if {[lindex $key 0] eq $clock} { set found [expr {$seconds * 1e9}] }
            }
            if {$found eq ""} { error "no $side arrival of $clock at $pin" }
            set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
            set line [format "%s %.4f %s -source_latency_included %s" $command [expr {$delay + $sign * $found}] $middle $rest]
        } elseif {[string match "*-reference_pin*" $line]} {
            error "unresolved reference: $line"
        }
        lappend lines $line
    }
    set stream [open $resolved w]
    puts $stream $header
    puts $stream "set_units -time ns -capacitance pF"
    puts $stream [join $lines \n]
    close $stream
}

# Port constraints around the Liberty abstract: the clocks on ports, the divided clocks as
# generated clocks at the clk_root port, the resolved budgets, and false paths that keep
# each port with the clocks of its own registers
proc write_abstract_sdc {resolved ports file header} {
    set family {}
    set keep {}
    set text [read [set stream [open $resolved]]][close $stream]
    foreach line [split $text \n] {
        if {[regexp {^create_generated_clock -name (\S+) -source (\[get_ports \{\S+\}\]) (.*) -edges (\{[^\}]*\}|\S+)} \
                $line -> name source rest edges]} {
            regexp -- {-master_clock \[get_clocks \{(\S+)\}\]} $rest -> master
            lappend keep "create_generated_clock -name $name -source $source -master_clock \[get_clocks \{$master\}\] -edges $edges -add $source"
            lappend family $name $master
        } elseif {[regexp {^(set_units|create_clock|set_clock_uncertainty|set_propagated_clock|set_case_analysis|set_load|set_driving_cell|set_max_transition|set_input_delay|set_output_delay|set_max_delay|set_false_path)\s} $line]} {
            lappend keep $line
        } elseif {[regexp {^set_timing_derate (-early|-late) \S+$} $line]} {
            lappend keep $line
        }
    }
    set family [lsort -unique $family]

    # Each port keeps the clocks that its own registers run on
    set stream [open $ports]
    gets $stream
    set exceptions {}
    while {[gets $stream line] >= 0} {
        lassign [split $line \t] port direction setup hold clocks
        set own [split $clocks ,]
        if {![llength $own]} continue
        set others [lmap clock $family { if {$clock in $own} continue; set clock }]
        if {![llength $others]} continue
        if {[llength [lmap clock $own { if {$clock ni $family} continue; set clock }]] == 0} continue
        set list "\[get_clocks {$others}\]"
        if {$direction eq "input"} {
            lappend exceptions "set_false_path -from \[get_ports {$port}\] -to $list"
        } else {
            lappend exceptions "set_false_path -from $list -to \[get_ports {$port}\]"
        }
    }
    close $stream

    set stream [open $file w]
    puts $stream $header
    puts $stream [join $keep \n]
    puts $stream "# Paths to and from the clocks that the port's own registers do not run on"
    puts $stream [join $exceptions \n]
    close $stream
}

# Register pairs across pclk and the clk_root family, with their delay and slack
proc write_pclk_crossings {file} {
    set root_clocks [get_clocks {clk_root clk_half clk_qtr}]
    set stream [open $file w]
    puts $stream "from\tlaunch\tto\tcapture\trequired_ns\tdelay_ns\tslack_ns"
    foreach {from to} [list [get_clocks pclk] $root_clocks $root_clocks [get_clocks pclk]] {
        foreach path [find_timing_paths -from $from -to $to -path_delay max -group_path_count 100000 \
                          -endpoint_path_count 100 -unique_paths_to_endpoint -slack_max 1e9] {
            set start [get_property $path startpoint]
            set end [get_property $path endpoint]
            set start_clock [get_name [get_property $path startpoint_clock]]
            set end_clock [get_name [get_property $path endpoint_clock]]
            set points [get_property $path points]
            set launch [get_property [lindex $points 0] arrival]
            set arrival [get_property [lindex $points end] arrival]
            set required [get_property [lindex $points end] required]
            puts $stream [join [list [get_full_name [get_cells -of_objects $start]] $start_clock \
                                     [get_full_name [get_cells -of_objects $end]] $end_clock \
                                     [format %.4f $required] [format %.4f [expr {$arrival - $launch}]] \
                                     [format %.4f [get_property $path slack]]] \t]
        }
    }
    close $stream
}

set origin "constraints/updraft_bgs_$mode.sdc"

if {$task eq "resolve"} {
    # Sign-off's constraints on the routed clock tree
    set ::clock_tree_built 1
    source $origin
    foreach clock [all_clocks] { set_propagated_clock $clock }
    read_spef $spef

    write_sdc -no_timestamp -digits 6 $out/written_$tag.sdc
    resolve_references $out/written_$tag.sdc $out/resolved_$tag.sdc \
        "# updraft_bgs, $origin at $corner on the routed block, written by flow/views.tcl with\n# every mean-arrival reference pin resolved to a number (ns)"
    write_port_slacks $out/ports_$tag.tsv
    if {$mode eq "func"} {
        set stream [open $out/slews_$corner.tsv w]
        foreach port [all_inputs] {
            puts $stream "[get_full_name $port]\t[format %.4f [get_property $port slew_max]]"
        }
        close $stream
        write_latency $out/latency_$corner.tsv
        write_pclk_crossings $out/pclk_crossings_$corner.tsv
    }

} elseif {$task eq "replay"} {
    # The resolved SDC alone, against sign-off's port slacks with the reference pins
    read_sdc $out/resolved_$tag.sdc
    proc slack_table {file} {
        set table [dict create]
        set stream [open $file]
        gets $stream
        while {[gets $stream line] >= 0} {
            lassign [split $line \t] port direction setup hold
            dict set table $port [list $direction $setup $hold]
        }
        close $stream
        return $table
    }
    set reference [slack_table $out/ports_$tag.tsv]
    write_port_slacks $out/ports_${tag}_raw.tsv
    set raw [slack_table $out/ports_${tag}_raw.tsv]

    # On an output of a divided clock the timer times a plain number better than the reference
    # pin, partly from a reconvergence credit on the gate's latency (0.09 ns on res_data at ss in
    # run 008). Such a delay is moved by the difference, -max up and -min down, and timed again.
    set lines [split [read [set stream [open $out/resolved_$tag.sdc]]][close $stream] \n]
    set moved 0
    dict for {port values} $raw {
        lassign $values direction setup hold
        lassign [dict get $reference $port] - setup_want hold_want
        set up [expr {$setup ne "none" && $setup_want ne "none" ? max(0.0, $setup - $setup_want) : 0.0}]
        set down [expr {$hold ne "none" && $hold_want ne "none" ? max(0.0, $hold - $hold_want) : 0.0}]
        if {$up < 0.0005 && $down < 0.0005} continue
        set command [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
        set target "\[get_ports \{$port\}\]"
        set clocks {}
        for {set index 0} {$index < [llength $lines]} {incr index} {
            set line [lindex $lines $index]
            if {![string match "$command *" $line] || [string range $line end-[expr {[string length $target] - 1}] end] ne $target} continue
            regexp -- {-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock
            lappend clocks $clock
            regexp {^\S+ (\S+) (.*)$} $line -> value rest
            set value [expr {[string match "* -max *" $line] ? $value + $up : $value - $down}]
            lset lines $index [format "%s %.4f %s" $command $value $rest]
        }
        foreach clock [lsort -unique $clocks] { un$command -clock [get_clocks $clock] [get_ports $port] }
        foreach line $lines {
            if {[string match "$command *" $line] && [string range $line end-[expr {[string length $target] - 1}] end] eq $target} {
                eval $line
            }
        }
        incr moved
    }
    set stream [open $out/updraft_bgs_$tag.sdc w]
    if {$moved} {
        set lines [linsert $lines 2 "# with the delays of $moved ports moved to time them as sign-off did"]
    }
    puts $stream [join $lines \n]
    close $stream

    # Each port may now lose the credit that a reference pin's shared clock path earns it
    # (clock reconvergence pessimism) and no more: never a better slack, never one worse by
    # over VIEWS_CREDIT
    write_port_slacks $out/ports_${tag}_replay.tsv
    set found [slack_table $out/ports_${tag}_replay.tsv]

    # The Liberty abstract has no clock path inside the block, so it never earns the credit of
    # a path that a register shares with a divided clock's source (0.197 ns at ss in run 012).
    # check_abstract compares it with these slacks, taken without that credit.
    set sta_crpr_enabled 0
    write_port_slacks $out/ports_${tag}_no_crpr.tsv
    set sta_crpr_enabled 1
    set credit [setting VIEWS_CREDIT 0.150]
    set differ 0
    set largest 0.0
    dict for {port values} $reference {
        lassign $values direction setup hold
        lassign [dict get $found $port] - setup_got hold_got
        foreach check {setup hold} a [list $setup $hold] b [list $setup_got $hold_got] {
            if {$a eq "none" && $b eq "none"} continue
            if {$a eq "none" || $b eq "none" || $b > $a + 0.0005 || $b < $a - $credit} {
                puts "FAIL $tag: $port $check slack $a with the reference pins, $b resolved"
                incr differ
            } else {
                set largest [expr {max($largest, $a - $b)}]
            }
        }
    }
    if {$mode eq "func"} {
        write_abstract_sdc $out/updraft_bgs_$tag.sdc $out/ports_$tag.tsv $out/updraft_bgs_abstract_$corner.sdc \
            "# updraft_bgs as its Liberty abstract, $origin at $corner, written by flow/views.tcl"
    }
    puts [format "resolved SDC %s: %d ports, %d delays moved, slacks at most %.4f ns below those with the reference pins" \
              $tag [dict size $reference] $moved $largest]
    if {$differ || ![dict size $reference]} {
        puts "resolved SDC $tag: $differ port slacks out of bounds"
        exit 1
    }

} elseif {$task eq "liberty"} {
    # The abstract is written from the resolved constraints with two changes. Each input gets
    # the slew that sign-off's driving cell gave it instead of the cell, because
    # write_timing_model counts the driver's delay into every arc and the SoC's timer adds its
    # own. The divided clocks are generated at the clk_root port, because the model keeps only
    # arcs whose clock has a source on a port of the block.
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
    rename create_generated_clock sdc_create_generated_clock
    proc create_generated_clock {args} {
        set source [lindex $args [expr {[lsearch -exact $args -source] + 1}]]
        sdc_create_generated_clock {*}[lrange $args 0 end-1] -add $source
    }
    read_sdc $out/updraft_bgs_$tag.sdc
    set stream [open $out/slews_$corner.tsv]
    while {[gets $stream line] >= 0} {
        lassign [split $line \t] port slew
        set_input_transition $slew [get_ports $port]
    }
    close $stream
    read_spef $spef

    # write_timing_model sets the SDC's derates aside, so its check arcs are nominal. Each
    # input's worst slack is taken with the derates and without, and the post-processing
    # moves the arc by the difference. An input bounded by
    # set_max_delay -ignore_clock_latency gets the bound less its derated slack instead,
    # because the model's arc would count the clock latency that the bound leaves out.
    set bounded [dict create]
    foreach line [split [read [set stream [open $out/updraft_bgs_$tag.sdc]]][close $stream] \n] {
        if {[regexp {^set_max_delay -ignore_clock_latency -from (.*) (\S+)$} $line -> from bound]} {
            foreach name [regexp -all -inline {get_ports \{([^\}]+)\}} $from] {
                if {![string match get_ports* $name]} { dict set bounded $name $bound }
            }
        }
    }
    set inputs {}
    set stream [open $out/ports_$tag.tsv]
    gets $stream
    while {[gets $stream line] >= 0} {
        lassign [split $line \t] port direction setup hold clocks
        if {$direction eq "input" && $clocks ne ""} { lappend inputs $port [split $clocks ,] }
    }
    close $stream
    proc input_slacks {inputs} {
        set found [dict create]
        foreach {port clocks} $inputs {
            foreach edge {rise fall} {
                foreach side {max min} {
                    set slack [get_property [get_ports $port] slack_${side}_$edge]
                    dict set found $port $edge $side [expr {abs($slack) > 1e6 ? "" : $slack}]
                }
            }
        }
        return $found
    }
    set derated [input_slacks $inputs]

    set library updraft_bgs_$corner
    write_timing_model -library_name $library -cell_name updraft_bgs $out/model_$corner.lib

    # The same slacks without derates
    unset_timing_derate
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set nominal [input_slacks $inputs]
    set stream [open $out/checks_$corner.tsv w]
    puts $stream "port\tedge\tcheck\tderated_ns\tnominal_ns\tbound_ns"
    foreach {port clocks} $inputs {
        foreach edge {rise fall} {
            foreach side {max min} check {setup hold} {
                set with [dict get $derated $port $edge $side]
                set without [dict get $nominal $port $edge $side]
                if {$with eq "" || $without eq ""} continue
                set bound [expr {[dict exists $bounded $port] && $side eq "max" ? [dict get $bounded $port] : ""}]
                puts $stream [join [list $port $edge $check [format %.4f $with] [format %.4f $without] $bound] \t]
            }
        }
    }
    close $stream
    # A port with several clocks gets no clock tree path from write_timing_model, so the
    # insertion of every clock port is written here, without derates as in the model's arcs
    set stream [open $out/insertion_$corner.tsv w]
    puts $stream "port\trise_min_ns\trise_max_ns\tfall_min_ns\tfall_max_ns"
    foreach clock [all_clocks] {
        if {[get_property $clock is_generated]} continue
        sta::redirect_string_begin
        report_clock_latency -clocks $clock -digits 4
        set report [sta::redirect_string_end]
        set row [list [get_full_name [get_property $clock sources]]]
        foreach edge {rise fall} {
            if {![regexp "$edge -> $edge\n.*?\n\\s*-+\\s*\n\\s*(\\S+)\\s+(\\S+) latency" $report -> low high]} {
                error "no $edge latency of [get_name $clock] in:\n$report"
            }
            lappend row $low $high
        }
        puts $stream [join $row \t]
    }
    close $stream
    puts "Liberty abstract $library written"
}
