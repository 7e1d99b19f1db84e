# Pin placement
# Samples come in on the west edge above the capture row, results leave on the
# east edge above the accumulators, and the rest sits on the north edge. The
# pins were placed by side and order for release 1.1 and keep those places
# from then on, so that the chip's floorplan and the block's abstract do not
# move between releases. flow/pins.txt holds them, as written from the final
# DEF of release 1.2 by scripts/pin_table.py.

set handle [open [file join [file dirname [info script]] pins.txt]]
set table {}
foreach line [split [read $handle] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    lassign $line name layer width height x y
    dict set table $name [list $layer $width $height $x $y]
}
close $handle

# Every signal port must have its place, and every place a port
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}
foreach name $ports {
    if {![dict exists $table $name]} {
        error "pins: port $name has no place in pins.txt"
    }
}
foreach name [dict keys $table] {
    if {$name ni $ports} {
        error "pins: pins.txt places $name, which is no port"
    }
}

# Place each pin
dict for {name place} $table {
    lassign $place layer width height x y
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
puts "pins: [dict size $table] pins placed from pins.txt"
