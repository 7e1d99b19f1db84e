# Test enable tree walk

set gate_master sg13g2_slgcp_1
set gate_test_pin SCE

# Return the output pin of an instance
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Return the input pins of a net
proc load_iterms {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Walk the buffer tree of an input port
# Returns a dict by net name: net, level, polarity (1 where an odd number of
# inverters lies between it and the port), parent net name, loads. Buffers,
# delay cells and inverters carry the tree on, and every other cell is a leaf.
proc walk_tree {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "trees: port $port has no net"
    }
    set tree [dict create]
    set todo [list [$bterm getNet] 0 0 ""]
    while {[llength $todo]} {
        set todo [lassign $todo net level polarity parent]
        set name [$net getName]
        if {[dict exists $tree $name]} {
            error "trees: net $name of the $port tree is reached twice"
        }
        set loads [load_iterms $net]
        dict set tree $name [dict create net $net level $level polarity $polarity parent $parent loads $loads]
        foreach iterm $loads {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                set next_polarity $polarity
            } elseif {[string match sg13g2_inv_* $master]} {
                set next_polarity [expr {1 - $polarity}]
            } else {
                continue
            }
            set output [output_iterm $inst]
            if {$output ne "" && [$output getNet] ne "NULL"} {
                lappend todo [$output getNet] [expr {$level + 1}] $next_polarity $name
            }
        }
    }
    return $tree
}

# Print the size and depth of a walked tree
proc report_tree {port tree} {
    set depth 0
    set loads 0
    dict for {name entry} $tree {
        set depth [expr {max($depth, [dict get $entry level])}]
        incr loads [llength [dict get $entry loads]]
    }
    puts "trees: $port reaches [dict size $tree] nets, $loads input pins, depth $depth"
}
