# Coupling reading of a stage
set stage $::env(STAGE)
set build_dir $::env(BUILD_DIR)
set out_dir $::env(OUT_DIR)
set most_nets [expr {[info exists ::env(MOST_NETS)] ? $::env(MOST_NETS) : 8}]

# Settings of each stage
# Each stage is read on its saved database with the estimate and the repair
# limits that the stage itself used. The eco stage repairs on the extraction
# of the routed layout, and the final layout is read on its own extraction.
set stages {
    detail_place {db flow/detail_place.odb spef {} corners one estimate placement margins {}}
    repair {db route/repair.odb spef {} corners both estimate placement margins {}}
    global_route {db route/global_route.odb spef {} corners both estimate global_routing margins {-slew_margin 40 -cap_margin 40}}
    eco {db route/route.odb spef route/route.spef corners both estimate extracted margins {-slew_margin 20 -cap_margin 20}}
    final {db route/final.odb spef route/eco.spef corners both estimate extracted margins {-slew_margin 20 -cap_margin 20}}
}
if {![dict exists $stages $stage]} {
    error "coupling: unknown stage $stage"
}
set settings [dict get $stages $stage]
set db_path [file join $build_dir [dict get $settings db]]
if {![file exists $db_path]} {
    error "coupling: no database $db_path"
}
set spef_path [dict get $settings spef]
if {$spef_path ne ""} {
    set spef_path [file join $build_dir $spef_path]
    if {![file exists $spef_path]} {
        error "coupling: no extraction $spef_path"
    }
}

# Load the stage
set flow [file join [file dirname [info script]] .. flow]
if {[dict get $settings corners] eq "one"} {
    source [file join $flow setup.tcl]
    set_thread_count 4
    read_db $db_path
    read_sdc [file join $::env(CONSTRAINTS_DIR) func.sdc]
} else {
    source [file join $flow corners.tcl]
    set_thread_count 4
    read_db $db_path
    read_constraints
}
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the extraction with its couplings
# The scaled copies go to the output folder, never beside the build's own
# files. Couplings are kept, so that the aggressors can be named.
proc read_coupled_extraction {spef} {
    set written {}
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        set scale [dict get $::corner_cap_scale $scene]
        set scaled [file join $::out_dir [file rootname [file tail $spef]].cap$scale.spef]
        if {$scale ni $written} {
            exec sed "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $spef > $scaled
            if {[catch {exec grep -q "^\\*C_UNIT $scale PF\$" $scaled}]} {
                error "coupling: $scaled is not scaled"
            }
            lappend written $scale
        }
        read_spef -corner $scene -keep_capacitive_coupling $scaled
    }
}

# Make the stage's estimate
proc estimate {} {
    switch [dict get $::settings estimate] {
        placement { estimate_parasitics -placement }
        global_routing { estimate_parasitics -global_routing }
    }
}

# Read the extraction once
# Case analysis holds scan_en and scan_mode in both modes, so the eco stage
# lifts it for its repair. The same is done here. A trial takes back what
# it changes, parasitics included, so the extraction stands for every round.
if {[dict get $settings estimate] eq "extracted"} {
    read_coupled_extraction $spef_path
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports {scan_en scan_mode}]
    }
    set_mode func
}

# Take a net out of the estimate
# The estimate reads no clock nets, so within the trial the named net is
# marked as one. Its driver, loads and wire stay, and the nets below it keep
# their drive. Cutting the net off its driver instead left the tree below
# undriven, and the estimate then named lower nets at figures above the
# uncut worst.
proc clear_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "coupling: no net $name"
    }
    $net setSigType CLOCK
}

# Run the estimate once in a trial
# The repair reports its coupling estimate only when it differs from the
# last one reported, so every round clears all nets found before.
proc flagged_worst {cleared} {
    begin_trial
    foreach name $cleared {
        clear_net $name
    }
    estimate
    with_output_to_variable text {
        repair_design {*}[dict get $::settings margins]
    }
    end_trial -undo
    if {![regexp -line {^\s*final \|} $text]} {
        error "coupling: the repair printed no table, so its messages were not read"
    }
    set found {}
    foreach line [split $text "\n"] {
        if {![string match {*RSZ-997[01]\]*} $line]} {
            continue
        }
        if {[regexp {RSZ-9970\] Found ([0-9]+) net} $line -> count]} {
            continue
        }
        if {![regexp {could flip ([0-9]+) net\(s\) ahead of set or reset pins: (\S+) may move by ([0-9.]+) of the supply} $line -> count net share]} {
            error "coupling: unparsed estimate line: $line"
        }
        set found [list $count $net $share]
    }
    return $found
}

# Find every flagged net
set cleared {}
set flagged {}
while {[llength $cleared] < $most_nets} {
    set found [flagged_worst $cleared]
    if {$found eq ""} {
        puts "coupling: $stage round [expr {[llength $cleared] + 1}], no net flagged"
        break
    }
    lassign $found count net share
    puts "coupling: $stage round [expr {[llength $cleared] + 1}], $count flagged, worst $net at $share"
    if {$net in $cleared} {
        error "coupling: $net is flagged again after it was cleared"
    }
    lappend cleared $net
    lappend flagged [list $net $share $count]
}
if {[llength $cleared] >= $most_nets} {
    puts "coupling: $stage stopped after $most_nets nets"
}

# Restore the stage's parasitics
estimate

# Sum the length of a routed wire
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    return [format %.0f [expr {[$wire getLength] / double($::dbu)}]]
}

