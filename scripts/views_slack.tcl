# Port slack of the routed block or of its timing model

set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set stage $::env(STAGE)
set corner $::env(CORNER)
set_thread_count 4

proc read_list {path} {
    set handle [open $path]
    set items [split [string trim [read $handle]] "\n"]
    close $handle
    return $items
}

# Read the block as sign-off does, or the model in its shell
read_lef [file join $kit sg13g2_stdcell lef sg13g2_tech.lef]
read_lef [file join $kit sg13g2_stdcell lef sg13g2_stdcell.lef]
read_liberty [file join $kit sg13g2_stdcell lib sg13g2_stdcell_$corner.lib]
if {$stage eq "block"} {
    foreach lef [read_list [file join $::env(TECH_DIR) memories.lef.list]] {
        if {[file rootname [file tail $lef]] in $::env(MACROS)} {
            read_lef $lef
        }
    }
    foreach lib [read_list [file join $::env(TECH_DIR) memories.$::env(MEMORY_CORNER).list]] {
        if {[regsub {_(slow|typ|fast)_.*} [file tail $lib] ""] in $::env(MACROS)} {
            read_liberty $lib
        }
    }
    read_def $::env(DEF)
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
} else {
    read_lef $::env(LEF)
    read_liberty $::env(LIB)
    read_verilog $::env(SHELL)
    link_design cda_shell
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "views slack: $stage at $corner with $::env(SDC)"

# Write the worst setup and hold slack of each port
set handle [open $::env(OUT) w]
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {![regexp {^(smp_|res_|ring_in_|ring_out_)} $name]} continue
    puts $handle [join [list $name [get_property $port slack_max] [get_property $port slack_min]] \t]
}
close $handle
puts "CLEAN: views slack: wrote $::env(OUT)"
