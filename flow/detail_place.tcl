# Detailed placement of cda
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] tree_nets.tcl]

# Load the placement with its built trees
read_db [file join $flow_dir trees.odb]
read_sdc [file join $::env(CONSTRAINTS_DIR) func.sdc]
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
tree_routing

# Buffer long and heavy nets
# The reset and test enable trees are built already and marked, so repair
# leaves their nets alone.
estimate_parasitics -placement
repair_design

# Size the capture mux for its wires
source [file join [file dirname [info script]] capture_mux.tcl]
drive_capture_mux 150 sg13g2_buf_4

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Time at the slow corner
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [file join $flow_dir detail_place.timing.rpt]

# Check and save
check_constraints
check_macros
check_supplies
report_design_area
save_stage detail_place
