# Final database of cda
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] checks.tcl]

# Load the repaired routes
read_db [file join $flow_dir eco.odb]
read_constraints

# Fill what the antenna repair left open
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Check and report
check_constraints
check_macros
check_supplies
report_design_area

# Write the final database, DEF and netlist
# The netlist leaves out the fill cells, which carry no logic.
write_db [file join $flow_dir final.odb]
write_def [file join $flow_dir final.def]
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} [file join $flow_dir final.v]
puts "stage: final saved"
