# Spare cell check

set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set reach 200.0
set faults 0
set section_faults 0

proc fault {reason text} {
    puts "FAIL: $reason: $text"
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
if {![file exists $::env(DEF)]} {
    puts "FAIL: no DEF $::env(DEF)"
    exit 1
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "spare check: $::env(DEF)"

# Spares that a metal-only change has taken into use
# SPARES_USED names them. They are counted in their clusters but left out of
# the tie, open-output, chain and clock checks, which hold the rest.
set used {}
if {[info exists ::env(SPARES_USED)]} {
    foreach name $::env(SPARES_USED) {
        if {[$block findInst $name] eq "NULL" || ![string match spare_* $name]} {
            puts "FAIL: used: $name is no spare of $::env(DEF)"
            exit 1
        }
        dict set used $name 1
    }
    puts "spares: [dict size $used] spares in use, left out of the tie, chain and clock checks"
}

# Sort the spares into clusters
# Fill, decap, tap and diode cells and the macros are not counted.
set clusters {}
set cells 0
set others 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        set master [$inst getMaster]
        set signals [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1} }]
        if {![$master isBlock] && [llength $signals]
            && ![regexp {SPACER|ANTENNA|TAP|ENDCAP} [$master getType]]} {
            incr others
        }
        continue
    }
    incr cells
    if {![regexp {^(spare_c?[0-9]+_[0-9]+)_[a-z]+(_[0-9]+)?$} $name -> cluster]} {
        fault names "$name is a spare outside any cluster"
        continue
    }
    dict lappend clusters $cluster $inst
}
if {$cells == 0} {
    puts "FAIL: names: no spare cells in $::env(DEF)"
    exit 1
}
puts [format "spares: %d cells in %d clusters, %.2f%% of the %d other cells" \
    $cells [dict size $clusters] [expr {100.0 * $cells / $others}] $others]

# Plant a fault and write the copy
# spare-check-bad runs the check on each copy, which must fail for the reason
# that the planted fault gives.
proc first_of {master_name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && ![string match spare_* [$inst getName]]} {
            return $inst
        }
    }
    error "spare check: no $master_name to plant a fault on"
}

if {[info exists ::env(PLANT)]} {
    set cluster [lindex [lsort [dict keys $clusters]] 0]
    set plant $::env(PLANT)
    if {$plant eq "input"} {
        set pin [[$block findInst ${cluster}_nand_0] findITerm A]
        set net [[[first_of sg13g2_nand2_1] findITerm Y] getNet]
        $pin disconnect
        $pin connect $net
        puts "planted: ${cluster}_nand_0/A moved onto signal net [$net getName]"
    } elseif {$plant eq "chain"} {
        set flop [$block findInst ${cluster}_flop]
        set next ""
        foreach previous [$block getInsts] {
            if {![string match sg13g2_sdf* [[$previous getMaster] getName]] || [[$previous findITerm Q] getNet] eq "NULL"} {
                continue
            }
            set chain_net [[$previous findITerm Q] getNet]
            foreach iterm [$chain_net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    set next $iterm
                }
            }
            if {$next ne ""} {
                break
            }
        }
        if {$next eq ""} {
            error "spare check: no scan flop feeds a scan input straight"
        }
        $next disconnect
        [$flop findITerm D] disconnect
        [$flop findITerm D] connect $chain_net
        set out [odb::dbNet_create $block ${cluster}_planted_chain]
        [$flop findITerm Q] connect $out
        $next connect $out
        puts "planted: ${cluster}_flop put on the chain after [$previous getName]"
    } elseif {$plant eq "clock"} {
        set pin [[$block findInst ${cluster}_flop] findITerm CLK]
        set net [[[first_of sg13g2_sdfrbpq_1] findITerm CLK] getNet]
        $pin disconnect
        $pin connect $net
        puts "planted: ${cluster}_flop/CLK moved onto clock net [$net getName]"
    } else {
        puts "FAIL: unknown fault $plant"
        exit 1
    }
    write_def $::env(OUT)
    puts "planted: copy written to $::env(OUT)"
    exit 0
}

