# Worst paths by class at placement
source [file join [file dirname [info script]] setup.tcl]

# Load the placed design
read_db [file join $flow_dir detail_place.odb]
read_sdc [file join $::env(CONSTRAINTS_DIR) func.sdc]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement

# Report the worst path of each class
set classes {
    capture_read    {-from [get_pins -hierarchical u_capture.*u_macro/A_DOUT*]}
    accumulator_read {-from [get_pins -hierarchical {u_accumulator.*u_macro/A_DOUT* u_accumulator.*u_macro/B_DOUT*}]}
    rotator         {-to [get_cells -hierarchical u_rotator.*]}
    squarers        {-to [get_cells -hierarchical u_accumulator.*]}
    lane_fanout     {-to [get_cells -hierarchical u_search.*]}
    reset           {-from [get_cells -hierarchical {u_core_reset.* u_ring_reset.*}]}
}
foreach {name selection} $classes {
    puts "class: $name"
    eval report_checks -path_delay max -group_path_count 1 -digits 3 $selection
}
