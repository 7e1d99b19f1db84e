# Floorplan and scan check
# Reads the DEF named by DEF. STAGE is floorplan or placed: utilization is
# held at the floorplan, and the chains once placed.

set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set faults 0
set section_faults 0
set halo 20.0
set channel 40.0

proc fault {text} {
    puts "FAIL: $text"
    incr ::faults
}

proc pass {text} {
    if {$::faults == $::section_faults} {
        puts "ok: $text"
    }
    set ::section_faults $::faults
}

# Read the views
read_lef [file join $kit sg13g2_stdcell lef sg13g2_tech.lef]
read_lef [file join $kit sg13g2_stdcell lef sg13g2_stdcell.lef]
set handle [open [file join $::env(TECH_DIR) memories.lef.list]]
foreach lef [split [string trim [read $handle]] "\n"] {
    read_lef $lef
}
close $handle

# Read the design
read_def $::env(DEF)
set stage $::env(STAGE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Check utilization at the floorplan
# Spare cells count as used area.
set used 0.0
set spare_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    set used [expr {$used + $area}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        incr spare_cells
    }
}
set utilization [expr {100.0 * $used / ([$core dx] / double($dbu)) / ([$core dy] / double($dbu))}]
puts [format "spares: %d cells, %.0f um2" $spare_cells $spare_area]
# Once the core is frozen (CORE_SIZE), it must keep that size, and with the
# spares the utilization must stay within half a point of 54%.
set frozen [expr {[info exists ::env(CORE_SIZE)] ? [string trim $::env(CORE_SIZE)] : ""}]
if {$stage ne "floorplan"} {
    puts [format "utilization %.1f%%" $utilization]
} elseif {$frozen ne ""} {
    lassign $frozen frozen_width frozen_height
    set width [expr {[$core dx] / double($dbu)}]
    set height [expr {[$core dy] / double($dbu)}]
    if {abs($width - $frozen_width) > 0.01 || abs($height - $frozen_height) > 0.01} {
        fault [format "core is %.2f x %.2f um, not the frozen %s x %s um" $width $height $frozen_width $frozen_height]
    }
    if {abs($utilization - 54.0) > 0.5} {
        fault [format "utilization at the floorplan is %.2f%% with spares, outside 54 +- 0.5%%" $utilization]
    }
    pass [format "core %.2f x %.2f um as frozen, utilization at the floorplan %.2f%% with spares (54 +- 0.5%%)" \
        $width $height $utilization]
} elseif {abs($utilization - 54.0) > 2.0} {
    fault [format "utilization at the floorplan is %.1f%%, not near 54%%" $utilization]
} else {
    pass [format "utilization at the floorplan %.1f%%" $utilization]
}

# Find the macros of one kind, in name order
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap item [lsort -dictionary -index 0 $found] { lindex $item 1 }
}

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Check macro orientation
set capture [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set corner_turn [macros_of RM_IHPSG13_1P_256x48_c2_bm_bist]
set accumulators [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist]
if {[llength $capture] != 4 || [llength $corner_turn] != 2 || [llength $accumulators] != 2} {
    fault "expected 4, 2 and 2 macros, found [llength $capture], [llength $corner_turn] and [llength $accumulators]"
}
foreach inst $capture orient {R90 MXR90 R90 MXR90} {
    if {[$inst getOrient] ne $orient} {
        fault "[$inst getName] is [$inst getOrient], not $orient"
    }
}
set capture_x {}
foreach inst $capture {
    lappend capture_x [[$inst getBBox] xMin]
}
if {$capture_x ne [lsort -integer $capture_x]} {
    fault "capture banks do not stand west to east in bank order"
}
lassign $corner_turn west east
if {[[$west getBBox] xMin] > [[$east getBBox] xMin]} {
    lassign [list $east $west] west east
}
if {[$west getOrient] ne "R90" || [$east getOrient] ne "MXR90"} {
    fault "corner-turn pair does not face: [$west getOrient] west, [$east getOrient] east"
}
if {[[$west getBBox] xMin] < [[[lindex $capture 3] getBBox] xMax]} {
    fault "corner turn is not east of the capture row"
}
lassign $accumulators upper lower
if {[[$upper getBBox] yMin] < [[$lower getBBox] yMin]} {
    lassign [list $lower $upper] upper lower
}
if {[$upper getOrient] ne "R0" || [$lower getOrient] ne "MX"} {
    fault "accumulators are [$upper getOrient] above and [$lower getOrient] below, not R0 and MX"
}
foreach inst $accumulators {
    if {abs([um [[$inst getBBox] xMax]] - [um [$core xMax]]) > 1.0} {
        fault "[$inst getName] is not on the east edge"
    }
}
set lift [expr {[um [[$lower getBBox] yMin]] - [um [$core yMin]]}]
if {abs($lift - 330.0) > 30.0} {
    fault [format "accumulators start %.0f um above the south edge, not about 330" $lift]
}
foreach inst [concat $capture $corner_turn] {
    if {[um [[$inst getBBox] yMin]] - [um [$core yMin]] > 1.0} {
        fault "[$inst getName] is not on the south edge"
    }
}
pass "macro orientations and places"

# Check macros inside the core and apart
set macros [concat $capture $corner_turn $accumulators]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "[$inst getName] lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "[$inst getName] is not fixed"
    }
    foreach other $macros {
        set obox [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            fault "[$inst getName] overlaps [$other getName]"
        }
    }
}
pass "macros inside the core and apart"

