# Clock the core reset synchronizer on the falling edge
/u_core_reset (/,/);/ s/\.clk         (clk)/.clk         (!clk)/