# List the straight pieces of a routed wire
proc wire_pieces {wire} {
    set pieces {}
    set walker [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        lappend pieces [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return $pieces
}

# Find the longest straight piece of a routed wire
proc longest_piece {net} {
    set best {0 {} {}}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $best
    }
    foreach shape [wire_pieces $wire] {
        lassign $shape layer x0 y0 x1 y1
        set length [expr {max($x1 - $x0, $y1 - $y0)}]
        if {$length > [lindex $best 0]} {
            set best [list $length $layer [list $x0 $y0 $x1 $y1]]
        }
    }
    return $best
}

# Find the longest guide of a net
proc longest_guide {net} {
    set best {0 {} {}}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {max([$box dx], [$box dy])}]
        if {$length > [lindex $best 0]} {
            set best [list $length [[$guide getLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }
    return $best
}

# Measure the run of one box beside another on the same layer
# Boxes that lie within the reach of each other count, and the run is their
# overlap along the longer side of the victim's box.
proc parallel_run {victim other reach} {
    lassign $victim vx0 vy0 vx1 vy1
    lassign $other ox0 oy0 ox1 oy1
    if {$vx1 - $vx0 >= $vy1 - $vy0} {
        if {$oy0 > $vy1 + $reach || $oy1 < $vy0 - $reach} {
            return 0
        }
        return [expr {max(0, min($vx1, $ox1) - max($vx0, $ox0))}]
    }
    if {$ox0 > $vx1 + $reach || $ox1 < $vx0 - $reach} {
        return 0
    }
    return [expr {max(0, min($vy1, $oy1) - max($vy0, $oy0))}]
}

# Name the aggressors of a guide
# Signal nets whose guides share the victim's gcells on its layer are the
# neighbours that the estimate can see on global routes.
proc guide_aggressors {victim_net layer box} {
    set runs {}
    foreach net [$::block getNets] {
        if {$net eq $victim_net || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getName] ne $layer} {
                continue
            }
            set other [$guide getBox]
            set run [parallel_run $box [list [$other xMin] [$other yMin] [$other xMax] [$other yMax]] 0]
            if {$run > 0} {
                dict set runs [$net getName] [expr {max($run, [expr {[dict exists $runs [$net getName]] ? [dict get $runs [$net getName]] : 0}])}]
            }
        }
    }
    return [lrange [lsort -stride 2 -index 1 -integer -decreasing $runs] 0 5]
}

# Name the aggressors of a routed piece
# The three nets with the largest coupling to the victim are measured along
# its longest piece, within 2 um on the same layer.
proc wire_aggressors {victim_net layer box} {
    with_output_to_variable text {
        report_net_couplings -digits 2 [$victim_net getName]
    }
    set couplings {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s+(\S+)\s+([0-9.]+)\s*$} $line -> name femto]} {
            lappend couplings $name $femto
        }
    }
    if {$couplings eq ""} {
        error "coupling: no couplings read for [$victim_net getName]"
    }
    set runs {}
    foreach {name femto} [lrange [lsort -stride 2 -index 1 -real -decreasing $couplings] 0 5] {
        set net [$::block findNet $name]
        set run 0
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            foreach shape [wire_pieces [$net getWire]] {
                lassign $shape shape_layer x0 y0 x1 y1
                if {$shape_layer eq $layer} {
                    set run [expr {max($run, [parallel_run $box [list $x0 $y0 $x1 $y1] [expr {2 * $::dbu}]])}]
                }
            }
        }
        lappend runs $name [list $femto $run]
    }
    return $runs
}

# Print one line a flagged net
set out [open [file join $out_dir $stage.txt] w]
puts $out "net tree level driver fanout length_um share flagged layer piece_um aggressors"
foreach item $flagged {
    lassign $item name share count
    set net [$block findNet $name]
    set tree -
    set level -
    regexp {^tree_(.+)_([0-9]+)_[0-9]+_net$} $name -> tree level
    regexp {^tree_(.+)_root_net$} $name -> tree
    if {[string match tree_*_root_net $name]} {
        set level root
    }
    set driver -
    set fanout 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[[$iterm getInst] getMaster] getName]
        } else {
            incr fanout
        }
    }
    set length [wire_length $net]
    set layer -
    set piece -
    set aggressors -
    if {$length ne ""} {
        lassign [longest_piece $net] piece_dbu layer box
        set piece [format %.0f [expr {$piece_dbu / double($dbu)}]]
        set aggressors [lmap {other values} [wire_aggressors $net $layer $box] {
            format "%s:%sfF/%.0fum" $other [lindex $values 0] [expr {[lindex $values 1] / double($dbu)}]
        }]
        set length "$length routed"
    } elseif {[llength [$net getGuides]]} {
        lassign [longest_guide $net] piece_dbu layer box
        set piece [format %.0f [expr {$piece_dbu / double($dbu)}]]
        set aggressors [lmap {other run} [guide_aggressors $net $layer $box] {
            format "%s:%.0fum" $other [expr {$run / double($dbu)}]
        }]
        set bbox [$net getTermBBox]
        set length "[format %.0f [expr {([$bbox dx] + [$bbox dy]) / double($dbu)}]] half-perimeter"
    } else {
        set bbox [$net getTermBBox]
        set length "[format %.0f [expr {([$bbox dx] + [$bbox dy]) / double($dbu)}]] half-perimeter"
    }
    set line "$name $tree $level $driver $fanout {$length} $share $count $layer $piece {[join $aggressors { }]}"
    puts $out $line
    puts "coupling: $stage $line"
}
close $out
puts "coupling: $stage [llength $flagged] nets flagged, listed in [file join $out_dir $stage.txt]"
