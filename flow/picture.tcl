# Picture of the placed design
set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
read_lef [file join $kit sg13g2_stdcell lef sg13g2_tech.lef]
read_lef [file join $kit sg13g2_stdcell lef sg13g2_stdcell.lef]
foreach name {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_lef [file join $kit sg13g2_sram lef $name.lef]
}
read_def $::env(DEF)

# Hide the supply straps
# save_image takes one display option a call, and the option holds for the
# calls after it, so each net class is hidden by a coarse draft first.
foreach control {Nets/Power Nets/Ground} {
    save_image -resolution 40.0 -display_option [list $control false] $::env(IMAGE)
}

# Draw at 2 um a pixel, or at RESOLUTION
set resolution 2.0
if {[info exists ::env(RESOLUTION)]} {
    set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution $::env(IMAGE)
