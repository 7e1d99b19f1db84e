# Power grid
# Cells take Metal1 rails under vertical TopMetal1 straps, which horizontal
# Metal5 straps tie together. The TopMetal1 straps are the block's supply pins.

# Join supply pins to the two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Each Metal5 strap lies on a rail of its own net, with eleven rows between a
# VSS and a VDD strap, and is joined to that rail along its length. The stacked
# vias from the rails nearby to TopMetal1 cannot pass it. The TopMetal1 pitch
# leaves a strap of each net over every channel between the macros.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 83.16 -offset 14.02 -spacing 39.38
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 37.72 -offset 9.02
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal1 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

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
