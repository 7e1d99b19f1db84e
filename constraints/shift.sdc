# Scan shift mode constraints
source /opt/signoff/sdc.tcl

# Core period from the design description
# Every file that times the core takes the period from design.json, so that a
# speed grade changes one line.
# The names are the SDC's own, since the tools run it in their global scope.
set core_period_file [file normalize [file join [file dirname [info script]] .. design.json]]
if {![file exists $core_period_file]} {
    set core_period_file design.json
}
set core_period_channel [open $core_period_file]
set core_period_found [regexp {"port": "clk", "period_ns": ([0-9.]+)} [read $core_period_channel] -> core_period]
close $core_period_channel
if {!$core_period_found} {
    error "no clk period in $core_period_file"
}

# Core clock at the shift rate
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.0 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Register ring clock at the shift rate
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Hold test mode on, which bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_mode]

# Leave scan_en free
# It selects between shift and capture and opens the clock gates while
# shifting, so its paths to the scan pins and to the gates' test pins are
# timed here as an input within the scan port budget. Capture paths are timed
# at the shift rate too.

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drive and load every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Core-side ports on the tester's clk
set core [at_mean_arrival clk]
set core_inputs [get_ports {rst_n smp_valid smp_trigger smp_i[*] smp_q[*] res_ready scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 18.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set core_outputs [get_ports {res_valid res_last res_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 18.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Ring-side ports and the ring chain on ring_clk
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*] scan_in[7]}]
set_input_delay {*}$ring -max 18.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[7]}]
set_output_delay {*}$ring -max 18.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# Configuration crossing, ring_clk to clk
# The held word is stable from before the request rises until the acknowledge
# returns, so it is bounded to one core period and not held.
set config_word [get_cells -hierarchical {*held_ctrl* *held_scr_x* *held_scr_y* *held_pilot* *held_thresh*}]
set_max_delay $core_period -from $config_word -to [get_clocks clk] -ignore_clock_latency
# The held word is stable while the core loads it.
set_false_path -hold -from $config_word -to [get_clocks clk]
# The request reaches only the first stage of its synchronizer.
set_max_delay $core_period -from [get_cells -hierarchical *cfg_req_q*] -to [get_clocks clk] -ignore_clock_latency
# The synchronizer resolves the request, so it has no hold relation.
set_false_path -hold -from [get_cells -hierarchical *cfg_req_q*] -to [get_clocks clk]
# The acknowledge reaches only the first stage of its synchronizer.
set_max_delay $core_period -from [get_cells -hierarchical *cfg_ack_q*] -to [get_clocks ring_clk] -ignore_clock_latency
# The synchronizer resolves the acknowledge, so it has no hold relation.
set_false_path -hold -from [get_cells -hierarchical *cfg_ack_q*] -to [get_clocks ring_clk]

# Status crossing, clk to ring_clk
# The held status word changes only when the ring can no longer be loading
# it: after the ring has acknowledged the last one, and after a core reset
# only once the core's 32-cycle hold has outlasted any load of a request from
# before the reset. It is therefore bounded to one core period and not held.
set status_word [get_cells -hierarchical {*stat_state* *stat_boundary* *stat_nactive* *stat_slot_count* *stat_events*}]
set_max_delay $core_period -from $status_word -to [get_clocks ring_clk] -ignore_clock_latency
# The held status word is stable while the ring loads it, across a core
# reset too.
set_false_path -hold -from $status_word -to [get_clocks ring_clk]
# The request reaches only the first stage of its synchronizer.
set_max_delay $core_period -from [get_cells -hierarchical *stat_req_q*] -to [get_clocks ring_clk] -ignore_clock_latency
# The synchronizer resolves the request, so it has no hold relation.
set_false_path -hold -from [get_cells -hierarchical *stat_req_q*] -to [get_clocks ring_clk]
# The acknowledge reaches only the first stage of its synchronizer.
set_max_delay $core_period -from [get_cells -hierarchical *stat_ack_q*] -to [get_clocks clk] -ignore_clock_latency
# The synchronizer resolves the acknowledge, so it has no hold relation.
set_false_path -hold -from [get_cells -hierarchical *stat_ack_q*] -to [get_clocks clk]