# Check channels between facing pins
foreach {first second} [list [lindex $capture 0] [lindex $capture 1] [lindex $capture 2] [lindex $capture 3] $west $east] {
    set gap [expr {[um [[$second getBBox] xMin]] - [um [[$first getBBox] xMax]]}]
    if {$gap < $channel + 2 * $halo} {
        fault [format "channel between %s and %s is %.1f um" [$first getName] [$second getName] $gap]
    }
}
set gap [expr {[um [[$upper getBBox] yMin]] - [um [[$lower getBBox] yMax]]}]
if {$gap < $channel + 2 * $halo} {
    fault [format "accumulator channel is %.1f um" $gap]
}
pass "channels between facing macros"

# Check halos and keep-outs
set grow [expr {round($halo * $dbu)}]
set crowded 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach macro $macros {
        set mbox [$macro getBBox]
        if {$x > [$mbox xMin] - $grow && $x < [$mbox xMax] + $grow && $y > [$mbox yMin] - $grow && $y < [$mbox yMax] + $grow} {
            incr crowded
        }
    }
}
if {$crowded} {
    fault "$crowded cells have their centre inside a macro halo"
}
foreach macro $macros {
    set mbox [$macro getBBox]
    set covered 0
    foreach blockage [$block getBlockages] {
        set bbox [$blockage getBBox]
        if {[$bbox xMin] <= max([$mbox xMin] - $grow, [$core xMin]) && [$bbox yMin] <= max([$mbox yMin] - $grow, [$core yMin])
            && [$bbox xMax] >= min([$mbox xMax] + $grow, [$core xMax]) && [$bbox yMax] >= min([$mbox yMax] + $grow, [$core yMax])} {
            set covered 1
        }
    }
    if {!$covered} {
        fault "[$macro getName] has no keep-out of $halo um"
    }
}
pass "halos and keep-outs"

# Check pin sides
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    if {[string match smp_* $name]} {
        set side west
        set ok [expr {[$box xMin] == [$die xMin]}]
    } elseif {[string match res_* $name]} {
        set side east
        set ok [expr {[$box xMax] == [$die xMax]}]
    } else {
        set side north
        set ok [expr {[$box yMax] == [$die yMax]}]
    }
    if {!$ok} {
        fault "pin $name is not on the $side edge"
    }
}
pass "pin sides"

# Find the pins of one name that a net reaches through repair buffers
# Repair also puts pairs of inverters on long nets. The buffers are followed
# before the pin name is compared, because their input is also named A.
proc reached {net pin} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] && [$iterm isInputSignal]} {
            lappend found {*}[reached [[$inst findITerm X] getNet] $pin]
        } elseif {[string match sg13g2_inv_* $master] && [$iterm isInputSignal]} {
            lappend found {*}[reached [[$inst findITerm Y] getNet] $pin]
        } elseif {[[$iterm getMTerm] getName] eq $pin} {
            lappend found $inst
        }
    }
    return $found
}

# Find the ports that a net reaches through repair buffers
proc reached_ports {net} {
    set found [$net getBTerms]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
            lappend found {*}[reached_ports [[$inst findITerm X] getNet]]
        } elseif {[string match sg13g2_inv_* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
            lappend found {*}[reached_ports [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

# Trace each chain from scan_in to scan_out
if {$stage eq "placed"} {
set chained {}
for {set index 0} {$index < 8} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set count 0
    set last ""
    while {1} {
        set next [lindex [reached $net SCD] 0]
        if {$next eq ""} {
            break
        }
        dict set chained [$next getName] $index
        set last $next
        incr count
        set net [[$next findITerm Q] getNet]
    }
    set gate ""
    foreach inst [reached $net A] {
        if {[string match scan_out_gate_* [$inst getName]]} {
            set gate $inst
        }
    }
    set ends {}
    if {$gate ne ""} {
        set ends [lmap bterm [reached_ports [[$gate findITerm X] getNet]] { $bterm getName }]
    }
    if {$ends ne [list "scan_out\[$index\]"] || [[$gate findITerm B] getNet] eq "NULL"} {
        fault "chain $index does not end on scan_out\[$index\] through an AND with scan_mode"
    }
    if {$count == 0} {
        fault "chain $index is empty"
    } elseif {[string match *stage1* [$last getName]]} {
        fault "chain $index ends on a synchronizer first stage"
    }
    puts "chain $index: $count flops"
}
# Leave the spare flops out by name
set loose 0
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
        if {[string match sg13g2_*df* $master]} {
            incr spare_flops
        }
        continue
    }
    if {[string match sg13g2_sdfrbpq_* $master] && ![dict exists $chained [$inst getName]]} {
        incr loose
    }
    if {[string match sg13g2_dfrbpq_* $master]} {
        incr loose
    }
}
if {$loose} {
    fault "$loose flops are not on a chain"
}
pass "eight chains cover every flop but the $spare_flops spare flops"
}

# Check the flow's routing layers
foreach script {global_place.tcl detail_place.tcl} {
    set handle [open [file join $::env(FLOW_DIR) $script]]
    set text [read $handle]
    close $handle
    if {![regexp -- {set_routing_layers -signal Metal1-Metal5} $text]} {
        fault "$script does not route signals on Metal1 to Metal5"
    }
}
pass "signal layers Metal1 to Metal5"

if {$faults} {
    puts "FAIL: floorplan check found $faults faults"
    exit 1
}
puts "PASS: floorplan check"
