# Synthesis of cda
# Called as: gatesyn tools/synth.tcl OUT LANES TECH FILELIST SDC [TOP]

lassign $argv out lanes tech filelist sdc top
if {$top eq ""} {
    set top cda
}
set kit [file join $env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_stdcell]
file mkdir $out
set_thread_count 4

# Read the slow corner, macros last
# The plain flops with Q_N have no scan twin of their own, and the scan flops
# and clock gates are placed by the flow or the RTL, never chosen here.
read_liberty -dont_use {sg13g2_dfrbp_* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll*} \
    [file join $kit lib sg13g2_stdcell_slow_1p08V_125C.lib]
set handle [open [file join $tech memories.slow_1p08V_125C.list]]
foreach lib [split [string trim [read $handle]] "\n"] {
    read_liberty $lib
}
close $handle

# Read the wire model
read_lef -tech [file join $kit lef sg13g2_tech.lef]
read_lef [file join $kit lef sg13g2_stdcell.lef]

# Keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep unit borders for the counts
set_keep_hierarchy -all -across

# Read the design
set handle [open $filelist]
set files [split [string trim [read $handle]] "\n"]
close $handle
if {$top eq "cda"} {
    read_rtl -top cda -parameter LANES=$lanes {*}$files
} else {
    read_rtl -top $top {*}$files
}
link_design $top
# The constraints read the core period from design.json in the project folder
read_sdc -read_dir /opt/signoff -read_dir [pwd] $sdc

# Build at high effort
# It gave 1.4% less cell area than the default effort on the gated RTL, for
# about three times the run time (80 s of CPU).
synthesize -effort high -stages [file join $out stages]
write_netlist -flat -paths [file join $out cda.v]

# Report
report_results > [file join $out results.rpt]
report_cell_usage > [file join $out cells_by_module.rpt]
report_cell_usage -flat > [file join $out cells.rpt]
report_checks -path_count 20 > [file join $out timing.rpt]
puts "synth: netlist [file join $out cda.v]"
