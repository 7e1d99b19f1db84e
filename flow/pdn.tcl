# Power grid
# Cells take Metal1 rails fed by stacked vias from vertical TopMetal1 straps,
# which are the block's supply pins. Metal5 carries straps only over the
# accumulators, whose Metal4 pins it must cross.

# Join supply pins to the two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# No Metal5 straps over the core: joined to the rails along their length, they
# made a wall of stacked vias every 42 um that vertical Metal2 and Metal4
# wires could not cross, and global routing overflowed by 92,451 tracks.
# The TopMetal1 pitch leaves a strap of each net over every channel between
# the macros.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 37.72 -offset 9.02
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the accumulators' Metal4 supply pins with Metal5
# Unrotated, their pins run upright, so horizontal straps meet every one.
define_pdn_grid -name accumulators -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist \
    -orient {R0 MX} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid accumulators -layer Metal5 -width 2.2 -pitch 18.9 -offset 4.0
add_pdn_connect -grid accumulators -layers {Metal4 Metal5}
add_pdn_connect -grid accumulators -layers {Metal5 TopMetal1}

# Join the rotated macros' Metal4 supply pins to TopMetal1
# Turned by 90 degrees, their pins run horizontally under the core grid's own
# TopMetal1 straps, which pass over them. Straps of a macro grid there would
# stand apart from the core grid.
define_pdn_grid -name rotated -macro \
    -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} \
    -orient {R90 MXR90} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid rotated -layers {Metal4 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
