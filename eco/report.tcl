# Touched path figures
source [file join [file dirname [info script]] nets.tcl]

set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set label $::env(LABEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set_thread_count 4

proc read_list {path} {
    set handle [open $path]
    set items [split [string trim [read $handle]] "\n"]
    close $handle
    return $items
}

# Read the layout, one corner and its extraction
# The SPEF is the sign-off's corner copy, with the capacitance already scaled.
set views {
    slow {sg13g2_stdcell_slow_1p08V_125C.lib memories.slow_1p08V_125C.list}
    typ {sg13g2_stdcell_typ_1p20V_25C.lib memories.typ_1p20V_25C.list}
    fast {sg13g2_stdcell_fast_1p32V_m40C.lib memories.fast_1p32V_m55C.list}
}
lassign [dict get $views $corner] cell_lib macro_list
read_lef [file join $kit sg13g2_stdcell lef sg13g2_tech.lef]
read_lef [file join $kit sg13g2_stdcell lef sg13g2_stdcell.lef]
foreach lef [read_list [file join $::env(TECH_DIR) memories.lef.list]] {
    read_lef $lef
}
read_db $::env(DB)
set block [ord::get_db_block]
read_liberty [file join $kit sg13g2_stdcell lib $cell_lib]
foreach lib [read_list [file join $::env(TECH_DIR) $macro_list]] {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc [file join $::env(CONSTRAINTS_DIR) $mode.sdc]
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Worst slack of a set of paths
proc worst {side args} {
    with_output_to_variable text {
        report_checks -path_delay $side -format end -group_path_count 1000 {*}$args
    }
    set slack ""
    set count 0
    foreach line [split $text "\n"] {
        if {[regexp {\s(-?[0-9]+\.[0-9]+)\s+\((MET|VIOLATED)\)} $line -> value]} {
            incr count
            if {$slack eq "" || $value < $slack} {
                set slack $value
            }
        }
    }
    if {$slack eq ""} {
        return "none"
    }
    return [format "%.3f ns over %d endpoints" $slack $count]
}

proc say {text} {
    puts "report: $::label $::corner $::mode $text"
}

# Find the input stage and the flag
set stage ""
foreach inst [$block getInsts] {
    if {[string match {u_ring_node.in_valid_q$*} [$inst getName]]} {
        set stage $inst
    }
}
if {$stage eq ""} {
    error "report: no register u_ring_node.in_valid_q"
}
set stage_q "[$stage getName]/Q"
set flag [$block findNet eco_frame_aligned]

# Ring input port
say "ring_in_valid setup [worst max -from [get_ports ring_in_valid]]"
say "ring_in_valid hold [worst min -from [get_ports ring_in_valid]]"

# Paths from the registered valid
say "from in_valid_q setup [worst max -from [get_pins $stage_q]]"
say "from in_valid_q hold [worst min -from [get_pins $stage_q]]"

# Paths of the flag
if {$flag ne "NULL"} {
    set flop [[driver_iterm $flag] getInst]
    set flop_name [$flop getName]
    say "into the flag setup [worst max -to [get_pins $flop_name/D]]"
    say "into the flag hold [worst min -to [get_pins $flop_name/D]]"
    say "from the flag setup [worst max -from [get_pins $flop_name/CLK]]"
    say "from the flag hold [worst min -from [get_pins $flop_name/CLK]]"

    # Clock pin of the flag and its leaf
    set clock_pin [get_pins $flop_name/CLK]
    set clock_net [[$flop findITerm CLK] getNet]
    set sinks [llength [load_iterms $clock_net]]
    say [format "flag clock %s, %d sinks, slew %.3f ns, arrival %.3f ns" [$clock_net getName] $sinks \
        [get_property $clock_pin slew_max] [get_property $clock_pin arrival_max_rise]]

    # Ring reset leaf that the flag reads
    set hold_nand [[lindex [load_iterms $flag] 0] getInst]
    foreach iterm [load_iterms $flag] {
        if {[[$iterm getInst] getMaster] ne "NULL" && [string match sg13g2_nand2_* [[[$iterm getInst] getMaster] getName]]} {
            set hold_nand [$iterm getInst]
        }
    }
    set reset_net [[$hold_nand findITerm B] getNet]
    say [format "flag reset leaf %s, %d loads, rule %s" [$reset_net getName] [llength [load_iterms $reset_net]] \
        [expr {[$reset_net getNonDefaultRule] eq "NULL" ? "default" : [[$reset_net getNonDefaultRule] getName]}]]
}

# Block-wide worst slack for comparison
say "block setup [worst max]"
say "block hold [worst min]"
