# Hand-off views of cda, one corner a session
# VIEW_CORNER is slow, typ or fast. With several corners loaded, a timing
# model takes one corner's clock-to-output into another's view, so each
# corner's Liberty model is written in a session of its own. The constraints
# come from VIEW_SDC, the functional SDC without its set_driving_cell lines:
# a driving cell would be counted into every arc, and the chip gives the
# real drivers. The slow session also writes the LEF abstract, the SDC of
# each mode (shift from VIEW_SHIFT_SDC) and the extraction that every
# session reads.
set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set tech_dir $::env(TECH_DIR)
set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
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

# Read the final layout and the functional constraints behind the built tree
read_db [file join $flow_dir final.odb]
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Extract once, in the slow session, and read that extraction in every one
# The flow's extraction rules hold one nominal model, so the fast and slow
# models differ by their cells and memories only, not by their wires.
if {[info exists ::env(FLOW_HOME)]} {
    set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
} else {
    set platform /opt/orfs/flow/platforms/ihp-sg13g2
}
set spef [file join $views_dir cda.spef]
if {$corner eq "slow"} {
    extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
    write_spef $spef
    write_abstract_lef -bloat_occupied_layers [file join $views_dir cda.lef]
    write_sdc -digits 4 [file join $views_dir cda_func.sdc]
    puts "views: wrote [file join $views_dir cda.lef], cda_func.sdc and cda.spef"
} elseif {![file exists $spef]} {
    error "views: $spef is missing; the slow session writes it first"
}
read_spef $spef

# Liberty model of the block at this corner
set lib [file join $views_dir cda_$cell_corner.lib]
write_timing_model -library_name cda_$cell_corner -cell_name cda $lib
report_checks -path_delay min_max -format end -group_path_count 3
puts "views: wrote $lib"

# Shift mode's constraints, written from a mode of their own
if {$corner eq "slow"} {
    set_mode shift
    read_sdc $::env(VIEW_SHIFT_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -mode shift -digits 4 [file join $views_dir cda_shift.sdc]
    puts "views: wrote [file join $views_dir cda_shift.sdc]"
}
