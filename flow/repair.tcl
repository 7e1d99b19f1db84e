# Timing repair of cda
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] tree_nets.tcl]

# Load the clock tree
read_db [file join $flow_dir cts.odb]
read_constraints
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
tree_routing
estimate_parasitics -placement
report_corners tree

# Repair setup and hold at both corners
# Hold is padded to 0.1 ns, which the paths into the SRAMs need at sign-off.
repair_design
repair_timing -setup_margin 0.0 -hold_margin 0.1

# Legalize
# Tie cells keep a site free on each side. The wrappers tie every BIST pin of
# an SRAM to its own tie cell, and those cells crowd the pin edge: two abutted
# tie cells beside the corner turn's address pins left a Metal2 short that the
# router could not clear. The spare clusters' tie cells are fixed and abut
# their own gates, whose inputs they alone drive, so they get no padding.
set ties [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match sg13g2_tie* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] ? [$inst getName] : [continue]}
}]
set_placement_padding -instances [get_cells $ties] -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# Time both corners
estimate_parasitics -placement
report_clock_skew
report_branches
report_macro_branches repaired
report_corners repaired
report_check_types -max_fanout -max_slew -max_capacitance -violators

# Save
check_constraints
check_supplies
report_design_area
save_stage repair
