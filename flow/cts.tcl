# Clock tree of cda
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] tree_nets.tcl]

# Load the detailed placement
read_db $::env(PLACED_DB)
set_mode func
read_sdc [file join $constraints_dir func.sdc]
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
tree_routing
estimate_parasitics -placement
report_corners placed

# Buffer every port that switches
# buffer_ports passes over the test ports, which case analysis holds constant
# in functional mode, so each of those gets its buffer by hand.
buffer_ports
set block [ord::get_db_block]
foreach port [get_ports {scan_mode scan_en scan_in[*] scan_out[*]}] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set masters [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
    if {[llength $masters] == 1 && [string match sg13g2_buf_* [lindex $masters 0]]} {
        continue
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name test_port_buffer -net_name test_port
}

# Keep the scan input buffers through repair
# The repair after the tree once took the buffer off scan_in[7], and sign-off
# wants a buffer at every port. The scan_en and scan_mode ports already drive
# the root buffer of their trees alone.
foreach port [get_ports {scan_in[*]}] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    foreach iterm [$net getITerms] {
        [$iterm getInst] setDoNotTouch 1
    }
}
detailed_placement

# Take the read macros off the register tree
detach_macro_clocks

# Build the trees on clk and ring_clk
# The six branch gates of the top stay on clk itself, and the register-group
# gates of the units sit behind them. Each gate gets its own tree behind it,
# balanced against the free registers.
# Clusters of eight keep the clock nets within the fanout limit of 8, and the
# root is buffered about every 160 um. Each clock port drives a sg13g2_buf_16:
# with the buf_2 that the builder chose, the 450 um from the clk pin needed a
# diode and the abstract's antenna ratio at clk rose from 111 to 520. Clock
# nets get no non-default rule, because repair after the tree can stop with
# ODB-0445 on ruled clock nets.
set cts_options [expr {[info exists ::env(CTS_OPTIONS)] ? $::env(CTS_OPTIONS) : ""}]
clock_tree_synthesis \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 160 \
    -root_buf sg13g2_buf_16 \
    -balance_levels \
    -apply_ndr none \
    {*}$cts_options

# Clock the read macros early
read_constraints
estimate_parasitics -placement
build_macro_branches
detailed_placement

# Time the tree
read_constraints
estimate_parasitics -placement
report_macro_branches tree
report_clock_skew
report_clock_latency
report_branches
report_corners tree

# Check the clock nets
report_check_types -max_fanout -max_slew -max_capacitance -violators
check_placement -verbose

# Save
check_constraints
check_supplies
report_design_area
save_stage cts
