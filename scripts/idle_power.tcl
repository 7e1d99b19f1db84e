# Idle and full-load power

set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set limit_pct 15.0
set_thread_count 4

proc fail {text} {
    puts "FAIL: $text"
    exit 1
}

proc read_list {path} {
    set handle [open $path]
    set items [split [string trim [read $handle]] "\n"]
    close $handle
    return $items
}

# Read the design and the typical corner
puts "idle power: reading $::env(DB)"
read_db $::env(DB)
read_liberty [file join $kit sg13g2_stdcell lib sg13g2_stdcell_typ_1p20V_25C.lib]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [[$inst getMaster] getName] 1
    }
}
foreach lib [read_list [file join $::env(TECH_DIR) memories.typ_1p20V_25C.list]] {
    if {[dict exists $macros [regsub {_typ_1p20V_25C\.lib$} [file tail $lib] ""]]} {
        read_liberty $lib
    }
}
read_sdc [file join $::env(CONSTRAINTS_DIR) func.sdc]

# Set parasitics and clocks
# A database without signal wires is only placed: its wires are estimated and
# its clocks are ideal, so both powers are estimates.
set platform [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms ihp-sg13g2]
source [file join $platform setRC.tcl]
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    puts "idle power: routed database, extracting parasitics"
    extract_parasitics -ext_model_file [file join $platform IHP_rcx_patterns.rules]
    write_spef $::env(SPEF)
    read_spef $::env(SPEF)
    set_propagated_clock [all_clocks]
    set basis "extracted parasitics, propagated clocks"
} else {
    puts "idle power: placed database, wires estimated from placement and clocks ideal"
    estimate_parasitics -placement
    set basis "ESTIMATE from placement parasitics and ideal clocks"
}

# Map net names as the simulator writes them to the database's nets
set pins_of {}
set pin_count 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne "NULL" && $pin ne ""} {
            lappend pins $pin
        }
    }
    foreach bterm [$net getBTerms] {
        set pin [sta::find_pin [$bterm getName]]
        if {$pin ne "NULL" && $pin ne ""} {
            lappend pins $pin
        }
    }
    incr pin_count [llength $pins]
    dict set pins_of [string map {\\ {}} [$net getName]] $pins
}
puts "idle power: [dict size $pins_of] nets with $pin_count pins"

# Annotate every pin of a net with the net's toggles from one SAIF window
# The simulator's SAIF holds the nets of the flat netlist, which read_saif
# would match to the top's ports only, so the pins are set here one net at a
# time.
proc annotate {path} {
    global pins_of pin_count
    set handle [open $path]
    set duration 0
    set scale 1e-9
    set nets 0
    set unknown 0
    set annotated 0
    while {[gets $handle line] >= 0} {
        if {[regexp {\(DURATION\s+([0-9.]+)\)} $line -> duration]} {
            continue
        }
        if {[regexp {\(TIMESCALE\s+([0-9]+)\s*(fs|ps|ns|us)\)} $line -> multiplier unit]} {
            set scale [expr {$multiplier * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6} $unit]}]
            continue
        }
        if {![regexp {^\s*\(((?:\\.|[^\s()\\])+)\s+(\([A-Z0-9]+\s+[0-9]+\)\s*)+\)\s*$} $line -> name]} {
            continue
        }
        if {$duration <= 0} {
            fail "$path has no DURATION ahead of its nets"
        }
        incr nets
        if {[regexp {\(TX\s+([0-9]+)\)} $line -> unknown_time] && 2 * $unknown_time > $duration} {
            incr unknown
        }
        set name [regsub -all {\\(.)} $name {\1}]
        if {![dict exists $pins_of $name]} {
            continue
        }
        if {![regexp {\(T1\s+([0-9]+)\)} $line -> high] || ![regexp {\(TC\s+([0-9]+)\)} $line -> toggles]} {
            fail "no T1 or TC in $path: $line"
        }
        set pins [dict get $pins_of $name]
        if {[llength $pins] == 0} {
            continue
        }
        set density [expr {$toggles / ($duration * $scale * 1e9)}]
        set duty [expr {double($high) / $duration}]
        set_power_activity -pins $pins -density $density -duty $duty
        incr annotated [llength $pins]
    }
    close $handle
    if {$nets == 0} {
        fail "$path holds no nets"
    }
    set share [expr {100.0 * $annotated / $pin_count}]
    puts [format "idle power: %s: %.1f us, %d nets, %.1f%% of pins annotated" [file tail $path] [expr {$duration * $scale * 1e6}] $nets $share]
    puts [format "idle power: %s: %d nets unknown for most of the window count no toggles" [file tail $path] $unknown]
    if {$share < 95.0} {
        fail [format "only %.1f%% of the pins of %s have activity" $share [file tail $path]]
    }
}

# Take the standard-cell share of the power report
proc cell_power {label} {
    with_output_to_variable text {
        report_power -digits 4
    }
    set rows {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
            dict set rows $group $total
        }
    }
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![dict exists $rows $group] || ![string is double -strict [dict get $rows $group]]} {
            puts $text
            fail "the power report has no $group row"
        }
    }
    set cells [expr {[dict get $rows Total] - [dict get $rows Macro] - [dict get $rows Pad]}]
    puts [format "idle power: %-9s sequential %.3f mW, combinational %.3f mW, clock %.3f mW, macros %.3f mW, standard cells %.3f mW" \
        $label [expr {1e3 * [dict get $rows Sequential]}] [expr {1e3 * [dict get $rows Combinational]}] \
        [expr {1e3 * [dict get $rows Clock]}] [expr {1e3 * [dict get $rows Macro]}] [expr {1e3 * $cells}]]
    return $cells
}

# Report both windows
annotate $::env(IDLE_SAIF)
set idle [cell_power idle]
annotate $::env(LOAD_SAIF)
set load [cell_power full-load]

# Judge the ratio
if {$load <= 0.0} {
    fail "full-load standard-cell power is $load W"
}
set ratio [expr {100.0 * $idle / $load}]
puts [format "idle power: idle %.3f mW over full load %.3f mW is %.1f%%, limit %.1f%% (%s)" \
    [expr {1e3 * $idle}] [expr {1e3 * $load}] $ratio $limit_pct $basis]
if {$ratio > $limit_pct} {
    fail [format "idle ratio %.1f%% is over %.1f%%" $ratio $limit_pct]
}
puts [format "PASS: idle ratio %.1f%%" $ratio]
