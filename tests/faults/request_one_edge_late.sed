# Raise the configuration request one ring_clk edge late
s/assign cfg_send = cfg_idle && (cfg_start || cfg_pending_q);/assign cfg_send = cfg_idle \&\& cfg_pending_q;/