# Check the mix and row of each cluster
set mix [lsort {sg13g2_tielo sg13g2_tielo sg13g2_tielo sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1
    sg13g2_inv_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_buf_1 sg13g2_dfrbpq_1}]
dict for {cluster insts} $clusters {
    set masters [lsort [lmap inst $insts { [$inst getMaster] getName }]]
    if {$masters ne $mix} {
        fault mix "$cluster holds $masters"
    }
    set row [lsort -integer -index 0 [lmap inst $insts { list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin] }]]
    set end [lindex $row 0 0]
    foreach box $row {
        lassign $box x0 x1 y0
        if {$x0 != $end || $y0 != [lindex $row 0 2]} {
            fault mix "$cluster is not abutted on one row"
            break
        }
        set end $x1
    }
}
set share [expr {100.0 * $cells / $others}]
if {$share < 0.5 || $share > 1.5} {
    fault count [format "%d spare cells are %.2f%% of the others, not about 1%%" $cells $share]
}
pass [format "%d clusters of %d cells, %d cells (%.2f%%)" [dict size $clusters] [llength $mix] $cells $share]

# Check that every spare is fixed
dict for {cluster insts} $clusters {
    foreach inst $insts {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            fault fixed "[$inst getName] is [$inst getPlacementStatus], not fixed"
        }
    }
}
pass "every spare fixed"

# Find the tie nets of each cluster
# A tie net is driven by one tie cell of its cluster and feeds only spares of
# that cluster.
proc cluster_of {inst} {
    regsub {_[a-z]+(_[0-9]+)?$} [$inst getName] "" cluster
    return $cluster
}

proc tie_net_of {net cluster} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return 0
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } elseif {[cluster_of [$iterm getInst]] ne $cluster || ![string match spare_* [[$iterm getInst] getName]]} {
            return 0
        }
    }
    if {[llength $drivers] != 1} {
        return 0
    }
    set driver [lindex $drivers 0]
    expr {[[$driver getMaster] getName] eq "sg13g2_tielo" && [string match spare_* [$driver getName]]
        && [cluster_of $driver] eq $cluster}
}

# Check inputs tied and outputs open
set inputs 0
set outputs 0
dict for {cluster insts} $clusters {
    foreach inst $insts {
        if {[dict exists $used [$inst getName]]} {
            continue
        }
        set tie [expr {[[$inst getMaster] getName] eq "sg13g2_tielo"}]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                incr inputs
                if {![tie_net_of $net $cluster]} {
                    set net_name [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
                    fault inputs "$pin is on $net_name, not on a tie net of $cluster"
                }
            } elseif {!$tie} {
                incr outputs
                if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                    fault outputs "$pin drives net [$net getName]"
                }
            }
        }
    }
}
pass "$inputs spare inputs on tie nets of their own cluster"
pass "$outputs spare outputs open"

# Collect the scan chain nets
# These are the nets on scan inputs and enables, on the outputs of scan flops
# and on the scan ports.
set chain_nets {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    set scan [string match sg13g2_sdf* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net ne "NULL" && ($pin in {SCD SCE} || ($scan && $pin eq "Q"))} {
            dict set chain_nets [$net getName] 1
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[string match scan_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        dict set chain_nets [[$bterm getNet] getName] 1
    }
}

# Collect the clock nets
# Every net on a clock pin of a cell or macro, and back from there through
# buffers, inverters and clock gates to the port.
set clock_nets {}
set pending {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal]
            && ([[$iterm getMTerm] getName] eq "CLK" || [[$iterm getMTerm] getSigType] eq "CLOCK")} {
            lappend pending $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend pending $net
    }
}
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $clock_nets [$net getName]]} {
        continue
    }
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        foreach pin {A CLK} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"
                && [regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master]} {
                lappend pending [$input getNet]
            }
        }
    }
}
puts "spare check: [dict size $chain_nets] scan chain nets, [dict size $clock_nets] clock nets"
if {[dict size $clock_nets] == 0 || [dict size $chain_nets] == 0} {
    fault structure "no clock or scan chain nets found to hold the spares against"
}

