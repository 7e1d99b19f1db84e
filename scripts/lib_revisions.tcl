# Slack on both cell library revisions

set revision $::env(REVISION)
set corner $::env(CORNER)
set mode $::env(MODE)
set derate [expr {[info exists ::env(DERATE)] ? $::env(DERATE) : 0.05}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
set label "lib revisions: $revision $corner $mode"
set started [clock seconds]

proc fail {text} {
    puts "FAIL: $::label: $text"
    exit 1
}

# Pick the libraries of the revision and corner
# Sign-off reads the flow platform's copy of the cells (0.1.3), while repair
# and the hand-off models read the kit's own (0.1.4). The memories' fast view
# stands at -55 C only, beside the cells' -40 C.
set platform_lib [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lib]
set kit_lib [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_stdcell lib]
set cell_dirs [dict create 0.1.3 $platform_lib 0.1.4 $kit_lib]
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C 1.12}
    fast {fast_1p32V_m40C fast_1p32V_m55C 0.88}
}
if {![dict exists $cell_dirs $revision]} {
    fail "REVISION is '$revision', not 0.1.3 or 0.1.4"
}
if {![dict exists $corners $corner]} {
    fail "CORNER is '$corner', not slow or fast"
}
if {$mode ni {func shift}} {
    fail "MODE is '$mode', not func or shift"
}
lassign [dict get $corners $corner] cell_corner memory_corner cap_scale
set cell_lib [file join [dict get $cell_dirs $revision] sg13g2_stdcell_$cell_corner.lib]

# Confirm the revision that the file states
set handle [open $cell_lib]
set header [read $handle 4000]
close $handle
if {![regexp {revision\s*:\s*"\$Revision:\s*([0-9.]+)\s*\$"} $header -> stated]} {
    fail "$cell_lib states no revision"
}
if {$stated ne $revision} {
    fail "$cell_lib is revision $stated, not $revision"
}

# Confirm the extraction's corner factor
set handle [open $::env(SPEF)]
set header [read $handle 2000]
close $handle
if {![regexp -line {^\*C_UNIT ([0-9.]+) PF$} $header -> spef_scale]} {
    fail "$::env(SPEF) has no capacitance unit"
}
if {$spef_scale != $cap_scale} {
    fail "$::env(SPEF) is scaled by $spef_scale, not by the $corner corner's $cap_scale"
}

# Read the layout and the cells
puts "$label: reading $::env(DB)"
read_db $::env(DB)
set block [ord::get_db_block]
puts "$label: cells from $cell_lib (revision $stated)"
read_liberty $cell_lib

# Read each memory's view
# Both revisions take the memories' views as sign-off does, the platform's
# where it has the macro and the kit's otherwise, so that only the cells
# differ between the runs. The platform has no two-port 512x32 view.
set kit_memories {}
set handle [open [file join $::env(TECH_DIR) memories.$memory_corner.list]]
foreach path [split [string trim [read $handle]] "\n"] {
    dict set kit_memories [string map [list _$memory_corner.lib ""] [file tail $path]] $path
}
close $handle
set masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict incr masters [[$inst getMaster] getName]
    }
}
if {[dict size $masters] == 0} {
    fail "no macro in $::env(DB)"
}
dict for {master count} $masters {
    set view [file join $platform_lib ${master}_$memory_corner.lib]
    set source platform
    if {![file exists $view]} {
        if {![dict exists $kit_memories $master]} {
            fail "no $memory_corner view of $master"
        }
        set view [dict get $kit_memories $master]
        set source kit
    }
    puts "$label: $master ($count) from the $source view $view"
    read_liberty $view
}

