# Early clock branches of the read macros

# Macros clocked ahead of their read registers
# The capture read and the accumulator read start at a macro whose clock to
# output takes most of the period, and the capture read may not gain a stage.
# Their clock pins leave the register tree before it is built and are fed
# afterwards from a branch of their own, tapped higher up the same gated tree,
# so that the macros see the edge about 0.4 ns before the registers that take
# their data. Both ports of the two-port accumulator macros move together, so
# that their read and write edges keep one relation. The write side into these
# macros and the hold from their outputs pay for it (specification, "Capture
# read timing").
set ::macro_branch_groups {
    capture     {RM_IHPSG13_1P_512x64_c2_bm_bist {A_CLK}}
    accumulator {RM_IHPSG13_2P_512x32_c2_bm_bist {A_CLK B_CLK}}
}
set ::macro_branch_aim 0.40
set ::macro_branch_least 0.25
set ::macro_branch_most 0.50
set ::macro_branch_cell sg13g2_buf_8
set ::macro_branch_reach 150.0

# Find the instances of one master
proc macro_branch_insts {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Take the macros' clock pins off their nets
# The nets are kept by name, one for each group, since each group sits behind
# one clock gate.
proc detach_macro_clocks {} {
    set ::macro_branch_roots {}
    foreach {group spec} $::macro_branch_groups {
        lassign $spec master pins
        set insts [macro_branch_insts $master]
        if {[llength $insts] == 0} {
            error "macro clocks: no instance of $master"
        }
        set roots {}
        foreach inst $insts {
            foreach pin $pins {
                set iterm [$inst findITerm $pin]
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    error "macro clocks: [$inst getName]/$pin has no net"
                }
                lappend roots [$net getName]
                $iterm disconnect
            }
        }
        set roots [lsort -unique $roots]
        if {[llength $roots] != 1} {
            error "macro clocks: the $group macros sit on [llength $roots] clock nets ($roots), not one"
        }
        dict set ::macro_branch_roots $group [lindex $roots 0]
        puts "macro clocks: $group, [llength $insts] macros taken off [lindex $roots 0]"
    }
}

# List the clock pins of a group
proc macro_branch_pins {group} {
    lassign [dict get $::macro_branch_groups $group] master pins
    set found {}
    foreach inst [macro_branch_insts $master] {
        foreach pin $pins {
            lappend found [$inst findITerm $pin]
        }
    }
    return $found
}

# Find the registers that take a group's read data
proc macro_branch_readers {group} {
    lassign [dict get $::macro_branch_groups $group] master
    set outputs {}
    foreach inst [macro_branch_insts $master] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend outputs [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    set clocks {}
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} {
            continue
        }
        foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
            lappend clocks $clock_pin
        }
    }
    if {[llength $clocks] == 0} {
        error "macro clocks: no register reads the $group macros"
    }
    return [lsort -unique $clocks]
}

# Late rising arrival at a pin in one scene
proc macro_branch_arrival {pin scene} {
    with_output_to_variable text {
        report_arrival -scene $scene -digits 6 $pin
    }
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "macro clocks: no rising clk arrival at [get_full_name $pin] in scene $scene"
    }
    return $late
}

# Mean late arrival over pins, at the slow corner unless a scene is named
proc macro_branch_mean {pins {scene ""}} {
    set total 0.0
    foreach pin $pins {
        if {$scene eq ""} {
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
        } else {
            set total [expr {$total + [macro_branch_arrival $pin $scene]}]
        }
    }
    return [expr {$total / [llength $pins]}]
}

# Early amount of a group: readers' mean arrival less the macros'
# The amount is chosen and held on the slow corner's late arrivals.
proc macro_branch_early {group {scene ""}} {
    set macro_pins [lmap iterm [macro_branch_pins $group] {
        get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]
    set readers [macro_branch_readers $group]
    set macro_arrival [macro_branch_mean $macro_pins $scene]
    set reader_arrival [macro_branch_mean $readers $scene]
    return [list [expr {$reader_arrival - $macro_arrival}] $macro_arrival $reader_arrival [llength $readers]]
}

# List the tree nets below a root that carry the clock upright
# Buffers keep the edge and inverters turn it, so only nets behind an even
# number of inverters can feed a branch, and only those with a load to spare
# under the fanout limit of 8.
proc macro_branch_taps {root_name} {
    set block [ord::get_db_block]
    set taps {}
    set queue [list [list [$block findNet $root_name] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inverted
        set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
        if {!$inverted && $loads < 8} {
            lappend taps $net
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set turn [regexp {^sg13g2_inv_} $master]
            if {![regexp {^sg13g2_(buf|inv)_} $master] || [string match macro_clock_* [$inst getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$inverted ^ $turn}]]
                }
            }
        }
    }
    return $taps
}

