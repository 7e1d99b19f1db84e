# Reset and test enable tree report
source [file join [file dirname [info script]] .. flow tree_nets.tcl]

set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set corner $::env(CORNER)
set_thread_count 4
set faults 0

# Free loads every tree buffer must keep
# The delivered layout keeps one on each; a metal-only change that takes one
# runs the report with TREE_FREE_LOADS=0, which still holds the fanout limit.
set free_loads [expr {[info exists ::env(TREE_FREE_LOADS)] ? $::env(TREE_FREE_LOADS) : 1}]

# Tree loads that a metal-only change added
# TREE_USED_LOADS names a file of 'INSTANCE/PIN NET' lines. Each such pin must
# sit on its net, and it is not counted against its buffer's free load, so
# the report accepts exactly the loads listed and no other.
set used_loads {}
if {[info exists ::env(TREE_USED_LOADS)] && $::env(TREE_USED_LOADS) ne ""} {
    set handle [open $::env(TREE_USED_LOADS)]
    foreach line [split [string trim [read $handle]] "\n"] {
        lassign $line pin net
        dict set used_loads $pin $net
    }
    close $handle
}

proc fault {text} {
    puts "FAIL: $text"
    incr ::faults
}

proc read_list {path} {
    set handle [open $path]
    set items [split [string trim [read $handle]] "\n"]
    close $handle
    return $items
}

# Read the design and one corner
# Each corner is read in a session of its own, so that no arrival mixes two.
# Sign-off scales the nominal extraction's capacitance by 1.12 at the slow
# corner and 0.88 at the fast one, and so does this report.
if {![info exists ::env(MODE)] || $::env(MODE) ni {func shift}} {
    puts "FAIL: MODE must be func or shift"
    exit 1
}
set views {
    slow {sg13g2_stdcell_slow_1p08V_125C.lib memories.slow_1p08V_125C.list 1.12}
    fast {sg13g2_stdcell_fast_1p32V_m40C.lib memories.fast_1p32V_m55C.list 0.88}
}
if {![dict exists $views $corner]} {
    puts "FAIL: unknown corner '$corner'"
    exit 1
}
lassign [dict get $views $corner] cell_lib macro_list rc_scale
puts "trees: reading $::env(DB) at the $corner corner"
read_lef [file join $kit sg13g2_stdcell lef sg13g2_tech.lef]
read_lef [file join $kit sg13g2_stdcell lef sg13g2_stdcell.lef]
foreach lef [read_list [file join $::env(TECH_DIR) memories.lef.list]] {
    read_lef $lef
}
read_db $::env(DB)
set block [ord::get_db_block]
read_liberty [file join $kit sg13g2_stdcell lib $cell_lib]
foreach lib [read_list [file join $::env(TECH_DIR) $macro_list]] {
    read_liberty $lib
}

# Extract and scale the wires
set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
extract_parasitics -ext_model_file [file join $platform IHP_rcx_patterns.rules]
write_spef $::env(SPEF).nominal
set handle [open $::env(SPEF).nominal]
set text [read $handle]
close $handle
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $rc_scale PF" text]} {
    puts "FAIL: the extraction has no capacitance unit line to scale"
    exit 1
}
set handle [open $::env(SPEF) w]
puts -nonewline $handle $text
close $handle

# Time resets in functional mode and the test enables in shift mode
# Case analysis holds scan_mode in both modes and scan_en in functional mode,
# so their trees are timed in shift mode with the case on scan_mode lifted.
# Arrivals then count from the ports' 18 ns input delay. Each mode is read in
# a session of its own.
set mode $::env(MODE)
set trees [dict get {func {core_reset ring_reset core_reset_in ring_reset_in} shift {scan_en scan_mode}} $mode]
set ::clock_tree_built 1
read_sdc [file join $::env(CONSTRAINTS_DIR) $mode.sdc]
set_propagated_clock [all_clocks]
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_mode]
}
read_spef $::env(SPEF)

# Plant a fault for the failing run
# One load of the first leaf moves to a full net one level up, which gives
# that net eight loads and the load a shallower depth. The move is made after the
# extraction, which refuses a net whose wires no longer reach its pins.
if {[info exists ::env(TREE_FAULT)] && $::env(TREE_FAULT) ne ""} {
    # Fill the fullest second-level net to eight loads from the leaves
    # The core reset's groups of five leave every second-level net room, so
    # leaf loads are moved up until its buffer has no free load.
    set upper "NULL"
    set most 0
    for {set index 0} {[$block findNet tree_core_reset_2_${index}_net] ne "NULL"} {incr index} {
        set net [$block findNet tree_core_reset_2_${index}_net]
        if {[llength [$net getITerms]] > $most} {
            set upper $net
            set most [llength [$net getITerms]]
        }
    }
    set moved 0
    for {set index 0} {$upper ne "NULL" && [llength [$upper getITerms]] < 9} {incr index} {
        set leaf [$block findNet tree_core_reset_1_${index}_net]
        if {$leaf eq "NULL"} {
            break
        }
        $leaf setDoNotTouch 0
        $upper setDoNotTouch 0
        foreach iterm [$leaf getITerms] {
            if {![$iterm isOutputSignal] && [llength [$upper getITerms]] < 9} {
                $iterm disconnect
                $iterm connect $upper
                puts "trees: fault planted, [[$iterm getInst] getName] moved to [$upper getName]"
                incr moved
            }
        }
    }
    if {$upper eq "NULL" || $moved == 0 || [llength [$upper getITerms]] < 9} {
        puts "FAIL: no core reset leaf or second-level net to plant the fault on"
        exit 1
    }
}

