# Clear SCR_X of the held word on a ring reset
/Hold the word without reset/,/^    end$/ {
    s/always_ff @(posedge ring_clk) begin/always_ff @(posedge ring_clk or negedge ring_rst_n) begin/
    s/^        if (cfg_send) begin/        if (!ring_rst_n) begin\n            held_scr_x <= 25'd0;\n        end else if (cfg_send) begin/
}
