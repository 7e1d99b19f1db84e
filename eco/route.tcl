# Routing of the touched nets, every other net held
# The router moves neighbours and clock trunks when it routes a whole block
# again, whatever their wire type. Here every net but the touched ones
# becomes a special net whose shapes are special wires, so the global and
# detailed routers take them as fixed metal and route only the touched nets.
# Only the touched nets' wiring leaves this session, spliced into the edited
# DEF afterwards. The session starts from DEF, since the scratch conversion
# crashed on a design read from the database.
source [file join [file dirname [info script]] .. flow corners.tcl]

read_def [file join $flow_dir edit.def]
set block [ord::get_db_block]
set insts_before [llength [$block getInsts]]

# Read the touched nets
set handle [open [file join $flow_dir touched_nets.txt]]
set touched [split [string trim [read $handle]] "\n"]
close $handle
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco route: touched net $name is not in the design"
    }
    if {[$net getWire] ne "NULL"} {
        error "eco route: touched net $name still has wires"
    }
}
puts "eco route: [llength $touched] touched nets"

# Hold every other net as special wiring
set held {}
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $touched} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    error "eco route: net [$net getName] has a via that is not the kit's"
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $special [$shape getTechLayer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    lappend held $net
}
puts "eco route: [llength $held] nets held as $shapes special shapes"

# Route the touched nets globally
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
global_route -allow_congestion -verbose

# Mend antennas with jumpers
# A diode would add a cell, which a metal-only change may not.
set antennas [check_antennas]
puts "eco route: $antennas antenna violations on the global routes"
if {$antennas > 0} {
    repair_antennas -jumper_only
    set antennas [check_antennas]
    puts "eco route: $antennas antenna violations after jumpers"
}

# Route in detail
set route_options [expr {[info exists ::env(ROUTE_OPTIONS)] ? $::env(ROUTE_OPTIONS) : ""}]
set drc_report [file join $flow_dir route.drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter 40 -verbose 1 {*}$route_options
set violations [count_violations $drc_report]
set antennas [check_antennas -report_file [file join $flow_dir route.antenna.rpt]]
puts "eco route: $violations violations and $antennas antenna violations left"

# Check that the touched nets alone were routed
if {[llength [$block getInsts]] != $insts_before} {
    error "eco route: the router added [expr {[llength [$block getInsts]] - $insts_before}] cells"
}
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        if {[$net getName] ni $touched} {
            error "eco route: net [$net getName] was not touched but has wires"
        }
        incr routed
    }
}
puts "eco route: $routed of [llength $touched] touched nets have wires"
if {$violations > 0 || $antennas > 0} {
    error "eco route: $violations violations and $antennas antenna violations left, see $drc_report"
}

# Write the touched nets' wiring
# The held nets go back to plain nets without wires first, because some of
# their shapes have no form in a DEF's special wiring.
foreach net $held {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
}
write_def [file join $flow_dir route.def]
puts "stage: eco route saved"
