# Stage checks

# Stop on unconstrained endpoints, unclocked registers and loops
proc check_constraints {} {
    with_output_to_variable text {
        check_setup -unconstrained_endpoints -loops -generated_clocks -multiple_clock
    }
    set faults [string trim $text]

    # Leave out the spare flops
    # Their clock pins are tied low on purpose. Only lines that name a spare
    # are dropped, and the stated count must match the pins listed.
    with_output_to_variable text {
        check_setup -verbose -no_clock
    }
    set stated 0
    set listed 0
    set spares 0
    set others {}
    foreach line [split [string trim $text] "\n"] {
        if {[regexp {There (?:is|are) ([0-9]+) unclocked register/latch pins?\.} $line -> stated]} {
            continue
        }
        if {[regexp {^\s+spare_\S+$} $line]} {
            incr listed
            incr spares
            continue
        }
        if {[regexp {^\s+\S+$} $line]} {
            incr listed
        }
        if {$line ne ""} {
            lappend others $line
        }
    }
    if {$stated != $listed} {
        lappend others "$stated unclocked register pins stated, $listed listed"
    }
    if {[llength $others]} {
        append faults "\n" "Unclocked register pins other than spares:\n" [join $others "\n"]
    }

    set faults [string trim $faults]
    if {$faults ne ""} {
        puts $faults
        error "constraints: check_setup is not clean"
    }
    if {$spares} {
        puts "check: constraints clean, $spares tied spare flop clock pins left out"
    } else {
        puts "check: constraints clean"
    }
}

# Stop on a supply pin that no net reaches
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {$open < 10} {
                    puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
                }
                incr open
            }
        }
    }
    if {$open} {
        error "supplies: $open supply pins unconnected"
    }
    puts "check: every supply pin connected"
}

# Stop on a macro outside the core, off the grid, unfixed or overlapping
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set boxes {}
    set faults 0
    foreach inst [$block getInsts] {
        if {![$inst isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "macro $name is not fixed"
            incr faults
        }
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            puts "macro $name lies outside the core"
            incr faults
        }
        if {$x0 % $grid || $y0 % $grid} {
            puts "macro $name is off the manufacturing grid"
            incr faults
        }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                puts "macro $name overlaps $other"
                incr faults
            }
        }
        lappend boxes $name $x0 $y0 $x1 $y1
    }
    if {$faults} {
        error "macros: $faults faults"
    }
    puts "check: [expr {[llength $boxes] / 5}] macros legal"
}

# Write the stage database and DEF
proc save_stage {name} {
    set base [file join $::flow_dir $name]
    write_db $base.odb
    write_def $base.def
    write_verilog $base.v
    puts "stage: $name saved"
}
