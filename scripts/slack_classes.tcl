# Setup slack by unit and path class
source [file join $::env(FLOW_SCRIPTS) setup.tcl]

# Load a layout and its extraction
# The port budgets count from the mean register arrival, so the wires and the
# built tree are in place before the constraints are read.
read_db $::env(DB)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set wires "extracted wires of $::env(SPEF)"
} else {
    estimate_parasitics -placement
    set wires "placement estimates"
}
set ::clock_tree_built 1
read_sdc [file join $::env(CONSTRAINTS_DIR) func.sdc]
set_propagated_clock [all_clocks]
set near [expr {[info exists ::env(NEAR)] ? $::env(NEAR) : 0.2}]
puts "slack classes: $::env(DB), clk period [get_property [get_clocks clk] period] ns, $wires"

# Name the unit of a pin
# Flat names keep the unit as the text before the first dot.
proc unit {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set name [get_full_name $pin]
    if {[regexp {^(u_[a-z_0-9]+)\.} $name -> unit]} {
        return $unit
    }
    return top
}

# Sort a path into its class
proc path_class {start end} {
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set start_unit [unit $start]
    set end_unit [unit $end]
    if {$start_unit eq "port" || $end_unit eq "port"} {
        return port
    }
    if {[regexp {u_capture\..*u_macro/} $start_name]} {
        return capture_read
    }
    if {[regexp {u_accumulator\..*u_macro/} $start_name]} {
        return accumulator_read
    }
    set end_master [get_full_name [get_property $end liberty_port]]
    if {[string match *slgcp*/GATE $end_master] || [string match *slgcp*/SCE $end_master]} {
        return "clock_gate_enable ($end_unit)"
    }
    if {[regexp {u_[a-z_0-9]+\..*u_macro/} $end_name]} {
        return "macro_input ($end_unit)"
    }
    if {$start_unit eq "u_decision" && $end_unit eq "u_reconstruct"} {
        return decision_to_reconstruct
    }
    if {$start_unit eq $end_unit} {
        return "inside $end_unit"
    }
    return "$start_unit to $end_unit"
}

# Collect the endpoints within reach of the gap
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $near]
set counts {}
set worst {}
set negative 0
foreach path $paths {
    set slack [get_property $path slack]
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    set class [path_class $start $end]
    dict incr counts $class
    if {$slack < 0} {
        incr negative
        dict incr negative_counts $class
    }
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack [get_full_name $start] [get_full_name $end] $path]
    }
}
puts [format "slack classes: %d endpoints below %.3f ns, %d below 0" [llength $paths] $near $negative]

# Print the classes, worst first
set order [lsort -real -index 1 [lmap class [dict keys $worst] { list $class [lindex [dict get $worst $class] 0] }]]
puts [format "%-36s %9s %9s %9s  %s" class endpoints negative worst "worst path"]
foreach item $order {
    set class [lindex $item 0]
    lassign [dict get $worst $class] slack start end
    set below [expr {[info exists negative_counts] && [dict exists $negative_counts $class] ? [dict get $negative_counts $class] : 0}]
    puts [format "%-36s %9d %9d %9.3f  %s -> %s" $class [dict get $counts $class] $below $slack $start $end]
}

# Print the worst path of each class in full
proc pin_or_port {name} {
    set port [get_ports -quiet $name]
    return [expr {[llength $port] ? $port : [get_pins $name]}]
}
foreach item $order {
    set class [lindex $item 0]
    lassign [dict get $worst $class] slack start end
    puts "\nclass $class"
    report_checks -path_delay max -from [pin_or_port $start] -to [pin_or_port $end] -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3
}
