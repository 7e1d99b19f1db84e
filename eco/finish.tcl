# Final database of the ECO
source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] .. flow checks.tcl]

# Load the spliced layout
read_def [file join $flow_dir eco.def]
read_constraints

# Check the wiring and the cells
set antennas [check_antennas -report_file [file join $flow_dir final.antenna.rpt]]
if {$antennas > 0} {
    error "eco finish: $antennas antenna violations"
}
check_placement -verbose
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

# Time both modes on the flow's own extraction
# The coupling reading of the final layout reads this file, as it reads the
# main flow's eco.spef.
set spef [file join $flow_dir eco.spef]
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef $spef
read_extraction $spef
report_corners extracted
with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts "eco finish: [regexp -all {\(VIOLATED\)} $text] pins over a slew, load or fanout limit"
