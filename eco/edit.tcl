# Frame alignment flag from spare cells
source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] nets.tcl]

# Load the routed release
read_db $::env(START_DB)
set block [ord::get_db_block]
set insts_before [llength [$block getInsts]]
set report [open [file join $flow_dir edit.rpt] w]
proc say {text} {
    puts "eco: $text"
    puts $::report $text
}

# Find the ring node's input stage
# The registered valid keeps its RTL name through synthesis and scan.
set stage ""
foreach inst [$block getInsts] {
    if {[string match {u_ring_node.in_valid_q$*} [$inst getName]]} {
        if {$stage ne ""} {
            error "eco: two registers match u_ring_node.in_valid_q"
        }
        set stage $inst
    }
}
if {$stage eq ""} {
    error "eco: no register u_ring_node.in_valid_q"
}
set stage_q [$stage findITerm Q]
set valid_net [$stage_q getNet]
set stage_point [pin_centre $stage_q]
say [format "input stage %s (%s) at %.1f %.1f, Q on %s" [$stage getName] [[$stage getMaster] getName] \
    {*}$stage_point [$valid_net getName]]

# Split the registered valid's loads
# Every load moves behind the AND except the next scan flop's scan input,
# which keeps the chain as it was.
set moved {}
set kept {}
foreach iterm [load_iterms $valid_net] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend kept $iterm
    } else {
        lappend moved $iterm
    }
}
say "registered valid: [llength $moved] loads move behind the AND ([join [lmap iterm $moved { pin_name $iterm }] {, }])"
say "registered valid: [llength $kept] scan inputs stay ([join [lmap iterm $kept { pin_name $iterm }] {, }])"
if {![llength $moved]} {
    error "eco: the registered valid has no functional load"
}

# Find the ring input behind its port buffer
set port_net [port_tap ring_in_valid]
say "ring_in_valid tap: [$port_net getName], [llength [load_iterms $port_net]] loads"

# Find the node's ring reset tree and its leaves
# The tree is walked down from the root above the stage's own reset pin, so
# every leaf found carries the node's synchronized ring reset.
set reset_root [tree_root [[$stage findITerm RESET_B] getNet]]
set reset_tree [walk_tree $reset_root]
set reset_leaves {}
dict for {name info} $reset_tree {
    if {[dict get $info leaf] && ![dict get $info polarity]} {
        set loads [llength [dict get $info sinks]]
        if {$loads < $fanout_limit} {
            lappend reset_leaves [dict get $info net]
        }
    }
}
say "ring reset tree from [$reset_root getName]: [dict size $reset_tree] nets, [llength $reset_leaves] leaves with a free load"

# Find the ring_clk leaves with room
# The clock tree was built in clusters of up to eight sinks, so only leaves
# under eight can take the flag's clock pin.
set clock_tree [walk_tree [[$block findBTerm ring_clk] getNet]]
set clock_leaves {}
set full 0
dict for {name info} $clock_tree {
    if {[dict get $info leaf] && ![dict get $info polarity] && [llength [dict get $info sinks]]} {
        if {[llength [dict get $info sinks]] < $fanout_limit} {
            lappend clock_leaves [dict get $info net]
        } else {
            incr full
        }
    }
}
say "ring_clk tree: [dict size $clock_tree] nets, [llength $clock_leaves] leaves under eight sinks, $full at eight"

# Collect complete spare clusters
# A cluster serves when each cell that the flag needs is there with its
# inputs on tie nets and its output open.
set roles {flop nand_0 nand_1 inv_0 inv_1 nor_0 nor_1}
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+_[0-9]+)_([a-z]+(?:_[0-9])?)$} [$inst getName] -> cluster role]} {
        dict set clusters $cluster $role $inst
    }
}
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [load_iterms $net]]} {
                return 0
            }
        } else {
            set driver [expr {$net eq "NULL" ? "" : [driver_iterm $net]}]
            if {$driver eq "" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                return 0
            }
        }
    }
    return 1
}

# Rank the clusters
# Each is scored by its flop's distance to the nearest ring_clk leaf with
# room, to the nearest ring reset leaf with a free load and to the input
# stage.
set ranked {}
dict for {cluster cells} $clusters {
    set whole 1
    foreach role $roles {
        if {![dict exists $cells $role] || ![spare_free [dict get $cells $role]]} {
            set whole 0
        }
    }
    if {!$whole} {
        continue
    }
    set point [pin_centre [[dict get $cells flop] findITerm CLK]]
    set to_stage [distance $point $stage_point]
    if {$to_stage > 400} {
        continue
    }
    set best_clock {"" 1e9}
    foreach net $clock_leaves {
        set length [net_distance $net $point]
        if {$length < [lindex $best_clock 1]} {
            set best_clock [list $net $length]
        }
    }
    set best_reset {"" 1e9}
    foreach net $reset_leaves {
        set length [net_distance $net $point]
        if {$length < [lindex $best_reset 1]} {
            set best_reset [list $net $length]
        }
    }
    set score [expr {$to_stage + [lindex $best_clock 1] + [lindex $best_reset 1]}]
    lappend ranked [list $cluster $score $to_stage {*}$best_clock {*}$best_reset]
}
if {![llength $ranked]} {
    error "eco: no whole spare cluster within 400 um of the input stage"
}
set ranked [lsort -real -index 1 $ranked]
say "clusters within 400 um of the input stage, best first (um):"
say [format "  %-14s %7s %7s  %-28s %6s  %-26s %6s" cluster score stage clock_leaf dist reset_leaf dist]
foreach entry [lrange $ranked 0 5] {
    lassign $entry cluster score to_stage clock clock_length reset reset_length
    set clock_sinks [llength [dict get $clock_tree [$clock getName] sinks]]
    set reset_loads [llength [dict get $reset_tree [$reset getName] sinks]]
    say [format "  %-14s %7.1f %7.1f  %-28s %6.1f  %-26s %6.1f" $cluster $score $to_stage \
        "[$clock getName] ($clock_sinks)" $clock_length "[$reset getName] ($reset_loads)" $reset_length]
}
lassign [lindex $ranked 0] cluster score to_stage clock_net clock_length reset_net reset_length
set cells [dict get $clusters $cluster]
say "chosen: $cluster, ring_clk leaf [$clock_net getName] with [llength [dict get $clock_tree [$clock_net getName] sinks]] sinks,\
 ring reset leaf [$reset_net getName] with [llength [dict get $reset_tree [$reset_net getName] sinks]] loads"

