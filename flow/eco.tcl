# Electrical repair of cda on extracted wires
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] tree_nets.tcl]

# Count the pins over a slew or load limit
proc count_electrical {} {
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    return [regexp -all {\(VIOLATED\)} $text]
}

# Load the routed design and its extraction
read_db [file join $flow_dir route.odb]
read_constraints
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
tree_routing
read_extraction [file join $flow_dir route.spef]
set electrical [count_electrical]
puts "eco: $electrical pins over a slew, load or fanout limit"

# Repair them in one round of edits
# Nets that wind round the macros come out longer than their global routes
# foretold. Their drivers are sized or buffered here, and only the nets that
# changed are routed again. Sign-off extracts the slow corner with the maximum
# RC, which read 12% more slew than this extraction, so both limits keep a
# margin of 20%.
report_check_types -max_slew -max_capacitance -max_fanout -violators
remove_fillers
global_route -start_incremental

# Free the test enables for the electrical repair
# Case analysis holds scan_en and scan_mode constant in both modes, so timing
# gives their trees no slew, while sign-off checks those slews all the same.
# The constraints are read again after the repair.
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en scan_mode}]
}
repair_design -slew_margin 20 -cap_margin 20

# Size the tree buffers on the extracted wires
# Repair leaves the tree nets alone, and a leaf whose loads lie on two sides
# of a macro comes out longer than its placement foretold, so any buffer
# whose loads see more than 0.8 ns steps up here.
size_tree_buffers 0.8 0.8 3 {}
read_constraints

# Repair setup on the extracted wires
# Nets that leave a macro channel wind round the macro, longer than global
# routing foretold, and only this repair sees them. The extraction is read at
# sign-off's capacitance of each corner, and setup keeps a margin of 0.25 ns
# for the nets that this repair routes again.
repair_timing -setup -setup_margin 0.25 -skip_gate_cloning

# Pad hold on the extracted wires
# Scan inputs are budgeted from the mean register arrival, so a chain's first
# flop that the tree clocks late can miss hold at the fast corner by a few
# tens of picoseconds after routing.
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Route the changed nets
set route_options [expr {[info exists ::env(ROUTE_OPTIONS)] ? $::env(ROUTE_OPTIONS) : ""}]
set drc_report [file join $flow_dir eco.drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter 40 -verbose 1 {*}$route_options
set violations [count_violations $drc_report]
set antennas [check_antennas -report_file [file join $flow_dir eco.antenna.rpt]]
puts "eco: $violations violations and $antennas antenna violations left"
if {$violations > 0 || $antennas > 0} {
    save_stage eco_unclean
    error "eco: $violations violations and $antennas antenna violations left, see $drc_report"
}

# Save before extraction, which drops the router's patches
check_supplies
report_design_area
save_stage eco

# Time both modes on extracted wires
set spef [file join $flow_dir eco.spef]
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef $spef
read_extraction $spef
report_clock_skew
report_branches
report_macro_branches extracted
report_corners extracted
puts "eco: [count_electrical] pins over a slew, load or fanout limit after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
