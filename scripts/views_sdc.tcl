# Hand-off SDC of one mode
# Usage: tclsh scripts/views_sdc.tcl MODE_SDC ARRIVALS OUT_SDC
#
# The sign-off SDC is run here against stand-in commands that write each
# constraint back out in terms of the block's ports and clocks.
#
# Port budgets. The sign-off SDC counts each port budget d from the clock
# arrival at one register near the mean of the tree (at_mean_arrival, a
# -reference_pin), so that the budget is what the chip sees at the block's
# registers. OpenSTA adds that register's late arrival L_late to a -max input
# delay, and its early arrival L_early to a -min one. For an output, the
# register's arrival sets the capture edge: early for -max, late for -min.
# Against the clock port the same checks are therefore
#     input  -max: d + L_late       input  -min: d + L_early
#     output -max: d - L_early      output -min: d - L_late
# with L measured by flow/views.tcl on the routed block at one corner, in
# the same mode, with the sign-off drivers, loads and derates. L moves from
# 1.2 ns at the fast corner to 3.5 ns at the slow one, so no single set of
# port delays holds the budgets at every corner: each corner gets an SDC of
# its own, to be read beside that corner's Liberty model. The clock pessimism
# that sign-off removes on the tree shared by the reference register and the
# port's register is not carried, so output delays are up to that credit
# (under 0.1 ns) tighter than sign-off.
#
# Crossings. The sign-off SDC bounds the ring_clk and clk crossings on named
# registers. The block has two clocks and every path between them is one of
# those crossings, so each bound is written from the other clock instead.

lassign $argv mode_sdc arrivals out_sdc
set mode [file rootname [file tail $mode_sdc]]

# Read the reference arrivals, constant outputs and unclocked inputs
set reference {}
set constant {}
set unclocked {}
set handle [open $arrivals]
foreach line [split [string trim [read $handle]] "\n"] {
    if {[lindex $line 0] ne $mode} continue
    switch -- [lindex $line 1] {
        arrival { dict set reference [lindex $line 2] [lrange $line 3 5] }
        constant { dict lappend constant [lindex $line 3] [lindex $line 2] }
        unclocked { dict lappend unclocked [lindex $line 3] [lindex $line 2] }
    }
}
close $handle
if {[lsort [dict keys $reference]] ne {clk ring_clk}} {
    error "views sdc: $arrivals gives no arrivals of clk and ring_clk in $mode mode"
}

set lines {}
set objects {}
set clocks {}

proc emit {args} {
    set text [lmap word $args { render $word }]
    if {[join $text] ni $::lines} {
        lappend ::lines [join $text]
    }
}

proc object {kind text} {
    set handle "@[dict size $::objects]"
    dict set ::objects $handle [list $kind $text]
    return $handle
}

proc render {word} {
    if {[dict exists $::objects $word]} {
        lassign [dict get $::objects $word] kind text
        if {$kind eq "cells"} {
            error "views sdc: $text names cells inside the block"
        }
        return $text
    }
    if {[string match *\[* $word] || [string match "* *" $word]} {
        return "{$word}"
    }
    return $word
}

# Stand-in object queries
proc get_ports {patterns} { object ports "\[get_ports [list $patterns]\]" }
proc get_clocks {patterns} { object clocks "\[get_clocks [list $patterns]\]" }
proc all_inputs {} { object ports {[all_inputs]} }
proc all_outputs {} { object ports {[all_outputs]} }
proc get_cells {args} { object cells "\[get_cells $args\]" }
proc get_pins {args} { object cells "\[get_pins $args\]" }
proc source {path} {}
proc at_mean_arrival {clock} { list -clock $clock -reference_pin @mean }

# Constraints written back unchanged
proc create_clock {args} {
    set index [lsearch $args -name]
    lappend ::clocks [lindex $args [expr {$index + 1}]]
    emit create_clock {*}$args
}
foreach command {set_clock_uncertainty set_case_analysis set_timing_derate set_driving_cell set_load} {
    proc $command {args} "emit $command {*}\$args"
}

# Port delays against the clock port
proc port_delay {command args} {
    set clock ""
    set reference ""
    set side ""
    set rest {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -- $word {
            -clock { set clock [lindex $args [incr index]] }
            -reference_pin { set reference [lindex $args [incr index]] }
            -max - -min { set side $word }
            default { lappend rest $word }
        }
    }
    lassign $rest delay ports
    if {$reference eq ""} {
        emit $command -clock $clock {*}$side $delay $ports
        return
    }
    if {$side eq ""} {
        error "views sdc: $command on [render $ports] gives neither -max nor -min"
    }
    lassign [dict get $::reference $clock] early late
    switch -- $command$side {
        set_input_delay-max { set shift $late }
        set_input_delay-min { set shift $early }
        set_output_delay-max { set shift [expr {-$early}] }
        set_output_delay-min { set shift [expr {-$late}] }
    }
    emit $command -clock $clock $side [format %.4f [expr {$delay + $shift}]] $ports
}
proc set_input_delay {args} { port_delay set_input_delay {*}$args }
proc set_output_delay {args} { port_delay set_output_delay {*}$args }

# Exceptions, with internal launch points taken back to their clock
proc exception {command args} {
    set from [lsearch $args -from]
    set to [lsearch $args -to]
    if {$from >= 0 && [lindex [dict get $::objects [lindex $args $from+1]] 0] eq "cells"} {
        if {$to < 0} {
            error "views sdc: $command -from cells without -to a clock"
        }
        lassign [dict get $::objects [lindex $args $to+1]] kind text
        regexp {get_clocks (\S+)\]} $text -> capture
        set launch [lsearch -all -inline -not -exact $::clocks $capture]
        if {$kind ne "clocks" || [llength $launch] != 1} {
            error "views sdc: no single launch clock for $command to $text"
        }
        lset args $from+1 [get_clocks $launch]
    }
    emit $command {*}$args
}
proc set_max_delay {args} { exception set_max_delay {*}$args }
proc set_false_path {args} { exception set_false_path {*}$args }

# Run the sign-off SDC against the stand-ins
namespace eval constraints {}
set handle [open $mode_sdc]
set text [read $handle]
close $handle
eval $text

# Outputs held constant by the mode
# A timing model shows them as outputs without arcs, so they are given the
# value that the block holds them at, rather than left without a budget.
dict for {value ports} $constant {
    emit set_case_analysis $value [get_ports $ports]
}

# Asynchronous inputs
# The sign-off SDC bounds their path to the registers they reach with
# set_max_delay alone. A timing model turns that path into a check against
# the registers' clock, which needs an arrival, so each gets an input delay
# of zero on that clock. The bound above still applies to it.
dict for {clock ports} $unclocked {
    emit set_input_delay -clock $clock 0.0 [get_ports $ports]
}

# Write the hand-off SDC
set handle [open $out_sdc w]
puts $handle "# Constraints of cda in $mode mode at one corner, against its ports and clocks"
puts $handle "# Generated by scripts/views_sdc.tcl from $mode_sdc and [file tail $arrivals]"
dict for {clock values} $reference {
    lassign $values early late pin
    puts $handle "# Clock arrival of the $clock budgets at the registers: [format %.4f $early] ns early, [format %.4f $late] ns late"
}
foreach line $lines {
    puts $handle $line
}
close $handle
puts "views sdc: wrote $out_sdc, [llength $lines] constraints"
