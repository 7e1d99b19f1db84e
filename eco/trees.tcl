# Test enable trees

set gate_master sg13g2_slgcp_1
set gate_test_pin SCE
set fanout_limit 8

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

# Name an instance pin
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Centre of a pin in microns
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# Walk the buffer tree of an input port
# Returns a dict by net name: net, level, polarity (1 where an odd number of
# inverters lies between it and the port), parent net name, loads. Only
# buffers and inverters carry the tree on; every other cell is a leaf.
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
            if {[string match sg13g2_buf_* $master]} {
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

# True for the test pin of a clock gate
proc is_gate_test_pin {iterm} {
    return [expr {[[[$iterm getInst] getMaster] getName] eq $::gate_master
        && [[$iterm getMTerm] getName] eq $::gate_test_pin}]
}

# Output net of a tree buffer or inverter, or an empty string for a leaf
proc tree_child {tree iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
        return ""
    }
    set output [output_iterm [$iterm getInst]]
    if {$output eq "" || [$output getNet] eq "NULL"} {
        return ""
    }
    set name [[$output getNet] getName]
    return [expr {[dict exists $tree $name] ? $name : ""}]
}

# Mark the nets whose every leaf is a gate test pin
# Leaves are reached deepest level first, so each net's children are known.
proc gates_only_nets {tree} {
    set names [lsort -command [list compare_level $tree] -decreasing [dict keys $tree]]
    set only [dict create]
    foreach name $names {
        set result 1
        set loads [dict get $tree $name loads]
        if {![llength $loads]} {
            set result 0
        }
        foreach iterm $loads {
            set child [tree_child $tree $iterm]
            if {$child ne ""} {
                set result [expr {$result && [dict get $only $child]}]
            } elseif {![is_gate_test_pin $iterm]} {
                set result 0
            }
        }
        dict set only $name $result
    }
    return $only
}

proc compare_level {tree a b} {
    return [expr {[dict get $tree $a level] - [dict get $tree $b level]}]
}

# Gate test pins below a net
proc gate_pins_below {tree name} {
    set pins {}
    foreach iterm [dict get $tree $name loads] {
        set child [tree_child $tree $iterm]
        if {$child ne ""} {
            lappend pins {*}[gate_pins_below $tree $child]
        } elseif {[is_gate_test_pin $iterm]} {
            lappend pins $iterm
        }
    }
    return $pins
}
