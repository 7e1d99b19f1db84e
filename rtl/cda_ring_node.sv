// Register ring node
module cda_ring_node (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_in_valid,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic [7:0]  ring_out_data,
    output logic        cfg_start,
    output logic [1:0]  reg_ctrl,
    output logic [24:0] reg_scr_x,
    output logic [24:0] reg_scr_y,
    output logic [1:0]  reg_pilot,
    output logic [15:0] reg_thresh,
    input  logic        cfg_busy,
    input  logic        stat_load,
    input  logic [2:0]  stat_state,
    input  logic [7:0]  stat_boundary,
    input  logic [3:0]  stat_nactive,
    input  logic [15:0] stat_slot_count,
    input  logic [2:0]  stat_events
);

    localparam logic [6:0] ADDR_CTRL     = 7'h00;
    localparam logic [6:0] ADDR_SCR_X0   = 7'h01;
    localparam logic [6:0] ADDR_SCR_X1   = 7'h02;
    localparam logic [6:0] ADDR_SCR_X2   = 7'h03;
    localparam logic [6:0] ADDR_SCR_X3   = 7'h04;
    localparam logic [6:0] ADDR_SCR_Y0   = 7'h05;
    localparam logic [6:0] ADDR_SCR_Y1   = 7'h06;
    localparam logic [6:0] ADDR_SCR_Y2   = 7'h07;
    localparam logic [6:0] ADDR_SCR_Y3   = 7'h08;
    localparam logic [6:0] ADDR_PILOT    = 7'h09;
    localparam logic [6:0] ADDR_THRESH0  = 7'h0A;
    localparam logic [6:0] ADDR_THRESH1  = 7'h0B;
    localparam logic [6:0] ADDR_STATUS   = 7'h10;
    localparam logic [6:0] ADDR_EVENTS   = 7'h11;
    localparam logic [6:0] ADDR_BOUNDARY = 7'h12;
    localparam logic [6:0] ADDR_NACTIVE  = 7'h13;
    localparam logic [6:0] ADDR_SLOTCNT0 = 7'h14;
    localparam logic [6:0] ADDR_SLOTCNT1 = 7'h15;
    localparam logic [6:0] ADDR_ID       = 7'h1F;

    localparam logic [7:0]  BLOCK_ID     = 8'hCD;
    localparam logic [15:0] THRESH_RESET = 16'h0042;

    // Input stage and frame position
    logic        in_valid_q;
    logic [7:0]  in_data_q;
    logic [1:0]  in_pos_q;
    logic        frame_aligned_q;
    logic        in_valid;

    // Frame addressed to this node
    logic        frame_mine_q;
    logic        cmd_write_q;
    logic [6:0]  cmd_addr_q;

    // Registers
    logic [1:0]  ctrl_q;
    logic [24:0] scr_x_q;
    logic [24:0] scr_y_q;
    logic [1:0]  pilot_q;
    logic [15:0] thresh_q;
    logic [2:0]  state_q;
    logic        stat_valid_q;
    logic [2:0]  events_q;
    logic [7:0]  boundary_q;
    logic [3:0]  nactive_q;
    logic [15:0] slot_count_q;

    // Values after this cycle's access
    logic [1:0]  ctrl_d;
    logic [24:0] scr_x_d;
    logic [24:0] scr_y_d;
    logic [1:0]  pilot_d;
    logic [15:0] thresh_d;
    logic [2:0]  state_d;
    logic        stat_valid_d;
    logic [2:0]  events_d;
    logic [7:0]  boundary_d;
    logic [3:0]  nactive_d;
    logic [15:0] slot_count_d;

    logic        head;
    logic        head_done;
    logic [6:0]  head_hop;
    logic        execute;
    logic        write;
    logic [7:0]  wdata;
    logic [7:0]  read_data;
    logic [7:0]  out_data_d;

    // Align to frames after a ring reset. The flag clears on an edge in reset
    // with a byte on the input and sets on any idle edge, in reset or not, so
    // a frame cut by the reset is dropped up to the next idle edge. It has no
    // reset of its own, because idle edges during the reset must count.
    always_ff @(posedge ring_clk) begin
        frame_aligned_q <= !ring_in_valid || (frame_aligned_q && ring_rst_n);
    end

    assign in_valid = in_valid_q && frame_aligned_q;

    // Sample the ring input and count bytes within a frame. Position 0 also
    // stands for an idle cycle, so positions 1 and 2 imply a valid byte.
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            in_valid_q <= 1'b0;
            in_pos_q <= 2'd0;
        end else begin
            in_valid_q <= ring_in_valid;
            if (ring_in_valid && in_valid && in_pos_q != 2'd2) begin
                in_pos_q <= in_pos_q + 2'd1;
            end else begin
                in_pos_q <= 2'd0;
            end
        end
    end

    always_ff @(posedge ring_clk) begin
        if (ring_in_valid) begin
            in_data_q <= ring_in_data;
        end
    end

    // Decode the byte in the input stage
    assign head = in_valid && in_pos_q == 2'd0;
    assign head_done = in_data_q[7];
    assign head_hop = in_data_q[6:0];
    assign execute = in_pos_q == 2'd2 && frame_mine_q;
    assign write = execute && cmd_write_q;
    assign wdata = in_data_q;

    // Remember the head and command of the frame in flight
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            frame_mine_q <= 1'b0;
        end else if (head) begin
            frame_mine_q <= !head_done && head_hop == 7'd0;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (in_pos_q == 2'd1) begin
            cmd_write_q <= in_data_q[7];
            cmd_addr_q <= in_data_q[6:0];
        end
    end

    // Apply a write to the configuration registers
    always_comb begin
        ctrl_d = ctrl_q;
        scr_x_d = scr_x_q;
        scr_y_d = scr_y_q;
        pilot_d = pilot_q;
        thresh_d = thresh_q;
        if (write) begin
            case (cmd_addr_q)
                ADDR_CTRL:    ctrl_d = wdata[1:0];
                ADDR_SCR_X0:  scr_x_d[7:0] = wdata;
                ADDR_SCR_X1:  scr_x_d[15:8] = wdata;
                ADDR_SCR_X2:  scr_x_d[23:16] = wdata;
                ADDR_SCR_X3:  scr_x_d[24] = wdata[0];
                ADDR_SCR_Y0:  scr_y_d[7:0] = wdata;
                ADDR_SCR_Y1:  scr_y_d[15:8] = wdata;
                ADDR_SCR_Y2:  scr_y_d[23:16] = wdata;
                ADDR_SCR_Y3:  scr_y_d[24] = wdata[0];
                ADDR_PILOT:   pilot_d = wdata[1:0];
                ADDR_THRESH0: thresh_d[7:0] = wdata;
                ADDR_THRESH1: thresh_d[15:8] = wdata;
                default:      ;
            endcase
        end
    end

    // Take a status word from the core. A new event wins over a clear in the same cycle.
    always_comb begin
        state_d = stat_load ? stat_state : state_q;
        boundary_d = stat_load ? stat_boundary : boundary_q;
        nactive_d = stat_load ? stat_nactive : nactive_q;
        slot_count_d = stat_load ? stat_slot_count : slot_count_q;
        stat_valid_d = stat_valid_q | stat_load;
        events_d = events_q;
        if (write && cmd_addr_q == ADDR_EVENTS) begin
            events_d = events_q & ~wdata[2:0];
        end
        if (stat_load) begin
            events_d = events_d | stat_events;
        end
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ctrl_q <= 2'd0;
            scr_x_q <= 25'd0;
            scr_y_q <= 25'd0;
            pilot_q <= 2'd0;
            thresh_q <= THRESH_RESET;
            state_q <= 3'd0;
            stat_valid_q <= 1'b0;
            events_q <= 3'd0;
            boundary_q <= 8'd0;
            nactive_q <= 4'd0;
            slot_count_q <= 16'd0;
        end else begin
            ctrl_q <= ctrl_d;
            scr_x_q <= scr_x_d;
            scr_y_q <= scr_y_d;
            pilot_q <= pilot_d;
            thresh_q <= thresh_d;
            state_q <= state_d;
            stat_valid_q <= stat_valid_d;
            events_q <= events_d;
            boundary_q <= boundary_d;
            nactive_q <= nactive_d;
            slot_count_q <= slot_count_d;
        end
    end

    // Start a configuration transfer in the cycle after a CTRL write
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            cfg_start <= 1'b0;
        end else begin
            cfg_start <= write && cmd_addr_q == ADDR_CTRL;
        end
    end

    assign reg_ctrl = ctrl_q;
    assign reg_scr_x = scr_x_q;
    assign reg_scr_y = scr_y_q;
    assign reg_pilot = pilot_q;
    assign reg_thresh = thresh_q;

    // Read the addressed register as it stands after the access
    always_comb begin
        case (cmd_addr_q)
            ADDR_CTRL:     read_data = {6'd0, ctrl_d};
            ADDR_SCR_X0:   read_data = scr_x_d[7:0];
            ADDR_SCR_X1:   read_data = scr_x_d[15:8];
            ADDR_SCR_X2:   read_data = scr_x_d[23:16];
            ADDR_SCR_X3:   read_data = {7'd0, scr_x_d[24]};
            ADDR_SCR_Y0:   read_data = scr_y_d[7:0];
            ADDR_SCR_Y1:   read_data = scr_y_d[15:8];
            ADDR_SCR_Y2:   read_data = scr_y_d[23:16];
            ADDR_SCR_Y3:   read_data = {7'd0, scr_y_d[24]};
            ADDR_PILOT:    read_data = {6'd0, pilot_d};
            ADDR_THRESH0:  read_data = thresh_d[7:0];
            ADDR_THRESH1:  read_data = thresh_d[15:8];
            ADDR_STATUS:   read_data = {2'd0, stat_valid_d, cfg_busy, 1'b0, state_d};
            ADDR_EVENTS:   read_data = {5'd0, events_d};
            ADDR_BOUNDARY: read_data = boundary_d;
            ADDR_NACTIVE:  read_data = {4'd0, nactive_d};
            ADDR_SLOTCNT0: read_data = slot_count_d[7:0];
            ADDR_SLOTCNT1: read_data = slot_count_d[15:8];
            ADDR_ID:       read_data = BLOCK_ID;
            default:       read_data = 8'd0;
        endcase
    end

    // Mark the head, count the hop down, or put the register value into the data byte
    always_comb begin
        out_data_d = in_data_q;
        if (head && !head_done) begin
            if (head_hop == 7'd0) begin
                out_data_d = 8'h80;
            end else begin
                out_data_d = {1'b0, head_hop - 7'd1};
            end
        end
        if (execute) begin
            out_data_d = read_data;
        end
    end

    // Drive the next node two cycles after arrival
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= 8'd0;
        end else begin
            ring_out_valid <= in_valid;
            if (in_valid) begin
                ring_out_data <= out_data_d;
            end
        end
    end

endmodule