# Check spares off the chains and clocks
dict for {cluster insts} $clusters {
    foreach inst $insts {
        if {[dict exists $used [$inst getName]]} {
            continue
        }
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            fault chain "[$inst getName] is a scan flop"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[dict exists $chain_nets [$net getName]]} {
                fault chain "$pin is on scan chain net [$net getName]"
            }
            if {[dict exists $clock_nets [$net getName]]} {
                fault clock "$pin is on clock net [$net getName]"
            }
        }
    }
}
pass "no spare on a scan chain or a clock net"

# Measure the distance from each flop to its nearest cluster
# Distance runs along x and y, between cell centres and cluster centres.
set centres {}
dict for {cluster insts} $clusters {
    set x0 inf
    set y0 inf
    set x1 -inf
    set y1 -inf
    foreach inst $insts {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    lappend centres [list $cluster [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
}
# Find the macro channels, whose flops are counted apart
# The same rule as the floorplan's: facing macros at most a row over
# MACRO_CHANNEL apart.
set halo [expr {$::env(MACRO_HALO) * $dbu}]
set channel_limit [expr {($::env(MACRO_CHANNEL) + 3.78) * $dbu}]
set channels {}
set macros [lmap inst [$block getInsts] { expr {[$inst isBlock] ? [$inst getBBox] : [continue]} }]
foreach a $macros {
    foreach b $macros {
        set gap_x [expr {[$b xMin] - [$a xMax]}]
        set gap_y [expr {[$b yMin] - [$a yMax]}]
        set low_y [expr {max([$a yMin], [$b yMin])}]
        set high_y [expr {min([$a yMax], [$b yMax])}]
        set low_x [expr {max([$a xMin], [$b xMin])}]
        set high_x [expr {min([$a xMax], [$b xMax])}]
        if {$gap_x >= 2 * $halo && $gap_x <= $channel_limit && $low_y < $high_y} {
            lappend channels [list [$a xMax] [expr {$low_y - $halo}] [$b xMin] [expr {$high_y + $halo}]]
        } elseif {$gap_y >= 2 * $halo && $gap_y <= $channel_limit && $low_x < $high_x} {
            lappend channels [list [expr {$low_x - $halo}] [$a yMax] [expr {$high_x + $halo}] [$b yMin]]
        }
    }
}
set channels [lmap box $channels { lmap value $box { expr {$value / $dbu} } }]
set macro_boxes [lmap box $macros { list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] }]

set flops 0
set far 0
set far_in_channels 0
set far_over_macros 0
set worst -1.0
set worst_flop ""
set worst_open -1.0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
        continue
    }
    incr flops
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set nearest inf
    foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 1]) + abs($y - [lindex $centre 2])}]
        if {$distance < $nearest} {
            set nearest $distance
            set cluster [lindex $centre 0]
        }
    }
    set in_channel 0
    foreach box $channels {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set in_channel 1
        }
    }
    set over_macro 0
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set over_macro 1
        }
    }
    if {$nearest > $reach} {
        incr far
        incr far_in_channels $in_channel
        incr far_over_macros $over_macro
    }
    if {!$in_channel && !$over_macro && $nearest > $worst_open} {
        set worst_open $nearest
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_flop [format "%s at %.1f %.1f, nearest %s" [$inst getName] $x $y $cluster]
    }
}
if {$flops == 0} {
    fault distance "no flops to measure"
} elseif {$worst > $reach} {
    fault distance [format "%d of %d flops lie over %.0f um from a cluster, worst %.1f um (%s)" \
        $far $flops $reach $worst $worst_flop]
    puts [format "spare check: %d of these lie in the %d macro channels, where no spare may go" \
        $far_in_channels [llength $channels]]
    if {$far_over_macros} {
        puts "spare check: $far_over_macros lie over a macro, where placement is not yet legal"
    }
    puts [format "spare check: elsewhere the worst flop lies %.1f um from a cluster" $worst_open]
}
pass [format "every one of %d flops within %.0f um of a cluster, worst %.1f um (%s)" $flops $reach $worst $worst_flop]

if {$faults} {
    puts "FAIL: spare check found $faults faults"
    exit 1
}
puts "PASS: spare check"
