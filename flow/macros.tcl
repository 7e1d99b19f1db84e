# Macro placement
# Every signal pin of these macros lies on one long edge. Each macro is turned
# so that its pins face the logic that reads them, and fixed with a halo.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set halo $::env(MACRO_HALO)
set channel $::env(MACRO_CHANNEL)

# Find the instances of one macro, in name order
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

# Turn a macro, put its lower-left corner at x y and fix it
# The corner snaps down to the site grid and to a row boundary.
proc place_fixed {inst orient x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set row_y0 [[$block getCoreArea] yMin]
    set site_x [expr {int(floor($x / 0.48 + 1e-6)) * 48 * $dbu / 100}]
    set row [expr {378 * $dbu / 100}]
    set row_y [expr {$row_y0 + int(floor((round($y * $dbu) - $row_y0) / double($row) + 1e-6)) * $row}]
    $inst setOrient $orient
    $inst setLocation $site_x $row_y
    $inst setPlacementStatus FIRM
    puts [format "macro: %s %s at %.2f %.2f" [$inst getName] $orient \
        [expr {double([[$inst getBBox] xMin]) / $dbu}] [expr {double([[$inst getBBox] yMin]) / $dbu}]]
}

# Width and height of a placed macro in um
proc placed_size {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    list [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}]
}

# Capture row in the south-west corner
# Banks 0 and 1 face each other across the first channel and banks 2 and 3
# across the second. MXR90 keeps bit 0 at the south on both sides, so bit k of
# every bank lies on one horizontal line. Banks 1 and 2 stand back to back.
set capture [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist]
if {[llength $capture] != 4} {
    error "macros: expected four capture banks, found [llength $capture]"
}
set x $core_x0
foreach inst $capture orient {R90 MXR90 R90 MXR90} gap [list $channel $halo $channel 0.0] {
    place_fixed $inst $orient $x $core_y0
    set x [expr {$x + [lindex [placed_size $inst] 0] + $gap}]
}
set capture_x1 $x
set capture_y1 [expr {$core_y0 + [lindex [placed_size [lindex $capture 0]] 1]}]

# Corner-turn pair on the south edge east of the capture row
# Its channel opens to the north, where stage A and stage B meet it. The gap
# to the capture row holds the descrambler, the rotator and stage A.
set corner_turn [macros_of RM_IHPSG13_1P_256x48_c2_bm_bist]
if {[llength $corner_turn] != 2} {
    error "macros: expected two corner-turn macros, found [llength $corner_turn]"
}
set x [expr {$capture_x1 + 100.0}]
foreach inst $corner_turn orient {R90 MXR90} gap [list $channel 0.0] {
    place_fixed $inst $orient $x $core_y0
    set x [expr {$x + [lindex [placed_size $inst] 0] + $gap}]
}
set corner_turn_x1 $x

# Accumulator pair on the east edge
# The lower macro is mirrored so that both face the horizontal channel, whose
# west mouth holds the squarers and the accumulation pipeline.
set accumulators [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist]
if {[llength $accumulators] != 2} {
    error "macros: expected two accumulator macros, found [llength $accumulators]"
}
lassign [placed_size [lindex $accumulators 0]] acc_width acc_height
set x [expr {$core_x1 - $acc_width}]
place_fixed [lindex $accumulators 1] MX $x [expr {$core_y0 + 330.0}]
place_fixed [lindex $accumulators 0] R0 $x [expr {$core_y0 + 330.0 + $acc_height + $channel}]
set accumulator_y1 [expr {double([[[lindex $accumulators 0] getBBox] yMax]) / $dbu}]
if {$x < $corner_turn_x1 + 2 * $halo} {
    error "macros: the accumulators reach over the corner turn; the core is too narrow"
}

# Keep cells out of each halo
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach inst [concat $capture $corner_turn $accumulators] {
    set box [$inst getBBox]
    set grow [expr {round($halo * $dbu)}]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $grow, [$core xMin])}] [expr {max([$box yMin] - $grow, [$core yMin])}] \
        [expr {min([$box xMax] + $grow, [$core xMax])}] [expr {min([$box yMax] + $grow, [$core yMax])}]
}