# Record the nets whose pins change
set touched {}
proc touch {net} {
    if {[$net getName] ni $::touched} {
        lappend ::touched [$net getName]
    }
}

# Connect a pin to a net
# A pin that sits on a tie net leaves it first.
# Spares and their tie nets are held against the tools' changes, so the hold
# is lifted for the connection and put back afterwards.
proc wire {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        touch $old
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    $inst setDoNotTouch $held
    touch $net
    puts $::report [format "  %-24s %-30s %s" "[$inst getName]/$pin" [expr {$old eq "NULL" ? "open" : [$old getName]}] [$net getName]]
}

# Make a new net
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "eco: net $name exists already"
    }
    return $net
}

set flop [dict get $cells flop]
set hold_nand [dict get $cells nand_0]
set next_nand [dict get $cells nand_1]
set flag_inverter [dict get $cells inv_0]
set valid_inverter [dict get $cells inv_1]
set and_nor [dict get $cells nor_0]
set high_nor [dict get $cells nor_1]

set flag [new_net eco_frame_aligned]
set flag_n [new_net eco_frame_aligned_n]
set flag_hold_n [new_net eco_frame_hold_n]
set flag_next [new_net eco_frame_aligned_next]
set valid_n [new_net eco_in_valid_n]
set valid [new_net eco_in_valid]
set high [new_net eco_flag_reset_off]

puts $report "connections (pin, from, to):"

# Clock the flag and hold its reset off
# NOR(0, 0) gives the constant 1, since the flag has no reset of its own.
wire $flop CLK $clock_net
wire $high_nor Y $high
wire $flop RESET_B $high

# Build the flag's next value
# next = !ring_in_valid | (flag & ring_rst_n), as two NANDs.
wire $flop Q $flag
wire $hold_nand A $flag
wire $hold_nand B $reset_net
wire $hold_nand Y $flag_hold_n
wire $next_nand A $port_net
wire $next_nand B $flag_hold_n
wire $next_nand Y $flag_next
wire $flop D $flag_next

# AND the registered valid with the flag
# in_valid = NOR(!in_valid_q, !flag)
wire $valid_inverter A $valid_net
wire $valid_inverter Y $valid_n
wire $flag_inverter A $flag
wire $flag_inverter Y $flag_n
wire $and_nor A $valid_n
wire $and_nor B $flag_n
wire $and_nor Y $valid

# Move the registered valid's loads behind the AND
foreach iterm $moved {
    set inst [$iterm getInst]
    wire $inst [[$iterm getMTerm] getName] $valid
}

# Check loads against the fanout limit
foreach name $touched {
    set loads [llength [load_iterms [$block findNet $name]]]
    if {$loads > $fanout_limit} {
        error "eco: $name has $loads loads, over the limit of $fanout_limit"
    }
}

# Take the wires of the touched nets
# Each of them is routed again on its own, with every other net held.
set touched [lsort $touched]
set net_report [open [file join $flow_dir touched_nets.txt] w]
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $net_report $name
}
close $net_report

# List the spares in use
set used_report [open [file join $flow_dir used_spares.txt] w]
foreach inst [list $flop $hold_nand $next_nand $flag_inverter $valid_inverter $and_nor $high_nor] {
    puts $used_report [$inst getName]
}
close $used_report

# List the tree loads that the change adds
set loads_report [open [file join $flow_dir used_tree_loads.txt] w]
puts $loads_report "[$flop getName]/CLK [$clock_net getName]"
puts $loads_report "[$hold_nand getName]/B [$reset_net getName]"
close $loads_report

say "touched nets ([llength $touched]): [join $touched {, }]"
foreach name $touched {
    set net [$block findNet $name]
    say [format "  %-32s %d loads" $name [llength [load_iterms $net]]]
}

# Check that no cell was added or removed
if {[llength [$block getInsts]] != $insts_before} {
    error "eco: the cell count changed"
}
close $report

# Save the edited design without the touched wires
write_db [file join $flow_dir edit.odb]
write_def [file join $flow_dir edit.def]
puts "stage: edit saved"
