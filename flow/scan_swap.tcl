# Scan flop swap
# Every flop of the netlist becomes its scan twin in place. The database cannot
# swap masters with different pins, so each flop is made anew under its own
# name and joined to the same nets, with SCE on scan_en.

set block [ord::get_db_block]
set db [ord::get_db]
set twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}

# Find or make the scan_en net
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}

# Collect the flops, spares aside
# A spare flop stays a plain flop with its clock tied, off every chain.
set flops {}
set spares 0
foreach inst [$block getInsts] {
    if {![dict exists $twins [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        incr spares
    } else {
        lappend flops $inst
    }
}

# Make each twin
foreach inst $flops {
    set name [$inst getName]
    set twin [$db findMaster [dict get $twins [[$inst getMaster] getName]]]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $twin $name]
    dict for {pin net} $pins {
        [$new findITerm $pin] connect $net
    }
    [$new findITerm SCE] connect $scan_en
}
global_connect
puts "scan: [llength $flops] flops swapped to scan flops, $spares spare flops left out"
