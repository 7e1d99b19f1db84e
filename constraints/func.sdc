# Functional mode constraints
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

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Register ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Hold test mode off, as it is in operation
set_case_analysis 0 [get_ports scan_mode]
# Hold shift off, as it is in operation
set_case_analysis 0 [get_ports scan_en]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drive and load every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Samples from the down-converter
set core [at_mean_arrival clk]
set samples [get_ports {smp_valid smp_trigger smp_i[*] smp_q[*]}]
set_input_delay {*}$core -max 3.5 $samples
set_input_delay {*}$core -min 0.0 $samples

# Result stream to the host DMA block
set_input_delay {*}$core -max 4.3 [get_ports res_ready]
set_input_delay {*}$core -min 0.0 [get_ports res_ready]
set results [get_ports {res_valid res_last res_data[*]}]
set_output_delay {*}$core -max 4.3 $results
set_output_delay {*}$core -min 0.0 $results

# Register ring
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -max 18.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -max 18.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# Scan inputs
# Hold the chain inputs at 0 in operation. They reach only the scan pin of the
# first flop of each chain, which scan_en never selects here, but the timer
# checks that pin all the same. Shift mode times them.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Asynchronous resets
# Both resets are asserted at any time and released through their own
# synchronizer, so only their path to the synchronizer stages is bounded.
set_max_delay $core_period -from [get_ports {rst_n ring_rst_n}] -ignore_clock_latency
# The reset pins are asynchronous, so no hold relation to either clock exists.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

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