# Group the clock pins into clusters within reach of one buffer
proc macro_branch_clusters {iterms} {
    set clusters {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        set placed 0
        for {set index 0} {$index < [llength $clusters]} {incr index} {
            lassign [lindex $clusters $index] cx cy members
            if {abs($x - $cx) + abs($y - $cy) <= $::macro_branch_reach * 1000} {
                lappend members $iterm
                set count [llength $members]
                set cx [expr {($cx * ($count - 1) + $x) / $count}]
                set cy [expr {($cy * ($count - 1) + $y) / $count}]
                lset clusters $index [list $cx $cy $members]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend clusters [list $x $y [list $iterm]]
        }
    }
    return $clusters
}

# Build each group's branch and tap it where the early amount comes nearest the aim
# A buffer stands at each cluster of clock pins, and where a group has more
# than one cluster a trunk buffer at their centre feeds them.
proc build_macro_branches {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach {group spec} $::macro_branch_groups {
        set root [dict get $::macro_branch_roots $group]
        set iterms [macro_branch_pins $group]
        foreach iterm $iterms {
            $iterm connect [$block findNet $root]
        }

        # Buffer each cluster, then the trunk
        set heads {}
        set index 0
        foreach cluster [macro_branch_clusters $iterms] {
            lassign $cluster cx cy members
            set pins [lmap iterm $members { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
            set leaf [insert_buffer -buffer_cell $::macro_branch_cell -load_pins $pins \
                -location [list [expr {$cx / $dbu}] [expr {$cy / $dbu}]] \
                -buffer_name macro_clock_${group}_leaf$index -net_name macro_clock_${group}_leaf$index]
            lappend heads [list $leaf $cx $cy]
            incr index
        }
        if {[llength $heads] > 1} {
            set pins [lmap head $heads { get_pins "[get_full_name [lindex $head 0]]/A" }]
            set tx [expr {[tcl::mathop::+ {*}[lmap head $heads { lindex $head 1 }]] / [llength $heads]}]
            set ty [expr {[tcl::mathop::+ {*}[lmap head $heads { lindex $head 2 }]] / [llength $heads]}]
            set trunk [insert_buffer -buffer_cell $::macro_branch_cell -load_pins $pins \
                -location [list [expr {$tx / $dbu}] [expr {$ty / $dbu}]] \
                -buffer_name macro_clock_${group}_trunk -net_name macro_clock_${group}_trunk]
        } else {
            set trunk [lindex $heads 0 0]
        }
        set trunk_input [[$block findInst [get_full_name $trunk]] findITerm A]

        # Legalize the new buffers before any tap is timed
        # Their legal places, not the wished ones, set the wires of the branch.
        detailed_placement

        # Try every upright net of the gated tree as the tap
        # Each tap is timed with the branch in place, since the wire from the
        # tap's driver to the trunk and the load on that driver both count.
        set trials {}
        foreach net [macro_branch_taps $root] {
            $trunk_input disconnect
            $trunk_input connect $net
            estimate_parasitics -placement
            lassign [macro_branch_early $group] early macro_arrival reader_arrival readers
            puts [format "macro clocks: %s tap %-28s macros %.3f ns, %d readers %.3f ns, %.3f ns early" \
                $group [$net getName] $macro_arrival $readers $reader_arrival $early]
            if {$early >= $::macro_branch_least && $early <= $::macro_branch_most} {
                lappend trials [list [expr {abs($early - $::macro_branch_aim)}] [$net getName] $early]
            }
        }
        if {[llength $trials] == 0} {
            error "macro clocks: no tap of $root clocks the $group macros $::macro_branch_least to $::macro_branch_most ns early"
        }
        lassign [lindex [lsort -real -index 0 $trials] 0] gap tap_name early
        $trunk_input disconnect
        $trunk_input connect [$block findNet $tap_name]
        estimate_parasitics -placement
        set tap [$block findNet $tap_name]
        puts [format "macro clocks: %s tapped at %s, %.3f ns early" $group $tap_name $early]

        # Keep the branch as built
        foreach inst [$block getInsts] {
            if {[string match macro_clock_${group}_* [$inst getName]]} {
                $inst setDoNotTouch 1
            }
        }
        dict set ::macro_branch_taps $group [$tap getName]
    }
}

# Print the early amount of each group at both corners
proc report_macro_branches {label} {
    foreach {group spec} $::macro_branch_groups {
        foreach scene {slow fast} {
            lassign [macro_branch_early $group $scene] early macro_arrival reader_arrival readers
            puts [format "%s: %s macros %.3f ns early at the %s corner (macros %.3f ns, %d readers %.3f ns)" \
                $label $group $early $scene $macro_arrival $readers $reader_arrival]
        }
    }
}
