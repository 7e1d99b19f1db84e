# Technology and both corners
set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set tech_dir $::env(TECH_DIR)
set flow_dir $::env(FLOW_DIR)
set constraints_dir $::env(CONSTRAINTS_DIR)
set_thread_count 8

# Read a file list
proc read_list {path} {
    set handle [open $path]
    set items [split [string trim [read $handle]] "\n"]
    close $handle
    return $items
}

# Read LEF
read_lef [file join $kit sg13g2_stdcell lef sg13g2_tech.lef]
read_lef [file join $kit sg13g2_stdcell lef sg13g2_stdcell.lef]
foreach lef [read_list [file join $tech_dir memories.lef.list]] {
    read_lef $lef
}

# Read the slow and fast corners, macros included
# The kit gives the memories' fast view at -55 C only, beside the cells' -40 C.
set slow_libs [concat [list [file join $kit sg13g2_stdcell lib sg13g2_stdcell_slow_1p08V_125C.lib]] \
    [read_list [file join $tech_dir memories.slow_1p08V_125C.list]]]
set fast_libs [concat [list [file join $kit sg13g2_stdcell lib sg13g2_stdcell_fast_1p32V_m40C.lib]] \
    [read_list [file join $tech_dir memories.fast_1p32V_m55C.list]]]
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}

# Leave these to the RTL and the scan step
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_dlh* sg13g2_dll*}

# Set wire parasitics
if {[info exists ::env(FLOW_HOME)]} {
    set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
} else {
    set platform /opt/orfs/flow/platforms/ihp-sg13g2
}
source [file join $platform setRC.tcl]

# Wire capacitance of each corner
# Sign-off extracts the slow corner at 1.12 and the fast corner at 0.88 times
# the nominal capacitance. Estimates and extractions here take the same
# factors, so that repair sees the loads that sign-off times. On nominal
# loads repair left one-drive gates and its own one-drive buffers on wires
# of 100 fF and more that sign-off then read up to 0.2 ns slower.
set ::corner_cap_scale {slow 1.12 fast 0.88 shift_slow 1.12 shift_fast 0.88}
proc set_corner_rc {} {
    set handle [open [file join $::platform setRC.tcl]]
    set lines [split [read $handle] "\n"]
    close $handle
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        set scale [dict get $::corner_cap_scale $scene]
        foreach line $lines {
            if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer res cap]} {
                set_layer_rc -corner $scene -layer $layer -resistance $res -capacitance [expr {$cap * $scale}]
            } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind res cap]} {
                set_wire_rc -corner $scene -$kind -resistance $res -capacitance [expr {$cap * $scale}]
            }
        }
    }
}

# Read an extraction at each corner's capacitance
# The SPEF's capacitance unit takes the factor, as in the hand-off views.
proc read_extraction {spef} {
    set written {}
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        set scale [dict get $::corner_cap_scale $scene]
        set scaled [file rootname $spef].cap$scale.spef
        if {$scale ni $written} {
            exec sed "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $spef > $scaled
            if {[catch {exec grep -q "^\\*C_UNIT $scale PF\$" $scaled}]} {
                error "corners: $scaled is not scaled"
            }
            lappend written $scale
        }
        read_spef -corner $scene $scaled
    }
}

source [file join [file dirname [info script]] macro_clocks.tcl]

# Read both modes behind the built tree
# Port budgets count from the mean register arrival, so the SDC is read again
# whenever the tree changes. Functional mode keeps the slow and fast scenes,
# and shift mode gets its own pair, so that repair sees the reset removal and
# chain paths that only shift times.
proc read_constraints {} {
    set ::clock_tree_built 1
    set_mode func
    read_sdc [file join $::constraints_dir func.sdc]
    set_propagated_clock [all_clocks]
    set_mode shift
    read_sdc [file join $::constraints_dir shift.sdc]
    if {"shift_slow" ni [lmap scene [sta::scenes] { $scene name }]} {
        define_scene shift_slow -mode shift -liberty $::slow_libs
        define_scene shift_fast -mode shift -liberty $::fast_libs
    }
    set_propagated_clock [all_clocks]
    set_mode func
    set_corner_rc
}

# Print setup and hold slack of each mode at each corner
proc report_corners {label} {
    set scenes [lmap scene [sta::scenes] { $scene name }]
    foreach {mode corner scene} {func slow slow func fast fast shift slow shift_slow shift fast shift_fast} {
        if {$scene ni $scenes} {
            continue
        }
        set_mode $mode
        foreach side {max min} {
            set name [expr {$side eq "max" ? "setup" : "hold"}]
            with_output_to_variable text {
                report_checks -path_delay $side -scenes $scene -group_path_count 1 -format end
            }
            set worst ""
            foreach line [split $text "\n"] {
                if {[regexp {\s(-?[0-9]+\.[0-9]+)\s+\((MET|VIOLATED)\)} $line -> slack]} {
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                }
            }
            puts "$label: $mode $corner $name worst slack $worst"
        }
        report_tns
        report_tns -min
    }
    set_mode func
}

# Print the clk arrival of each gated branch and of the free registers
# Each branch is traced through the tree's buffers and inverters from its
# clock gate, and its sinks are timed at the slow corner.
proc report_branches {} {
    set block [ord::get_db_block]
    set arrivals {}
    set queue [list [list [[$block findBTerm clk] getNet] free]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net branch
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_slgcp_* $master]} {
                lappend queue [list [[$inst findITerm GCLK] getNet] [$inst getName]]
            } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] $branch]
                    }
                }
            } else {
                set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
                dict lappend arrivals $branch [get_property $pin arrival_max_rise]
            }
        }
    }
    dict for {branch times} $arrivals {
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "branch %-24s %6d sinks, arrival %.3f to %.3f ns, mean %.3f ns" $branch [llength $times] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
    }
}

# Count the markers of a router report
# The router writes the report, empty when clean, so a missing one is an error.
proc count_violations {path} {
    if {![file exists $path]} {
        error "route: $path was not written"
    }
    set handle [open $path]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}
