# Gate test pins on the scan_en tree
source [file join [file dirname [info script]] tree_walk.tcl]

# Read the layout
set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
read_lef [file join $kit sg13g2_stdcell lef sg13g2_tech.lef]
read_lef [file join $kit sg13g2_stdcell lef sg13g2_stdcell.lef]
set handle [open [file join $::env(TECH_DIR) memories.lef.list]]
foreach lef [split [string trim [read $handle]] "\n"] {
    read_lef $lef
}
close $handle
read_db $::env(DB)
set block [ord::get_db_block]
puts "test pins: [llength [$block getInsts]] instances in $::env(DB)"

# Walk both trees
set enable_tree [walk_tree scan_en]
report_tree scan_en $enable_tree
set mode_tree [walk_tree scan_mode]
report_tree scan_mode $mode_tree

# Check each gate
# A test pin must take scan_en through an even number of inverters, and
# none may hang on the scan_mode tree.
set gates 0
set faults 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_master} {
        continue
    }
    incr gates
    set net [[$inst findITerm $gate_test_pin] getNet]
    set name [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {[dict exists $mode_tree $name]} {
        puts "test pins: [$inst getName]/$gate_test_pin is on the scan_mode tree ($name)"
        incr faults
    } elseif {![dict exists $enable_tree $name]} {
        puts "test pins: [$inst getName]/$gate_test_pin is on neither tree ($name)"
        incr faults
    } elseif {[dict get $enable_tree $name polarity]} {
        puts "test pins: [$inst getName]/$gate_test_pin takes scan_en inverted ($name)"
        incr faults
    }
}

# Report
if {$gates == 0} {
    puts "FAIL: test pins: no clock gate in $::env(DB)"
    exit 1
}
if {$faults > 0} {
    puts "FAIL: test pins: $faults of $gates gate test pins are not on scan_en"
    exit 1
}
puts "PASS: test pins: all $gates gate test pins on the scan_en tree, none on scan_mode"
