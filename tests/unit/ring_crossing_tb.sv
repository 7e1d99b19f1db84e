// Register ring and crossing test
`timescale 1ns / 1ps
module ring_crossing_tb;

    localparam int NODES = 2;

    localparam logic [6:0] CTRL     = 7'h00;
    localparam logic [6:0] SCR_X0   = 7'h01;
    localparam logic [6:0] SCR_Y0   = 7'h05;
    localparam logic [6:0] PILOT    = 7'h09;
    localparam logic [6:0] THRESH0  = 7'h0A;
    localparam logic [6:0] THRESH1  = 7'h0B;
    localparam logic [6:0] STATUS   = 7'h10;
    localparam logic [6:0] EVENTS   = 7'h11;
    localparam logic [6:0] BOUNDARY = 7'h12;
    localparam logic [6:0] NACTIVE  = 7'h13;
    localparam logic [6:0] SLOTCNT0 = 7'h14;
    localparam logic [6:0] SLOTCNT1 = 7'h15;
    localparam logic [6:0] ID       = 7'h1F;

    // Clocks and pins
    logic ring_clk = 1'b0;
    logic clk = 1'b0;
    real  ring_offset = 0.0;
    real  core_offset = 0.0;
    logic ring_rst_pin_n [NODES];
    logic core_rst_pin_n [NODES];

    logic       host_valid = 1'b0;
    logic [7:0] host_data = 8'h00;
    logic       chain_valid [NODES + 1];
    logic [7:0] chain_data [NODES + 1];

    // Core stand-in per node
    logic [2:0]  core_state [NODES];
    logic [7:0]  core_boundary [NODES];
    logic [3:0]  core_nactive [NODES];
    logic [15:0] core_slot_count [NODES];
    logic        core_slot_done [NODES];
    logic        core_trig_busy [NODES];
    logic        core_code_ovf [NODES];
    logic        cfg_load [NODES];
    logic [69:0] cfg_word [NODES];
    logic [69:0] load_log [NODES][$];

    // Bookkeeping
    string       wrong_label = "";
    int          label_count [string];
    int          errors = 0;
    int          checks = 0;
    logic [7:0]  model [NODES][128];
    logic        met_events_clear = 1'b0;
    logic        met_status_read = 1'b0;
    logic        met_pending = 1'b0;
    logic        quiet [NODES];

    assign chain_valid[0] = host_valid;
    assign chain_data[0] = host_data;

    for (genvar n = 0; n < NODES; n++) begin : g_node
        logic        ring_rst_n;
        logic        rst_n;
        logic        cfg_start;
        logic        cfg_busy;
        logic [1:0]  reg_ctrl;
        logic [24:0] reg_scr_x;
        logic [24:0] reg_scr_y;
        logic [1:0]  reg_pilot;
        logic [15:0] reg_thresh;
        logic        stat_load;
        logic [2:0]  stat_state;
        logic [7:0]  stat_boundary;
        logic [3:0]  stat_nactive;
        logic [15:0] stat_slot_count;
        logic [2:0]  stat_events;
        logic        cfg_arm;
        logic        cfg_cont;
        logic [24:0] cfg_scr_x;
        logic [24:0] cfg_scr_y;
        logic [1:0]  cfg_pilot;
        logic [15:0] cfg_thresh;

        cda_reset_sync u_ring_reset (
            .clk         (ring_clk),
            .async_rst_n (ring_rst_pin_n[n]),
            .scan_mode   (1'b0),
            .rst_n       (ring_rst_n)
        );

        cda_reset_sync u_core_reset (
            .clk         (clk),
            .async_rst_n (core_rst_pin_n[n]),
            .scan_mode   (1'b0),
            .rst_n       (rst_n)
        );

        cda_ring_node u_node (
            .ring_clk        (ring_clk),
            .ring_rst_n      (ring_rst_n),
            .ring_in_valid   (chain_valid[n]),
            .ring_in_data    (chain_data[n]),
            .ring_out_valid  (chain_valid[n + 1]),
            .ring_out_data   (chain_data[n + 1]),
            .cfg_start       (cfg_start),
            .reg_ctrl        (reg_ctrl),
            .reg_scr_x       (reg_scr_x),
            .reg_scr_y       (reg_scr_y),
            .reg_pilot       (reg_pilot),
            .reg_thresh      (reg_thresh),
            .cfg_busy        (cfg_busy),
            .stat_load       (stat_load),
            .stat_state      (stat_state),
            .stat_boundary   (stat_boundary),
            .stat_nactive    (stat_nactive),
            .stat_slot_count (stat_slot_count),
            .stat_events     (stat_events)
        );

        cda_config_sync u_sync (
            .ring_clk        (ring_clk),
            .ring_rst_n      (ring_rst_n),
            .cfg_start       (cfg_start),
            .ring_ctrl       (reg_ctrl),
            .ring_scr_x      (reg_scr_x),
            .ring_scr_y      (reg_scr_y),
            .ring_pilot      (reg_pilot),
            .ring_thresh     (reg_thresh),
            .cfg_busy        (cfg_busy),
            .stat_load       (stat_load),
            .stat_state      (stat_state),
            .stat_boundary   (stat_boundary),
            .stat_nactive    (stat_nactive),
            .stat_slot_count (stat_slot_count),
            .stat_events     (stat_events),
            .clk             (clk),
            .rst_n           (rst_n),
            .cfg_load        (cfg_load[n]),
            .cfg_arm         (cfg_arm),
            .cfg_cont        (cfg_cont),
            .cfg_scr_x       (cfg_scr_x),
            .cfg_scr_y       (cfg_scr_y),
            .cfg_pilot       (cfg_pilot),
            .cfg_thresh      (cfg_thresh),
            .state           (core_state[n]),
            .boundary        (core_boundary[n]),
            .nactive         (core_nactive[n]),
            .slot_count      (core_slot_count[n]),
            .slot_done       (core_slot_done[n]),
            .trig_busy       (core_trig_busy[n]),
            .code_ovf        (core_code_ovf[n])
        );

        assign quiet[n] = !cfg_busy && !u_sync.cfg_ack_q && !u_sync.stat_req_q && !u_sync.stat_ack_q
                          && !u_sync.stat_ack_sync && !u_sync.stat_changed;

        assign cfg_word[n] = {cfg_arm, cfg_cont, cfg_scr_x, cfg_scr_y, cfg_pilot, cfg_thresh};

        // Log every configuration word that the core takes
        always @(negedge clk) begin
            if (cfg_load[n] === 1'b1) begin
                load_log[n].push_back(cfg_word[n]);
            end
        end

        // Keep ring_out_valid low in reset and known out of it
        always @(negedge ring_clk) begin
            if (ring_rst_n !== 1'b1) begin
                check("quiet in reset", chain_valid[n + 1], 1'b0);
            end else begin
                check("valid known", $isunknown(chain_valid[n + 1]), 1'b0);
            end
        end

        // Check that each held word stays put during its handshake
        logic [69:0] held_cfg_before;
        logic        cfg_active_before = 1'b0;
        logic [33:0] held_stat_before;
        logic        stat_active_before = 1'b0;

        always @(negedge ring_clk) begin
            if (cfg_active_before) begin
                check("held word stable", {u_sync.held_ctrl, u_sync.held_scr_x, u_sync.held_scr_y,
                                           u_sync.held_pilot, u_sync.held_thresh}, held_cfg_before);
            end
            held_cfg_before = {u_sync.held_ctrl, u_sync.held_scr_x, u_sync.held_scr_y,
                               u_sync.held_pilot, u_sync.held_thresh};
            cfg_active_before = ring_rst_n === 1'b1 && (u_sync.cfg_req_q || u_sync.cfg_ack_sync);
        end

        always @(negedge clk) begin
            if (stat_active_before) begin
                check("held word stable", {stat_state, stat_boundary, stat_nactive, stat_slot_count,
                                           stat_events}, held_stat_before);
            end
            held_stat_before = {stat_state, stat_boundary, stat_nactive, stat_slot_count, stat_events};
            stat_active_before = rst_n === 1'b1 && (u_sync.stat_req_q || u_sync.stat_ack_sync);
        end
    end

    // Note the requests that met in one cycle
    always @(posedge ring_clk) begin
        if (g_node[0].u_node.write && g_node[0].u_node.cmd_addr_q == EVENTS && g_node[0].stat_load) begin
            met_events_clear <= 1'b1;
        end
        if (g_node[0].u_node.execute && !g_node[0].u_node.cmd_write_q
            && g_node[0].u_node.cmd_addr_q == STATUS && g_node[0].stat_load) begin
            met_status_read <= 1'b1;
        end
        if (g_node[0].cfg_start && !g_node[0].u_sync.cfg_idle) begin
            met_pending <= 1'b1;
        end
    end

    // Run both clocks from their own offsets
    initial begin
        void'($value$plusargs("ring_offset=%f", ring_offset));
        void'($value$plusargs("core_offset=%f", core_offset));
        #(ring_offset);
        forever #20.0 ring_clk = ~ring_clk;
    end

    initial begin
        #(core_offset + 0.001);
        forever #4.34 clk = ~clk;
    end

    // Compare one value, or a deliberately wrong one when asked to
    task automatic check(input string label, input logic [69:0] got, input logic [69:0] expected);
        logic [69:0] want;
        want = expected;
        if (label == wrong_label) begin
            want = expected ^ 70'd1;
        end
        if (label_count.exists(label)) begin
            label_count[label]++;
        end else begin
            label_count[label] = 1;
        end
        checks++;
        if (got !== want) begin
            $display("FAIL: %s: got %h, expected %h at %0t", label, got, want, $time);
            errors++;
        end
    endtask

    // Send bytes into the chain and collect what each node passes on
    task automatic send(input logic [7:0] bytes [$], input logic valid [$],
                        output logic [7:0] first_out [$], output logic [7:0] last_out [$]);
        int length;
        length = bytes.size();
        first_out = {};
        last_out = {};
        for (int t = 0; t < length + 5; t++) begin
            @(negedge ring_clk);
            if (t >= 2 && t - 2 < length) begin
                check("latency", chain_valid[1], valid[t - 2]);
            end else begin
                check("latency", chain_valid[1], 1'b0);
            end
            if (t >= 4 && t - 4 < length) begin
                check("latency", chain_valid[2], valid[t - 4]);
            end else begin
                check("latency", chain_valid[2], 1'b0);
            end
            if (chain_valid[1] === 1'b1) begin
                first_out.push_back(chain_data[1]);
            end
            if (chain_valid[2] === 1'b1) begin
                last_out.push_back(chain_data[2]);
            end
            if (t < length) begin
                host_valid = valid[t];
                host_data = valid[t] ? bytes[t] : 8'hEE;
            end else begin
                host_valid = 1'b0;
                host_data = 8'hEE;
            end
        end
    endtask

    // Value a register holds after a write
    function automatic logic [7:0] written(input logic [6:0] addr, input logic [7:0] old, input logic [7:0] data);
        case (addr)
            7'h00, 7'h09:                    return data & 8'h03;
            7'h04, 7'h08:                    return data & 8'h01;
            7'h01, 7'h02, 7'h03, 7'h05,
            7'h06, 7'h07, 7'h0A, 7'h0B:      return data;
            7'h10, 7'h12, 7'h13, 7'h14,
            7'h15, 7'h1F:                    return old;
            7'h11:                           return old & ~data;
            default:                         return 8'h00;
        endcase
    endfunction

    // Run one register access at a node and check the frame on the way out
    task automatic access(input int node, input logic write, input logic [6:0] addr,
                          input logic [7:0] data, output logic [7:0] result);
        logic [7:0] first_out [$];
        logic [7:0] last_out [$];
        logic [7:0] command;
        command = {write, addr};
        send({8'(node), command, data}, {1'b1, 1'b1, 1'b1}, first_out, last_out);
        check("head", first_out[0], node == 0 ? 8'h80 : 8'(node - 1));
        check("head", last_out[0], 8'h80);
        check("command", first_out[1], {write, addr});
        check("command", last_out[1], {write, addr});
        if (node == 0) begin
            check("pass", last_out[2], first_out[2]);
        end else begin
            check("pass", first_out[2], data);
        end
        result = last_out[2];
        if (write) begin
            model[node][addr] = written(addr, model[node][addr], data);
        end
    endtask

    task automatic read_reg(input int node, input logic [6:0] addr, output logic [7:0] data);
        access(node, 1'b0, addr, 8'h5A, data);
    endtask

    task automatic write_reg(input int node, input logic [6:0] addr, input logic [7:0] data);
        logic [7:0] result;
        access(node, 1'b1, addr, data, result);
        check("write result", result, model[node][addr]);
    endtask

    // Read a register until it matches or the tries run out
    task automatic poll(input string label, input int node, input logic [6:0] addr,
                        input logic [7:0] mask, input logic [7:0] value);
        logic [7:0] data;
        for (int k = 0; k < 60; k++) begin
            read_reg(node, addr, data);
            if ((data & mask) === value) begin
                break;
            end
        end
        check(label, data & mask, value);
    endtask

    // Read back every register of the model
    task automatic check_all(input string label, input int node);
        logic [6:0] addresses [$];
        logic [7:0] data;
        addresses = {7'h00, 7'h01, 7'h02, 7'h03, 7'h04, 7'h05, 7'h06, 7'h07, 7'h08, 7'h09,
                      7'h0A, 7'h0B, 7'h0C, 7'h0F, 7'h12, 7'h13, 7'h14, 7'h15, 7'h16, 7'h1E,
                      7'h1F, 7'h20, 7'h40, 7'h7F};
        foreach (addresses[i]) begin
            read_reg(node, addresses[i], data);
            check(label, data, model[node][addresses[i]]);
        end
    endtask

    // Set the model to the reset values of one node
    task automatic model_reset(input int node);
        for (int a = 0; a < 128; a++) begin
            model[node][a] = 8'h00;
        end
        model[node][THRESH0] = 8'h42;
        model[node][ID] = 8'hCD;
    endtask

    // Configuration word the core should take from the model
    function automatic logic [69:0] model_word(input int node);
        return {model[node][0][0], model[node][0][1],
                model[node][4][0], model[node][3], model[node][2], model[node][1],
                model[node][8][0], model[node][7], model[node][6], model[node][5],
                model[node][9][1:0], model[node][THRESH1], model[node][THRESH0]};
    endfunction

    // Drive the core stand-in
    task automatic core_status(input int node, input logic [2:0] state, input logic [7:0] boundary,
                               input logic [3:0] nactive, input logic [15:0] slot_count);
        @(negedge clk);
        core_state[node] = state;
        core_boundary[node] = boundary;
        core_nactive[node] = nactive;
        core_slot_count[node] = slot_count;
        model_status(node);
    endtask

    // Expect the status registers to show the stand-in's values
    task automatic model_status(input int node);
        model[node][BOUNDARY] = core_boundary[node];
        model[node][NACTIVE] = {4'd0, core_nactive[node]};
        model[node][SLOTCNT0] = core_slot_count[node][7:0];
        model[node][SLOTCNT1] = core_slot_count[node][15:8];
    endtask

    task automatic core_events(input int node, input logic [2:0] events);
        @(negedge clk);
        core_slot_done[node] = events[0];
        core_trig_busy[node] = events[1];
        core_code_ovf[node] = events[2];
        @(negedge clk);
        core_slot_done[node] = 1'b0;
        core_trig_busy[node] = 1'b0;
        core_code_ovf[node] = 1'b0;
    endtask

    // Wait for both handshakes of a node to rest
    task automatic settle(input string label, input int node);
        int k;
        for (k = 0; k < 400; k++) begin
            @(negedge ring_clk);
            if (quiet[node] === 1'b1) begin
                break;
            end
        end
        check(label, k < 400, 1'b1);
    endtask

    // Write CTRL and wait for the core to take the word
    task automatic configure(input string label, input int node, input logic [7:0] ctrl);
        int loads;
        loads = load_log[node].size();
        write_reg(node, CTRL, ctrl);
        poll("cfg busy clears", node, STATUS, 8'h10, 8'h00);
        check(label, load_log[node].size(), loads + 1);
        check(label, load_log[node][$], model_word(node));
        check(label, cfg_word[node], model_word(node));
    endtask

    // Pulse a core reset and drop the stand-in to idle as the engine would
    task automatic core_reset(input int node, input int cycles);
        @(negedge clk);
        core_rst_pin_n[node] = 1'b0;
        core_state[node] = 3'd0;
        core_slot_count[node] = 16'd0;
        model[node][SLOTCNT0] = 8'h00;
        model[node][SLOTCNT1] = 8'h00;
        repeat (cycles) @(negedge clk);
        core_rst_pin_n[node] = 1'b1;
    endtask

    // Reset the ring side of node 0 and send a frame in the first cycle after its reset ends
    task automatic ring_reset_first_frame(input string label, input real length, input logic [7:0] mask);
        logic [7:0] data;
        ring_rst_pin_n[0] = 1'b0;
        #(length);
        ring_rst_pin_n[0] = 1'b1;
        model_reset(0);
        @(posedge g_node[0].ring_rst_n);
        read_reg(0, STATUS, data);
        check(label, data & mask, 8'h00);
    endtask

    // Drive bytes into the chain without checking the outputs
    task automatic drive(input logic [7:0] bytes [$]);
        foreach (bytes[i]) begin
            @(negedge ring_clk);
            host_valid = 1'b1;
            host_data = bytes[i];
        end
        @(negedge ring_clk);
        host_valid = 1'b0;
        host_data = 8'hEE;
    endtask

    logic [7:0]  data;
    logic [69:0] old_word;
    int          loads;

    initial begin
        void'($value$plusargs("wrong=%s", wrong_label));
        $display("ring_crossing: ring offset %0.3f ns, core offset %0.3f ns", ring_offset, core_offset);
        for (int n = 0; n < NODES; n++) begin
            ring_rst_pin_n[n] = 1'b0;
            core_rst_pin_n[n] = 1'b0;
            core_state[n] = 3'd0;
            core_boundary[n] = 8'd0;
            core_nactive[n] = 4'd0;
            core_slot_count[n] = 16'd0;
            core_slot_done[n] = 1'b0;
            core_trig_busy[n] = 1'b0;
            core_code_ovf[n] = 1'b0;
            model_reset(n);
        end

        // Send bytes while both resets are held
        $display("ring_crossing: input during reset");
        repeat (3) @(posedge ring_clk);
        for (int t = 0; t < 6; t++) begin
            @(negedge ring_clk);
            host_valid = 1'b1;
            host_data = (t % 3 == 0) ? 8'h00 : (t % 3 == 1) ? 8'h80 : 8'h03;
            check("quiet in reset", {chain_valid[1], chain_valid[2]}, 2'b00);
        end
        @(negedge ring_clk);
        host_valid = 1'b0;
        for (int n = 0; n < NODES; n++) begin
            core_rst_pin_n[n] = 1'b1;
            ring_rst_pin_n[n] = 1'b1;
        end

        // Send a frame in the first ring cycle after reset ends
        $display("ring_crossing: first frame after reset");
        @(posedge g_node[0].ring_rst_n);
        read_reg(0, ID, data);
        check("first frame", data, 8'hCD);
        check("no transfer", load_log[0].size(), 0);

        // Read every register at its reset value
        $display("ring_crossing: reset values through one and two nodes");
        poll("first status", 0, STATUS, 8'hFF, 8'h20);
        poll("first status", 1, STATUS, 8'hFF, 8'h20);
        for (int n = 0; n < NODES; n++) begin
            check_all("reset value", n);
            read_reg(n, EVENTS, data);
            check("reset value", data, 8'h00);
        end

        // Write every writable register and read it back
        $display("ring_crossing: writes and reads");
        write_reg(0, 7'h01, 8'h11);
        write_reg(0, 7'h02, 8'h22);
        write_reg(0, 7'h03, 8'h33);
        write_reg(0, 7'h04, 8'hFF);
        write_reg(0, 7'h05, 8'hA5);
        write_reg(0, 7'h06, 8'h5A);
        write_reg(0, 7'h07, 8'hC3);
        write_reg(0, 7'h08, 8'hFE);
        write_reg(0, PILOT, 8'hFE);
        write_reg(0, THRESH0, 8'h34);
        write_reg(0, THRESH1, 8'h12);
        write_reg(1, 7'h01, 8'h9C);
        write_reg(1, 7'h08, 8'h01);
        write_reg(1, PILOT, 8'h01);
        write_reg(1, THRESH1, 8'h80);
        check_all("read back", 0);
        check_all("read back", 1);

        // Write the read-only and unknown addresses
        $display("ring_crossing: read-only and unknown addresses");
        model[0][STATUS] = 8'h20;
        write_reg(0, STATUS, 8'hFF);
        write_reg(0, EVENTS, 8'hFF);
        write_reg(0, BOUNDARY, 8'hFF);
        write_reg(0, NACTIVE, 8'hFF);
        write_reg(0, SLOTCNT0, 8'hFF);
        write_reg(0, SLOTCNT1, 8'hFF);
        write_reg(0, ID, 8'h00);
        write_reg(0, 7'h0C, 8'hFF);
        write_reg(0, 7'h0F, 8'hFF);
        write_reg(0, 7'h16, 8'hFF);
        write_reg(0, 7'h1E, 8'hFF);
        write_reg(1, 7'h20, 8'hFF);
        write_reg(1, 7'h7F, 8'hFF);
        check_all("read-only kept", 0);
        check_all("read-only kept", 1);
        read_reg(0, STATUS, data);
        check("read-only kept", data, 8'h20);
        check("no transfer", load_log[0].size(), 0);

        // Count hops down and pass finished frames
        $display("ring_crossing: hop counts, done frames, cut frames");
        begin
            logic [7:0] first_out [$];
            logic [7:0] last_out [$];
            send({8'h02, 8'h80, 8'h03}, {1'b1, 1'b1, 1'b1}, first_out, last_out);
            check("hop", {first_out[0], first_out[1], first_out[2]}, 24'h018003);
            check("hop", {last_out[0], last_out[1], last_out[2]}, 24'h008003);
            send({8'h7F, 8'h11, 8'h07}, {1'b1, 1'b1, 1'b1}, first_out, last_out);
            check("hop", {last_out[0], last_out[1], last_out[2]}, 24'h7D1107);
            send({8'h80, 8'h80, 8'h03}, {1'b1, 1'b1, 1'b1}, first_out, last_out);
            check("done passes", {first_out[0], first_out[1], first_out[2]}, 24'h808003);
            check("done passes", {last_out[0], last_out[1], last_out[2]}, 24'h808003);
            send({8'h81, 8'h10, 8'h44}, {1'b1, 1'b1, 1'b1}, first_out, last_out);
            check("done passes", {last_out[0], last_out[1], last_out[2]}, 24'h811044);

            // Cut a frame after its head, and after its command
            send({8'h00}, {1'b1}, first_out, last_out);
            check("cut frame", {first_out.size(), last_out.size()}, {32'd1, 32'd1});
            check("cut frame", {first_out[0], last_out[0]}, 16'h8080);
            send({8'h00, 8'h80, 8'hEE, 8'h00, 8'h89, 8'h03}, {1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1},
                 first_out, last_out);
            check("cut frame", {first_out[0], first_out[1]}, 16'h8080);
            check("cut frame", {first_out[2], first_out[3], first_out[4]}, 24'h808903);
            model[0][PILOT] = 8'h03;
            send({8'h01, 8'h80, 8'hEE, 8'h01, 8'h80, 8'hEE}, {1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0},
                 first_out, last_out);
            check("cut frame", {last_out[0], last_out[1], last_out[2], last_out[3]}, 32'h80808080);
            check_all("cut frame", 0);
            check_all("cut frame", 1);
            check("no transfer", load_log[0].size(), 0);
            check("no transfer", load_log[1].size(), 0);

            // Send frames back to back without a gap
            send({8'h00, 8'h8A, 8'h77, 8'h01, 8'h0B, 8'h00, 8'h00, 8'h1F, 8'h00},
                 {1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1}, first_out, last_out);
            model[0][THRESH0] = 8'h77;
            check("back to back", {last_out[0], last_out[1], last_out[2]}, 24'h808A77);
            check("back to back", {last_out[3], last_out[4], last_out[5]}, {16'h800B, model[1][THRESH1]});
            check("back to back", {last_out[6], last_out[7], last_out[8]}, 24'h801FCD);
        end

        // Transfer a configuration and take a write during a transfer
        $display("ring_crossing: configuration transfers");
        configure("config word", 0, 8'h01);
        read_reg(0, STATUS, data);
        check("cfg busy clears", data, 8'h20);
        configure("config word", 1, 8'h03);
        begin
            logic [7:0]  first_out [$];
            logic [7:0]  last_out [$];
            logic [69:0] word_a;
            logic [69:0] word_b;
            loads = load_log[0].size();
            model[0][CTRL] = 8'h02;
            word_a = model_word(0);
            model[0][SCR_X0] = 8'hB1;
            model[0][CTRL] = 8'h03;
            word_b = model_word(0);
            met_pending = 1'b0;
            send({8'h00, 8'h80, 8'h02, 8'h00, 8'h81, 8'hB1, 8'h00, 8'h80, 8'h03},
                 {1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1}, first_out, last_out);
            check("write during transfer", {last_out[2], last_out[5], last_out[8]}, 24'h02B103);
            poll("cfg busy clears", 0, STATUS, 8'h10, 8'h00);
            check("write during transfer", load_log[0].size(), loads + 2);
            check("write during transfer", load_log[0][loads], word_a);
            check("write during transfer", load_log[0][loads + 1], word_b);
            check("write during transfer", cfg_word[0], word_b);

            // Queue a second CTRL write behind a running transfer
            loads = load_log[0].size();
            met_pending = 1'b0;
            model[0][CTRL] = 8'h01;
            send({8'h00, 8'h80, 8'h00, 8'h00, 8'h80, 8'h01},
                 {1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1}, first_out, last_out);
            poll("cfg busy clears", 0, STATUS, 8'h10, 8'h00);
            check("write during transfer", met_pending, 1'b1);
            check("write during transfer", load_log[0].size(), loads + 2);
            check("write during transfer", load_log[0][$], model_word(0));
            check("write during transfer", cfg_word[0][69], 1'b1);
        end

        // Send status words and events back to back
        $display("ring_crossing: status words");
        settle("settle", 0);
        core_status(0, 3'd1, 8'h00, 4'd0, 16'h0000);
        poll("status word", 0, STATUS, 8'h07, 8'h01);
        core_status(0, 3'd3, 8'h5A, 4'd7, 16'h1234);
        poll("status word", 0, STATUS, 8'h07, 8'h03);
        check_all("status word", 0);

        // Finish a slot with its done event one cycle before the state change
        fork
            core_events(0, 3'b001);
            begin
                @(negedge clk);
                core_status(0, 3'd4, 8'h5A, 4'd7, 16'h1235);
            end
        join
        poll("done then stream", 0, STATUS, 8'h07, 8'h04);
        poll("done then stream", 0, EVENTS, 8'hFF, 8'h01);
        check_all("done then stream", 0);

        // Arm then trigger in consecutive cycles, with a busy trigger and an overflow
        core_status(0, 3'd0, 8'h5A, 4'd7, 16'h1235);
        poll("status word", 0, STATUS, 8'h07, 8'h00);
        fork
            core_status(0, 3'd1, 8'h5A, 4'd7, 16'h1235);
            begin
                @(negedge clk);
                core_status(0, 3'd2, 8'h5A, 4'd7, 16'h1235);
            end
            begin
                @(negedge clk);
                @(negedge clk);
                core_events(0, 3'b010);
                core_events(0, 3'b100);
            end
        join
        poll("arm then trigger", 0, STATUS, 8'h07, 8'h02);
        poll("arm then trigger", 0, EVENTS, 8'hFF, 8'h07);

        // Clear each sticky bit alone
        model[0][EVENTS] = 8'h07;
        write_reg(0, EVENTS, 8'h00);
        write_reg(0, EVENTS, 8'h02);
        read_reg(0, EVENTS, data);
        check("sticky clear", data, 8'h05);
        write_reg(0, EVENTS, 8'h01);
        read_reg(0, EVENTS, data);
        check("sticky clear", data, 8'h04);
        write_reg(0, EVENTS, 8'h04);
        read_reg(0, EVENTS, data);
        check("sticky clear", data, 8'h00);

        // Raise each event alone and check that it sticks
        for (int e = 0; e < 3; e++) begin
            settle("settle", 0);
            core_events(0, 3'b001 << e);
            poll("sticky set", 0, EVENTS, 8'hFF, 8'h01 << e);
            repeat (3) begin
                read_reg(0, EVENTS, data);
                check("sticky set", data, 8'h01 << e);
            end
            model[0][EVENTS] = 8'h01 << e;
            write_reg(0, EVENTS, 8'h01 << e);
        end

        // Fire random events and state changes and lose none of them
        for (int round = 0; round < 12; round++) begin
            logic [2:0] fired;
            fired = 3'd0;
            for (int k = 0; k < 40; k++) begin
                logic [2:0] events;
                events = 3'($urandom_range(0, 7));
                if ($urandom_range(0, 2) == 0) begin
                    events = 3'd0;
                end
                fired = fired | events;
                fork
                    core_events(0, events);
                    if ($urandom_range(0, 2) == 0) begin
                        core_status(0, 3'($urandom_range(0, 4)), 8'($urandom), 4'($urandom_range(0, 8)), 16'($urandom));
                    end
                join
                repeat ($urandom_range(0, 12)) @(negedge clk);
            end
            settle("settle", 0);
            read_reg(0, EVENTS, data);
            check("events kept", data, {5'd0, fired});
            read_reg(0, STATUS, data);
            check("events kept", data[2:0], core_state[0]);
            check_all("events kept", 0);
            model[0][EVENTS] = {5'd0, fired};
            write_reg(0, EVENTS, 8'h07);
        end

        // Meet a clear with a new event of the same bit
        $display("ring_crossing: requests that meet");
        begin
            logic [7:0] first_out [$];
            logic [7:0] last_out [$];
            settle("settle", 0);
            met_events_clear = 1'b0;
            fork
                send({8'h00, 8'h91, 8'h01}, {1'b1, 1'b1, 1'b1}, first_out, last_out);
                begin
                    @(negedge ring_clk);
                    @(posedge ring_clk);
                    core_events(0, 3'b001);
                end
            join
            check("event beats clear", met_events_clear, 1'b1);
            check("event beats clear", last_out[2], 8'h01);
            read_reg(0, EVENTS, data);
            check("event beats clear", data, 8'h01);
            model[0][EVENTS] = 8'h01;
            write_reg(0, EVENTS, 8'h01);

            // Read STATUS in the cycle in which a new word arrives
            settle("settle", 0);
            met_status_read = 1'b0;
            fork
                send({8'h00, 8'h10, 8'h00}, {1'b1, 1'b1, 1'b1}, first_out, last_out);
                begin
                    @(negedge ring_clk);
                    @(posedge ring_clk);
                    core_status(0, 3'd3, 8'h21, 4'd2, 16'h1236);
                end
            join
            check("status read meets word", met_status_read, 1'b1);
            check("status read meets word", last_out[2], 8'h23);
        end

        // Reset the ring alone after an odd and an even number of CTRL writes
        $display("ring_crossing: ring reset alone");
        for (int writes = 1; writes <= 2; writes++) begin
            settle("settle", 0);
            for (int w = 0; w < writes; w++) begin
                write_reg(0, SCR_Y0, 8'(8'h40 + w));
                configure("config word", 0, 8'(w + 1));
            end
            core_events(0, 3'b100);
            poll("ring reset alone", 0, EVENTS, 8'hFF, 8'h04);
            write_reg(0, PILOT, 8'h02);
            settle("settle", 0);
            old_word = cfg_word[0];
            loads = load_log[0].size();
            ring_reset_first_frame("ring reset alone", 37.5 + 11.0 * writes, 8'hFF);
            check_all("ring reset alone", 0);
            read_reg(0, EVENTS, data);
            check("ring reset alone", data, 8'h00);
            check("ring reset alone", load_log[0].size(), loads);
            check("ring reset alone", cfg_word[0], old_word);
            check_all("other node kept", 1);

            // Bring the status back with the word that follows a configuration load
            configure("status after load", 0, 8'h00);
            poll("status after load", 0, STATUS, 8'hFF, 8'h20 | {5'd0, core_state[0]});
            model_status(0);
            check_all("status after load", 0);

            // Bring the status back with a new word
            core_status(0, 3'(writes), 8'h33, 4'd1, 16'h0100);
            poll("ring reset alone", 0, STATUS, 8'hFF, 8'h20 | 8'(writes));
            check_all("ring reset alone", 0);
        end

        // Reset the ring during configuration transfers
        for (int delay = 0; delay < 12; delay++) begin
            logic [69:0] word;
            settle("settle", 0);
            old_word = cfg_word[0];
            loads = load_log[0].size();
            write_reg(0, SCR_X0, 8'(8'h60 + delay));
            model[0][CTRL] = 8'h01;
            word = model_word(0);
            fork
                drive({8'h00, 8'h80, 8'h01});
                begin
                    @(posedge g_node[0].u_sync.cfg_req_q);
                    #(delay * 11.0);
                    ring_reset_first_frame("ring reset in transfer", 30.0, 8'h10);
                end
            join
            settle("settle", 0);
            read_reg(0, STATUS, data);
            if (data[5]) begin
                model_status(0);
            end
            check("ring reset in transfer", load_log[0].size() <= loads + 1, 1'b1);
            if (load_log[0].size() == loads + 1) begin
                check("ring reset in transfer", load_log[0][$], word);
                check("ring reset in transfer", cfg_word[0], word);
            end else begin
                check("ring reset in transfer", cfg_word[0], old_word);
            end
            check_all("ring reset in transfer", 0);
            configure("config after ring reset", 0, 8'h02);
        end

        // Reset the ring during status transfers
        for (int delay = 0; delay < 6; delay++) begin
            settle("settle", 0);
            core_events(0, 3'b010);
            core_status(0, 3'd4, 8'h44, 4'd3, 16'h0200 + 16'(delay));
            repeat (delay * 3) @(negedge clk);
            ring_reset_first_frame("ring reset in status", 25.0, 8'h10);
            settle("settle", 0);
            core_status(0, 3'd1, 8'h45, 4'd3, 16'h0300 + 16'(delay));
            poll("ring reset in status", 0, STATUS, 8'hE7, 8'h21);
            check_all("ring reset in status", 0);
            model[0][EVENTS] = 8'h02;
            read_reg(0, EVENTS, data);
            write_reg(0, EVENTS, 8'h07);
        end

        // Reset the core alone after an odd and an even number of CTRL writes
        $display("ring_crossing: core reset alone");
        for (int writes = 1; writes <= 2; writes++) begin
            settle("settle", 0);
            for (int w = 0; w < writes; w++) begin
                write_reg(0, THRESH1, 8'(8'h10 + w));
                configure("config word", 0, 8'(w + 1));
            end
            write_reg(0, PILOT, 8'h01);
            core_status(0, 3'd3, 8'h12, 4'd5, 16'h0042);
            poll("core reset alone", 0, STATUS, 8'h07, 8'h03);
            settle("settle", 0);
            old_word = cfg_word[0];
            loads = load_log[0].size();
            core_reset(0, 5 + writes);
            poll("core reset alone", 0, STATUS, 8'hFF, 8'h20);
            check_all("core reset alone", 0);
            check("core reset alone", load_log[0].size(), loads);
            check("core reset alone", cfg_word[0], old_word);
        end

        // Reset the core old_word and during configuration transfers, long and short
        for (int width = 2; width <= 60; width += 58) begin
            for (int delay = -1; delay < 8; delay++) begin
                logic [69:0] word;
                settle("settle", 0);
                loads = load_log[0].size();
                write_reg(0, SCR_Y0, 8'(8'h70 + delay));
                model[0][CTRL] = 8'h03;
                word = model_word(0);
                fork
                    begin
                        logic [7:0] first_out [$];
                        logic [7:0] last_out [$];
                        send({8'h00, 8'h80, 8'h03}, {1'b1, 1'b1, 1'b1}, first_out, last_out);
                    end
                    begin
                        if (delay < 0) begin
                            repeat (3) @(posedge ring_clk);
                        end else begin
                            @(posedge g_node[0].u_sync.cfg_req_q);
                            #(delay * 9.0);
                        end
                        core_reset(0, width);
                    end
                join
                poll("core reset in transfer", 0, STATUS, 8'h10, 8'h00);
                check("core reset in transfer", load_log[0].size() >= loads + 1, 1'b1);
                for (int k = loads; k < load_log[0].size(); k++) begin
                    check("core reset in transfer", load_log[0][k], word);
                end
                check("core reset in transfer", cfg_word[0], word);
                poll("core reset in transfer", 0, STATUS, 8'hFF, 8'h20);
            end
        end

        // Cut a status handshake with a one or two cycle core reset, in its
        // request phase and in its acknowledge phase
        $display("ring_crossing: short core reset in a status handshake");
        for (int phase = 0; phase < 2; phase++) begin
            for (int width = 1; width <= 2; width++) begin
                for (int delay = 0; delay < 8; delay++) begin
                    settle("settle", 0);
                    core_status(0, 3'd3, 8'h10, 4'd2, 16'h0007);
                    poll("short core reset", 0, STATUS, 8'h07, 8'h03);
                    settle("settle", 0);
                    fork
                        if (phase == 0) begin
                            core_status(0, 3'd0, 8'h10, 4'd2, 16'h0000);
                        end else begin
                            core_events(0, 3'b001);
                        end
                        begin
                            if (phase == 0) begin
                                @(posedge g_node[0].u_sync.stat_req_q);
                            end else begin
                                @(posedge g_node[0].u_sync.stat_ack_q);
                            end
                            repeat (delay) @(negedge clk);
                            core_reset(0, width);
                        end
                    join
                    poll("short core reset", 0, STATUS, 8'h07, 8'h00);
                    settle("short core reset", 0);
                    read_reg(0, STATUS, data);
                    check("short core reset", data, 8'h20);
                    check_all("short core reset", 0);
                    read_reg(0, EVENTS, data);
                    model[0][EVENTS] = data;
                    write_reg(0, EVENTS, 8'h07);
                end
            end
        end

        // Finish with the other node untouched
        check_all("other node kept", 1);

        // Report
        foreach (label_count[label]) begin
            $display("ring_crossing: %s %0d checks", label, label_count[label]);
        end
        if (wrong_label != "" && !label_count.exists(wrong_label)) begin
            $display("FAIL: no check is labelled '%s'", wrong_label);
            errors++;
        end
        if (errors == 0) begin
            $display("PASS: ring_crossing, %0d checks", checks);
        end else begin
            $error("FAIL: ring_crossing, %0d errors in %0d checks", errors, checks);
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #5ms;
        $error("FAIL: ring_crossing timed out");
        $finish;
    end

endmodule
