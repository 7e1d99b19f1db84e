# Scan chain stitching
# Seven chains run on clk and one on ring_clk, so no chain changes clock. The
# flops of a domain are taken in a serpentine over the placed rows and cut into
# equal chains. A synchronizer's second stage always follows its first, so no
# first stage feeds anything but its own second stage or ends a chain.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(40.0 * $dbu)}]
set core_chains 7

# Find the clock port behind a clock pin
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Find the instance that drives a pin's net, looking through inverters
# A register that resets to 1 is built as an inverted flop, with an inverter
# ahead of its D pin.
proc driver_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_inv_* [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Find or make the net on a pin
proc net_on {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Find or make the net on a port, cutting off the constant that drives it
# The RTL ties scan_out low. Its tie cell and buffer go once nothing else
# reads them, so that the port gets a net of its own.
proc drop_unread {net} {
    set readers 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr readers
        }
    }
    if {$readers || [llength [$net getBTerms]]} {
        return
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            drop_unread $input
        }
    }
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net ne "NULL" && [$bterm getIoType] eq "OUTPUT"} {
        $bterm disconnect
        drop_unread $net
        set net "NULL"
    }
    if {$net eq "NULL"} {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            error "scan: net $name still has other pins"
        }
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Sort flops by domain
# Spare flops are left out by name, because their clock search would end on
# a tie cell.
set domains {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
        dict lappend domains [clock_root [$inst findITerm CLK]] $inst
    }
}
foreach domain [dict keys $domains] {
    puts "scan: [llength [dict get $domains $domain]] flops on $domain"
}
if {[lsort [dict keys $domains]] ne {clk ring_clk}} {
    error "scan: flops on clocks [dict keys $domains], expected clk and ring_clk"
}

# Pair each synchronizer first stage with its second stage
# A first stage takes its D from a flop of the other clock, or is the first
# stage of a reset synchronizer, whose reset pin is the raw reset port.
set domain_of {}
dict for {domain insts} $domains {
    foreach inst $insts {
        dict set domain_of $inst $domain
    }
}
set second_of {}
set seconds {}
dict for {domain insts} $domains {
    foreach inst $insts {
        set source [driver_of [$inst findITerm D]]
        set reset_net [[$inst findITerm RESET_B] getNet]
        set raw_reset [expr {$reset_net ne "NULL" && [llength [$reset_net getBTerms]] > 0}]
        set foreign [expr {$source ne "" && [dict exists $domain_of $source] && [dict get $domain_of $source] ne $domain}]
        if {!$foreign && !($raw_reset && ($source eq "" || ![dict exists $domain_of $source]))} {
            continue
        }
        set q_net [[$inst findITerm Q] getNet]
        foreach reader [$q_net getITerms] {
            set next [$reader getInst]
            if {[[$reader getMTerm] getName] eq "D" && [dict exists $domain_of $next]} {
                dict set second_of $inst $next
                dict set seconds $next 1
            }
        }
        if {![dict exists $second_of $inst]} {
            error "scan: first stage [$inst getName] has no second stage"
        }
    }
}
foreach first [dict keys $second_of] {
    puts "scan: synchronizer [$first getName] kept beside [[dict get $second_of $first] getName]"
}

# Order a domain's flops in a serpentine
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# Build each domain's list, second stages behind their first
set orders {}
dict for {domain insts} $domains {
    set order {}
    foreach inst [serpentine [lmap inst $insts { expr {[dict exists $seconds $inst] ? [continue] : $inst} }] $band] {
        lappend order $inst
        if {[dict exists $second_of $inst]} {
            lappend order [dict get $second_of $inst]
        }
    }
    dict set orders $domain $order
}

# Cut the clk list into chains, never between a pair
set chains {}
set order [dict get $orders clk]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set end [expr {($chain + 1) * [llength $order] / $core_chains}]
    while {$end < [llength $order] && [dict exists $seconds [lindex $order $end]]} {
        incr end
    }
    lappend chains [lrange $order $start [expr {$end - 1}]]
    set start $end
}
lappend chains [dict get $orders ring_clk]

# Wire each chain from scan_in to an AND gate on scan_out
set and_master [$db findMaster sg13g2_and2_1]
set scan_mode [$block findNet scan_mode]
if {$scan_mode eq "NULL"} {
    error "scan: scan_mode has no net"
}
set index 0
foreach chain $chains {
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [net_on $inst Q]
    }
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_mode
    [$gate findITerm X] connect [port_net "scan_out\[$index\]"]
    lassign [[lindex $chain end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts "scan: chain $index has [llength $chain] flops"
    incr index
}
global_connect
