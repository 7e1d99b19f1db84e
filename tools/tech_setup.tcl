# Run-time memory list
# The release withdrew the 2048x64 capture macro. It is left out of every list
# written here, so that synthesis finds no cell for an instance of it.

set kit [file join $env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]
set withdrawn RM_IHPSG13_1P_2048x64_c2_bm_bist
set out [lindex $argv 0]
file mkdir $out

# List the kit's memories
set names {}
foreach lef [lsort [glob [file join $kit lef *.lef]]] {
    set name [file rootname [file tail $lef]]
    if {$name ne $withdrawn} {
        lappend names $name
    }
}

# Write the LEF list
set handle [open [file join $out memories.lef.list] w]
foreach name $names {
    puts $handle [file join $kit lef $name.lef]
}
close $handle

# Write one Liberty list for each corner
foreach corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C} {
    set handle [open [file join $out memories.$corner.list] w]
    foreach name $names {
        set lib [file join $kit lib ${name}_$corner.lib]
        if {[file exists $lib]} {
            puts $handle $lib
        }
    }
    close $handle
}

puts "tech: [llength $names] memories listed in $out, $withdrawn left out"
