# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo_width [expr {round($::env(MACRO_HALO) * $dbu)}]
set channel_width [expr {round($::env(MACRO_CHANNEL) * $dbu)}]

# Cluster contents in row order
# Each tie cell feeds the cells that follow it, at most six inputs, so that a
# tie net stays under the kit's fanout limit of eight.
set cluster {
    tie_0 sg13g2_tielo {}
    nand_0 sg13g2_nand2_1 {A B}
    nand_1 sg13g2_nand2_1 {A B}
    inv_0 sg13g2_inv_1 {A}
    inv_1 sg13g2_inv_1 {A}
    tie_1 sg13g2_tielo {}
    nor_0 sg13g2_nor2_1 {A B}
    nor_1 sg13g2_nor2_1 {A B}
    buf sg13g2_buf_1 {A}
    tie_2 sg13g2_tielo {}
    mux sg13g2_mux2_1 {A0 A1 S}
    flop sg13g2_dfrbpq_1 {D CLK RESET_B}
}
set cluster_width 0
foreach {role master_name inputs} $cluster {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: the kit has no $master_name"
    }
    dict set masters $role $master
    incr cluster_width [$master getWidth]
}
set cluster_height [[dict get $masters flop] getHeight]

# Collect keep-outs
# Macros with their halos, the placement blockages, the channels between
# facing macros and a band under each north-edge pin.
set keepouts {}
set macros {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        lappend macros $inst
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo_width}] [expr {[$box yMin] - $halo_width}] \
            [expr {[$box xMax] + $halo_width}] [expr {[$box yMax] + $halo_width}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Find the macro channels
# Macro corners snap to sites and rows, so a channel may be up to a row wider
# than MACRO_CHANNEL. The 100 um gap that holds the descrambler stays open.
set channel_limit [expr {$channel_width + $cluster_height}]
set channels 0
set base_keepouts $keepouts
set channel_boxes {}
foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
        set b [$second getBBox]
        set gap_x [expr {[$b xMin] - [$a xMax]}]
        set gap_y [expr {[$b yMin] - [$a yMax]}]
        set low_y [expr {max([$a yMin], [$b yMin])}]
        set high_y [expr {min([$a yMax], [$b yMax])}]
        set low_x [expr {max([$a xMin], [$b xMin])}]
        set high_x [expr {min([$a xMax], [$b xMax])}]
        if {$gap_x >= 2 * $halo_width && $gap_x <= $channel_limit && $low_y < $high_y} {
            lappend keepouts [list [$a xMax] [expr {$low_y - $halo_width}] [$b xMin] [expr {$high_y + $halo_width}]]
            lappend channel_boxes [list [$a xMax] [expr {$low_y - $halo_width}] [$b xMin] [expr {$high_y + $halo_width}]]
            incr channels
        } elseif {$gap_y >= 2 * $halo_width && $gap_y <= $channel_limit && $low_x < $high_x} {
            lappend keepouts [list [expr {$low_x - $halo_width}] [$a yMax] [expr {$high_x + $halo_width}] [$b yMin]]
            lappend channel_boxes [list [expr {$low_x - $halo_width}] [$a yMax] [expr {$high_x + $halo_width}] [$b yMin]]
            incr channels
        }
    }
}

# Keep out from under the north pins
# These bands also hold in the channels, as the halos do.
set pin_band [expr {round(50.0 * $dbu)}]
set north_pins 0
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$bterm getSigType] in {POWER GROUND} || [$box yMax] != [$die yMax]} {
        continue
    }
    lappend keepouts [list [expr {[$box xMin] - $pin_band}] [expr {[$core yMax] - $pin_band}] \
        [expr {[$box xMax] + $pin_band}] [$core yMax]]
    lappend base_keepouts [lindex $keepouts end]
    incr north_pins
}
puts "spares: [llength $keepouts] keep-outs, $channels macro channels, $north_pins north pins"

