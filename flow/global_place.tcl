# Global placement of cda
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]

# Load the floorplan
read_db [file join $flow_dir floorplan.odb]
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5

# Swap in scan flops
# The constraints are read after the swap, because the swap makes the flops
# anew and exceptions on the old ones would be dropped.
source [file join [file dirname [info script]] scan_swap.tcl]
read_sdc [file join $::env(CONSTRAINTS_DIR) func.sdc]

# Place once for the chain order
# Timing-driven placement is left off here, because the unstitched scan pins
# would steer it. The final pass below is timing-driven.
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Stitch the chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Place again with the chains and timing
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 -timing_driven -incremental

# Check and save
check_constraints
check_macros
check_supplies
report_design_area
save_stage global_place
