// The divider's use, checked inside the decision unit
// busy or done of the divider only in ST_EVM_DIVIDE or ST_FWD_DIVIDE while
// waiting is the lemma that lets the induction close; the property is no
// start while busy.
bind cda_decision divide_use_check u_divide_use_check (
    .clk       (clk),
    .rst_n     (rst_n),
    .go        (divide_go),
    .busy      (u_divider.busy),
    .done      (divide_done),
    .in_divide (state == ST_EVM_DIVIDE || state == ST_FWD_DIVIDE),
    .waiting   (waiting)
);
