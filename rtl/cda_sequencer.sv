// Engine sequencer
module cda_sequencer #(
    parameter int LANES = 32
) (
    input  logic             clk,
    input  logic             scan_en,
    input  logic             rst_n,

    input  logic             cfg_load,
    input  logic             cfg_arm,
    input  logic             cfg_cont,
    input  logic [24:0]      cfg_scr_x,
    input  logic [24:0]      cfg_scr_y,
    input  logic [1:0]       cfg_pilot,
    input  logic [15:0]      cfg_thresh,
    output logic [24:0]      scr_x,
    output logic [24:0]      scr_y,
    output logic [1:0]       pilot,
    output logic [15:0]      thresh,

    output logic             armed,
    output logic             busy,
    input  logic             trig_take,
    input  logic             cap_done,

    output logic             cap_req,
    output logic             cap_we,
    output logic [10:0]      cap_addr,
    output logic [63:0]      cap_wdata,
    output logic [5:0]       cap_tag,
    input  logic             sym_wr_req,
    input  logic [10:0]      sym_wr_addr,
    input  logic [63:0]      sym_wr_data,
    output logic             sym_wr_ack,

    output logic             sweep_start,
    output logic [2:0]       sweep_kind,
    output logic [7:0]       round_base,
    output logic [7:0]       boundary,
    output logic             tree_start,
    output logic             select_start,
    output logic             split_start,
    output logic [1:0]       update_start,
    output logic             evm_start,
    output logic             stream_start,
    input  logic             round_done,
    input  logic [7:0]       best_offset,
    input  logic             acc_done,
    input  logic             sym_done,
    input  logic             rec_done,
    input  logic             dec_done,
    input  logic             stream_done,
    input  logic [3:0]       act_count,
    input  logic [7:0][2:0]  act_level,
    input  logic [7:0][10:0] act_base,

    output logic [5:0]       gate_en,

    output logic [2:0]       state_code,
    output logic [15:0]      slot_count,
    output logic             slot_done,
    output logic [15:0]      search_cycles,
    output logic [15:0]      analysis_cycles
);

    localparam logic [2:0] IDLE    = 3'd0;
    localparam logic [2:0] ARMED   = 3'd1;
    localparam logic [2:0] CAPTURE = 3'd2;
    localparam logic [2:0] SEARCH  = 3'd3;
    localparam logic [2:0] ANALYSE = 3'd4;
    localparam logic [2:0] STREAM  = 3'd5;

    localparam logic [3:0] STEP_ROUND      = 4'd0;
    localparam logic [3:0] STEP_ESTIMATE   = 4'd1;
    localparam logic [3:0] STEP_POWER      = 4'd2;
    localparam logic [3:0] STEP_TREE       = 4'd3;
    localparam logic [3:0] STEP_SELECT     = 4'd4;
    localparam logic [3:0] STEP_SYMBOL     = 4'd5;
    localparam logic [3:0] STEP_MODULATION = 4'd6;
    localparam logic [3:0] STEP_INVERSE    = 4'd7;
    localparam logic [3:0] STEP_PHASE      = 4'd8;
    localparam logic [3:0] STEP_FINAL      = 4'd9;
    localparam logic [3:0] STEP_FINAL_MOD  = 4'd10;
    localparam logic [3:0] STEP_RESIDUAL   = 4'd11;
    localparam logic [3:0] STEP_FINAL_TREE = 4'd12;
    localparam logic [3:0] STEP_EVM        = 4'd13;
    localparam logic [3:0] STEP_SPLIT      = 4'd14;

    localparam logic [2:0] KIND_ROUND    = 3'd1;
    localparam logic [2:0] KIND_POWER    = 3'd2;
    localparam logic [2:0] KIND_SYMBOL   = 3'd3;
    localparam logic [2:0] KIND_FINAL    = 3'd4;
    localparam logic [2:0] KIND_INVERSE  = 3'd5;
    localparam logic [2:0] KIND_RESIDUAL = 3'd6;

    localparam logic [1:0] PHASE_PRE   = 2'd0;
    localparam logic [1:0] PHASE_CHIPS = 2'd1;
    localparam logic [1:0] PHASE_FLUSH = 2'd2;
    localparam logic [1:0] PHASE_END   = 2'd3;

    localparam logic [1:0] TAG_CHIP   = 2'd1;
    localparam logic [1:0] TAG_SYMBOL = 2'd2;
    localparam logic [1:0] TAG_FLUSH  = 2'd3;

    localparam logic [8:0]  LANE_STEP = 9'(LANES);
    localparam int          BASE_ZEROS = (LANES % 32 == 0) ? 5
                                       : (LANES % 16 == 0) ? 4
                                       : (LANES % 8 == 0)  ? 3
                                       : (LANES % 4 == 0)  ? 2
                                       : (LANES % 2 == 0)  ? 1
                                       : 0;
    localparam logic [11:0] ROUND_SPAN = 12'(512 + LANES - 2);
    localparam logic [11:0] SWEEP_SPAN = 12'd2559;

    logic [2:0]  engine;
    logic [2:0]  engine_next;
    logic [3:0]  step;
    logic [3:0]  step_after;
    logic        launch;
    logic [1:0]  pass;
    logic        arm_pending;
    logic        rearm;

    logic        seen_round;
    logic        seen_acc;
    logic        seen_sym;
    logic        seen_rec;
    logic        seen_dec;
    logic        step_sweep;
    logic        step_finished;
    logic        last_round;
    logic        answered;

    logic [2:0]  launch_kind;
    logic [11:0] launch_start;
    // Bit 10 of the end is never set
    /* verilator lint_off UNUSEDSIGNAL */
    logic [11:0] launch_end;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        launch_pre;
    logic        first_odd;
    logic        sweep_launch;

    logic [1:0]  sweep_phase;
    logic        chip_turn;
    logic        first_word;
    logic [10:0] word_addr;
    logic [10:0] last_word;
    logic        last_high;
    logic [11:0] chip_next;
    logic [3:0]  flush_count;
    logic [2:0]  pre_slot;
    logic        with_flush;
    logic        with_symbols;

    logic        chip_read;
    logic        low_valid;
    logic        high_valid;
    logic        flush_now;
    logic        free_cycle;
    logic        symbol_read;
    logic [2:0]  symbol_slot;
    logic        write_take;

    logic [7:0]       slot_due;
    logic [7:0][11:0] due_chip;
    // Each slot's symbol address and word count load through a clock gate of
    // its own, so both arrays have eight driving blocks on eight clocks.
    /* verilator lint_off MULTIDRIVEN */
    logic [7:0][10:0] symbol_addr;
    logic [7:0][5:0]  words_left;
    /* verilator lint_on MULTIDRIVEN */

    // Decode the engine state for the sample input
    assign armed = (engine == ARMED);
    assign busy = (engine != IDLE) && (engine != ARMED);

    // Choose the next engine state
    assign rearm = cfg_arm & (cfg_cont | arm_pending | cfg_load);
    assign last_round = ({1'b0, round_base} + LANE_STEP) >= 9'd256;

    always_comb begin
        engine_next = engine;
        case (engine)
            IDLE: begin
                if (cfg_load && cfg_arm) begin
                    engine_next = ARMED;
                end
            end
            ARMED: begin
                if (trig_take) begin
                    engine_next = CAPTURE;
                end else if (cfg_load && !cfg_arm) begin
                    engine_next = IDLE;
                end
            end
            CAPTURE: begin
                if (cap_done) begin
                    engine_next = SEARCH;
                end
            end
            SEARCH: begin
                if (step_finished && last_round) begin
                    engine_next = ANALYSE;
                end
            end
            ANALYSE: begin
                if (step_finished && step == STEP_EVM) begin
                    engine_next = STREAM;
                end
            end
            STREAM: begin
                if (stream_done) begin
                    engine_next = rearm ? ARMED : IDLE;
                end
            end
            default: begin
                engine_next = IDLE;
            end
        endcase
    end

    // Order the analysis steps
    always_comb begin
        case (step)
            STEP_ESTIMATE:   step_after = STEP_POWER;
            STEP_POWER:      step_after = STEP_TREE;
            STEP_TREE:       step_after = STEP_SELECT;
            STEP_SELECT:     step_after = STEP_SYMBOL;
            STEP_SYMBOL:     step_after = STEP_MODULATION;
            STEP_MODULATION: step_after = (pass == 2'd3) ? STEP_INVERSE : STEP_SPLIT;
            STEP_SPLIT:      step_after = STEP_INVERSE;
            STEP_INVERSE:    step_after = STEP_PHASE;
            STEP_PHASE:      step_after = (pass == 2'd3) ? STEP_FINAL : STEP_SYMBOL;
            STEP_FINAL:      step_after = STEP_FINAL_MOD;
            STEP_FINAL_MOD:  step_after = STEP_RESIDUAL;
            STEP_RESIDUAL:   step_after = STEP_FINAL_TREE;
            STEP_FINAL_TREE: step_after = STEP_EVM;
            default:         step_after = STEP_ESTIMATE;
        endcase
    end

    // Decide when the current step has ended
    always_comb begin
        step_sweep = 1'b0;
        answered = 1'b0;
        case (step)
            STEP_ROUND: begin
                step_sweep = 1'b1;
                answered = seen_round;
            end
            STEP_POWER: begin
                step_sweep = 1'b1;
                answered = seen_acc;
            end
            STEP_SYMBOL, STEP_FINAL: begin
                step_sweep = 1'b1;
                answered = seen_acc & seen_sym;
            end
            STEP_INVERSE: begin
                step_sweep = 1'b1;
                answered = seen_rec;
            end
            STEP_RESIDUAL: begin
                step_sweep = 1'b1;
                answered = seen_acc & seen_rec;
            end
            STEP_TREE, STEP_FINAL_TREE: begin
                answered = seen_acc;
            end
            default: begin
                answered = seen_dec;
            end
        endcase
    end

    assign step_finished = (engine == SEARCH || engine == ANALYSE)
                         && !launch
                         && (!step_sweep || sweep_phase == PHASE_END)
                         && answered;

    // Describe the sweep that a launch starts
    always_comb begin
        case (step)
            STEP_ROUND:    launch_kind = KIND_ROUND;
            STEP_POWER:    launch_kind = KIND_POWER;
            STEP_SYMBOL:   launch_kind = KIND_SYMBOL;
            STEP_FINAL:    launch_kind = KIND_FINAL;
            STEP_INVERSE:  launch_kind = KIND_INVERSE;
            default:       launch_kind = KIND_RESIDUAL;
        endcase
    end

    assign launch_start = (step == STEP_ROUND) ? {4'd0, round_base} : {4'd0, boundary};
    assign launch_end = launch_start + ((step == STEP_ROUND) ? ROUND_SPAN : SWEEP_SPAN);
    assign launch_pre = (launch_kind == KIND_INVERSE || launch_kind == KIND_RESIDUAL) && act_count != 4'd0;
    assign sweep_launch = launch && step_sweep;

    // Run the engine and the step order
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine <= IDLE;
            step <= STEP_ROUND;
            launch <= 1'b0;
            pass <= 2'd0;
            arm_pending <= 1'b0;
            round_base[7:BASE_ZEROS] <= '0;
            stream_start <= 1'b0;
            slot_done <= 1'b0;
        end else begin
            engine <= engine_next;
            stream_start <= 1'b0;
            slot_done <= stream_done;

            // Note an ARM word that arrives during a slot
            if (engine_next == ARMED || engine_next == IDLE) begin
                arm_pending <= 1'b0;
            end else if (busy || engine_next == CAPTURE) begin
                arm_pending <= arm_pending | (cfg_load & cfg_arm);
            end

            // Start the search after the last chip
            if (engine == CAPTURE && cap_done) begin
                step <= STEP_ROUND;
                round_base[7:BASE_ZEROS] <= '0;
                launch <= 1'b1;
            end else if (step_finished) begin
                if (step == STEP_ROUND && !last_round) begin
                    round_base[7:BASE_ZEROS] <= round_base[7:BASE_ZEROS] + LANE_STEP[7:BASE_ZEROS];
                    launch <= 1'b1;
                end else if (step == STEP_ROUND) begin
                    step <= STEP_ESTIMATE;
                    pass <= 2'd0;
                    launch <= 1'b1;
                end else if (step == STEP_EVM) begin
                    stream_start <= 1'b1;
                end else begin
                    if (step == STEP_PHASE) begin
                        pass <= pass + 2'd1;
                    end
                    step <= step_after;
                    launch <= 1'b1;
                end
            end else begin
                launch <= 1'b0;
            end
        end
    end

    // Tie the round base bits below the lane step
    // The base moves in whole lane steps from zero, so these bits never
    // leave zero and need no register.
    if (BASE_ZEROS > 0) begin : g_base_low
        assign round_base[BASE_ZEROS-1:0] = '0;
    end

    // Take the boundary after the last round
    logic boundary_clk;

    cda_clock_gate u_boundary_gate (
        .clk         (clk),
        .enable      (step_finished && step == STEP_ROUND && last_round),
        .test_enable (scan_en),
        .gated_clk   (boundary_clk)
    );

    always_ff @(posedge boundary_clk or negedge rst_n) begin
        if (!rst_n) begin
            boundary <= 8'd0;
        end else begin
            boundary <= best_offset;
        end
    end

    // Count the slots at the end of the EVM step
    logic slot_clk;

    cda_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (step_finished && step == STEP_EVM),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_count <= 16'd0;
        end else begin
            slot_count <= slot_count + 16'd1;
        end
    end

    // Copy the configuration at arm
    // The copy holds through multiplexers, because the next engine state
    // follows the sample ports, and a gate enabled from them would be clocked
    // ahead of the port registers.
    always_ff @(posedge clk) begin
        if (engine_next == ARMED) begin
            scr_x <= cfg_scr_x;
            scr_y <= cfg_scr_y;
            pilot <= cfg_pilot;
            thresh <= cfg_thresh;
        end
    end

    // Collect the answers of the current step
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seen_round <= 1'b0;
            seen_acc <= 1'b0;
            seen_sym <= 1'b0;
            seen_rec <= 1'b0;
            seen_dec <= 1'b0;
        end else if (launch) begin
            seen_round <= round_done;
            seen_acc <= acc_done;
            seen_sym <= sym_done;
            seen_rec <= rec_done;
            seen_dec <= dec_done;
        end else begin
            seen_round <= seen_round | round_done;
            seen_acc <= seen_acc | acc_done;
            seen_sym <= seen_sym | sym_done;
            seen_rec <= seen_rec | rec_done;
            seen_dec <= seen_dec | dec_done;
        end
    end

    // Start the unit of the current step
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_start <= 1'b0;
            tree_start <= 1'b0;
            select_start <= 1'b0;
            split_start <= 1'b0;
            update_start <= 2'd0;
            evm_start <= 1'b0;
        end else begin
            sweep_start <= launch & step_sweep;
            tree_start <= launch & (step == STEP_TREE || step == STEP_FINAL_TREE);
            select_start <= launch & (step == STEP_SELECT);
            split_start <= launch & (step == STEP_SPLIT);
            evm_start <= launch & (step == STEP_EVM);
            update_start <= 2'd0;
            if (launch) begin
                case (step)
                    STEP_ESTIMATE: update_start <= 2'd1;
                    STEP_MODULATION, STEP_FINAL_MOD: update_start <= 2'd2;
                    STEP_PHASE: update_start <= 2'd3;
                    default: update_start <= 2'd0;
                endcase
            end
        end
    end

    // Pick the access of this cycle
    assign chip_read = (sweep_phase == PHASE_CHIPS) && chip_turn;
    assign low_valid = !(first_word && first_odd);
    assign high_valid = !(word_addr == last_word && !last_high);
    assign flush_now = (sweep_phase == PHASE_FLUSH) && chip_turn;
    assign free_cycle = !chip_read && !(sweep_phase == PHASE_PRE);

    always_comb begin
        for (int s = 0; s < 8; s++) begin
            slot_due[s] = (words_left[s] != 6'd0) && (chip_next > due_chip[s]);
        end
    end

    always_comb begin
        symbol_slot = 3'd0;
        for (int s = 7; s >= 0; s--) begin
            if (slot_due[s]) begin
                symbol_slot = 3'(s);
            end
        end
    end

    assign symbol_read = (sweep_phase == PHASE_PRE)
                       || (sweep_phase == PHASE_CHIPS && !chip_turn && with_symbols && slot_due != 8'd0);
    // Skip the cycle after an acknowledge, because the request is still high until the decision unit has seen it.
    assign write_take = sym_wr_req && !sym_wr_ack && free_cycle && !symbol_read;

    // Run the chip reads, symbol reads and flush of a sweep
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_phase <= PHASE_END;
            chip_turn <= 1'b0;
            first_word <= 1'b0;
            flush_count <= 4'd0;
            pre_slot <= 3'd0;
        end else if (sweep_launch) begin
            sweep_phase <= launch_pre ? PHASE_PRE : PHASE_CHIPS;
            chip_turn <= 1'b1;
            first_word <= 1'b1;
            flush_count <= 4'd0;
            pre_slot <= 3'd0;
        end else begin
            case (sweep_phase)
                PHASE_PRE: begin
                    pre_slot <= pre_slot + 3'd1;
                    if ({1'b0, pre_slot} == act_count - 4'd1) begin
                        sweep_phase <= PHASE_CHIPS;
                    end
                end
                PHASE_CHIPS: begin
                    chip_turn <= !chip_turn;
                    if (chip_turn) begin
                        first_word <= 1'b0;
                        if (word_addr == last_word) begin
                            sweep_phase <= with_flush ? PHASE_FLUSH : PHASE_END;
                        end
                    end
                end
                PHASE_FLUSH: begin
                    chip_turn <= 1'b1;
                    if (chip_turn) begin
                        flush_count <= flush_count + 4'd1;
                        if (flush_count == 4'd15) begin
                            sweep_phase <= PHASE_END;
                        end
                    end
                end
                default: begin
                    chip_turn <= 1'b0;
                end
            endcase
        end
    end

    // Keep the sweep's end and kind from its launch
    logic sweep_clk;

    cda_clock_gate u_sweep_gate (
        .clk         (clk),
        .enable      (sweep_launch),
        .test_enable (scan_en),
        .gated_clk   (sweep_clk)
    );

    always_ff @(posedge sweep_clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_kind <= 3'd0;
            first_odd <= 1'b0;
            last_word[10] <= 1'b0;
            last_word[8:0] <= 9'd0;
            last_high <= 1'b0;
            with_flush <= 1'b0;
            with_symbols <= 1'b0;
        end else begin
            sweep_kind <= launch_kind;
            first_odd <= launch_start[0];
            last_word[10] <= launch_end[11];
            last_word[8:0] <= launch_end[9:1];
            last_high <= launch_end[0];
            with_flush <= (launch_kind != KIND_ROUND) && (launch_kind != KIND_INVERSE);
            with_symbols <= launch_pre;
        end
    end

    // Tie the end word's bit 9 to zero
    // A round ends below chip 1024 and a sweep from 2559 to 2814, so chip
    // bit 10 of the end is never set.
    assign last_word[9] = 1'b0;

    // Step the chip word address and the chip count
    logic chip_clk;

    cda_clock_gate u_chip_gate (
        .clk         (clk),
        .enable      (sweep_launch || chip_read),
        .test_enable (scan_en),
        .gated_clk   (chip_clk)
    );

    always_ff @(posedge chip_clk or negedge rst_n) begin
        if (!rst_n) begin
            word_addr <= 11'd0;
            chip_next <= 12'd0;
        end else if (sweep_launch) begin
            word_addr <= launch_start[11:1];
            chip_next <= 12'd0;
        end else begin
            word_addr <= word_addr + 11'd1;
            chip_next <= chip_next + {11'd0, low_valid} + {11'd0, high_valid};
        end
    end

    // Track the next symbol word of every active code
    for (genvar s = 0; s < 8; s++) begin : g_slot
        logic pre_take;
        logic chip_take;
        assign pre_take = (sweep_phase == PHASE_PRE) && (pre_slot == 3'(s));
        assign chip_take = symbol_read && (sweep_phase == PHASE_CHIPS) && (symbol_slot == 3'(s));

        logic symbol_clk;

        cda_clock_gate u_symbol_gate (
            .clk         (clk),
            .enable      (sweep_launch || pre_take || chip_take),
            .test_enable (scan_en),
            .gated_clk   (symbol_clk)
        );

        always_ff @(posedge symbol_clk) begin
            if (sweep_launch) begin
                symbol_addr[s] <= act_base[s];
                case (act_level[s])
                    3'd2:    words_left[s] <= (4'(s) < act_count) ? 6'd40 : 6'd0;
                    3'd3:    words_left[s] <= (4'(s) < act_count) ? 6'd20 : 6'd0;
                    3'd4:    words_left[s] <= (4'(s) < act_count) ? 6'd10 : 6'd0;
                    3'd5:    words_left[s] <= (4'(s) < act_count) ? 6'd5 : 6'd0;
                    3'd6:    words_left[s] <= (4'(s) < act_count) ? 6'd3 : 6'd0;
                    3'd7:    words_left[s] <= (4'(s) < act_count) ? 6'd2 : 6'd0;
                    default: words_left[s] <= (4'(s) < act_count) ? 6'd1 : 6'd0;
                endcase
            end else begin
                symbol_addr[s] <= symbol_addr[s] + 11'd1;
                words_left[s] <= words_left[s] - 6'd1;
            end
        end

        // Step the due chip in units of 16 chips
        always_ff @(posedge clk) begin
            if (sweep_launch) begin
                due_chip[s][11:4] <= 8'd2;
            end else if (chip_take) begin
                due_chip[s][11:4] <= due_chip[s][11:4] + (8'd1 << act_level[s]);
            end
        end

        assign due_chip[s][3:0] = 4'd0;
    end

    // Register the capture access
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_req <= 1'b0;
            cap_we <= 1'b0;
            cap_tag <= 6'd0;
        end else begin
            cap_req <= chip_read | symbol_read | write_take;
            cap_we <= write_take;
            if (chip_read) begin
                cap_tag <= {TAG_CHIP, low_valid, high_valid, 1'b0, first_word};
            end else if (symbol_read) begin
                cap_tag <= {TAG_SYMBOL, (sweep_phase == PHASE_PRE) ? pre_slot : symbol_slot, 1'b0};
            end else if (flush_now) begin
                cap_tag <= {TAG_FLUSH, 4'd0};
            end else begin
                cap_tag <= 6'd0;
            end
        end
    end

    // Acknowledge with the write strobe
    assign sym_wr_ack = cap_we;

    always_ff @(posedge clk) begin
        if (chip_read) begin
            cap_addr <= word_addr;
        end else if (symbol_read) begin
            cap_addr <= symbol_addr[(sweep_phase == PHASE_PRE) ? pre_slot : symbol_slot];
        end else if (write_take) begin
            cap_addr <= sym_wr_addr;
        end
    end

    logic write_clk;

    cda_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_take),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        cap_wdata <= sym_wr_data;
    end

    // Open each clock branch one cycle before it is needed
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gate_en[1:0] <= 2'd0;
            gate_en[3] <= 1'b0;
            state_code <= 3'd0;
        end else begin
            gate_en[0] <= (engine_next == SEARCH);
            gate_en[1] <= (engine_next == SEARCH) || (engine_next == ANALYSE);
            gate_en[3] <= (engine_next == ANALYSE);
            case (engine_next)
                ARMED:   state_code <= 3'd1;
                CAPTURE: state_code <= 3'd2;
                SEARCH:  state_code <= 3'd3;
                ANALYSE: state_code <= 3'd3;
                STREAM:  state_code <= 3'd4;
                default: state_code <= 3'd0;
            endcase
        end
    end

    // Take the other branch enables from the state registers
    assign gate_en[2] = engine[2];
    assign gate_en[4] = state_code[2];
    assign gate_en[5] = state_code[1];

    // Count the search and analysis cycles for the record
    logic capture_end;
    assign capture_end = (engine == CAPTURE) && cap_done;

    logic analysis_count_clk;

    cda_clock_gate u_analysis_count_gate (
        .clk         (clk),
        .enable      (capture_end || engine == SEARCH || engine == ANALYSE),
        .test_enable (scan_en),
        .gated_clk   (analysis_count_clk)
    );

    always_ff @(posedge analysis_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            analysis_cycles <= 16'd0;
        end else begin
            analysis_cycles <= capture_end ? 16'd1 : analysis_cycles + 16'd1;
        end
    end

    logic search_count_clk;

    cda_clock_gate u_search_count_gate (
        .clk         (clk),
        .enable      (capture_end || (engine == SEARCH && (cap_req || search_cycles != 16'd0))),
        .test_enable (scan_en),
        .gated_clk   (search_count_clk)
    );

    always_ff @(posedge search_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            search_cycles <= 16'd0;
        end else begin
            search_cycles <= capture_end ? 16'd0 : search_cycles + 16'd1;
        end
    end

    // Check that every symbol word was read before the chip reads ended
    /* verilator lint_off SYNCASYNCNET */
    assert property (@(posedge clk) disable iff (!rst_n)
        (with_symbols && (sweep_phase == PHASE_FLUSH || sweep_phase == PHASE_END)) |-> words_left == '0);
    /* verilator lint_on SYNCASYNCNET */

endmodule
