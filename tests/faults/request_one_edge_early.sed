# Raise the configuration request one ring_clk edge early, with the written CTRL
/Start a configuration transfer in the cycle after a CTRL write/,/^    end$/d
s/^    assign reg_ctrl = ctrl_q;/    assign cfg_start = write \&\& cmd_addr_q == ADDR_CTRL;\n    assign reg_ctrl = ctrl_d;/
