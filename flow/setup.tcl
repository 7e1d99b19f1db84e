# Technology and libraries
set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set tech_dir $::env(TECH_DIR)
set flow_dir $::env(FLOW_DIR)
set_thread_count 4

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

# Read the slow corner
read_liberty [file join $kit sg13g2_stdcell lib sg13g2_stdcell_slow_1p08V_125C.lib]
foreach lib [read_list [file join $tech_dir memories.slow_1p08V_125C.list]] {
    read_liberty $lib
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

# Take the slow corner's wire capacitance as sign-off does
# Sign-off extracts the slow corner at 1.12 times the nominal capacitance.
set handle [open [file join $platform setRC.tcl]]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer res cap]} {
        set_layer_rc -layer $layer -resistance $res -capacitance [expr {$cap * 1.12}]
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind res cap]} {
        set_wire_rc -$kind -resistance $res -capacitance [expr {$cap * 1.12}]
    }
}
close $handle
