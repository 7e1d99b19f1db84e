# Pin placement
# Samples come in on the west edge above the capture row, results leave on the
# east edge above the accumulators, and the rest sits on the north edge.

set west_low [expr {round($capture_y1 + $halo + 10.0)}]
set east_low [expr {round($accumulator_y1 + $halo + 10.0)}]
set die_top [expr {round($core_y1)}]
set die_right [expr {round($core_x1 + $core_x0)}]

# Name the ports of each group
proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

set_io_pin_constraint -region left:$west_low-$die_top -group -order \
    -pin_names [port_names {smp_valid smp_trigger smp_i[*] smp_q[*]}]
set_io_pin_constraint -region right:$east_low-$die_top -group -order \
    -pin_names [port_names {res_valid res_ready res_last res_data[*]}]
set_io_pin_constraint -region top:* \
    -pin_names [port_names {clk rst_n ring_* scan_*}]

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2