# Cut the rows into free spans
# A span is a row piece inside a box that no keep-out touches: y,
# orientation, site width, first site x and last x.
proc free_spans {keepouts window cluster_width} {
    lassign $window wx0 wy0 wx1 wy1
    set spans {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set y0 [$box yMin]
        set y1 [$box yMax]
        if {$y0 < $wy0 || $y1 > $wy1} {
            continue
        }
        set pieces [list [list [expr {max([$box xMin], $wx0)}] [expr {min([$box xMax], $wx1)}]]]
        foreach keepout $keepouts {
            lassign $keepout kx0 ky0 kx1 ky1
            if {$ky0 >= $y1 || $ky1 <= $y0} {
                continue
            }
            set cut {}
            foreach piece $pieces {
                lassign $piece x0 x1
                if {$kx0 > $x0} {
                    lappend cut [list $x0 [expr {min($x1, $kx0)}]]
                }
                if {$kx1 < $x1} {
                    lappend cut [list [expr {max($x0, $kx1)}] $x1]
                }
            }
            set pieces [lmap piece $cut { expr {[lindex $piece 1] - [lindex $piece 0] >= $cluster_width ? $piece : [continue]} }]
        }
        set site [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        foreach piece $pieces {
            lappend spans [list $y0 [$row getOrient] $site $origin {*}$piece]
        }
    }
    return $spans
}
set spans [free_spans $keepouts [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] $cluster_width]

# Size the grid
# A flop must lie within 200 um of a cluster, measured along x and y, as an
# ECO wire runs. The farthest point of a grid cell is half a pitch off its
# centre on each axis, so the two half pitches add up to at most 200 um. The
# grid with the fewest cells that meets this is taken.
set reach [expr {200.0 * $dbu}]
set core_dx [$core dx]
set core_dy [$core dy]
set columns 0
set best 0
for {set count_x 1} {$count_x <= 100} {incr count_x} {
    set room [expr {2 * $reach - double($core_dx) / $count_x}]
    if {$room <= 0} {
        continue
    }
    set count_y [expr {int(ceil($core_dy / $room))}]
    if {$best == 0 || $count_x * $count_y < $best} {
        set best [expr {$count_x * $count_y}]
        set columns $count_x
        set grid_rows $count_y
    }
}
set pitch_x [expr {double($core_dx) / $columns}]
set pitch_y [expr {double($core_dy) / $grid_rows}]
puts [format "spares: grid of %d x %d cells, pitch %.2f x %.2f um" $columns $grid_rows \
    [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]

# Find the free place nearest a point inside a box
# Returns the span index and x, or nothing where the box holds no place.
proc nearest_place {spans box centre_x centre_y cluster_width cluster_height} {
    lassign $box bx0 by0 bx1 by1
    set choice ""
    set nearest 0
    set index 0
    foreach span $spans {
        lassign $span y orient site origin x0 x1
        set middle_y [expr {$y + $cluster_height / 2.0}]
        if {$middle_y < $by0 || $middle_y >= $by1} {
            incr index
            continue
        }
        set first [expr {$origin + int(ceil(($x0 - $origin) / double($site))) * $site}]
        set last [expr {$origin + int(floor(($x1 - $cluster_width - $origin) / double($site))) * $site}]
        set x [expr {$origin + round(($centre_x - $cluster_width / 2.0 - $origin) / $site) * $site}]
        set x [expr {min(max($x, $first), $last)}]
        set middle_x [expr {$x + $cluster_width / 2.0}]
        if {$x >= $first && $middle_x >= $bx0 && $middle_x < $bx1} {
            set distance [expr {abs($middle_x - $centre_x) + abs($middle_y - $centre_y)}]
            if {$choice eq "" || $distance < $nearest} {
                set choice [list $index $x]
                set nearest $distance
            }
        }
        incr index
    }
    return $choice
}

# Make one cluster at a span's place, abutted, fixed and tied low
# Returns the cluster's right edge.
proc make_cluster {name span x} {
    set block [ord::get_db_block]
    lassign $span y orient site origin x0 x1
    set tie "NULL"
    set left $x
    foreach {role master_name inputs} $::cluster {
        set master [dict get $::masters $role]
        set inst [odb::dbInst_create $block $master ${name}_$role]
        $inst setOrient $orient
        $inst setLocation $left $y
        $inst setPlacementStatus FIRM
        incr left [$master getWidth]
        if {$master_name eq "sg13g2_tielo"} {
            set tie [odb::dbNet_create $block ${name}_[string map {tie low} $role]]
            [$inst findITerm L_LO] connect $tie
        }
        foreach pin $inputs {
            [$inst findITerm $pin] connect $tie
        }

        # Keep repair off every spare but the flop
        # A dont_touch flop stops the clock tree builder (ODB-0370).
        if {$role ne "flop"} {
            $inst setDoNotTouch 1
        }
    }
    return $left
}

# Place one cluster in each grid cell
# The cluster goes to the free place nearest the cell's centre, on one row and
# on whole sites. Where the cell holds no free place it gets none.
set placed {}
set skipped 0
for {set column 0} {$column < $columns} {incr column} {
    for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
        set cell_x0 [expr {[$core xMin] + $column * $pitch_x}]
        set cell_y0 [expr {[$core yMin] + $grid_row * $pitch_y}]
        set box [list $cell_x0 $cell_y0 [expr {$cell_x0 + $pitch_x}] [expr {$cell_y0 + $pitch_y}]]
        set choice [nearest_place $spans $box [expr {$cell_x0 + $pitch_x / 2}] [expr {$cell_y0 + $pitch_y / 2}] \
            $cluster_width $cluster_height]
        if {$choice eq ""} {
            incr skipped
            continue
        }
        lassign $choice index x
        set span [lindex $spans $index]
        lassign $span y orient site origin x0 x1
        set name [format "spare_%02d_%02d" $column $grid_row]
        set left [make_cluster $name $span $x]
        lappend placed [list $name [expr {$x + $cluster_width / 2.0}] [expr {$y + $cluster_height / 2.0}]]

        # Take the cluster out of its span
        set spans [lreplace $spans $index $index]
        if {$x - $x0 >= $cluster_width} {
            lappend spans [list $y $orient $site $origin $x0 $x]
        }
        if {$x1 - $left >= $cluster_width} {
            lappend spans [list $y $orient $site $origin $left $x1]
        }
    }
}

# Place clusters along each macro channel
# A channel's flops (the capture write and read registers, the corner turn's
# and accumulators' pin logic) lie up to 890 um from any grid cluster, since
# a channel is 780 um long between macros. Clusters stand on the channel's
# centre line every 300 um or less, so a flop in it is at most 150 um along
# and 45 um across from one. Each takes 36 um of a channel's rows at one
# place, which leaves the read paths room on the other rows.
set channel_pitch [expr {300.0 * $dbu}]
set channel_index 0
foreach box $channel_boxes {
    lassign $box bx0 by0 bx1 by1
    set along_x [expr {$bx1 - $bx0 > $by1 - $by0}]
    set length [expr {$along_x ? $bx1 - $bx0 : $by1 - $by0}]
    set count [expr {int(ceil($length / $channel_pitch))}]
    set channel_spans [free_spans $base_keepouts $box $cluster_width]
    for {set step 0} {$step < $count} {incr step} {
        set offset [expr {($step + 0.5) * $length / $count}]
        set centre_x [expr {$along_x ? $bx0 + $offset : ($bx0 + $bx1) / 2.0}]
        set centre_y [expr {$along_x ? ($by0 + $by1) / 2.0 : $by0 + $offset}]
        set choice [nearest_place $channel_spans $box $centre_x $centre_y $cluster_width $cluster_height]
        if {$choice eq ""} {
            error "spares: channel $channel_index has no free row for a cluster"
        }
        lassign $choice index x
        set span [lindex $channel_spans $index]
        lassign $span y orient site origin x0 x1
        set name [format "spare_c%d_%02d" $channel_index $step]
        make_cluster $name $span $x
        set channel_spans [lreplace $channel_spans $index $index]
        lappend placed [list $name [expr {$x + $cluster_width / 2.0}] [expr {$y + $cluster_height / 2.0}]]
    }
    puts [format "spares: channel %d, %.0f um long, %d clusters" $channel_index [expr {$length / $dbu}] $count]
    incr channel_index
}

global_connect
if {[llength $placed] == 0} {
    error "spares: no grid cell has room for a cluster"
}

# Report count, area and utilization
set cells [expr {[llength $placed] * [llength $cluster] / 3}]
set spare_area 0.0
set used_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set used_area [expr {$used_area + $area}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    }
}
set core_area [expr {double($core_dx) * $core_dy / $dbu / $dbu}]
puts [format "spares: %d clusters of %d cells, %d cells, %d grid cells without room" \
    [llength $placed] [expr {[llength $cluster] / 3}] $cells $skipped]
puts [format "spares: %d of %d cells are spares (%.2f%%)" $cells [llength [$block getInsts]] \
    [expr {100.0 * $cells / ([llength [$block getInsts]] - $cells)}]]
puts [format "spares: %.0f um2, %.2f%% of the core; utilization at the floorplan %.2f%% with spares" \
    $spare_area [expr {100.0 * $spare_area / $core_area}] [expr {100.0 * $used_area / $core_area}]]

# Bound the distance to a cluster
# Flops are not placed yet, so every 20 um of every fifth row stands in for
# them here. The spare check measures the flops once placed.
set worst 0.0
set worst_at {}
set step [expr {round(20.0 * $dbu)}]
set sampled 0
foreach row [$block getRows] {
    if {[incr sampled] % 5} {
        continue
    }
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
        set nearest 1e18
        foreach spare $placed {
            set distance [expr {abs($x - [lindex $spare 1]) + abs($y - [lindex $spare 2])}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_at [list $x $y]
        }
    }
}
puts [format "spares: row sites lie within %.1f um of a cluster (worst at %.1f %.1f); flops are measured after placement" \
    [expr {$worst / $dbu}] [expr {[lindex $worst_at 0] / $dbu}] [expr {[lindex $worst_at 1] / $dbu}]]