# Report one tree
proc report_tree {name root_net} {
    lassign [tree_walk $root_net] loads cells
    set depths [lsort -unique -integer [lmap load $loads { lindex $load 2 }]]
    set masters {}
    set levels {}
    set free_leaf 0
    set least_free ""
    set bad_cells 0
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        dict incr masters $master
        if {![string match sg13g2_buf_* $master]} {
            incr bad_cells
        }
        set net [[tree_driver_of_inst $inst] getNet]
        set fanout [expr {[llength [$net getITerms]] - 1}]
        foreach iterm [$net getITerms] {
            set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {[dict exists $::used_loads $pin] && [dict get $::used_loads $pin] eq [$net getName]} {
                incr fanout -1
            }
        }
        set free [expr {8 - $fanout}]
        if {$least_free eq "" || $free < $least_free} {
            set least_free $free
        }
        set leaf 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                set leaf 0
            }
        }
        if {$leaf} {
            incr free_leaf $free
        }
    }

    # Slew over every tree pin, arrival at the loads
    set worst_slew 0.0
    set worst_pin ""
    set latest ""
    set earliest ""
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
                set slew [get_property $pin slew_max]
                if {$slew > $worst_slew} {
                    set worst_slew $slew
                    set worst_pin [get_full_name $pin]
                }
            }
        }
    }
    foreach load $loads {
        set iterm [lindex $load 0]
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
        set late [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
        set early [tcl::mathfunc::min [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
        if {$latest eq "" || $late > $latest} {
            set latest $late
        }
        if {$earliest eq "" || $early < $earliest} {
            set earliest $early
        }
    }
    # An input held false for hold has no early arrival
    set early_text [expr {$earliest eq "" || $earliest > 1e20 ? "untimed" : [format %.3f $earliest]}]
    puts [format "trees: %-13s %s: %d levels, %d buffers, %d loads, %d free leaf slots, least free %s, worst slew %.3f ns, arrival %s to %.3f ns" \
        $name "$::corner $::mode" [lindex $depths end] [llength $cells] [llength $loads] $free_leaf $least_free $worst_slew $early_text $latest]
    puts "trees: $name buffers $masters, worst slew at $worst_pin"

    # Recovery and removal through the root, for the reset trees
    if {$::mode eq "func" && [string match *_reset $name]} {
        set driver [tree_driver $root_net]
        set through [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        foreach {side check} {max recovery min removal} {
            with_output_to_variable text {
                report_checks -path_delay $side -through $through -format end -digits 3
            }
            set slack ""
            foreach line [split $text "\n"] {
                if {[regexp {\s(-?[0-9]+\.[0-9]+)\s+\((MET|VIOLATED)\)} $line -> value]} {
                    set slack $value
                }
            }
            if {$slack eq ""} {
                fault "$name has no $check path through its root"
            } else {
                puts [format "trees: %-13s %s: worst %s slack %s ns" $name "$::corner $::mode" $check $slack]
            }
        }
    }

    # Judge the tree
    if {[llength $loads] == 0} {
        fault "$name has no loads"
    }
    if {[llength $depths] != 1} {
        fault "$name reaches its loads through unequal depths $depths"
    }
    if {[lindex $depths end] > 6} {
        fault "$name has [lindex $depths end] buffer levels, more than 6"
    }
    if {$bad_cells} {
        fault "$name holds $bad_cells cells that are not buffers"
    }
    if {$least_free ne "" && $least_free < $::free_loads} {
        fault "$name has a buffer with no free load"
    }
    if {$worst_slew > 1.5} {
        fault [format "%s has a slew of %.3f ns at %s" $name $worst_slew $worst_pin]
    }
    foreach load $loads {
        if {[lindex $load 1]} {
            fault "$name reaches a load inverted"
            break
        }
    }
    if {$latest eq "" || $latest > 1e20 || $latest < -1e20} {
        fault "$name has loads without an arrival"
    }
}

# Check that each listed load is where the list says
dict for {pin net} $used_loads {
    lassign [split $pin /] inst_name mterm_name
    set inst [$block findInst $inst_name]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $mterm_name]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
        fault "used load $pin is not on $net"
    } else {
        puts "trees: used load $pin on $net"
    }
}

set roots [tree_roots]
foreach name $trees {
    report_tree $name [lindex [dict get $roots $name] 0]
}

if {$faults} {
    puts "FAIL: trees: $faults faults at the $corner corner in $mode mode"
    exit 1
}
puts "PASS: trees: $trees of buffers, equal depth, a free load on every buffer at the $corner corner in $mode mode"
