# Worst paths by class at placement
source [file join [file dirname [info script]] setup.tcl]

# Load the placed design
read_db [file join $flow_dir detail_place.odb]
read_sdc [file join $::env(CONSTRAINTS_DIR) func.sdc]
estimate_parasitics -placement

# Report the worst path of each class
# Each class is bounded at its registers, so that reset recovery paths into
# the same cells stay in the reset class.
set classes {
    capture_read     {-from [get_pins -hierarchical u_capture.*u_macro/A_DOUT*]}
    accumulator_read {-from [get_pins -hierarchical {u_accumulator.*u_macro/A_DOUT* u_accumulator.*u_macro/B_DOUT*}]}
    rotator          {-from [get_cells -hierarchical u_rotator.*] -to [get_cells -hierarchical u_rotator.*]}
    squarers         {-through [get_pins -hierarchical {u_accumulator.*square*/Q}]}
    lane_fanout      {-to [get_cells -hierarchical {u_search.acc_i* u_search.acc_q*}]}
    reset            {-from [get_cells -hierarchical {u_core_reset.* u_ring_reset.*}]}
}
foreach {name selection} $classes {
    puts "class: $name"
    eval report_checks -path_delay max -group_path_count 1 -digits 3 $selection
}

# Report the worst hold path
puts "hold"
report_checks -path_delay min -group_path_count 1 -digits 3

# Report the capture read in full
puts "capture read in full"
report_checks -path_delay max -digits 3 -format full_clock_expanded -fields {slew cap fanout} \
    -from [get_pins -hierarchical u_capture.*u_macro/A_DOUT*]
