# Floorplan of cda
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]

# Load the synthesized netlist
read_verilog $::env(NETLIST)
link_design cda
read_sdc [file join $::env(CONSTRAINTS_DIR) func.sdc]
check_constraints

# Sum cell and macro area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the core for the utilization and aspect ratio
# The width snaps to the site and the height to whole rows. The margins to the
# die are whole sites and whole rows.
set utilization $::env(CORE_UTILIZATION)
set aspect $::env(CORE_ASPECT)
set site_width 0.48
set row_height 3.78
set margin_x 10.08
set margin_y 11.34
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width / $aspect / $row_height) * $row_height}]

# Keep the frozen core size
# From RTL freeze on, the outline is fixed and no longer follows the netlist.
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
    lassign $::env(CORE_SIZE) core_width core_height
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]
puts [format "floorplan: utilization %.1f%%" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make the die, rows and tracks
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place macros, pins and the grid
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] pdn.tcl]
source [file join [file dirname [info script]] spares.tcl]

# Check and save
check_macros
check_supplies
report_design_area
save_stage floorplan
