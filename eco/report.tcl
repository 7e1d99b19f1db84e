# Timing of the ECO layout
# LABEL names the layout (start or final) and DB its database; its slow and
# fast extractions lie beside it in the run folder.
source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] trees.tcl]
source [file join [file dirname [info script]] measure.tcl]

set label $::env(LABEL)
read_db $::env(DB)
read_constraints
read_signoff_rc [file join $flow_dir $label]
set block [ord::get_db_block]

# Both modes at both corners
report_corners $label
with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts $text
puts "$label: [regexp -all {\(VIOLATED\)} $text] pins over a slew, load or fanout limit"

# Record the scan_en tree
measure_test_enables $label [file join $flow_dir $label.scan_en.rpt]

# Setup and hold at the gates' test pins, by class
# The branch gates sit in the top; the others are grouped by unit.
set classes [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_master} {
        continue
    }
    set name [$inst getName]
    set class [expr {[regexp {^u_[a-z]+_gate\.u_cell$} $name] ? "branch" : [lindex [split $name .] 0]}]
    dict lappend classes $class [get_pins $name/$gate_test_pin]
}
set handle [open [file join $flow_dir $label.gate_pins.rpt] w]
puts $handle [format "%-16s %5s %10s %10s %10s %10s" class gates setup_slow setup_fast hold_slow hold_fast]
foreach class [lsort [dict keys $classes]] {
    set pins [dict get $classes $class]
    set row [list $class [llength $pins]]
    foreach {side scene} {max shift_slow max shift_fast min shift_slow min shift_fast} {
        with_output_to_variable text {
            report_checks -to $pins -path_delay $side -scenes $scene -group_path_count 1 -format end
        }
        set worst "untimed"
        foreach line [split $text "\n"] {
            if {[regexp {\s(-?[0-9]+\.[0-9]+)\s+\((MET|VIOLATED)\)} $line -> slack]} {
                if {$worst eq "untimed" || $slack < $worst} {
                    set worst $slack
                }
            }
        }
        lappend row $worst
    }
    puts $handle [format "%-16s %5d %10s %10s %10s %10s" {*}$row]
}
close $handle
set handle [open [file join $flow_dir $label.gate_pins.rpt]]
puts [read $handle]
close $handle
