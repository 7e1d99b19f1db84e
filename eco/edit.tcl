# Clock gate test pins onto scan_en
source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] trees.tcl]
source [file join [file dirname [info script]] measure.tcl]

# Load the routed release and its extraction at the sign-off's RC
read_db $::env(START_DB)
read_constraints
read_signoff_rc $::env(START_RC)
set block [ord::get_db_block]
set insts_before [llength [$block getInsts]]

# Record the scan_en tree before the edit
measure_test_enables before [file join $flow_dir before.rpt]

# Find the clock gates and their test pins
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $gate_master} {
        lappend gates $inst
    }
}
puts "eco: [llength $gates] clock gates ($gate_master)"
if {![llength $gates]} {
    error "eco: no clock gate found"
}

# Walk both trees
set mode_tree [walk_tree scan_mode]
set enable_tree [walk_tree scan_en]
puts "eco: scan_mode tree of [dict size $mode_tree] nets, scan_en tree of [dict size $enable_tree] nets"
foreach gate $gates {
    set net [[$gate findITerm $gate_test_pin] getNet]
    if {$net eq "NULL" || ![dict exists $mode_tree [$net getName]]} {
        error "eco: [$gate getName]/$gate_test_pin is not on the scan_mode tree"
    }
    if {[dict get $mode_tree [$net getName] polarity]} {
        error "eco: [$gate getName]/$gate_test_pin sits behind an odd number of inverters"
    }
}

# Choose the pins to move
# Where a net of the scan_mode tree feeds only gate test pins, the buffer or
# inverter that drives it moves as a whole, with the polarity of the net that
# it leaves. Other gate pins move one by one.
set only [gates_only_nets $mode_tree]
set moves {}
dict for {name info} $mode_tree {
    if {[dict get $only $name]} {
        continue
    }
    foreach iterm [dict get $info loads] {
        set child [tree_child $mode_tree $iterm]
        if {($child ne "" && [dict get $only $child]) || ($child eq "" && [is_gate_test_pin $iterm])} {
            set gates_moved [expr {$child eq "" ? 1 : [llength [gate_pins_below $mode_tree $child]]}]
            lappend moves [list $iterm $name [dict get $info polarity] $gates_moved]
        }
    }
}
set gates_covered 0
foreach move $moves {
    incr gates_covered [lindex $move 3]
}
puts "eco: [llength $moves] pins to move carry $gates_covered of [llength $gates] gate test pins"
if {$gates_covered != [llength $gates]} {
    error "eco: the moves reach $gates_covered gate test pins, not [llength $gates]"
}

# List the scan_en nets with room
# A candidate keeps under the kit's fanout limit of 8, with its slew and load
# at the sign-off's slow RC well inside the Liberty limits, since each added
# pin also adds wire.
set slew_screen 1.0
set cap_screen 0.15
set candidates {}
dict for {name info} $enable_tree {
    set net [dict get $info net]
    set room [expr {$fanout_limit - [llength [dict get $info loads]]}]
    if {$room <= 0} {
        continue
    }
    set worst_slew [net_worst_slew $net]
    set cap [get_property [get_nets $name] capacitance]
    if {$worst_slew > $slew_screen || $cap > $cap_screen} {
        continue
    }
    set points [lmap iterm [$net getITerms] { pin_centre $iterm }]
    lappend candidates [dict create name $name room $room polarity [dict get $info polarity] \
        slew $worst_slew cap $cap points $points]
}
puts "eco: [llength $candidates] scan_en nets with room, slew under $slew_screen ns and load under $cap_screen pF"

# Rank each move's candidates by distance
proc distance_to {point candidate} {
    lassign $point x y
    set best 1e9
    foreach other [dict get $candidate points] {
        lassign $other ox oy
        set distance [expr {abs($x - $ox) + abs($y - $oy)}]
        if {$distance < $best} {
            set best $distance
        }
    }
    return $best
}
set ranked {}
foreach move $moves {
    lassign $move iterm from polarity
    set point [pin_centre $iterm]
    set options {}
    set index 0
    foreach candidate $candidates {
        if {[dict get $candidate polarity] == $polarity} {
            lappend options [list $index [distance_to $point $candidate]]
        }
        incr index
    }
    set options [lrange [lsort -real -index 1 $options] 0 15]
    if {![llength $options]} {
        error "eco: no scan_en net of polarity $polarity for [pin_name $iterm]"
    }
    lappend ranked [list $move $options]
}

# Assign nearest first
set room [lmap candidate $candidates { dict get $candidate room }]
set assigned {}
foreach entry [lsort -command {apply {{a b} {
    expr {[lindex $a 1 0 1] < [lindex $b 1 0 1] ? -1 : [lindex $a 1 0 1] > [lindex $b 1 0 1]}
}}} $ranked] {
    lassign $entry move options
    set chosen ""
    foreach option $options {
        lassign $option index distance
        if {[lindex $room $index] > 0} {
            set chosen $index
            break
        }
    }
    if {$chosen eq ""} {
        error "eco: no scan_en net with room near [pin_name [lindex $move 0]]"
    }
    lset room $chosen [expr {[lindex $room $chosen] - 1}]
    lappend assigned [list {*}$move [dict get [lindex $candidates $chosen] name] $distance]
}

# Move the pins
set touched {}
set pin_report [open [file join $flow_dir touched_pins.txt] w]
puts $pin_report "# pin from_net to_net gate_test_pins distance_um"
foreach entry $assigned {
    lassign $entry iterm from polarity gates_moved to distance
    set name [pin_name $iterm]
    $iterm disconnect
    $iterm connect [$block findNet $to]
    puts $pin_report [format "%s %s %s %d %.1f" $name $from $to $gates_moved $distance]
    puts [format "eco: %s from %s to %s (%d gate pins, %.1f um)" $name $from $to $gates_moved $distance]
    foreach net [list $from $to] {
        if {$net ni $touched} {
            lappend touched $net
        }
    }
}
close $pin_report

# Take the wires of the touched nets
# Each of them is routed again on its own, with every other net held.
set net_report [open [file join $flow_dir touched_nets.txt] w]
foreach name [lsort $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $net_report $name
}
close $net_report
puts "eco: [llength $assigned] pins moved, [llength $touched] nets touched"

# Check that no cell changed
if {[llength [$block getInsts]] != $insts_before} {
    error "eco: the cell count changed"
}

# Save the edited design without the touched wires
write_db [file join $flow_dir edit.odb]
write_def [file join $flow_dir edit.def]
puts "stage: edit saved"
