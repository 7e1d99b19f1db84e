# Detailed routing of cda
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] tree_nets.tcl]

# Load the global routes
read_db [file join $flow_dir global_route.odb]
read_constraints
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
tree_routing

# Route in detail
# A route that has not converged after 40 passes is stopped and fails below.
# ROUTE_OPTIONS may also bound its wall time.
set route_options [expr {[info exists ::env(ROUTE_OPTIONS)] ? $::env(ROUTE_OPTIONS) : ""}]
set drc_report [file join $flow_dir route.drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter 40 -verbose 1 {*}$route_options
set violations [count_violations $drc_report]
puts "route: $violations violations after detailed routing"

# Continue a route that stopped short
# The router gives up when its count falls too slowly. A further call goes on
# from the wires it left, and before it the nets named in the markers lose
# their wires, so that they are routed again from their guides rather than
# patched where they stand.
for {set call 1} {$violations > 0 && $violations <= 50 && $call <= 2} {incr call} {
    set handle [open $drc_report]
    set marked [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $handle]]]
    close $handle
    puts "route: $violations violations, rerouting [llength $marked] nets (call $call)"
    foreach name $marked {
        set net [[ord::get_db_block] findNet [string range $name 4 end]]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc $drc_report -droute_end_iter 40 -verbose 1 {*}$route_options
    set violations [count_violations $drc_report]
}

# Join crowded tie nets
# Each BIST pin of an SRAM has a tie cell of its own, and its wire can meet
# another at the pin edge where the router finds no room for both. Where a
# marker lies between two nets that are each a tie cell of one kind and its
# loads, the second net's loads move to the first tie cell. Where only one of
# the two is such a net, its loads move to the tie cell of the nearest pin of
# the same macro that has one of the same kind and fewer than 8 loads. Neither
# changes any logic.
proc tie_driver {net} {
    foreach it [$net getITerms] {
        set master [[$it getInst] getMaster]
        if {[$it isOutputSignal] && [string match sg13g2_tie* [$master getName]]} {
            return [$it getInst]
        }
    }
    return ""
}

proc neighbour_tie_net {net tie} {
    set best ""
    set best_distance 0
    foreach it [$net getITerms] {
        set inst [$it getInst]
        if {$inst eq $tie || ![[$inst getMaster] isBlock]} {
            continue
        }
        set here [$it getBBox]
        foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net eq "NULL" || $other_net eq $net} {
                continue
            }
            set other_tie [tie_driver $other_net]
            if {$other_tie eq "" || [[$other_tie getMaster] getName] ne [[$tie getMaster] getName]} {
                continue
            }
            if {[llength [$other_net getITerms]] > 8} {
                continue
            }
            set there [$other getBBox]
            set distance [expr {abs([$there xMin] - [$here xMin]) + abs([$there yMin] - [$here yMin])}]
            if {$best eq "" || $distance < $best_distance} {
                set best $other_net
                set best_distance $distance
            }
        }
    }
    return $best
}

proc join_ties {report route_options} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set block [ord::get_db_block]

    # Pick the net to drop, the net that takes its loads and any other net to reroute
    set moves {}
    foreach {line first second} [regexp -all -inline -line {srcs: net:(\S+) net:(\S+)} $text] {
        set first_net [$block findNet $first]
        set second_net [$block findNet $second]
        if {$first_net eq "NULL" || $second_net eq "NULL"} {
            continue
        }
        set first_tie [tie_driver $first_net]
        set second_tie [tie_driver $second_net]
        if {$first_tie ne "" && $second_tie ne ""} {
            if {[[$first_tie getMaster] getName] eq [[$second_tie getMaster] getName]} {
                lappend moves [list $second $first ""]
            }
        } elseif {$first_tie ne "" || $second_tie ne ""} {
            set drop [expr {$first_tie ne "" ? $first_net : $second_net}]
            set other [expr {$first_tie ne "" ? $second : $first}]
            set keep [neighbour_tie_net $drop [tie_driver $drop]]
            if {$keep eq ""} {
                puts "route: no tie net beside [$drop getName] to join"
                continue
            }
            lappend moves [list [$drop getName] [$keep getName] $other]
        }
    }
    if {[llength $moves] == 0} {
        return 0
    }

    # Move the loads, then route the touched nets again
    global_route -start_incremental
    set joined 0
    foreach move $moves {
        lassign $move drop_name keep_name other_name
        set drop [$block findNet $drop_name]
        set keep [$block findNet $keep_name]
        if {$drop eq "NULL" || $keep eq "NULL"} {
            continue
        }
        set drop_tie [tie_driver $drop]
        set nets [list $keep $drop]
        if {$other_name ne "" && [$block findNet $other_name] ne "NULL"} {
            lappend nets [$block findNet $other_name]
        }
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        foreach it [$drop getITerms] {
            if {[$it getInst] ne $drop_tie} {
                $it disconnect
                $it connect $keep
            }
        }
        puts "route: joined $drop_name to $keep_name on [[tie_driver $keep] getName]"
        odb::dbInst_destroy $drop_tie
        odb::dbNet_destroy $drop
        incr joined
    }
    global_route -end_incremental
    detailed_route -output_drc $report -droute_end_iter 40 -verbose 1 {*}$route_options
    return $joined
}

if {$violations > 0 && $violations <= 50 && [join_ties $drc_report $route_options] > 0} {
    set violations [count_violations $drc_report]
}

# Cure the antennas left
# The rows are full, so the fill gives way to the diodes and is placed again.
set antenna_report [file join $flow_dir route.antenna.rpt]
set antennas [check_antennas -report_file $antenna_report]
if {$antennas > 0} {
    puts "route: $antennas antenna violations, repairing"
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin 10
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $drc_report -droute_end_iter 40 -verbose 1 {*}$route_options
    set violations [count_violations $drc_report]
    if {$violations > 0 && $violations <= 50 && [join_ties $drc_report $route_options] > 0} {
        set violations [count_violations $drc_report]
    }
    set antennas [check_antennas -report_file $antenna_report]
}
puts "route: $violations violations and $antennas antenna violations left"
check_placement -verbose

# Save before extraction, which drops the router's patches
check_supplies
report_design_area
if {$violations > 0 || $antennas > 0} {
    save_stage route_unclean
    error "route: $violations violations and $antennas antenna violations left, see $drc_report"
}
save_stage route

# Time both corners on extracted wires
set spef [file join $flow_dir route.spef]
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef $spef
read_extraction $spef
report_clock_skew
report_clock_latency
report_branches
report_macro_branches extracted
report_corners extracted
report_check_types -max_fanout -max_slew -max_capacitance -violators
