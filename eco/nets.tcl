# Net and tree queries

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

# Return the output pin that drives a net, or an empty string
proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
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

# Manhattan distance in microns
proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Nearest pin of a net to a point, in microns
proc net_distance {net point} {
    set best 1e9
    foreach iterm [$net getITerms] {
        set best [expr {min($best, [distance $point [pin_centre $iterm]])}]
    }
    return $best
}

# True for a buffer or an inverter of the kit
proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

# Walk a buffer tree from a net
# Returns a dict by net name: net, level, polarity (1 behind an odd number of
# inverters), leaf (1 where no buffer or inverter of the tree is a load) and
# sinks (the other loads). Every other cell ends the tree.
proc walk_tree {root} {
    set tree [dict create]
    set todo [list $root 0 0]
    while {[llength $todo]} {
        set todo [lassign $todo net level polarity]
        set name [$net getName]
        if {[dict exists $tree $name]} {
            error "trees: net $name is reached twice"
        }
        set sinks {}
        set leaf 1
        foreach iterm [load_iterms $net] {
            set inst [$iterm getInst]
            set output [output_iterm $inst]
            if {[is_repeater $inst] && $output ne "" && [$output getNet] ne "NULL"} {
                set leaf 0
                set inverting [string match sg13g2_inv_* [[$inst getMaster] getName]]
                lappend todo [$output getNet] [expr {$level + 1}] [expr {$polarity ^ $inverting}]
            } else {
                lappend sinks $iterm
            }
        }
        dict set tree $name [dict create net $net level $level polarity $polarity leaf $leaf sinks $sinks]
    }
    return $tree
}

# Follow buffers up from a net to the root of its tree
proc tree_root {net} {
    while {1} {
        set driver [driver_iterm $net]
        if {$driver eq "" || ![is_repeater [$driver getInst]]
            || [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set input $iterm
            }
        }
        set net [$input getNet]
    }
}

# Follow buffers down from a port to the first net that feeds logic
proc port_tap {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "nets: port $port has no net"
    }
    set net [$bterm getNet]
    while {1} {
        set loads [load_iterms $net]
        if {[llength $loads] != 1} {
            return $net
        }
        set inst [[lindex $loads 0] getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[output_iterm $inst] getNet]
    }
}
