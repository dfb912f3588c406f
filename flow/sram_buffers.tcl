# A buffer beside every SRAM signal pin (sourced by scan.tcl, after the tie cells)
#
# The SRAM views carry no antenna diode and no drive worth the name: an input pin on met4 at the
# end of a long route breaks the antenna ratio beyond what any diode can mend, and an output
# pin (27.6 fF at most) cannot drive a net that leaves the macro's edge. Each input therefore
# gets a buf_4 and each output a buf_8, placed just outside the halo in front of the pin, so
# that the net between the pin and its buffer is a few microns long. The short nets are
# marked dont_touch, so that later repairs leave them alone. Clock pins have their own drivers
# (flow/cts.tcl), and a pin held by a tie cell (repair_tie_fanout) is left alone.

proc sram_pin_side {inst iterm} {
    set box [$inst getBBox]
    set pin [$iterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distances [list \
        [list left   [expr {$px - [$box xMin]}]] \
        [list right  [expr {[$box xMax] - $px}]] \
        [list bottom [expr {$py - [$box yMin]}]] \
        [list top    [expr {[$box yMax] - $py}]]]
    set side [lindex [lsort -real -index 1 $distances] 0 0]
    list $side $px $py
}

# A location just outside the halo in front of the pin, in microns
proc sram_buffer_location {inst iterm} {
    lassign [sram_pin_side $inst $iterm] side px py
    set box [$inst getBBox]
    set gap [um [expr {$::macro_halo + 2.0}]]
    switch $side {
        left   { set x [expr {[$box xMin] - $gap}]; set y $py }
        right  { set x [expr {[$box xMax] + $gap}]; set y $py }
        bottom { set x $px; set y [expr {[$box yMin] - $gap}] }
        top    { set x $px; set y [expr {[$box yMax] + $gap}] }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

proc net_is_tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
            return 1
        }
    }
    return 0
}

proc buffer_sram_pins {} {
    set block [ord::get_db_block]
    set count_in 0
    set count_out 0
    set skipped 0
    set short_nets {}
    foreach inst [$block getInsts] {
        if {![string match sky130_sram_* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set pin [$mterm getName]
            if {[$mterm getSigType] ne "SIGNAL" || [string match clk* $pin]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set full_pin "[$inst getName]/$pin"
            set location [sram_buffer_location $inst $iterm]
            set others [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
            if {$others == 0} continue
            if {[$mterm getIoType] eq "INPUT"} {
                if {[net_is_tied $net]} { incr skipped; continue }
                set name "sram_in_[incr count_in]"
                insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] \
                    -load_pins [list $full_pin] -location $location -buffer_name $name -net_name ${name}_net
                lappend short_nets [[$iterm getNet] getName]
            } elseif {[$mterm getIoType] eq "OUTPUT"} {
                set loads {}
                foreach other [$net getITerms] {
                    if {$other ne $iterm} {
                        lappend loads "[[$other getInst] getName]/[[$other getMTerm] getName]"
                    }
                }
                foreach bterm [$net getBTerms] { lappend loads [$bterm getName] }
                set name "sram_out_[incr count_out]"
                insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [$net getName] \
                    -load_pins $loads -location $location -buffer_name $name -net_name ${name}_net
                lappend short_nets [[$iterm getNet] getName]
            }
        }
    }
    foreach name $short_nets {
        set_dont_touch [get_nets $name]
    }
    utl::report "SRAM pin buffers: $count_in on inputs, $count_out on outputs, $skipped tied inputs left alone"
    return [list $count_in $count_out]
}

# A clock buffer beside every SRAM clock pin (sourced by cts.tcl, after the tree builder)
#
# The tree builder's leaf nets to the SRAM clock pins run for a millimetre or more into a met4 or
# met3 pin. Their antenna ratio then lies beyond any diode (run 006 hung 155 diodes on one such
# net, 1.2 pF, and the SRAM pins saw 2.7 ns of slew). With a clkbuf_4 beside each pin, the long
# wire ends on the buffer's gate, and the SRAM pin sees a few microns.
proc buffer_sram_clock_pins {} {
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match sky130_sram_* [[$inst getMaster] getName]]} continue
        foreach pin {clk0 clk1} {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            set location [sram_buffer_location $inst $iterm]
            set name "sram_clk_[incr count]"
            insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -net [$net getName] \
                -load_pins [list "[$inst getName]/$pin"] -location $location -buffer_name $name -net_name ${name}_net
        }
    }
    utl::report "SRAM clock pin buffers: $count"
    return $count
}
