# Clock tree report at one corner: insertion, skew per domain and arrival differences on crossing paths
proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set corner [setting CLOCK_CORNER ss_100C_1v60]
if {$corner ni {ss_100C_1v60 ff_n40C_1v95}} {
    puts "FAIL corner $corner is neither ss_100C_1v60 nor ff_n40C_1v95"
    exit 1
}
set out_dir [setting CLOCK_OUT build/checks/clock_report/$corner]
set crossing_file $out_dir/crossings.txt
set insertion_file $out_dir/insertion.txt
file mkdir $out_dir
file delete $crossing_file $insertion_file

# Design, libraries and constraints
read_db $::env(CLOCK_DB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
# The macros have a typical view only, which the SDC derates
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
    read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}
read_sdc [setting CLOCK_SDC constraints/updraft_bgs_func.sdc]
set_propagated_clock [all_clocks]

if {[setting CLOCK_SPEF ""] ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
}

# Clock pins by domain
# Every figure is the late arrival of the rising edge, from the clk_root port and
# with the SDC's derates. A pin that two clocks reach has no single arrival, so it stops the check.
set domains {clk_root clk_half clk_qtr}
set domain_of [dict create]
set arrival [dict create]
set clock_pins [dict create]
set members [dict create clk_root {} clk_half {} clk_qtr {}]
set sram_pins [dict create clk_root {} clk_half {} clk_qtr {}]
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {![llength [lsearch -all -inline -regexp $clocks {^clk_(root|half|qtr)$}]]} continue
    if {[llength $clocks] > 1} {
        puts "FAIL $name is reached by [join $clocks {, }]"
        exit 1
    }
    set instance [get_cells -of_objects $pin]
    dict set domain_of $name $clocks
    dict set arrival $name [get_property $pin arrival_max_rise]
    dict lappend clock_pins [get_full_name $instance] $name
    dict lappend members $clocks $name
    if {[string match sky130_sram_* [get_property $instance ref_name]]} {
        dict lappend sram_pins $clocks $name
    }
}

# Insertion and skew
set pins_by_arrival [lsort -real -decreasing -stride 2 -index 1 $arrival]
set stream [open $insertion_file w]
puts $stream "# $corner, late arrival of the rising edge from the clk_root port (ns)"
foreach {name time} $pins_by_arrival {
    puts $stream [format "%-70s %-9s %8.3f" $name [dict get $domain_of $name] $time]
}
close $stream

set max_insertion [setting CLOCK_MAX_INSERTION 3.5]
set max_skew [setting CLOCK_MAX_SKEW 0.6]
set max_difference [setting CLOCK_MAX_DIFFERENCE 0.5]
set failures 0

proc spread {names} {
    set times [lsort -real [lmap name $names {dict get $::arrival $name}]]
    list [lindex $times 0] [lindex $times end]
}

# Each domain counts its SRAM clock pins too. The line of a domain's SRAM pins alone is for information.
puts "\nClock arrival at $corner (ns)"
puts [format "%-16s %7s %8s %8s %8s" domain pins min max skew]
foreach domain $domains {
    set names [dict get $members $domain]
    if {![llength $names]} {
        puts "FAIL no clock pins in $domain"
        incr failures
        continue
    }
    lassign [spread $names] early late
    set skew [expr {$late - $early}]
    puts [format "%-16s %7d %8.3f %8.3f %8.3f" $domain [llength $names] $early $late $skew]
    if {$late > $max_insertion} {
        puts [format "FAIL insertion %.3f ns in %s, limit %.3f ns" $late $domain $max_insertion]
        incr failures
    }
    if {$skew > $max_skew} {
        puts [format "FAIL skew %.3f ns in %s, limit %.3f ns" $skew $domain $max_skew]
        incr failures
    }
    set macro_pins [dict get $sram_pins $domain]
    if {[llength $macro_pins]} {
        lassign [spread $macro_pins] early late
        puts [format "%-16s %7d %8.3f %8.3f %8.3f" "  SRAM pins" [llength $macro_pins] $early $late [expr {$late - $early}]]
    }
}
if {[llength $pins_by_arrival]} {
    puts [format "Largest insertion %.3f ns at %s, every pin in %s" [lindex $pins_by_arrival 1] [lindex $pins_by_arrival 0] $insertion_file]
}

# Register pairs across clk_root and the divided clocks, from the fan-in of each data pin
# SRAM ports pair up with the clock of the same number (addr0 with clk0)
proc capture_pin {instance port} {
    set pins [dict get $::clock_pins $instance]
    if {[regexp {(\d)(?:\[\d+\])?$} $port -> number]} {
        foreach name $pins {
            if {[string match *clk$number $name]} { return $name }
        }
    }
    lindex $pins 0
}

set pairs [dict create]
foreach pin [all_registers -data_pins] {
    set port [get_property $pin lib_pin_name]
    set instance [get_full_name [get_cells -of_objects $pin]]
    # Scan inputs shift in test mode only
    if {$port in {SCD SCE} || ![dict exists $clock_pins $instance]} continue
    set capture [capture_pin $instance $port]
    set end_is_root [expr {[dict get $domain_of $capture] eq "clk_root"}]
    foreach start [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled] {
        set start [get_full_name $start]
        if {[dict exists $domain_of $start] && ([dict get $domain_of $start] eq "clk_root") != $end_is_root} {
            dict set pairs [list $start $capture] 1
        }
    }
}

# Crossing list, largest difference first
set rows {}
foreach pair [dict keys $pairs] {
    lassign $pair start capture
    set launch [dict get $arrival $start]
    set captured [dict get $arrival $capture]
    set difference [expr {$launch - $captured}]
    lappend rows [list $start $capture $launch $captured $difference [expr {abs($difference)}]]
}
set rows [lsort -real -decreasing -index 5 $rows]

set stream [open $crossing_file w]
puts $stream "# $corner, late arrival of the rising edge from the clk_root port (ns)"
puts $stream [format "%-60s %-60s %8s %8s %8s" from to launch capture diff]
foreach row $rows {
    puts $stream [format "%-60s %-60s %8.3f %8.3f %8.3f" {*}[lrange $row 0 4]]
}
close $stream

puts "\n[llength $rows] register pairs cross between clk_root and clk_half or clk_qtr, list in $crossing_file"
if {![llength $rows]} {
    puts "FAIL no crossing paths found"
    incr failures
} else {
    foreach row [lrange $rows 0 4] {
        puts [format "%-50s -> %-50s %8.3f %8.3f %8.3f" {*}[lrange $row 0 4]]
    }
    set worst [lindex $rows 0 4]
    if {abs($worst) > $max_difference} {
        set over 0
        foreach row $rows { if {[lindex $row 5] > $max_difference} { incr over } }
        puts [format "FAIL %d crossings differ by more than %.3f ns, worst %.3f ns" $over $max_difference $worst]
        incr failures
    }
}

if {$failures} {
    puts "clock_report: $failures failures at $corner"
    exit 1
}
puts "clock_report: passed at $corner"
