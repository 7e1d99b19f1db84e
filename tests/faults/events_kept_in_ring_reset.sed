# Keep EVENTS through a ring reset
s/^            events_q <= 3'd0;/            events_q <= events_q;/
