# Hand-off views in a fresh timing session

set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set stage $::env(STAGE)
set corner $::env(CORNER)
set mode $::env(MODE)
set_thread_count 4

proc read_list {path} {
    set handle [open $path]
    set items [split [string trim [read $handle]] "\n"]
    close $handle
    return $items
}

# Read the abstract beside the kit's LEF
read_lef [file join $kit sg13g2_stdcell lef sg13g2_tech.lef]
read_lef [file join $kit sg13g2_stdcell lef sg13g2_stdcell.lef]
read_lef $::env(LEF)

# Read the timing model, and the cells that the SDC's driving cell names
read_liberty [file join $kit sg13g2_stdcell lib sg13g2_stdcell_$corner.lib]
read_liberty $::env(LIB)

# Link the netlist: the whole block, or a shell around the model
if {$stage eq "netlist"} {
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
    read_verilog $::env(NETLIST)
    link_design cda
} else {
    read_verilog $::env(SHELL)
    link_design cda_shell
}
puts "views session: $stage linked at $corner in $mode mode, [llength [get_cells *]] instances"

# Read the hand-off SDC and look for what it leaves unconstrained
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "views session: read $::env(SDC), [llength [all_clocks]] clocks"
with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks
}
set report [string trim $report]

# Look for unclocked registers, leaving out the spare flops
# Their clock pins are tied low on purpose. Only lines that name a spare are
# dropped, and the stated count must match the pins listed.
with_output_to_variable unclocked {
    check_setup -verbose -no_clock
}
set stated 0
set listed 0
set spares 0
foreach line [split [string trim $unclocked] "\n"] {
    if {[regexp {There (?:is|are) ([0-9]+) unclocked register/latch pins?\.} $line -> stated]} {
        continue
    }
    if {[regexp {^\s+\S+$} $line]} {
        incr listed
    }
    if {[regexp {^\s+spare_\S+$} $line]} {
        incr spares
        continue
    }
    if {$line ne ""} {
        append report "\n" $line
    }
}
if {$stated != $listed} {
    append report "\n" "$stated unclocked register pins stated, $listed listed"
}
if {$spares} {
    puts "views session: $spares tied spare flop clock pins left out of the unclocked check"
}
set report [string trim $report]
if {$report ne ""} {
    puts $report
    puts "FAIL: views session: check_setup reports the lines above ($stage, $corner, $mode)"
    exit 1
}
puts "CLEAN: views session: $stage, $corner, $mode"
