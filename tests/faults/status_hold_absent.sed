# Send the status word as soon as the channel reads idle after a core reset
s/^    assign stat_send = !stat_held && stat_idle && stat_changed;$/    assign stat_send = stat_idle \&\& stat_changed;/
s/^    cda_sync u_stat_ack_sync ($/    cda_sync #(.RESET_VALUE (1'b1)) u_stat_ack_sync (/
