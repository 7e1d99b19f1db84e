# Two instances of cda in a test top

set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set faults 0

proc fault {text} {
    puts "FAIL: views top: $text"
    incr ::faults
}

# Read the abstract and each corner's models
read_lef [file join $kit sg13g2_stdcell lef sg13g2_tech.lef]
read_lef $::env(LEF)
foreach lib $::env(LIBS) {
    read_liberty $lib
}

# Link the test top
read_verilog $::env(TOP)
link_design views_top
set block [ord::get_db_block]

# Count the instances of cda and their unconnected signal pins
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "cda"} {
        fault "[$inst getName] is a [$master getName], not a cda"
        continue
    }
    incr count
    set open {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend open [[$iterm getMTerm] getName]
        }
    }
    if {[llength $open]} {
        fault "[$inst getName] leaves [llength $open] pins open: [lrange $open 0 5]"
    }
    puts "views top: [$inst getName] is a cda of [llength [$inst getITerms]] pins, placed from [file tail $::env(LEF)]"
}
if {$count != 2} {
    fault "$count instances of cda, not 2"
}

# Check that the model's pins are the abstract's
set cell [get_lib_cells */cda]
puts "views top: [llength $cell] Liberty cells named cda"
foreach instance [get_cells *] {
    set timing [llength [get_pins -of_objects $instance]]
    set layout [llength [[[$block findInst [get_full_name $instance]] getMaster] getMTerms]]
    if {$timing + 2 != $layout} {
        fault "[get_full_name $instance] has $timing pins in the model and $layout terminals, supplies included, in the abstract"
    }
}

if {$faults} {
    exit 1
}
puts "CLEAN: views top"
