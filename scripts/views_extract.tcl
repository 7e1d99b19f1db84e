# Routed parasitics of cda at nominal

set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set_thread_count 4

proc read_list {path} {
    set handle [open $path]
    set items [split [string trim [read $handle]] "\n"]
    close $handle
    return $items
}

# Read the routed layout
read_lef [file join $kit sg13g2_stdcell lef sg13g2_tech.lef]
read_lef [file join $kit sg13g2_stdcell lef sg13g2_stdcell.lef]
foreach lef [read_list [file join $::env(TECH_DIR) memories.lef.list]] {
    read_lef $lef
}
read_def $::env(DEF)

# Set the via resistances of the kit's technology LEF
# The extraction rules carry no via resistance, so each cut layer gets the
# value that the kit's LEF gives it, as the sign-off extraction does.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the kit's own rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file [file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]
write_spef $::env(SPEF)
puts "views: wrote $::env(SPEF)"
