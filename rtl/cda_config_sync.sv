// Configuration and status crossings
module cda_config_sync (
    // Ring side
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        cfg_start,
    input  logic [1:0]  ring_ctrl,
    input  logic [24:0] ring_scr_x,
    input  logic [24:0] ring_scr_y,
    input  logic [1:0]  ring_pilot,
    input  logic [15:0] ring_thresh,
    output logic        cfg_busy,
    output logic        stat_load,
    output logic [2:0]  stat_state,
    output logic [7:0]  stat_boundary,
    output logic [3:0]  stat_nactive,
    output logic [15:0] stat_slot_count,
    output logic [2:0]  stat_events,

    // Core side
    input  logic        clk,
    input  logic        rst_n,
    output logic        cfg_load,
    output logic        cfg_arm,
    output logic        cfg_cont,
    output logic [24:0] cfg_scr_x,
    output logic [24:0] cfg_scr_y,
    output logic [1:0]  cfg_pilot,
    output logic [15:0] cfg_thresh,
    input  logic [2:0]  state,
    input  logic [7:0]  boundary,
    input  logic [3:0]  nactive,
    input  logic [15:0] slot_count,
    input  logic        slot_done,
    input  logic        trig_busy,
    input  logic        code_ovf
);

    // Configuration handshake, ring side
    logic        cfg_req_q;
    logic        cfg_pending_q;
    logic        cfg_ack_sync;
    logic        cfg_idle;
    logic        cfg_send;
    logic [1:0]  held_ctrl;
    logic [24:0] held_scr_x;
    logic [24:0] held_scr_y;
    logic [1:0]  held_pilot;
    logic [15:0] held_thresh;

    // Configuration handshake, core side
    logic        cfg_req_sync;
    logic        cfg_ack_q;
    logic        cfg_take;

    // Status handshake, core side
    logic [4:0]  stat_hold_count_q;
    logic        stat_held;
    logic        stat_req_q;
    logic        stat_ack_sync;
    logic        stat_force_q;
    logic [2:0]  stat_collect_q;
    logic [2:0]  stat_events_now;
    logic        stat_idle;
    logic        stat_changed;
    logic        stat_send;

    // Status handshake, ring side
    logic        stat_req_sync;
    logic        stat_ack_q;

    // Send the held word when idle, or queue a CTRL write that comes during a transfer
    cda_sync u_cfg_ack_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (cfg_ack_q),
        .q     (cfg_ack_sync)
    );

    assign cfg_idle = !cfg_req_q && !cfg_ack_sync;
    assign cfg_send = cfg_idle && (cfg_start || cfg_pending_q);
    assign cfg_busy = cfg_req_q || cfg_ack_sync || cfg_pending_q || cfg_start;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            cfg_req_q <= 1'b0;
            cfg_pending_q <= 1'b0;
        end else begin
            if (cfg_send) begin
                cfg_req_q <= 1'b1;
            end else if (cfg_ack_sync) begin
                cfg_req_q <= 1'b0;
            end
            cfg_pending_q <= !cfg_send && (cfg_pending_q || cfg_start);
        end
    end

    // Hold the word without reset, so that a ring reset never changes it while
    // the core may still be taking it
    always_ff @(posedge ring_clk) begin
        if (cfg_send) begin
            held_ctrl <= ring_ctrl;
            held_scr_x <= ring_scr_x;
            held_scr_y <= ring_scr_y;
            held_pilot <= ring_pilot;
            held_thresh <= ring_thresh;
        end
    end

    // Load the configuration on a rising request
    cda_sync u_cfg_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (cfg_req_q),
        .q     (cfg_req_sync)
    );

    assign cfg_take = cfg_req_sync && !cfg_ack_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ack_q <= 1'b0;
            cfg_load <= 1'b0;
        end else begin
            cfg_ack_q <= cfg_req_sync;
            cfg_load <= cfg_take;
        end
    end

    always_ff @(posedge clk) begin
        if (cfg_take) begin
            cfg_arm <= held_ctrl[0];
            cfg_cont <= held_ctrl[1];
            cfg_scr_x <= held_scr_x;
            cfg_scr_y <= held_scr_y;
            cfg_pilot <= held_pilot;
            cfg_thresh <= held_thresh;
        end
    end

    // Hold the status channel for 32 cycles after a core reset. The ring can
    // still load and acknowledge a request from before the reset for three
    // ring_clk edges, and a word sent in that time would change under the
    // load and take its acknowledge as the answer.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stat_hold_count_q <= 5'd0;
        end else if (stat_held) begin
            stat_hold_count_q <= stat_hold_count_q + 5'd1;
        end
    end

    assign stat_held = stat_hold_count_q != 5'd31;

    // Synchronize the status acknowledge
    cda_sync u_stat_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (stat_ack_q),
        .q     (stat_ack_sync)
    );

    // Collect events until they are sent
    assign stat_events_now = stat_collect_q | {code_ovf, trig_busy, slot_done};

    // Send after the hold, after a configuration load, and on any change
    assign stat_idle = !stat_req_q && !stat_ack_sync;
    assign stat_changed = stat_force_q
                       || stat_events_now != 3'd0
                       || state != stat_state
                       || boundary != stat_boundary
                       || nactive != stat_nactive
                       || slot_count != stat_slot_count;
    assign stat_send = !stat_held && stat_idle && stat_changed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stat_req_q <= 1'b0;
            stat_force_q <= 1'b1;
            stat_collect_q <= 3'd0;
        end else begin
            if (stat_send) begin
                stat_req_q <= 1'b1;
            end else if (stat_ack_sync) begin
                stat_req_q <= 1'b0;
            end
            stat_force_q <= cfg_load || (stat_force_q && !stat_send);
            stat_collect_q <= stat_send ? 3'd0 : stat_events_now;
        end
    end

    // Hold the status word without reset, so that a core reset never changes it
    // while the ring may still be taking it
    always_ff @(posedge clk) begin
        if (stat_send) begin
            stat_state <= state;
            stat_boundary <= boundary;
            stat_nactive <= nactive;
            stat_slot_count <= slot_count;
            stat_events <= stat_events_now;
        end
    end

    // Show a status word to the ring node on a rising request
    cda_sync u_stat_req_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (stat_req_q),
        .q     (stat_req_sync)
    );

    assign stat_load = stat_req_sync && !stat_ack_q;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            stat_ack_q <= 1'b0;
        end else begin
            stat_ack_q <= stat_req_sync;
        end
    end

endmodule
