# Capture mux drivers

# Drive the long wires of the bank-select mux
# The first mux level sits in each channel, and the level that lies in the
# channel away from the read register drives the hop over banks 1 and 2, about
# 400 um. Its one-drive AND-OR took 0.6 ns on that wire. The kit has no
# stronger AND-OR, so every cell between the macro outputs and the read
# register that drives a wire longer than the reach gets a buffer of its own
# beside it, or a two-drive cell where the kit has one. Repair keeps them.
proc drive_capture_mux {reach buffer_cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set outputs [get_pins {u_capture.g_bank*.u_bank.u_macro/A_DOUT*}]
    if {[llength $outputs] != 256} {
        error "capture mux: [llength $outputs] macro outputs found, not 256"
    }
    set readers [get_fanout -from $outputs -endpoints_only -flat]
    set behind [get_fanout -from $outputs -flat -only_cells]
    set ahead [get_fanin -to $readers -flat -only_cells]
    set cone {}
    foreach cell $behind {
        if {[lsearch -exact $ahead $cell] >= 0 && ![get_property $cell is_macro] && [llength [get_pins -of_objects $cell -filter "is_register_clock == 1"]] == 0} {
            lappend cone [get_full_name $cell]
        }
    }

    set buffered 0
    set sized 0
    foreach name [lsort -unique $cone] {
        set inst [$block findInst $name]
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set output $iterm
            }
        }
        if {$output eq ""} {
            continue
        }
        set net [$output getNet]
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] ok x y
            lappend xs $x
            lappend ys $y
        }
        set length [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
        if {$length <= $reach} {
            continue
        }
        set master [[$inst getMaster] getName]
        set stronger [regsub {_1$} $master _2]
        if {$stronger ne $master && [[ord::get_db] findMaster $stronger] ne "NULL"} {
            $inst swapMaster [[ord::get_db] findMaster $stronger]
            $inst setDoNotTouch 1
            incr sized
            puts [format "capture mux: %s (%s) on %.0f um, now %s" $name $master $length $stronger]
        } else {
            set buffer [insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
                -buffer_name capture_mux_buffer -net_name capture_mux_wire]
            [$block findInst [get_full_name $buffer]] setDoNotTouch 1
            $inst setDoNotTouch 1
            incr buffered
        }
    }
    puts "capture mux: [llength [lsort -unique $cone]] cells from the macros to [llength $readers] read registers, $buffered buffered and $sized sized for wires over $reach um"
    if {$buffered + $sized == 0} {
        error "capture mux: no mux cell drives a wire over $reach um"
    }
}
