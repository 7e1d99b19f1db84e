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
