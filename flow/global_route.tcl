# Global routing of cda
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] tree_nets.tcl]

# Load the repaired placement
read_db [file join $flow_dir repair.odb]
read_constraints

# Route on Metal1 to Metal5
# TopMetal1 carries the grid and TopMetal2 belongs to the chip. The rails and
# pin access take most of Metal1 and half of Metal2, so global routing keeps
# those tracks free for the detailed route.
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
tree_routing
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# Route without overflow
# Without -allow_congestion the router stops on any overflow left, so the
# detailed route never starts on a congested die.
set congestion_report [file join $flow_dir global_route.congestion.rpt]
global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose
estimate_parasitics -global_routing
report_corners routed

# Repair on the global routes
# Detailed routes around the macros came out well over their global routes.
# A slew of 1.8 ns here reached 2.9 ns once extracted, and a load of 0.22 pF
# reached 0.35 pF at sign-off, so both keep a margin of 40%.
global_route -start_incremental
repair_design -slew_margin 40 -cap_margin 40
repair_timing -setup_margin 0.0 -hold_margin 0.1
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

# Protect gates from long wires
# Diodes are placed on the global routes, before the rows are filled.
repair_antennas sg13g2_antennanp -ratio_margin 10
check_antennas

# Fill the rows
# Decap cells break M1.b, so the rows get plain fill cells alone. Placed
# before detailed routing, they route clean.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Time both corners
estimate_parasitics -global_routing
report_clock_skew
report_macro_branches global_route
report_corners global_route
report_check_types -max_fanout -max_slew -max_capacitance -violators

# Save
check_constraints
check_supplies
report_design_area
save_stage global_route