# Read the extraction, then the mode's constraints behind the built tree
# The constraints count the port budgets from the clock arrivals that the
# parasitics give, and a load set after the parasitics is timed wrongly
# until they are read again, so the extraction is read before and after.
set clock_net [[$block findBTerm clk] getNet]
if {[llength [$clock_net getITerms]] >= 100} {
    fail "clk drives [llength [$clock_net getITerms]] pins directly, so the layout has no clock tree"
}
puts "$label: parasitics from $::env(SPEF) (capacitance x$spef_scale)"
read_spef $::env(SPEF)
set ::clock_tree_built 1
set sdc [file join $::env(CONSTRAINTS_DIR) $mode.sdc]
puts "$label: constraints from $sdc"
read_sdc $sdc
set_propagated_clock [all_clocks]

# Derate cells and nets, early and late
# The mode's constraints set the same 5%. It is set again here so that a run
# can be given a larger derate.
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]
puts [format "%s: derate early %.3f, late %.3f" $label [expr {1.0 - $derate}] [expr {1.0 + $derate}]]
read_spef $::env(SPEF)

# Name the registers that the port budgets count from
# The constraints pick the register nearest the mean clock arrival, and each
# revision's delays can pick another, which moves every port's slack by its
# clock path. The constraints as read are written out to find them.
set sdc_channel [file tempfile sdc_copy lib_revisions.sdc]
close $sdc_channel
write_sdc $sdc_copy
set handle [open $sdc_copy]
set written [read $handle]
close $handle
file delete $sdc_copy
set references {}
foreach {match pin} [regexp -all -inline {\-reference_pin \[get_pins (\{[^\}]+\}|[^\]\s]+)\]} $written] {
    dict incr references [string trim $pin "{}"]
}
if {[dict size $references] == 0} {
    fail "the constraints name no reference register"
}
dict for {pin count} $references {
    puts "$label: $count port delays count from $pin"
}

# Find the worst path of one side among path ends
proc worst_end {ends} {
    set worst ""
    foreach end $ends {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    return $worst
}

# Report setup and hold over the whole block
# Late checks take in recovery and clock gating setup, and early ones
# removal and clock gating hold.
set row [list $revision $corner $mode]
foreach {side name} {max setup min hold} {
    set end [worst_end [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]]
    if {$end eq ""} {
        fail "no $name path"
    }
    set wns [get_property $end slack]
    with_output_to_variable text {
        report_tns -$side -digits 3
    }
    if {![regexp {tns \S+ (-?[0-9.]+)} $text -> tns]} {
        fail "unread total negative slack: [string trim $text]"
    }
    puts [format "%s: %s wns %.4f tns %.3f endpoint %s from %s" $label $name $wns $tns \
        [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
    lappend row [format %.3f $wns] [format %.3f $tns]
}

# Report the worst slack of each port group
# Functional mode holds the scan inputs by case analysis and sets no delay
# on scan_out, so it times no scan port.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach group {smp res ring scan} {
    foreach direction {input output} {
        set ports {}
        foreach port [get_ports -quiet ${group}_*] {
            if {[get_property $port direction] eq $direction && [get_full_name $port] ni $clock_ports} {
                lappend ports $port
            }
        }
        if {[llength $ports] == 0} {
            continue
        }
        set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
        set figures {}
        foreach {side name} {max setup min hold} {
            set end [worst_end [find_timing_paths $from_to $ports -path_delay $side -group_path_count 1]]
            if {$end eq ""} {
                lappend figures -
            } else {
                lappend figures [format %.3f [get_property $end slack]]
            }
        }
        if {$mode eq "func" && $group eq "scan"} {
            if {$figures ne {- -}} {
                fail "functional mode times the scan ${direction}s ($figures)"
            }
            puts "$label: port ${group}_* ${direction}s untimed in $mode mode"
        } elseif {"-" in $figures} {
            fail "no [expr {[lindex $figures 0] eq "-" ? "setup" : "hold"}] path at the ${group}_* ${direction}s"
        } else {
            puts "$label: port ${group}_* ${direction}s setup [lindex $figures 0] hold [lindex $figures 1]"
        }
        lappend row ${group}_$direction [join $figures /]
    }
}

puts "lib revisions row: $row"
puts "$label: finished in [expr {[clock seconds] - $started}] s"
