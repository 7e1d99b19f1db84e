# Gate test pin moved onto scan_mode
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

# Take the first gate by name
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $gate_master} {
        lappend gates [$inst getName]
    }
}
if {![llength $gates]} {
    puts "FAIL: move test pin: no clock gate in $::env(DB)"
    exit 1
}
set gate [lindex [lsort $gates] 0]

# Move its test pin onto the scan_mode port net
# The tree nets are marked do-not-touch, so the mark is lifted on the
# copy first.
set iterm [[$block findInst $gate] findITerm $gate_test_pin]
set old_net [$iterm getNet]
set mode_net [[$block findBTerm scan_mode] getNet]
$old_net setDoNotTouch 0
$mode_net setDoNotTouch 0
$iterm disconnect
$iterm connect $mode_net
puts "move test pin: $gate/$gate_test_pin moved from [$old_net getName] to [$mode_net getName]"

write_db $::env(OUT_DB)
puts "move test pin: wrote $::env(OUT_DB)"
