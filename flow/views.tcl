# Hand-off views of cda, one corner a session
# VIEW_CORNER is slow, typ or fast. With several corners loaded, a timing
# model takes one corner's clock-to-output into another's view, so each
# corner's Liberty models are written in a session of their own, on that
# corner's extraction. The models come from VIEW_SDC and VIEW_SHIFT_SDC, the
# mode SDCs without their set_driving_cell lines: a driving cell would be
# counted into every arc, and the chip gives the real drivers.
set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set tech_dir $::env(TECH_DIR)
set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set work_dir [file join $views_dir work]
set corner $::env(VIEW_CORNER)
set_thread_count 4

# Kit corner names: the memories' fast view is at -55 C, the cells' at -40 C
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
    error "views: VIEW_CORNER is '$corner', not slow, typ or fast"
}
lassign [dict get $corners $corner] cell_corner memory_corner

proc read_list {path} {
    set handle [open $path]
    set items [split [string trim [read $handle]] "\n"]
    close $handle
    return $items
}

# Read LEF and the one corner's Liberty
read_lef [file join $kit sg13g2_stdcell lef sg13g2_tech.lef]
read_lef [file join $kit sg13g2_stdcell lef sg13g2_stdcell.lef]
foreach lef [read_list [file join $tech_dir memories.lef.list]] {
    read_lef $lef
}
read_liberty [file join $kit sg13g2_stdcell lib sg13g2_stdcell_$cell_corner.lib]
foreach lib [read_list [file join $tech_dir memories.$memory_corner.list]] {
    read_liberty $lib
}

# Read the final layout and this corner's extraction
read_db [file join $flow_dir final.odb]
read_spef [file join $views_dir cda_$cell_corner.spef]
set ::clock_tree_built 1

# Measure the reference arrivals of the sign-off constraints
# Each mode's SDC counts its port budgets from the clock arrival at one
# register near the mean of the tree. The early and late arrival of that
# register at this corner is written down, so that the hand-off SDC can
# state the same budgets against the clock ports. So are the outputs that
# the mode holds constant and the asynchronous inputs, which a timing model
# shows as an output without arcs and a check without a launch clock.
set arrivals [file join $work_dir arrivals_$corner.txt]
set handle [open $arrivals w]
foreach mode {func shift} {
    set_mode $mode
    read_sdc [file join $::env(CONSTRAINTS_DIR) $mode.sdc]
    foreach clock {clk ring_clk} {
        set pin [lindex [at_mean_arrival $clock] 3]
        with_output_to_variable text {report_arrival -digits 6 $pin}
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            close $handle
            error "views: no rising arrival of $clock at [get_full_name $pin] in $mode mode"
        }
        puts $handle [list $mode arrival $clock $early $late [get_full_name $pin]]
        puts "views: $mode $clock reference [get_full_name $pin] early $early late $late"
    }

    # List the outputs that the mode holds constant
    foreach port [all_outputs] {
        set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
        if {$value in {0 1}} {
            puts $handle [list $mode constant [get_full_name $port] $value]
        }
    }

    # List the inputs that reach registers without a clock of their own
    foreach port [all_inputs] {
        if {[llength [get_clocks -quiet [get_full_name $port]]]} continue
        set ends [find_timing_paths -from $port -path_delay max -group_path_count 1]
        if {![llength $ends]} continue
        set end [lindex $ends 0]
        if {![catch {get_property $end startpoint_clock} clock] && $clock ne ""} continue
        set target [$end target_clk]
        if {$target in {NULL ""}} continue
        puts $handle [list $mode unclocked [get_full_name $port] [get_name $target]]
        puts "views: $mode [get_full_name $port] reaches [get_name $target] registers unclocked"
    }
}
close $handle

# Write the functional and the shift model of this corner
set_mode model_func
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set lib [file join $views_dir cda_$cell_corner.lib]
write_timing_model -library_name cda_$cell_corner -cell_name cda $lib
report_checks -path_delay min_max -format end -group_path_count 3
puts "views: wrote $lib"

set_mode model_shift
read_sdc $::env(VIEW_SHIFT_SDC)
set_propagated_clock [all_clocks]
set lib [file join $views_dir cda_shift_$cell_corner.lib]
write_timing_model -library_name cda_shift_$cell_corner -cell_name cda $lib
report_checks -path_delay min_max -format end -group_path_count 3
puts "views: wrote $lib"

# Write the abstract and the netlist with supplies, once
# The abstract is written here as the tool gives it and finished by
# scripts/views_lef.py. The fill cells hold no devices and stay out of the
# netlist, as they do in final.v.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $work_dir cda_abstract.lef]
    write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
        [file join $views_dir cda_pg.v]
    puts "views: wrote [file join $work_dir cda_abstract.lef] and [file join $views_dir cda_pg.v]"
}
