# Detailed routing of cda
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] checks.tcl]

# Load the global routes
read_db [file join $flow_dir global_route.odb]
read_constraints
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5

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
# Each BIST pin of an SRAM has a tie cell of its own, and two such wires can
# meet at the pin edge where the router finds no room for both. Where a marker
# lies between two nets that are each a tie cell of one kind and its loads,
# the second net's loads move to the first tie cell, which changes no logic.
proc tie_driver {net} {
    foreach it [$net getITerms] {
        set master [[$it getInst] getMaster]
        if {[$it isOutputSignal] && [string match sg13g2_tie* [$master getName]]} {
            return [$it getInst]
        }
    }
    return ""
}
if {$violations > 0 && $violations <= 50} {
    set handle [open $drc_report]
    set report [read $handle]
    close $handle
    set joined 0
    foreach {line first second} [regexp -all -inline -line {srcs: net:(\S+) net:(\S+)} $report] {
        set keep [[ord::get_db_block] findNet $first]
        set drop [[ord::get_db_block] findNet $second]
        if {$keep eq "NULL" || $drop eq "NULL"} {
            continue
        }
        set keep_tie [tie_driver $keep]
        set drop_tie [tie_driver $drop]
        if {$keep_tie eq "" || $drop_tie eq ""} {
            continue
        }
        if {[[$keep_tie getMaster] getName] ne [[$drop_tie getMaster] getName]} {
            continue
        }
        foreach net [list $keep $drop] {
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
        puts "route: joined [$drop getName] to [$keep getName] on [$keep_tie getName]"
        odb::dbInst_destroy $drop_tie
        odb::dbNet_destroy $drop
        incr joined
    }
    if {$joined > 0} {
        detailed_route -output_drc $drc_report -droute_end_iter 40 -verbose 1 {*}$route_options
        set violations [count_violations $drc_report]
    }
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
read_spef $spef
report_clock_skew
report_clock_latency
report_branches
report_corners extracted
report_check_types -max_fanout -max_slew -max_capacitance -violators
