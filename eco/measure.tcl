# Test enable figures

# Read each corner's extraction
# The copies are scaled as the sign-off scales its slow and fast RC. Each
# scene takes its own, shift mode's included, since a file read for the slow
# corner alone leaves the shift scenes without wires.
proc read_signoff_rc {prefix} {
    foreach {corner scene} {slow slow slow shift_slow fast fast fast shift_fast} {
        set spef ${prefix}_$corner.spef
        if {![file exists $spef]} {
            error "measure: no extraction $spef"
        }
        read_spef -corner $scene $spef
    }
    puts "measure: read ${prefix}_slow.spef and ${prefix}_fast.spef for both modes"
}

# Worst slew over the pins of a net
proc net_worst_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set pin [get_pins [pin_name $iterm]]
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# Write the scan_en tree's figures
# Slews and loads are the worst over both corners; arrivals are those of
# shift mode, where scan_en is an input on the shift clock, latest at the slow
# corner and earliest at the fast one, from the port's own time of 0 (min) or
# 18 ns (max) after the mean clock arrival.
proc measure_test_enables {label path} {
    set tree [walk_tree scan_en]
    set worst_slew 0.0
    set worst_slew_pin ""
    set worst_cap 0.0
    set worst_cap_net ""
    set worst_fanout 0
    set arrivals [dict create flop {} gate {}]
    set untimed [dict create flop {} gate {}]
    foreach name [dict keys $tree] {
        set net [dict get $tree $name net]
        set cap [get_property [get_nets $name] capacitance]
        if {$cap > $worst_cap} {
            set worst_cap $cap
            set worst_cap_net $name
        }
        set fanout [llength [dict get $tree $name loads]]
        if {$fanout > $worst_fanout} {
            set worst_fanout $fanout
        }
        foreach iterm [dict get $tree $name loads] {
            set pin [get_pins [pin_name $iterm]]
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $worst_slew} {
                set worst_slew $slew
                set worst_slew_pin [pin_name $iterm]
            }
            if {[[$iterm getMTerm] getName] ne "SCE"} {
                continue
            }
            set class [expr {[is_gate_test_pin $iterm] ? "gate" : "flop"}]
            set early [get_property $pin arrival_min]
            set late [get_property $pin arrival_max]
            if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
                dict lappend untimed $class [pin_name $iterm]
                continue
            }
            dict lappend arrivals $class [list $early $late]
        }
    }
    set handle [open $path w]
    puts $handle "# scan_en tree, $label"
    puts $handle [format "nets %d" [dict size $tree]]
    puts $handle [format "worst_fanout %d" $worst_fanout]
    puts $handle [format "worst_slew_ns %.3f %s" $worst_slew $worst_slew_pin]
    puts $handle [format "worst_cap_pf %.4f %s" $worst_cap $worst_cap_net]
    foreach class {flop gate} {
        set pins [dict get $arrivals $class]
        puts $handle [format "%s_test_pins_untimed %d" $class [llength [dict get $untimed $class]]]
        if {![llength $pins]} {
            puts $handle "${class}_test_pins 0"
            continue
        }
        set early [lsort -real [lmap pair $pins { lindex $pair 0 }]]
        set late [lsort -real [lmap pair $pins { lindex $pair 1 }]]
        puts $handle [format "%s_test_pins %d" $class [llength $pins]]
        puts $handle [format "%s_arrival_early_ns %.3f" $class [lindex $early 0]]
        puts $handle [format "%s_arrival_late_ns %.3f" $class [lindex $late end]]
    }
    close $handle
    set handle [open $path]
    puts [read $handle]
    close $handle
}
