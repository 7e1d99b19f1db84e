# Utilization, port-register skew and insertion delay

set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set corner $::env(CORNER)
set_thread_count 4
set faults 0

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
set views {
    slow {sg13g2_stdcell_slow_1p08V_125C.lib memories.slow_1p08V_125C.list}
    fast {sg13g2_stdcell_fast_1p32V_m40C.lib memories.fast_1p32V_m55C.list}
}
if {![dict exists $views $corner]} {
    puts "FAIL: unknown corner '$corner'"
    exit 1
}
lassign [dict get $views $corner] cell_lib macro_list
puts "port skew: reading $::env(DB) at the $corner corner"
read_db $::env(DB)
set block [ord::get_db_block]
read_liberty [file join $kit sg13g2_stdcell lib $cell_lib]
set masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set masters [[$inst getMaster] getName] 1
    }
}
foreach lib [read_list [file join $::env(TECH_DIR) $macro_list]] {
    if {[dict exists $masters [regsub {_(slow|fast|typ)_[0-9a-zA-Z_]+\.lib$} [file tail $lib] ""]]} {
        read_liberty $lib
    }
}

# Measure utilization and outline
# Fill and decap cells are left out, as they only take up free rows.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]
puts [format "port skew: core %.1f x %.1f um (%.2f:1), cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $core_width $core_height $aspect $cell_area $macro_area $utilization]
if {abs($aspect - 1.4) > 0.07} {
    fault [format "core outline is %.2f:1, not about 1.4:1" $aspect]
}

# Set parasitics and clocks
# A database that has no clock tree yet is timed with ideal clocks, and one
# without signal wires with wires estimated from placement. Both make the
# figures estimates.
set platform [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms ihp-sg13g2]
source [file join $platform setRC.tcl]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set clock_net [[$block findBTerm clk] getNet]
set tree [expr {[llength [$clock_net getITerms]] < 100}]
if {$tree} {
    set ::clock_tree_built 1
}
read_sdc [file join $::env(CONSTRAINTS_DIR) func.sdc]
if {$tree} {
    set_propagated_clock [all_clocks]
}
if {$routed} {
    extract_parasitics -ext_model_file [file join $platform IHP_rcx_patterns.rules]
    write_spef $::env(SPEF)
    read_spef $::env(SPEF)
    set wires "extracted parasitics"
} else {
    estimate_parasitics -placement
    set wires "ESTIMATE from placement parasitics"
}
set clocks [expr {$tree ? "propagated clocks" : "ESTIMATE with ideal clocks"}]
puts "port skew: $wires, $clocks"

# Print the insertion delay of each clock
# Before the tree is built the latency is that of one net to every sink,
# which means nothing, so ideal clocks stand at 0.
if {$tree} {
    with_output_to_variable text {
        report_clock_latency -digits 3
    }
    set clock ""
    foreach line [split $text "\n"] {
        if {[regexp {^Clock\s+(\S+)} $line -> clock]} {
            set seen($clock) 0
        } elseif {$clock ne "" && !$seen($clock) && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
            set seen($clock) 1
            puts [format "port skew: %s insertion delay %.3f to %.3f ns at its registers" $clock $early $late]
        }
    }
    foreach clock {clk ring_clk} {
        if {![info exists seen($clock)] || !$seen($clock)} {
            fault "no insertion delay reported for $clock"
        }
    }
} else {
    puts "port skew: clk and ring_clk insertion delay 0 ns (ESTIMATE with ideal clocks, no tree yet)"
}

# Take the late clock arrival at a register clock pin
# Ideal clocks arrive at 0 by definition.
proc arrival {pin} {
    if {!$::tree} {
        return 0.0
    }
    return [get_property $pin arrival_max_rise]
}

# Find the registers on port paths
# Inputs are followed forward to their endpoints and outputs back to their
# startpoints. Ports are grouped by the clock that times them.
# Take each period from the constraints, which read it from design.json
set periods {}
foreach clock {clk ring_clk} {
    dict set periods $clock [get_property [get_clocks $clock] period]
}
puts "port skew: periods $periods ns"
set port_groups {
    clk {smp_valid smp_trigger smp_i[*] smp_q[*] res_ready res_valid res_last res_data[*]}
    ring_clk {ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}
}
dict for {clock patterns} $port_groups {
    set registers {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            set pins [get_fanout -from $port -endpoints_only -flat]
        } else {
            set pins [get_fanin -to $port -startpoints_only -flat]
        }
        foreach pin $pins {
            if {[get_property $pin is_port]} {
                continue
            }
            set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
            if {[llength $clock_pin] == 1} {
                dict set registers [get_full_name $clock_pin] $clock_pin
            }
        }
    }
    if {[dict size $registers] == 0} {
        fault "no registers found on the $clock ports"
        continue
    }

    # Judge the spread around the mean
    # A port register may sit 2% of the period or 300 ps from the mean,
    # whichever is larger.
    set times {}
    dict for {name pin} $registers {
        set time [arrival $pin]
        if {![string is double -strict $time]} {
            fault "$name has no clock arrival"
            continue
        }
        lappend times $time
    }
    if {[llength $times] == 0} {
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set early [tcl::mathfunc::min {*}$times]
    set late [tcl::mathfunc::max {*}$times]
    set spread [expr {max($late - $mean, $mean - $early)}]
    set limit [expr {max(0.02 * [dict get $periods $clock], 0.300)}]
    puts [format "port skew: %s port registers %d, arrival %.3f to %.3f ns, mean %.3f ns, skew %.3f ns, farthest %.3f ns from the mean, limit %.3f ns" \
        $clock [dict size $registers] $early $late $mean [expr {$late - $early}] $spread $limit]
    if {$spread > $limit} {
        fault [format "%s port registers lie up to %.3f ns from the mean, over %.3f ns" $clock $spread $limit]
    }
}

if {$faults} {
    puts "FAIL: port skew at the $corner corner found $faults faults"
    exit 1
}
puts [format "PASS: utilization %.1f%%, port-register skew within limits at the %s corner (%s, %s)" $utilization $corner $wires $clocks]
