// Top-level testbench of cda
`timescale 1ns/1ps

module cda_tb;

  localparam int CHIPS = 4096;
  localparam int BEATS = 520;
  localparam int SLOT_LIMIT = 40000;

  localparam logic [6:0] ADDR_CTRL = 7'h00;
  localparam logic [6:0] ADDR_STATUS = 7'h10;
  localparam logic [6:0] ADDR_EVENTS = 7'h11;
  localparam logic [6:0] ADDR_BOUNDARY = 7'h12;
  localparam logic [6:0] ADDR_NACTIVE = 7'h13;
  localparam logic [6:0] ADDR_SLOTCNT = 7'h14;
  localparam logic [6:0] ADDR_ID = 7'h1F;

  localparam int STATE_IDLE = 0;
  localparam int STATE_ARMED = 1;
  localparam int STATE_CAPTURE = 2;
  localparam int STATE_ANALYSE = 3;
  localparam int STATE_STREAM = 4;

  localparam logic [7:0] SLOT_DONE = 8'h01;
  localparam logic [7:0] TRIG_BUSY = 8'h02;
  localparam logic [7:0] CODE_OVF = 8'h04;

  localparam int GAP_NONE = 0;
  localparam int GAP_RANDOM = 1;
  localparam int GAP_BURST = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STRETCH = 2;
  localparam int READY_MANUAL = 3;

  localparam int EXPECT_NONE = 0;
  localparam int EXPECT_EXACT = 1;
  localparam int EXPECT_FORMAT = 2;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic [15:0] smp_i = 16'h0000;
  logic [15:0] smp_q = 16'h0000;
  logic        smp_trigger = 1'b0;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [63:0] res_data;
  logic        res_last;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = 8'h00;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;

  cda dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_trigger    (smp_trigger),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .res_last       (res_last),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Monitors
  logic       checking = 1'b0;
  int         port_violations;
  int         ring_errors;
  int         ring_frames;
  logic [7:0] ring_frame_head;
  logic [7:0] ring_frame_command;
  logic [7:0] ring_frame_data;

  cda_tb_ports ports (
    .clk            (clk),
    .rst_n          (rst_n),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .res_last       (res_last),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_out_valid (ring_out_valid),
    .scan_mode      (scan_mode),
    .scan_out       (scan_out),
    .enabled        (checking),
    .violations     (port_violations)
  );

  cda_tb_ring ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .in_valid      (ring_in_valid),
    .in_data       (ring_in_data),
    .out_valid     (ring_out_valid),
    .out_data      (ring_out_data),
    .enabled       (checking),
    .errors        (ring_errors),
    .frames        (ring_frames),
    .frame_head    (ring_frame_head),
    .frame_command (ring_frame_command),
    .frame_data    (ring_frame_data)
  );

  // Run settings
  string test_name = "";
  string case_dir = "tests/cases";
  real   period_ns = 0.0;
  int    seed = 1;
  int    errors = 0;
  int    ctrl_writes = 0;

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $display("ERROR: +period_ns is missing");
      $display("BENCH FAIL");
      $fatal(1, "no clock period");
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // Keep ring_clk at 40 ns with a phase unrelated to clk
  initial begin
    #13.37;
    forever begin
      #20.0 ring_clk = ~ring_clk;
    end
  end

  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // Random numbers that do not depend on the simulator
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  task automatic error(input string text);
    errors++;
    if (errors <= 60)
      $display("ERROR at %0.1f ns: %0s", $realtime, text);
  endtask

  task automatic abort(input string text);
    $display("ERROR at %0.1f ns: %0s", $realtime, text);
    $display("BENCH FAIL");
    $fatal(1, "bench stopped");
  endtask

  // Case files
  logic [32:0] sample_words [0:CHIPS-1];
  logic [16:0] config_writes [0:63];
  logic [64:0] expected_beats [0:BEATS-1];
  string       samples_name = "";
  string       config_name = "";
  string       expected_name = "";
  int          settings_count = 0;
  logic [7:0]  file_ctrl = 8'h00;

  task automatic need_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      abort($sformatf("cannot read %0s", path));
    $fclose(handle);
  endtask

  task automatic load_samples(input string name);
    string path;
    path = {case_dir, "/", name, ".smp.hex"};
    need_file(path);
    for (int index = 0; index < CHIPS; index++)
      sample_words[index] = {1'b1, 32'h0};
    $readmemh(path, sample_words);
    for (int index = 0; index < CHIPS; index++)
      if (sample_words[index][32])
        abort($sformatf("%0s holds fewer than %0d samples", path, CHIPS));
    samples_name = name;
  endtask

  task automatic load_config(input string name);
    string path;
    path = {case_dir, "/", name, ".cfg.hex"};
    need_file(path);
    for (int index = 0; index < 64; index++)
      config_writes[index] = {1'b1, 16'h0};
    $readmemh(path, config_writes);
    settings_count = 0;
    while (settings_count < 64 && !config_writes[settings_count][16])
      settings_count++;
    if (settings_count == 0 || config_writes[settings_count - 1][15:8] != {1'b0, ADDR_CTRL})
      abort($sformatf("%0s does not end with a CTRL write", path));
    settings_count--;
    file_ctrl = config_writes[settings_count][7:0];
    config_name = name;
  endtask

  task automatic load_expected(input string name);
    string path;
    path = {case_dir, "/", name, ".exp.hex"};
    need_file(path);
    for (int index = 0; index < BEATS; index++)
      expected_beats[index] = {1'b1, 64'h0};
    $readmemh(path, expected_beats);
    for (int index = 0; index < BEATS; index++)
      if (expected_beats[index][64])
        abort($sformatf("%0s holds fewer than %0d beats", path, BEATS));
    expected_name = name;
  endtask

  // Result stream checker
  int          expect_kind = EXPECT_NONE;
  int          expect_count = 0;
  int          beat = 0;
  int          records_done = 0;
  int          beats_moved = 0;
  int          record_errors = 0;
  int          run_lanes = -1;
  logic [63:0] record_header = 64'h0;
  logic [63:0] record_cycles = 64'h0;
  bit          valid_seen = 1'b0;
  bit          stray_reported = 1'b0;
  longint      first_valid_cycle = 0;
  realtime     first_valid_time = 0.0;
  longint      last_chip_cycle = 0;
  realtime     last_chip_time = 0.0;

  task automatic record_error(input string text);
    record_errors++;
    if (record_errors <= 30)
      error(text);
    else
      errors++;
  endtask

  task automatic check_header(input logic [63:0] data);
    int lanes;
    lanes = int'(data[31:24]);
    record_header = data;
    if (data[63:48] != 16'hC0DA)
      record_error($sformatf("beat 0 format is %04h, expected c0da", data[63:48]));
    if (int'(data[47:32]) != expect_count)
      record_error($sformatf("beat 0 slot count is %0d, expected %0d", data[47:32], expect_count));
    if (lanes < 16 || lanes > 40)
      record_error($sformatf("beat 0 LANES is %0d, outside 16 to 40", lanes));
    else if (run_lanes >= 0 && lanes != run_lanes)
      record_error($sformatf("beat 0 LANES is %0d, an earlier record gave %0d", lanes, run_lanes));
    run_lanes = lanes;
  endtask

  // Beat 3 follows the schedule, so only its range is judged
  task automatic check_cycles(input logic [63:0] data);
    longint search;
    longint analysis;
    longint scaled;
    search = longint'(data[63:32]);
    analysis = longint'(data[31:0]);
    record_cycles = data;
    scaled = analysis + search * (run_lanes - 32) / 32;
    if (search == 0 || analysis == 0)
      record_error($sformatf("beat 3 gives search %0d and analysis %0d cycles", search, analysis));
    else if (search >= analysis)
      record_error($sformatf("beat 3 search cycles %0d not below analysis cycles %0d", search, analysis));
    else if (scaled > SLOT_LIMIT)
      record_error($sformatf("beat 3 analysis %0d cycles is %0d at 32 lanes, over %0d", analysis, scaled, SLOT_LIMIT));
  endtask

  task automatic check_format(input int index, input logic [63:0] data);
    if (index == 0 && (data[15:12] != 4'h0 || data[7:1] != 7'h00 || data[11:8] > 4'd8))
      record_error($sformatf("beat 0 is %016h: unused bits set or more than eight codes", data));
    if (index >= 4 && index <= 11 && (data[62:60] != 3'h0 || data[43:32] != 12'h000))
      record_error($sformatf("beat %0d is %016h: unused bits set", index, data));
  endtask

  task automatic check_beat(input int index, input logic [63:0] data, input logic last);
    logic [63:0] mask;
    logic [63:0] wanted;
    if (expect_kind == EXPECT_NONE) begin
      record_error($sformatf("beat %0d moved (%016h) with no record expected", index, data));
      return;
    end
    if (last !== (index == BEATS - 1))
      record_error($sformatf("res_last is %b on beat %0d", last, index));
    if (index == 0)
      check_header(data);
    if (index == 3)
      check_cycles(data);
    check_format(index, data);
    if (expect_kind == EXPECT_EXACT && index != 3) begin
      mask = index == 0 ? 64'h0000_FFFF_FF00_0000 : 64'h0;
      wanted = expected_beats[index][63:0];
      if ((data & ~mask) !== (wanted & ~mask))
        record_error($sformatf("record %0s beat %0d: got %016h, expected %016h", expected_name, index, data, wanted));
    end
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat = 0;
      valid_seen = 1'b0;
    end else if (checking) begin
      if (res_valid === 1'b1 && !valid_seen) begin
        valid_seen = 1'b1;
        first_valid_cycle = cycle;
        first_valid_time = $realtime;
        if (expect_kind == EXPECT_NONE && !stray_reported) begin
          stray_reported = 1'b1;
          error("res_valid rose with no record expected");
        end
      end
      if (res_valid === 1'b1 && res_ready) begin
        check_beat(beat, res_data, res_last);
        beats_moved++;
        beat++;
        if (res_last === 1'b1 || beat == BEATS) begin
          if (expect_kind != EXPECT_NONE)
            $display("[%0.1f ns] record %0d of %0s done, slot count %0d, boundary %0d, %0d codes, search %0d, analysis %0d cycles, %0d errors",
                     $realtime, records_done + 1, expect_kind == EXPECT_EXACT ? expected_name : "(format only)",
                     record_header[47:32], record_header[23:16], record_header[11:8],
                     record_cycles[63:32], record_cycles[31:0], record_errors);
          records_done++;
          expect_kind = EXPECT_NONE;
          beat = 0;
          valid_seen = 1'b0;
        end
      end
    end
  end

  // Result ready driver
  int ready_mode = READY_ALWAYS;
  int ready_left = 0;
  bit ready_level = 1'b1;

  always @(negedge clk) begin
    case (ready_mode)
      READY_ALWAYS: res_ready = 1'b1;
      READY_RANDOM: res_ready = random32() % 3 != 0;
      READY_STRETCH: begin
        if (ready_left == 0) begin
          ready_level = !ready_level;
          ready_left = ready_level ? random_range(1, 80) : random_range(1, 400);
        end
        ready_left--;
        res_ready = ready_level;
      end
      default: ;
    endcase
  end

  // Clock helpers
  task automatic clocks(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic ring_clocks(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // Sample driver
  bit sending = 1'b0;

  task automatic drive_gap();
    @(negedge clk);
    smp_valid = 1'b0;
    smp_i = random32();
    smp_q = random32();
    smp_trigger = random32() % 2;
  endtask

  task automatic drive_sample(input logic [31:0] word, input bit trigger);
    @(negedge clk);
    smp_valid = 1'b1;
    smp_i = word[15:0];
    smp_q = word[31:16];
    smp_trigger = trigger;
  endtask

  task automatic drive_quiet();
    @(negedge clk);
    smp_valid = 1'b0;
    smp_trigger = 1'b0;
  endtask

  // Send chips first to last-1 from the loaded case, chip 0 with the trigger
  task automatic send_chips(input int first, input int last, input int mode, input int extra_trigger);
    int chip;
    int burst;
    chip = first;
    burst = 0;
    sending = 1'b1;
    while (chip < last) begin
      if (chip > 0 && mode == GAP_RANDOM && random32() % 8 < 3) begin
        drive_gap();
      end else if (chip > 0 && mode == GAP_BURST && burst == 0) begin
        repeat (random_range(1, 40)) drive_gap();
        burst = random_range(1, 128);
      end else begin
        drive_sample(sample_words[chip][31:0], chip == 0 || (extra_trigger > 0 && chip % extra_trigger == 1));
        if (chip == CHIPS - 1) begin
          last_chip_cycle = cycle;
          last_chip_time = $realtime;
        end
        chip++;
        if (burst > 0)
          burst--;
      end
    end
    drive_quiet();
    sending = 1'b0;
  endtask

  task automatic send_capture(input int mode);
    $display("[%0.1f ns] sending the capture of %0s, %0s", $realtime, samples_name,
             mode == GAP_NONE ? "one chip per cycle" : mode == GAP_RANDOM ? "with random gaps" : "in bursts");
    @(negedge clk);
    send_chips(0, CHIPS, mode, 0);
  endtask

  // Samples with no trigger at the real chip rate
  // The spacing follows the clock period, 32 cycles at 8.138 ns for 3.84 Mcps.
  localparam real CHIP_NS = 1000.0 / 3.84;

  task automatic send_idle_samples(input int cycles);
    int spacing;
    int sent;
    spacing = int'(CHIP_NS / period_ns);
    if (spacing < 1)
      spacing = 1;
    sent = 0;
    @(negedge clk);
    for (int index = 0; index < cycles; index++) begin
      if (index % spacing == 0) begin
        drive_sample(random32(), 1'b0);
        sent++;
      end else begin
        drive_gap();
      end
    end
    drive_quiet();
    $display("[%0.1f ns] idle window: %0d samples in %0d cycles, one every %0d cycles", $realtime, sent, cycles,
             spacing);
  endtask

  // Register ring driver
  task automatic ring_frame(input logic [7:0] head, input logic [7:0] command, input logic [7:0] data,
                            input bit aligned, output logic [7:0] out_head, output logic [7:0] out_command,
                            output logic [7:0] out_data, output bit returned);
    int count;
    count = ring_frames;
    if (!aligned)
      @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = head;
    @(negedge ring_clk);
    ring_in_data = command;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = random32();
    returned = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 8 && !returned; wait_cycles++) begin
      @(negedge ring_clk);
      returned = ring_frames != count;
    end
    out_head = ring_frame_head;
    out_command = ring_frame_command;
    out_data = ring_frame_data;
  endtask

  task automatic ring_access(input bit write, input logic [6:0] address, input logic [7:0] data, input bit aligned,
                             output logic [7:0] value);
    logic [7:0] head;
    logic [7:0] command;
    bit returned;
    ring_frame(8'h00, {write, address}, data, aligned, head, command, value, returned);
    if (!returned) begin
      error($sformatf("ring %0s of %02h did not come back", write ? "write" : "read", address));
      value = 8'hxx;
    end else if (head != 8'h80 || command != {write, address}) begin
      error($sformatf("ring %0s of %02h came back as %02h %02h, expected 80 %02h", write ? "write" : "read",
                      address, head, command, {write, address}));
    end
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [7:0] data);
    logic [7:0] value;
    ring_access(1'b1, address, data, 1'b0, value);
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [7:0] value);
    ring_access(1'b0, address, 8'h00, 1'b0, value);
  endtask

  task automatic write_ctrl(input logic [7:0] value);
    ctrl_writes++;
    $display("[%0.1f ns] CTRL write %0d since ring reset: %02h", $realtime, ctrl_writes, value);
    ring_write(ADDR_CTRL, value);
  endtask

  task automatic write_settings();
    $display("[%0.1f ns] writing the settings of %0s", $realtime, config_name);
    for (int index = 0; index < settings_count; index++)
      ring_write(config_writes[index][14:8], config_writes[index][7:0]);
  endtask

  // Read back every setting, which the ring monitor checks against the writes
  task automatic read_settings();
    logic [7:0] value;
    for (int address = 0; address <= 11; address++)
      ring_read(address, value);
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [7:0] wanted, input string name);
    logic [7:0] value;
    ring_read(address, value);
    if (value !== wanted)
      error($sformatf("%0s reads %02h, expected %02h", name, value, wanted));
  endtask

  // Status polling
  task automatic wait_config_done();
    logic [7:0] value;
    for (int polls = 0; polls < 60; polls++) begin
      ring_read(ADDR_STATUS, value);
      if (value[4] === 1'b0)
        return;
    end
    error("CFG_BUSY stayed 1 for 60 reads of STATUS");
  endtask

  task automatic wait_state(input int state, input int polls);
    logic [7:0] value;
    value = 8'h00;
    for (int count = 0; count < polls; count++) begin
      ring_read(ADDR_STATUS, value);
      if (value[5] === 1'b1 && int'(value[2:0]) == state)
        return;
    end
    error($sformatf("STATUS did not show state %0d in %0d reads (last %02h)", state, polls, value));
  endtask

  task automatic read_state(output int state, output bit valid);
    logic [7:0] value;
    ring_read(ADDR_STATUS, value);
    state = int'(value[2:0]);
    valid = value[5] === 1'b1;
  endtask

  task automatic expect_events(input logic [7:0] wanted, input string when);
    logic [7:0] value;
    ring_read(ADDR_EVENTS, value);
    if (value !== wanted)
      error($sformatf("EVENTS reads %02h %0s, expected %02h", value, when, wanted));
  endtask

  // Wait for the events to settle, then check and clear them
  task automatic check_events(input logic [7:0] wanted, input string when);
    logic [7:0] value;
    ring_clocks(12);
    expect_events(wanted, when);
    if (wanted != 8'h00) begin
      ring_access(1'b1, ADDR_EVENTS, wanted, 1'b0, value);
      if (value !== 8'h00)
        error($sformatf("EVENTS write of %02h returned %02h, expected 00", wanted, value));
      expect_events(8'h00, "after the write of 1s");
    end
  endtask

  task automatic wait_record(input int count, input int limit);
    int waited;
    waited = 0;
    while (records_done < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (records_done < count)
      abort($sformatf("no complete record within %0d cycles (%0d beats of record %0d moved)", limit, beat, count));
  endtask

  task automatic wait_beats(input int count, input int limit);
    int waited;
    waited = 0;
    while (beats_moved < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (beats_moved < count)
      abort($sformatf("only %0d of %0d beats moved within %0d cycles", beats_moved, count, limit));
  endtask

  task automatic expect_record(input int kind, input int count);
    expect_kind = kind;
    expect_count = count;
    record_errors = 0;
  endtask

  // Compare the status registers with the last record
  task automatic check_slot_status(input int state, input int count);
    logic [7:0] low;
    logic [7:0] high;
    wait_state(state, 40);
    expect_register(ADDR_BOUNDARY, record_header[23:16], "BOUNDARY");
    expect_register(ADDR_NACTIVE, {4'h0, record_header[11:8]}, "NACTIVE");
    ring_read(ADDR_SLOTCNT, low);
    ring_read(ADDR_SLOTCNT + 7'd1, high);
    if ({high, low} !== 16'(count))
      error($sformatf("SLOTCNT reads %04h, expected %04h", {high, low}, count));
  endtask

  // Configure, arm and wait for the armed state
  task automatic arm_case(input string name, input logic [7:0] extra);
    load_config(name);
    write_settings();
    write_ctrl(file_ctrl | extra);
    wait_config_done();
    wait_state(STATE_ARMED, 40);
  endtask

  // One complete slot from a case file
  task automatic run_case(input string name, input int count, input int mode, input logic [7:0] extra);
    $display("[%0.1f ns] slot %0d: case %0s", $realtime, count, name);
    load_samples(name);
    load_expected(name);
    arm_case(name, extra);
    expect_record(EXPECT_EXACT, count);
    send_capture(mode);
    wait_record(count, 60000);
  endtask

  // Read STATUS, BOUNDARY and NACTIVE in turn until record count has moved
  // BOUNDARY keeps the previous slot's value until the search ends and then
  // shows the new one. NACTIVE keeps the previous count until selection,
  // which follows the search, then only rises, up to the new count, which it
  // shows before the record starts. The analysis after the search and the
  // passes after the last spreading-factor test last thousands of cycles,
  // so the reads, about 100 cycles apart, must see both new values between
  // two reads of STATUS that show analyse.
  task automatic watch_slot_fields(input string name, input int count, input logic [7:0] previous_boundary,
                                   input logic [7:0] next_boundary, input logic [3:0] previous_active,
                                   input logic [3:0] next_active);
    logic [7:0] status;
    logic [7:0] boundary;
    logic [7:0] active;
    int reads;
    int state;
    int first_new;
    int first_moved;
    bit streamed;
    bit boundary_new;
    bit boundary_in_analysis;
    bit active_moved;
    bit active_in_analysis;
    bit boundary_before;
    bit active_before;
    logic [3:0] last_active;
    logic [3:0] shown_active;
    string counts;

    if (previous_boundary == next_boundary || previous_active == next_active)
      abort($sformatf("case %0s needs a boundary and an active count other than %0d and %0d", name,
                      previous_boundary, previous_active));
    $display("[%0.1f ns] slot of %0s: status fields read until its record has moved, %0d to %0d and %0d to %0d",
             $realtime, name, previous_boundary, next_boundary, previous_active, next_active);
    reads = 0;
    first_new = 0;
    first_moved = 0;
    streamed = 1'b0;
    boundary_new = 1'b0;
    boundary_in_analysis = 1'b0;
    active_moved = 1'b0;
    active_in_analysis = 1'b0;
    boundary_before = 1'b0;
    active_before = 1'b0;
    last_active = previous_active;
    shown_active = previous_active;
    counts = $sformatf("%0d", previous_active);
    while (records_done < count && reads < 3000) begin
      ring_read(ADDR_STATUS, status);
      ring_read(ADDR_BOUNDARY, boundary);
      ring_read(ADDR_NACTIVE, active);
      reads++;
      state = int'(status[2:0]);
      if (status[5] !== 1'b1)
        error($sformatf("STATUS reads %02h during the slot of %0s, STAT_VALID expected", status, name));
      if (state == STATE_STREAM)
        streamed = 1'b1;

      // Count a new value only when the STATUS reads before and after it show analyse
      if (state == STATE_ANALYSE && !streamed) begin
        boundary_in_analysis |= boundary_before;
        active_in_analysis |= active_before;
      end

      // Check BOUNDARY against the state read just before it
      if (boundary !== previous_boundary && boundary !== next_boundary) begin
        error($sformatf("BOUNDARY read %0d in the slot of %0s gives %0d, expected %0d or %0d", reads, name, boundary,
                        previous_boundary, next_boundary));
      end else if (boundary === next_boundary) begin
        if (!boundary_new)
          first_new = reads;
        boundary_new = 1'b1;
        if (!streamed && state != STATE_ANALYSE)
          error($sformatf("BOUNDARY gives the new %0d of %0s while STATUS shows state %0d, expected 3", boundary, name,
                          state));
      end else if (boundary_new) begin
        error($sformatf("BOUNDARY read %0d in the slot of %0s went back to %0d", reads, name, previous_boundary));
      end else if (streamed) begin
        error($sformatf("BOUNDARY still gives %0d while the record of %0s moves", boundary, name));
      end

      // Check NACTIVE: the old count, then a rising count after the search
      if (active[7:4] !== 4'h0) begin
        error($sformatf("NACTIVE reads %02h, unused bits set", active));
      end else if (!active_moved && active[3:0] !== previous_active) begin
        active_moved = 1'b1;
        first_moved = reads;
        last_active = active[3:0];
        if (boundary !== next_boundary)
          error($sformatf("NACTIVE changed to %0d in the slot of %0s before BOUNDARY gave the new %0d", active,
                          name, next_boundary));
      end else if (active_moved && active[3:0] < last_active) begin
        error($sformatf("NACTIVE fell from %0d to %0d in the slot of %0s", last_active, active, name));
      end else if (active_moved) begin
        last_active = active[3:0];
      end
      if (active[3:0] !== shown_active) begin
        shown_active = active[3:0];
        counts = {counts, $sformatf(" %0d", active[3:0])};
      end
      if (active_moved && active[3:0] > next_active)
        error($sformatf("NACTIVE gives %0d in the slot of %0s, above its count of %0d", active, name, next_active));
      if (streamed && active !== {4'h0, next_active})
        error($sformatf("NACTIVE gives %0d while the record of %0s moves, expected %0d", active, name, next_active));
      boundary_before = !streamed && state == STATE_ANALYSE && boundary === next_boundary;
      active_before = !streamed && state == STATE_ANALYSE && active === {4'h0, next_active};
    end
    wait_record(count, 60000);
    if (!boundary_in_analysis)
      error($sformatf("BOUNDARY never gave the new %0d of %0s while STATUS showed analyse", next_boundary, name));
    if (!active_in_analysis)
      error($sformatf("NACTIVE never gave the count %0d of %0s while STATUS showed analyse", next_active, name));
    $display("[%0.1f ns] %0d reads of each field: BOUNDARY %0d up to read %0d, then %0d", $realtime, reads,
             previous_boundary, first_new - 1, next_boundary);
    $display("[%0.1f ns] NACTIVE first moved on read %0d and read as %0s", $realtime, first_moved, counts);
  endtask

  // One slot with the status fields read from arming until its record has moved
  task automatic run_case_watching_fields(input string name, input int count);
    logic [7:0] previous_boundary;
    logic [3:0] previous_active;

    previous_boundary = record_header[23:16];
    previous_active = record_header[11:8];
    if (records_done == 0)
      abort($sformatf("case %0s needs a record before it", name));
    $display("[%0.1f ns] slot %0d: case %0s", $realtime, count, name);
    load_samples(name);
    load_expected(name);
    arm_case(name, 8'h00);
    expect_record(EXPECT_EXACT, count);
    fork
      send_capture(GAP_NONE);
      watch_slot_fields(name, count, previous_boundary, expected_beats[0][23:16], previous_active,
                        expected_beats[0][11:8]);
    join
  endtask

  // Resets
  bit      show_resets = 1'b1;
  realtime release_time = 0.0;

  task automatic core_reset_begin();
    @(negedge clk);
    rst_n = 1'b0;
    expect_kind = EXPECT_NONE;
    if (show_resets)
      $display("[%0.1f ns] core reset asserted", $realtime);
  endtask

  // Release the core reset with a sample, a trigger, res_ready and a ring frame in its first cycle
  task automatic core_reset_end();
    int saved;
    logic [7:0] value;
    saved = ready_mode;
    ready_mode = READY_MANUAL;
    @(negedge clk);
    rst_n = 1'b1;
    smp_valid = 1'b1;
    smp_trigger = 1'b1;
    smp_i = random32();
    smp_q = random32();
    res_ready = 1'b1;
    release_time = $realtime;
    if (show_resets)
      $display("[%0.1f ns] core reset released", $realtime);

    // Step 1 ps before the fork, because Verilator loses the edge of a signal written just before one
    #0.001;
    fork
      begin
        @(negedge ring_clk);
        ring_access(1'b0, ADDR_ID, 8'h00, 1'b1, value);
      end
      begin
        @(negedge clk);
        res_ready = 1'b0;
        smp_trigger = 1'b0;
        smp_valid = 1'b0;
        @(negedge clk);
        res_ready = 1'b1;
      end
    join
    ready_mode = saved;
  endtask

  task automatic core_reset(input int cycles);
    core_reset_begin();
    repeat (cycles) drive_gap();
    drive_quiet();
    core_reset_end();
  endtask

  // A core reset alone leaves the ring as it was and the engine idle
  // The idle word after the reset also gives BOUNDARY and NACTIVE as 0.
  task automatic check_after_core_reset();
    logic [7:0] value;
    logic [7:0] low;
    logic [7:0] high;
    ring_read(ADDR_ID, value);
    read_settings();
    wait_state(STATE_IDLE, 40);
    ring_read(ADDR_SLOTCNT, low);
    ring_read(ADDR_SLOTCNT + 7'd1, high);
    if ({high, low} !== 16'h0000)
      error($sformatf("SLOTCNT reads %04h after core reset, expected 0000", {high, low}));
    ring_read(ADDR_BOUNDARY, value);
    if (value !== 8'h00)
      error($sformatf("BOUNDARY reads %02h after core reset, expected 00", value));
    ring_read(ADDR_NACTIVE, value);
    if (value !== 8'h00)
      error($sformatf("NACTIVE reads %02h after core reset, expected 00", value));
  endtask

  // Print BOUNDARY and NACTIVE ahead of a core reset, so the log shows what the reset clears
  task automatic show_slot_fields(input string when);
    logic [7:0] boundary;
    logic [7:0] active;
    ring_read(ADDR_BOUNDARY, boundary);
    ring_read(ADDR_NACTIVE, active);
    $display("[%0.1f ns] %0s: BOUNDARY %0d, NACTIVE %0d", $realtime, when, boundary, active);
  endtask

  task automatic ring_reset_begin();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b1;
    ring_in_data = random32();
    $display("[%0.1f ns] ring reset asserted", $realtime);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  // Write CTRL and assert the ring reset a few cycles after the frame ends, while the transfer runs
  task automatic ctrl_write_then_reset(input logic [7:0] value, input int delay);
    ctrl_writes++;
    $display("[%0.1f ns] CTRL write %0d since ring reset: %02h, ring reset %0d cycles after it", $realtime,
             ctrl_writes, value, delay);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = 8'h00;
    @(negedge ring_clk);
    ring_in_data = {1'b1, ADDR_CTRL};
    @(negedge ring_clk);
    ring_in_data = value;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (delay) @(negedge ring_clk);
    ring_rst_n = 1'b0;
    $display("[%0.1f ns] ring reset asserted", $realtime);
    @(negedge ring_clk);
  endtask

  // Release the ring reset and start a read of address in the first cycle the node takes input
  task automatic ring_reset_end(input logic [6:0] address, input bit with_samples, output logic [7:0] value);
    int saved;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ctrl_writes = 0;
    $display("[%0.1f ns] ring reset released", $realtime);

    // Wait out the reset synchronizer: input is taken from the third rising edge after the pin rises
    repeat (2) @(negedge ring_clk);
    if (!with_samples) begin
      ring_access(1'b0, address, 8'h00, 1'b1, value);
      return;
    end

    // Add a sample and a change of res_ready in the first clk cycle
    #0.001;
    fork
      ring_access(1'b0, address, 8'h00, 1'b1, value);
      begin
        saved = ready_mode;
        ready_mode = READY_MANUAL;
        @(negedge clk);
        smp_valid = 1'b1;
        smp_trigger = 1'b0;
        smp_i = random32();
        smp_q = random32();
        res_ready = !res_ready;
        @(negedge clk);
        smp_valid = 1'b0;
        res_ready = 1'b1;
        ready_mode = saved;
      end
    join
  endtask

  // Check that every ring register is back at its reset value
  task automatic check_ring_defaults();
    logic [7:0] value;
    read_settings();
    expect_register(ADDR_EVENTS, 8'h00, "EVENTS after ring reset");
    ring_read(ADDR_ID, value);
    expect_register(7'h0C, 8'h00, "unused address 0c");
  endtask

  // Runs
  task automatic test_workload();
    logic [7:0] value;
    longint slot_cycles;
    longint search_cycles;
    logic [63:0] first_cycles;
    int lanes;
    realtime idle_start;
    realtime idle_end;
    realtime load_start;
    realtime load_end;

    load_samples("workload");
    load_expected("workload");
    load_config("workload");
    ring_read(ADDR_ID, value);
    write_settings();
    read_settings();
    write_ctrl(file_ctrl | 8'h02);
    wait_config_done();
    read_settings();
    wait_state(STATE_ARMED, 40);

    // Keep the engine armed with samples at the chip rate and no trigger or ring traffic
    idle_start = $realtime;
    $display("[%0.1f ns] armed idle window", $realtime);
    send_idle_samples(6000);
    idle_end = $realtime;

    // Run a full slot at one chip per cycle
    expect_record(EXPECT_EXACT, 1);
    send_capture(GAP_NONE);
    load_start = last_chip_time;
    wait_record(1, 60000);
    load_end = first_valid_time;
    slot_cycles = first_valid_cycle - last_chip_cycle;
    first_cycles = record_cycles;
    lanes = run_lanes;
    search_cycles = longint'(first_cycles[63:32]);
    $display("[%0.1f ns] slot 1 took %0d cycles at the ports, %0d in the record", $realtime, slot_cycles,
             first_cycles[31:0]);

    // Run the slot armed again by CONT, with random sample gaps
    wait_state(STATE_ARMED, 40);
    expect_record(EXPECT_EXACT, 2);
    send_capture(GAP_RANDOM);
    wait_record(2, 60000);
    wait_state(STATE_ARMED, 40);
    check_slot_status(STATE_ARMED, 2);
    check_events(SLOT_DONE | (record_header[0] ? CODE_OVF : 8'h00), "after two slots");

    write_ctrl(8'h00);
    wait_config_done();
    wait_state(STATE_IDLE, 40);

    $display("FIGURE slot_cycles %0d", slot_cycles);
    $display("FIGURE search_cycles %0d", search_cycles);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", idle_end);
    $display("FIGURE load_start_ns %0.1f", load_start);
    $display("FIGURE load_end_ns %0.1f", load_end);
  endtask

  task automatic test_codes();
    run_case("basic", 1, GAP_NONE, 8'h00);
    check_slot_status(STATE_IDLE, 1);
    check_events(SLOT_DONE, "after basic");
    ready_mode = READY_RANDOM;
    run_case("multi", 2, GAP_BURST, 8'h00);
    check_slot_status(STATE_IDLE, 2);
    ready_mode = READY_ALWAYS;
    run_case("pam4", 3, GAP_RANDOM, 8'h00);
    check_slot_status(STATE_IDLE, 3);

    // 4PAM codes at SF4 and SF8 whose inner share is off one half
    run_case("pam4share", 4, GAP_NONE, 8'h00);
    check_slot_status(STATE_IDLE, 4);
    ready_mode = READY_RANDOM;
    run_case("pam4share8", 5, GAP_BURST, 8'h00);
    ready_mode = READY_ALWAYS;
    check_slot_status(STATE_IDLE, 5);
    check_events(SLOT_DONE, "after five slots");
  endtask

  task automatic test_edges();
    run_case("edge_lo", 1, GAP_NONE, 8'h00);
    check_slot_status(STATE_IDLE, 1);
    run_case("edge_hi", 2, GAP_RANDOM, 8'h00);
    check_slot_status(STATE_IDLE, 2);
  endtask

  task automatic test_corners();
    logic overflow_seen;

    // Collect the overflow flags of the four records for EVENTS
    run_case("dense", 1, GAP_NONE, 8'h00);
    overflow_seen = record_header[0];
    check_slot_status(STATE_IDLE, 1);
    ready_mode = READY_RANDOM;
    run_case("tie", 2, GAP_RANDOM, 8'h00);
    overflow_seen |= record_header[0];
    ready_mode = READY_ALWAYS;
    check_slot_status(STATE_IDLE, 2);
    run_case("weak", 3, GAP_BURST, 8'h00);
    overflow_seen |= record_header[0];
    check_slot_status(STATE_IDLE, 3);

    // SF4 words that wait behind two lower table slots
    run_case("sf4queue", 4, GAP_NONE, 8'h00);
    overflow_seen |= record_header[0];
    check_slot_status(STATE_IDLE, 4);
    check_events(SLOT_DONE | (overflow_seen ? CODE_OVF : 8'h00), "after the full table, the tie, the weak signal and the queued words");
  endtask

  task automatic test_tree();
    logic overflow_seen;

    // Collect the overflow flags of the four records for EVENTS
    run_case("hsupa", 1, GAP_NONE, 8'h00);
    overflow_seen = record_header[0];
    check_slot_status(STATE_IDLE, 1);
    ready_mode = READY_RANDOM;
    run_case("siblings", 2, GAP_RANDOM, 8'h00);
    overflow_seen |= record_header[0];
    ready_mode = READY_ALWAYS;
    check_slot_status(STATE_IDLE, 2);
    run_case("pam4sib", 3, GAP_BURST, 8'h00);
    overflow_seen |= record_header[0];
    check_slot_status(STATE_IDLE, 3);
    run_case("hsdpcch", 4, GAP_NONE, 8'h00);
    overflow_seen |= record_header[0];
    check_slot_status(STATE_IDLE, 4);
    check_events(SLOT_DONE | (overflow_seen ? CODE_OVF : 8'h00), "after the sibling codes");

    // Split children appended as entries 4 and 5, status fields read throughout
    run_case_watching_fields("children", 5);
    check_slot_status(STATE_IDLE, 5);
    check_events(SLOT_DONE | (record_header[0] ? CODE_OVF : 8'h00), "after the appended children");

    // A full table whose eight words finish within seven cycles
    run_case("queuefull", 6, GAP_NONE, 8'h00);
    check_slot_status(STATE_IDLE, 6);
    check_events(SLOT_DONE | (record_header[0] ? CODE_OVF : 8'h00), "after the full write queue");

    // A Q branch whose spreading-factor test misses the split by one unit of 7 A - 8 C0
    run_case("splitedge", 7, GAP_NONE, 8'h00);
    check_slot_status(STATE_IDLE, 7);
    check_events(SLOT_DONE | (record_header[0] ? CODE_OVF : 8'h00), "after the test at its bound");
  endtask

  task automatic test_backpressure();
    ready_mode = READY_MANUAL;
    res_ready = 1'b0;
    load_samples("freq");
    load_expected("freq");
    arm_case("freq", 8'h00);
    expect_record(EXPECT_EXACT, 1);
    send_capture(GAP_NONE);

    // Hold ready low across the first beat for a long time
    while (!valid_seen)
      @(negedge clk);
    $display("[%0.1f ns] holding res_ready low", $realtime);
    clocks(3000);
    wait_state(STATE_STREAM, 20);
    ready_mode = READY_STRETCH;
    wait_beats(260, 200000);
    ready_mode = READY_RANDOM;
    wait_record(1, 200000);
    ready_mode = READY_ALWAYS;
    check_slot_status(STATE_IDLE, 1);
  endtask

  task automatic test_triggers();
    int state;
    bit valid;

    // Trigger before arming
    $display("[%0.1f ns] triggers while idle", $realtime);
    load_samples("basic");
    load_expected("basic");
    @(negedge clk);
    for (int index = 0; index < 64; index++)
      drive_sample(sample_words[index][31:0], 1'b1);
    drive_quiet();
    read_state(state, valid);
    if (valid && state != STATE_IDLE)
      error($sformatf("STATUS shows state %0d after triggers while idle", state));
    check_events(8'h00, "after triggers while idle");

    // Valid samples without trigger and triggers without valid are ignored
    arm_case("basic", 8'h00);
    @(negedge clk);
    for (int index = 0; index < 100; index++)
      drive_sample(random32(), 1'b0);
    for (int index = 0; index < 20; index++) begin
      smp_valid = 1'b0;
      smp_trigger = 1'b1;
      @(negedge clk);
    end
    drive_quiet();
    wait_state(STATE_ARMED, 4);

    // Capture in bursts with triggers on later chips
    expect_record(EXPECT_EXACT, 1);
    $display("[%0.1f ns] capture in bursts with a trigger every 700 chips", $realtime);
    @(negedge clk);
    send_chips(0, CHIPS, GAP_BURST, 700);
    check_events(TRIG_BUSY, "after triggers during capture");

    // Triggers during analysis
    wait_state(STATE_ANALYSE, 10);
    @(negedge clk);
    for (int index = 0; index < 40; index++)
      drive_sample(random32(), index % 4 == 0);
    drive_quiet();
    check_events(TRIG_BUSY, "after triggers during analysis");

    // Stall before the last beat. Ready changes on the falling edge so that it follows the beat count.
    ready_mode = READY_MANUAL;
    do begin
      @(negedge clk);
      res_ready = beat < BEATS - 1;
    end while (beat < BEATS - 1);
    wait_state(STATE_STREAM, 10);

    // Trigger while streaming
    @(negedge clk);
    drive_sample(random32(), 1'b1);
    drive_quiet();
    check_events(TRIG_BUSY, "after a trigger while streaming");

    // Trigger in the cycle in which the last beat moves
    @(negedge clk);
    res_ready = 1'b1;
    smp_valid = 1'b1;
    smp_trigger = 1'b1;
    @(negedge clk);
    res_ready = 1'b0;
    smp_valid = 1'b0;
    smp_trigger = 1'b0;
    if (records_done != 1)
      error("the last beat did not move with the trigger");
    check_events(SLOT_DONE | TRIG_BUSY, "after a trigger with the last beat");
    check_slot_status(STATE_IDLE, 1);
    clocks(200);
    if (valid_seen)
      error("res_valid rose after the trigger with the last beat");
    ready_mode = READY_ALWAYS;
  endtask

  task automatic test_config_during();
    logic [7:0] value;

    load_samples("slot9");
    load_expected("slot9");
    arm_case("slot9", 8'h00);
    expect_record(EXPECT_EXACT, 1);
    send_capture(GAP_NONE);
    wait_state(STATE_ANALYSE, 10);

    // New settings and CTRL while the slot is analysed
    load_config("sfamb");
    write_settings();
    read_settings();
    write_ctrl(file_ctrl);
    ring_read(ADDR_STATUS, value);
    if (value[4] !== 1'b1)
      error($sformatf("STATUS reads %02h right after a CTRL write, CFG_BUSY expected", value));
    wait_config_done();
    read_settings();
    wait_state(STATE_ANALYSE, 4);
    wait_record(1, 60000);

    // The ARM word that came during the slot arms the next one
    check_slot_status(STATE_ARMED, 1);
    load_samples("sfamb");
    load_expected("sfamb");
    expect_record(EXPECT_EXACT, 2);
    send_capture(GAP_RANDOM);
    wait_record(2, 60000);
    check_slot_status(STATE_IDLE, 2);
  endtask

  task automatic test_status();
    int state;
    bit valid;
    logic [7:0] value;
    bit seen_capture;

    // Arm while triggered samples arrive in every cycle
    load_samples("overflow");
    load_config("overflow");
    write_settings();
    ready_mode = READY_MANUAL;
    res_ready = 1'b0;
    expect_record(EXPECT_FORMAT, 1);
    $display("[%0.1f ns] arming while a trigger comes with every sample", $realtime);
    fork
      begin
        @(negedge clk);
        for (int index = 0; index < 7000; index++)
          drive_sample(sample_words[index % CHIPS][31:0], 1'b1);
        drive_quiet();
      end
      begin
        write_ctrl(file_ctrl);
        seen_capture = 1'b0;
        for (int polls = 0; polls < 60 && !seen_capture; polls++) begin
          read_state(state, valid);
          seen_capture = valid && (state == STATE_CAPTURE || state == STATE_ANALYSE);
          if (valid && state != STATE_ARMED && state != STATE_CAPTURE && state != STATE_ANALYSE)
            error($sformatf("STATUS shows state %0d while arming", state));
        end
        if (!seen_capture)
          error("STATUS never showed capture or analysis after arming");
      end
    join
    check_events(TRIG_BUSY, "after triggers during capture");

    // Hold the stream so that STATUS shows it before SLOT_DONE
    while (!valid_seen)
      @(negedge clk);
    wait_state(STATE_STREAM, 20);
    expect_events(res_data[0] ? CODE_OVF : 8'h00, "while streaming");
    clocks(200);
    ready_mode = READY_ALWAYS;
    wait_record(1, 60000);
    ring_clocks(12);
    expect_events(SLOT_DONE | (record_header[0] ? CODE_OVF : 8'h00), "after the first record");
    check_slot_status(STATE_IDLE, 1);

    // Clear each sticky bit alone
    ring_access(1'b1, ADDR_EVENTS, SLOT_DONE, 1'b0, value);
    if (value[0] !== 1'b0)
      error($sformatf("EVENTS write of 01 returned %02h", value));
    expect_events(record_header[0] ? CODE_OVF : 8'h00, "after clearing SLOT_DONE");

    // Run a slot with CONT, so that done, stream and re-arm follow each other
    load_samples("overflow");
    load_expected("overflow");
    write_ctrl(file_ctrl | 8'h02);
    wait_config_done();
    wait_state(STATE_ARMED, 40);
    expect_record(EXPECT_EXACT, 2);
    send_capture(GAP_NONE);
    wait_record(2, 60000);
    check_slot_status(STATE_ARMED, 2);
    ring_clocks(12);
    expect_events(SLOT_DONE | (record_header[0] ? CODE_OVF : 8'h00), "after the second record");
    ring_access(1'b1, ADDR_EVENTS, CODE_OVF, 1'b0, value);
    if (value !== SLOT_DONE)
      error($sformatf("EVENTS write of 04 returned %02h, expected 01", value));
    ring_access(1'b1, ADDR_EVENTS, SLOT_DONE, 1'b0, value);
    if (value !== 8'h00)
      error($sformatf("EVENTS write of 01 returned %02h, expected 00", value));

    // Disarm an armed engine, then a trigger must do nothing
    write_ctrl(8'h00);
    wait_config_done();
    wait_state(STATE_IDLE, 40);
    @(negedge clk);
    for (int index = 0; index < 16; index++)
      drive_sample(random32(), 1'b1);
    drive_quiet();
    check_events(8'h00, "after a trigger when disarmed");
    wait_state(STATE_IDLE, 4);
  endtask

  // Write SCR_Y byte 0, read it, then a frame for the node after next
  logic [7:0] back_to_back [0:8] = '{8'h00, 8'h85, 8'h5A, 8'h00, 8'h05, 8'h00, 8'h02, 8'h81, 8'h77};

  task automatic test_ring();
    logic [7:0] head;
    logic [7:0] command;
    logic [7:0] value;
    logic [7:0] previous;
    bit returned;

    // Every address after reset
    $display("[%0.1f ns] reading every address", $realtime);
    for (int address = 0; address < 128; address++)
      ring_read(address, value);
    expect_register(ADDR_ID, 8'hCD, "ID");
    expect_register(ADDR_CTRL, 8'h00, "CTRL");
    expect_register(7'h0A, 8'h42, "THRESH low byte");

    // Writes of all ones; CTRL keeps ARM low
    $display("[%0.1f ns] writing every address", $realtime);
    for (int address = 0; address < 128; address++) begin
      if (address == ADDR_CTRL)
        continue;
      if (address == ADDR_STATUS || (address >= ADDR_BOUNDARY && address <= ADDR_SLOTCNT + 1)) begin
        ring_read(address, previous);
        ring_access(1'b1, address, 8'hFF, 1'b0, value);
        if (value !== previous)
          error($sformatf("write to read-only %02h returned %02h, expected %02h", address, value, previous));
      end else begin
        ring_write(address, 8'hFF);
      end
    end
    ring_write(ADDR_CTRL, 8'hFC);
    wait_config_done();
    for (int address = 0; address < 128; address++)
      ring_read(address, value);
    expect_register(ADDR_ID, 8'hCD, "ID after a write");
    expect_register(7'h04, 8'h01, "SCR_X byte 3");
    expect_register(7'h09, 8'h03, "PILOT");
    expect_register(7'h20, 8'h00, "unused address 20");
    expect_register(ADDR_EVENTS, 8'h00, "EVENTS");

    // Frames for other nodes pass with the hop count reduced
    $display("[%0.1f ns] frames for other nodes", $realtime);
    ring_frame(8'h01, 8'h81, 8'h00, 1'b0, head, command, value, returned);
    if (!returned || head != 8'h00 || command != 8'h81 || value != 8'h00)
      error($sformatf("hop 1 frame came back as %02h %02h %02h", head, command, value));
    ring_frame(8'h7F, 8'h05, 8'h3C, 1'b0, head, command, value, returned);
    if (!returned || head != 8'h7E || command != 8'h05 || value != 8'h3C)
      error($sformatf("hop 127 frame came back as %02h %02h %02h", head, command, value));
    ring_frame(8'h80, 8'h81, 8'h11, 1'b0, head, command, value, returned);
    if (!returned || head != 8'h80 || command != 8'h81 || value != 8'h11)
      error($sformatf("done frame came back as %02h %02h %02h", head, command, value));
    ring_frame(8'hA3, 8'h09, 8'h5A, 1'b0, head, command, value, returned);
    if (!returned || head != 8'hA3 || command != 8'h09 || value != 8'h5A)
      error($sformatf("done frame with hops came back as %02h %02h %02h", head, command, value));
    expect_register(ADDR_CTRL, 8'h00, "CTRL after frames for other nodes");
    expect_register(7'h01, 8'hFF, "SCR_X byte 0 after frames for other nodes");

    // A frame cut short is not executed
    $display("[%0.1f ns] frames cut short and back to back", $realtime);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = 8'h00;
    @(negedge ring_clk);
    ring_in_data = 8'h81;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = 8'h00;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_clocks(4);
    expect_register(7'h01, 8'hFF, "SCR_X byte 0 after a frame cut short");

    // Frames back to back with no gap
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    foreach (back_to_back[index]) begin
      ring_in_data = back_to_back[index];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_clocks(4);
    expect_register(7'h05, 8'h5A, "SCR_Y byte 0 after frames back to back");

    // A long gap, then the ring reset and the defaults
    ring_clocks(100);
    ring_reset_begin();
    ring_reset_end(7'h0A, 1'b1, value);
    if (value !== 8'h42)
      error($sformatf("THRESH low byte reads %02h in the first cycle after ring reset", value));
    check_ring_defaults();
  endtask

  // Release phases of the core reset, after a rising clk edge
  localparam int RELEASE_PHASES = 4;
  localparam int TRIGGER_EDGES = 40;

  function automatic real release_offset(input int phase);
    case (phase)
      0: return 0.001;
      1: return period_ns / 4.0;
      2: return period_ns / 2.0 + 0.001;
      default: return period_ns - 0.001;
    endcase
  endfunction

  function automatic string release_name(input int phase);
    case (phase)
      0: return "1 ps after a rising edge";
      1: return "a quarter period after a rising edge";
      2: return "1 ps after a falling edge";
      default: return "1 ps before a rising edge";
    endcase
  endfunction

  // Hold the core in reset with a CTRL write pending, release it at a phase,
  // and send a sample on every edge from the first one after the pin up to
  // last_edge, with the trigger on the first TRIGGER_EDGES. From edge
  // first_chip on, edge n carries chip n - first_chip of the loaded case.
  task automatic release_at_phase(input int phase, input int last_edge, input int first_chip, input int kind);
    logic [31:0] word;
    core_reset_begin();
    write_ctrl(file_ctrl);
    ring_clocks(8);
    expect_record(kind, 1);
    @(posedge clk);
    #(release_offset(phase));
    rst_n = 1'b1;
    $display("[%0.3f ns] core reset released %0s, triggers on edges 1 to %0d", $realtime, release_name(phase),
             TRIGGER_EDGES);
    for (int edge_number = 1; edge_number <= last_edge; edge_number++) begin
      word = first_chip > 0 && edge_number >= first_chip ? sample_words[edge_number - first_chip][31:0] : random32();
      smp_valid = 1'b1;
      smp_trigger = edge_number <= TRIGGER_EDGES;
      smp_i = word[15:0];
      smp_q = word[31:16];
      @(posedge clk);
      @(negedge clk);
    end
    smp_valid = 1'b0;
    smp_trigger = 1'b0;
  endtask

  // Find the edge whose trigger became chip 0. Edges 1 to CHIPS + 1 carried
  // samples, so a capture that is still open was started on edge 3 or later,
  // and the single samples that follow show on which edge it started.
  task automatic find_first_chip(output int first_edge);
    int state;
    bit valid;
    first_edge = 0;
    state = STATE_IDLE;
    valid = 1'b0;
    for (int polls = 0; polls < 20 && !(valid && state >= STATE_CAPTURE); polls++)
      read_state(state, valid);
    if (!valid || state != STATE_CAPTURE) begin
      error($sformatf("STATUS shows state %0d after %0d samples from the release, expected capture (2)", state,
                      CHIPS + 1));
      return;
    end
    for (int extra = 1; extra <= TRIGGER_EDGES && first_edge == 0; extra++) begin
      @(negedge clk);
      drive_sample(random32(), 1'b0);
      drive_quiet();
      ring_clocks(8);
      read_state(state, valid);
      if (valid && state == STATE_ANALYSE)
        first_edge = extra + 2;
      else if (!valid || state != STATE_CAPTURE)
        error($sformatf("STATUS shows state %0d during the single samples", state));
    end
    if (first_edge == 0)
      error($sformatf("no trigger on edges 1 to %0d started a capture", TRIGGER_EDGES));
  endtask

  // Release the core reset at several phases; the first accepted trigger must not depend on the phase
  task automatic test_release_phases();
    int first_edge;
    int reference;
    reference = 0;
    load_samples("basic");
    load_expected("basic");
    for (int phase = 0; phase < RELEASE_PHASES; phase++) begin
      if (phase == 1)
        continue;
      release_at_phase(phase, CHIPS + 1, 0, EXPECT_NONE);
      find_first_chip(first_edge);
      $display("[%0.1f ns] release %0s: the trigger of edge %0d became chip 0", $realtime, release_name(phase),
               first_edge);
      if (first_edge != 0 && first_edge < 3)
        error($sformatf("the trigger of edge %0d after the pin was taken, edges 1 and 2 must be ignored", first_edge));
      if (reference == 0)
        reference = first_edge;
      else if (first_edge != reference)
        error($sformatf("release %0s: chip 0 came from edge %0d, at %0s from edge %0d", release_name(phase),
                        first_edge, release_name(0), reference));
    end
    if (reference == 0)
      abort("no release phase gave a first accepted trigger");

    // Check the whole record at the quarter period, chip 0 on the edge found above,
    // with the status fields read from the end of the capture
    release_at_phase(1, reference + CHIPS - 1, reference, EXPECT_EXACT);
    watch_slot_fields("basic", records_done + 1, 8'h00, expected_beats[0][23:16], 4'h0, expected_beats[0][11:8]);
    check_slot_status(STATE_IDLE, 1);
    check_events(SLOT_DONE | TRIG_BUSY | (record_header[0] ? CODE_OVF : 8'h00), "after the release phases");
  endtask

  // Handshake timing of a configuration transfer on the ring
  // The request rises on the second ring_clk edge after the edge that takes
  // the data byte of the CTRL write. Within two core periods of that edge it
  // has reached the core's synchronizer.
  localparam real REQUEST_NS = 80.0;

  // Write CTRL and pulse the core reset, asserted offset ns after the ring_clk edge that takes the data byte
  task automatic ctrl_write_core_reset_at(input logic [7:0] value, input real offset, output real actual);
    realtime data_edge;
    realtime reset_time;
    realtime release_time;
    ctrl_writes++;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = 8'h00;
    @(negedge ring_clk);
    ring_in_data = {1'b1, ADDR_CTRL};
    @(negedge ring_clk);
    ring_in_data = value;
    data_edge = $realtime + 20.0;
    reset_time = clear_of_edges(data_edge + offset);
    release_time = clear_of_edges(reset_time + 4.0 * period_ns);
    fork
      begin
        #(reset_time - $realtime);
        rst_n = 1'b0;
        expect_kind = EXPECT_NONE;
        #(release_time - $realtime);
        rst_n = 1'b1;
      end
      begin
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
      end
    join
    actual = reset_time - data_edge;
    $display("[%0.3f ns] CTRL write %02h, core reset from %0.3f to %0.3f ns after the edge that took its data",
             $realtime, value, actual, release_time - data_edge);
  endtask

  // One core reset during a transfer of CTRL = ARM, with the old word ARM = 0 and the engine idle before it
  // STATUS must show armed exactly when a trigger then starts a capture,
  // which a second trigger shows as TRIG_BUSY.
  task automatic core_reset_during_transfer(input real offset, input bit after_transfer, output bit loaded,
                                            output real actual);
    logic [7:0] value;
    int state;
    bit valid;
    int state_after;
    bit valid_after;
    bit took;

    write_ctrl(8'h00);
    wait_config_done();
    wait_state(STATE_IDLE, 20);
    if (after_transfer) begin
      write_ctrl(file_ctrl);
      wait_config_done();
      ring_clocks(4);
      $display("[%0.1f ns] core reset after the transfer has ended", $realtime);
      actual = 0.0;
      core_reset(4);
    end else begin
      ctrl_write_core_reset_at(file_ctrl, offset, actual);
    end

    // Read STATUS once CFG_BUSY reads 0 again 16 cycles after it first did
    // A load after the reset can follow the ring's view of the end by a few
    // edges, and its status word waits for the one that the reset sent.
    wait_config_done();
    ring_clocks(16);
    wait_config_done();
    read_state(state, valid);
    if (!valid || (state != STATE_IDLE && state != STATE_ARMED))
      error($sformatf("STATUS shows state %0d (valid %b) after a core reset during a transfer, expected 0 or 1", state,
                      valid));

    // Probe the engine with two triggers
    @(negedge clk);
    drive_sample(random32(), 1'b1);
    drive_sample(random32(), 1'b1);
    drive_quiet();
    ring_clocks(12);
    ring_read(ADDR_EVENTS, value);
    took = value[1] === 1'b1;
    read_state(state_after, valid_after);
    if ((state == STATE_ARMED) != took)
      error($sformatf("STATUS showed state %0d after the transfer, but the engine %0s the trigger", state,
                      took ? "took" : "ignored"));
    if (state_after != (took ? STATE_CAPTURE : STATE_IDLE))
      error($sformatf("STATUS shows state %0d after the triggers, expected %0d", state_after,
                      took ? STATE_CAPTURE : STATE_IDLE));
    loaded = state == STATE_ARMED;

    // Clear the event and end the capture
    if (value !== 8'h00)
      check_events(value, "after the triggers");
    if (took) begin
      core_reset(3);
      wait_state(STATE_IDLE, 20);
    end
  endtask

  // Core reset at every step of a transfer, from before the write is taken to after it has ended
  task automatic test_core_reset_steps();
    bit loaded;
    real offset;
    real actual;
    int loads;
    int ends;

    load_config("basic");
    write_settings();
    loads = 0;
    ends = 0;
    for (int step = 0; step < 32; step++) begin
      offset = -15.0 + 10.0 * step;
      core_reset_during_transfer(offset, 1'b0, loaded, actual);
      $display("[%0.1f ns] core reset %0.3f ns after the data byte, %0.3f ns from the request: word %0s",
               $realtime, actual, actual - REQUEST_NS, loaded ? "loaded, engine armed" : "not loaded, engine idle");
      if (loaded)
        loads++;
      else
        ends++;
      if (actual < REQUEST_NS && !loaded)
        error($sformatf("a core reset %0.3f ns after the data byte, before the request rose, gave no load", actual));
    end
    if (loads == 0 || ends == 0)
      error($sformatf("the core resets during a transfer gave %0d loads and %0d ends without a load, expected both",
                      loads, ends));

    // A core reset after the transfer has ended leaves the engine idle
    core_reset_during_transfer(0.0, 1'b1, loaded, actual);
    if (loaded)
      error("a core reset after the transfer had ended left the engine armed");
    $display("[%0.1f ns] core reset steps: %0d loads, %0d ends without a load", $realtime, loads, ends);
    check_after_core_reset();
  endtask

  // Core reset while a status word is in flight
  // The core raises its status request when the engine arms on the load of
  // a CTRL word, when the trigger starts a capture and when the last chip
  // ends it. Resets of 1 to 4 clk cycles are asserted on every clk cycle
  // from the edge that causes the change to more than 80 ns after the
  // request, and the status word after each must show idle.
  localparam int PHASE_ARMED = 0;
  localparam int PHASE_CAPTURE = 1;
  localparam int PHASE_ANALYSE = 2;
  localparam int STATUS_WIDTHS = 4;
  localparam int STATUS_OFFSETS = 13;
  localparam int LOAD_OFFSETS = 16;
  localparam int STATUS_LATER = 200;

  function automatic string phase_name(input int phase);
    case (phase)
      PHASE_ARMED: return "armed";
      PHASE_CAPTURE: return "capture";
      default: return "analyse";
    endcase
  endfunction

  // Time from the release of rst_n by which the word after a core reset has reached the ring
  function automatic real idle_word_bound();
    return 11.0 * 40.0;
  endfunction

  // Hold rst_n low for exactly width clk cycles from the next falling edge
  task automatic status_reset(input int width);
    @(negedge clk);
    rst_n = 1'b0;
    expect_kind = EXPECT_NONE;
    smp_valid = 1'b0;
    smp_trigger = 1'b0;
    repeat (width - 1) drive_gap();
    core_reset_end();
  endtask

  // Read STATUS with its data byte on a known ring_clk edge
  task automatic read_status_timed(output logic [7:0] value, output realtime taken);
    @(negedge ring_clk);
    taken = $realtime + 100.0;
    ring_access(1'b0, ADDR_STATUS, 8'h00, 1'b1, value);
  endtask

  // Write CTRL and return on the first rising clk edge after the request rises
  task automatic ctrl_write_to_request(input logic [7:0] value);
    realtime data_edge;
    ctrl_writes++;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = 8'h00;
    @(negedge ring_clk);
    ring_in_data = {1'b1, ADDR_CTRL};
    @(negedge ring_clk);
    ring_in_data = value;
    data_edge = $realtime + 20.0;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    #(data_edge + REQUEST_NS - $realtime);
    @(posedge clk);
  endtask

  // Read the status registers after a core reset that met a status word
  // STATUS is read every few ring_clk cycles until a read whose data byte
  // comes after the bound, which must show idle, and once a read shows idle
  // the later ones must too. In the armed phase the CTRL transfer may load
  // again after the reset, so there state 1 is accepted as well, once the
  // transfer has ended, and the caller checks it against the engine.
  task automatic check_idle_word(input int phase, input int offset, input int width, output int state);
    logic [7:0] value;
    logic [7:0] low;
    logic [7:0] high;
    realtime taken;
    string where;
    string reads;
    bit idle_seen;
    bit valid;
    int settled;

    // Read STATUS up to the bound
    where = $sformatf("%0s phase, offset %0d, width %0d", phase_name(phase), offset, width);
    reads = "";
    idle_seen = 1'b0;
    do begin
      read_status_timed(value, taken);
      reads = {reads, $sformatf(" %0d", value[2:0])};
      if (value[5] !== 1'b1)
        error($sformatf("%0s: STATUS reads %02h, STAT_VALID expected", where, value));
      else if (idle_seen && value[2:0] != 3'd0 && !(phase == PHASE_ARMED && value[2:0] == 3'd1))
        error($sformatf("%0s: STATUS went from idle to state %0d %0.1f ns after the release, expected 0", where,
                        value[2:0], taken - release_time));
      idle_seen |= value[2:0] == 3'd0;
    end while (taken < release_time + idle_word_bound());
    state = int'(value[2:0]);
    if (phase != PHASE_ARMED && state != STATE_IDLE)
      error($sformatf("%0s: STATUS shows state %0d %0.1f ns after the release, expected 0 (reads%0s)", where, state,
                      taken - release_time, reads));
    if (phase == PHASE_ARMED && state != STATE_IDLE && state != STATE_ARMED)
      error($sformatf("%0s: STATUS shows state %0d %0.1f ns after the release, expected 0 or 1 (reads%0s)", where,
                      state, taken - release_time, reads));

    // Wait for the end of the transfer in the armed phase
    if (phase == PHASE_ARMED) begin
      wait_config_done();
      ring_clocks(16);
      wait_config_done();
      read_state(settled, valid);
      if (settled != state)
        error($sformatf("%0s: STATUS went from state %0d to %0d after the transfer ended", where, state, settled));
      state = settled;
    end

    // The idle word carries no slot
    ring_read(ADDR_SLOTCNT, low);
    ring_read(ADDR_SLOTCNT + 7'd1, high);
    if ({high, low} !== 16'h0000)
      error($sformatf("%0s: SLOTCNT reads %04h, expected 0000", where, {high, low}));
    ring_read(ADDR_BOUNDARY, value);
    if (value !== 8'h00)
      error($sformatf("%0s: BOUNDARY reads %02h, expected 00", where, value));
    ring_read(ADDR_NACTIVE, value);
    if (value !== 8'h00)
      error($sformatf("%0s: NACTIVE reads %02h, expected 00", where, value));

    // Check that nothing more arrives
    #(release_time + STATUS_LATER * 40.0 - $realtime);
    read_state(settled, valid);
    if (settled != state)
      error($sformatf("%0s: STATUS shows state %0d %0d ring cycles after the release, expected %0d", where, settled,
                      STATUS_LATER, state));
    $display("[%0.1f ns] %0s: STATUS read%0s, then %0d", $realtime, where, reads, settled);
  endtask

  // A CTRL write with ARM must arm the engine again
  task automatic arm_after_idle_word(input int phase, input int offset, input int width);
    int state_now;
    bit valid_now;
    state_now = STATE_IDLE;
    write_ctrl(file_ctrl);
    wait_config_done();
    for (int polls = 0; polls < 10; polls++) begin
      read_state(state_now, valid_now);
      if (valid_now && state_now == STATE_ARMED)
        return;
    end
    error($sformatf("%0s phase, offset %0d, width %0d: a CTRL write with ARM after the reset left STATUS at state %0d",
                    phase_name(phase), offset, width, state_now));
  endtask

  // Armed phase: from the idle engine, a CTRL write with ARM and a reset
  // counted from the first clk edge after the request rises on the ring
  // The core loads the word within four clk cycles of that edge and raises
  // its status request with the load, so offsets 0 to 15 reach past 80 ns
  // after the request. A trigger then shows whether the engine is armed.
  task automatic status_reset_armed(input int offset, input int width);
    int state;
    int after;
    bit valid;

    ctrl_write_to_request(file_ctrl);
    repeat (offset) @(posedge clk);
    status_reset(width);
    check_idle_word(PHASE_ARMED, offset, width, state);

    // Probe the engine with a trigger
    drive_sample(random32(), 1'b1);
    drive_quiet();
    ring_clocks(20);
    read_state(after, valid);
    if (state == STATE_ARMED && after != STATE_CAPTURE)
      error($sformatf("armed phase, offset %0d, width %0d: STATUS showed armed, but a trigger left it at state %0d",
                      offset, width, after));
    else if (state == STATE_IDLE && after != STATE_IDLE)
      error($sformatf("armed phase, offset %0d, width %0d: STATUS showed idle, but a trigger brought state %0d",
                      offset, width, after));

    // Return to the idle engine, through an armed one if the reset left it idle
    if (after != STATE_IDLE) begin
      core_reset(3);
      wait_state(STATE_IDLE, 20);
    end else begin
      arm_after_idle_word(PHASE_ARMED, offset, width);
      write_ctrl(8'h00);
      wait_config_done();
      wait_state(STATE_IDLE, 20);
    end
  endtask

  // Capture phase: the trigger, then a chip on every edge until the reset
  task automatic status_reset_capture(input int offset, input int width);
    int state;
    drive_sample(sample_words[0][31:0], 1'b1);
    for (int chip = 1; chip <= offset; chip++)
      drive_sample(sample_words[chip][31:0], 1'b0);
    status_reset(width);
    check_idle_word(PHASE_CAPTURE, offset, width, state);
    arm_after_idle_word(PHASE_CAPTURE, offset, width);
  endtask

  // Analyse phase: a whole capture, then the reset counted from the edge of chip 4,095
  task automatic status_reset_analyse(input int offset, input int width);
    int state;
    send_chips(0, CHIPS - 1, GAP_NONE, 0);
    drive_sample(sample_words[CHIPS - 1][31:0], 1'b0);
    repeat (offset) drive_quiet();
    status_reset(width);
    check_idle_word(PHASE_ANALYSE, offset, width, state);
    arm_after_idle_word(PHASE_ANALYSE, offset, width);
  endtask

  task automatic test_status_resets();
    int first_error;

    show_resets = 1'b0;
    load_samples("basic");
    $display("[%0.1f ns] core resets against the status word: idle by %0.1f ns and %0d ring cycles after the release",
             $realtime, idle_word_bound(), STATUS_LATER);

    // Capture phase, offsets from the trigger edge
    first_error = errors;
    $display("[%0.1f ns] capture phase: offsets 0 to %0d clk cycles after the trigger edge, widths 1 to %0d", $realtime,
             STATUS_OFFSETS - 1, STATUS_WIDTHS);
    write_ctrl(file_ctrl);
    wait_config_done();
    wait_state(STATE_ARMED, 40);
    for (int offset = 0; offset < STATUS_OFFSETS; offset++)
      for (int width = 1; width <= STATUS_WIDTHS; width++)
        status_reset_capture(offset, width);
    $display("[%0.1f ns] capture phase: %0d resets, %0d errors", $realtime, STATUS_OFFSETS * STATUS_WIDTHS,
             errors - first_error);

    // Analyse phase, offsets from the edge of the last chip
    first_error = errors;
    $display("[%0.1f ns] analyse phase: offsets 0 to %0d clk cycles after the last chip, widths 1 to %0d", $realtime,
             STATUS_OFFSETS - 1, STATUS_WIDTHS);
    for (int offset = 0; offset < STATUS_OFFSETS; offset++)
      for (int width = 1; width <= STATUS_WIDTHS; width++)
        status_reset_analyse(offset, width);
    $display("[%0.1f ns] analyse phase: %0d resets, %0d errors", $realtime, STATUS_OFFSETS * STATUS_WIDTHS,
             errors - first_error);

    // Armed phase, offsets from the first clk edge after the request rises on the ring
    first_error = errors;
    $display("[%0.1f ns] armed phase: offsets 0 to %0d clk cycles after the CTRL request, widths 1 to %0d", $realtime,
             LOAD_OFFSETS - 1, STATUS_WIDTHS);
    write_ctrl(8'h00);
    wait_config_done();
    wait_state(STATE_IDLE, 20);
    for (int offset = 0; offset < LOAD_OFFSETS; offset++)
      for (int width = 1; width <= STATUS_WIDTHS; width++)
        status_reset_armed(offset, width);
    $display("[%0.1f ns] armed phase: %0d resets, %0d errors", $realtime, LOAD_OFFSETS * STATUS_WIDTHS,
             errors - first_error);
    show_resets = 1'b1;
  endtask

  // Core reset while the analysis reads the capture
  // The power sweep follows the search, and in cycle n of its chips it reads
  // chip b + n, so with the boundary of basic (37) it reads bank 1 for chips
  // 987 to 2,010 and bank 2 from chip 2,011 on. The points are counted in
  // clk cycles from the edge of the last chip, after the search cycles of
  // the last record of basic, and stand well inside these stretches. The
  // last one falls in bank 2 of the symbol sweep of pass 1. The capture
  // after each reset starts the capture clock again.
  localparam int ANALYSIS_POINTS = 5;

  task automatic test_capture_resets();
    int search;
    int state;
    bit valid;
    int points [ANALYSIS_POINTS];
    int widths [ANALYSIS_POINTS];

    search = int'(record_cycles[63:32]);
    if (search == 0)
      abort("the core resets during capture reads need a record of basic before them");
    points = '{search + 1400, search + 1900, search + 2300, search + 2550, search + 6570};
    widths = '{1, 20, 2, 13, 7};
    show_resets = 1'b0;
    load_samples("basic");
    write_ctrl(file_ctrl);
    wait_config_done();
    wait_state(STATE_ARMED, 40);
    for (int index = 0; index < ANALYSIS_POINTS; index++) begin
      send_chips(0, CHIPS, GAP_NONE, 0);
      read_state(state, valid);
      if (!valid || state != STATE_ANALYSE)
        error($sformatf("STATUS shows state %0d ahead of the reset %0d cycles after the last chip, expected 3", state,
                        points[index]));
      while (cycle < last_chip_cycle + points[index])
        @(negedge clk);
      status_reset(widths[index]);
      $display("[%0.1f ns] core reset %0d clk cycles after the last chip, %0d cycles long", $realtime, points[index],
               widths[index]);
      wait_state(STATE_IDLE, 20);
      write_ctrl(file_ctrl);
      wait_config_done();
      wait_state(STATE_ARMED, 40);
    end

    // Run the capture after the last reset for a while, then end it
    send_chips(0, 500, GAP_NONE, 0);
    show_resets = 1'b1;
    core_reset(3);
    check_after_core_reset();
  endtask

  task automatic test_core_reset();
    logic [7:0] value;

    // Core reset at each step of a configuration transfer
    test_core_reset_steps();

    load_samples("basic");
    load_expected("basic");
    load_config("basic");
    write_settings();

    // Core reset during capture, after an odd count of CTRL writes
    write_ctrl(file_ctrl);
    wait_config_done();
    wait_state(STATE_ARMED, 40);
    $display("[%0.1f ns] core reset during capture, CTRL writes %0d", $realtime, ctrl_writes);
    @(negedge clk);
    send_chips(0, 2000, GAP_NONE, 0);
    core_reset(5);
    check_after_core_reset();

    // During capture, even count
    write_ctrl(file_ctrl);
    wait_config_done();
    wait_state(STATE_ARMED, 40);
    $display("[%0.1f ns] core reset during capture, CTRL writes %0d", $realtime, ctrl_writes);
    @(negedge clk);
    send_chips(0, 1000, GAP_BURST, 0);
    core_reset(3);
    check_after_core_reset();

    // During analysis, odd then even count
    for (int round = 0; round < 2; round++) begin
      write_ctrl(file_ctrl);
      wait_config_done();
      wait_state(STATE_ARMED, 40);
      expect_record(EXPECT_EXACT, 1);
      send_capture(GAP_NONE);
      wait_state(STATE_ANALYSE, 10);
      clocks(round == 0 ? 3000 : 9000);
      $display("[%0.1f ns] core reset during analysis, CTRL writes %0d", $realtime, ctrl_writes);
      core_reset(4);
      check_after_core_reset();
    end

    // During streaming, odd count
    write_ctrl(file_ctrl);
    wait_config_done();
    wait_state(STATE_ARMED, 40);
    expect_record(EXPECT_EXACT, 1);
    send_capture(GAP_NONE);
    wait_beats(beats_moved + 150, 60000);
    $display("[%0.1f ns] core reset during streaming, CTRL writes %0d", $realtime, ctrl_writes);
    show_slot_fields("before the core reset");
    core_reset(6);
    check_after_core_reset();

    // A transfer pending in core reset completes after it
    core_reset_begin();
    write_ctrl(file_ctrl);
    ring_read(ADDR_STATUS, value);
    if (value[4] !== 1'b1)
      error($sformatf("STATUS reads %02h during core reset, CFG_BUSY expected", value));
    ring_clocks(8);
    core_reset_end();
    wait_config_done();
    wait_state(STATE_ARMED, 40);

    // During streaming, even count
    expect_record(EXPECT_EXACT, 1);
    send_capture(GAP_NONE);
    wait_beats(beats_moved + 300, 60000);
    $display("[%0.1f ns] core reset during streaming, CTRL writes %0d", $realtime, ctrl_writes);
    core_reset(6);
    check_after_core_reset();

    // Release at phases across the clock period
    test_release_phases();

    // Core reset against a status word in flight
    test_status_resets();

    // Core reset during capture reads of the analysis
    test_capture_resets();
  endtask

  // A ring reset during a transfer may or may not load it; find out after the slot
  task automatic settle_after_slot(output bit loaded);
    int state;
    bit valid;
    state = STATE_STREAM;
    valid = 1'b0;
    for (int polls = 0; polls < 40 && (!valid || state >= STATE_CAPTURE); polls++)
      read_state(state, valid);
    loaded = valid && state == STATE_ARMED;
    if (!valid || state >= STATE_CAPTURE)
      error($sformatf("engine state %0d (valid %b) after the record", state, valid));
    $display("[%0.1f ns] the transfer cut by ring reset was %0s", $realtime, loaded ? "loaded" : "abandoned");
  endtask

  // Move a reset time off every clk and ring_clk edge by at least 1 ps
  function automatic realtime clear_of_edges(input realtime at);
    realtime moved;
    real clk_phase;
    real ring_phase;
    moved = at;
    for (int tries = 0; tries < 8; tries++) begin
      clk_phase = moved - $floor(moved / (period_ns / 2.0)) * (period_ns / 2.0);
      ring_phase = (moved - 13.37) - $floor((moved - 13.37) / 20.0) * 20.0;
      if (clk_phase > 0.0015 && clk_phase < period_ns / 2.0 - 0.0015 && ring_phase > 0.0015 && ring_phase < 19.9985)
        return moved;
      moved += 0.005;
    end
    return moved;
  endfunction

  // Write CTRL and assert the ring reset offset ns after the ring_clk edge that takes the data byte
  task automatic ctrl_write_reset_at(input logic [7:0] value, input real offset, output real actual);
    realtime data_edge;
    realtime reset_time;
    ctrl_writes++;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = 8'h00;
    @(negedge ring_clk);
    ring_in_data = {1'b1, ADDR_CTRL};
    @(negedge ring_clk);
    ring_in_data = value;
    data_edge = $realtime + 20.0;
    reset_time = clear_of_edges(data_edge + offset);
    fork
      begin
        #(reset_time - $realtime);
        ring_rst_n = 1'b0;
      end
      begin
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
      end
    join
    actual = reset_time - data_edge;
    $display("[%0.3f ns] CTRL write %02h, ring reset %0.3f ns after the edge that took its data", reset_time, value,
             actual);
    repeat (2) @(negedge ring_clk);
  endtask

  // Find out whether the word was loaded: an armed engine takes the trigger of chip 0
  task automatic probe_loaded(output bit loaded);
    int state;
    bit valid;
    @(negedge clk);
    drive_sample(sample_words[0][31:0], 1'b1);
    drive_quiet();
    write_ctrl(8'h00);
    wait_config_done();
    state = STATE_STREAM;
    valid = 1'b0;
    for (int polls = 0; polls < 10 && !valid; polls++)
      read_state(state, valid);
    loaded = valid && state == STATE_CAPTURE;
    if (!valid || (state != STATE_CAPTURE && state != STATE_IDLE))
      error($sformatf("STATUS shows state %0d (valid %b) after the trigger, expected capture or idle", state, valid));
  endtask

  // One ring reset during a transfer of the case's settings with ARM
  // A loaded word arms the engine. With full set, a loaded word captures
  // the case and its record is compared in full. A core reset then ends the
  // slot, so the next record counts from 1 again.
  task automatic reset_during_transfer(input real offset, input bit after_transfer, input bit full,
                                       output bit loaded, output real actual);
    logic [7:0] value;
    write_settings();
    actual = 0.0;
    if (after_transfer) begin
      write_ctrl(file_ctrl);
      wait_config_done();
      ring_clocks(4);
      ring_rst_n = 1'b0;
      $display("[%0.1f ns] ring reset after the transfer has ended", $realtime);
      repeat (2) @(negedge ring_clk);
    end else begin
      ctrl_write_reset_at(file_ctrl, offset, actual);
    end
    ring_reset_end(ADDR_EVENTS, 1'b0, value);
    if (value !== 8'h00)
      error($sformatf("EVENTS reads %02h in the first cycle after ring reset, expected 00", value));
    ring_read(ADDR_STATUS, value);
    if (value[4] !== 1'b0)
      error($sformatf("STATUS reads %02h after a ring reset during a transfer, CFG_BUSY expected 0", value));
    expect_register(7'h0A, 8'h42, "THRESH low byte after ring reset");
    probe_loaded(loaded);

    // Finish the capture and compare the record, or end it with a core reset
    if (loaded && full) begin
      $display("[%0.1f ns] loaded word: record of %0s checked in full", $realtime, samples_name);
      expect_record(EXPECT_EXACT, 1);
      @(negedge clk);
      send_chips(1, CHIPS, GAP_NONE, 0);
      wait_record(records_done + 1, 60000);
      check_slot_status(STATE_IDLE, 1);
    end
    if (loaded)
      core_reset(3);

    // The next transfers must arm and disarm
    write_ctrl(8'h01);
    wait_config_done();
    wait_state(STATE_ARMED, 20);
    write_ctrl(8'h00);
    wait_config_done();
    wait_state(STATE_IDLE, 20);
  endtask

  // Ring reset at every step of a transfer, from before the write is taken to after it has ended
  // A reset before the request rises keeps the old word. A reset within two
  // core periods of the rise may find the request in the core's synchronizer
  // or not, so either word passes there, and a reset after that must find
  // the new word. Every word loaded in that window, and the first loaded
  // one, is checked by its whole record, so a mix of the two words fails.
  task automatic test_transfer_steps();
    bit loaded;
    bit full_done;
    bit in_window;
    real offset;
    real actual;
    real window;
    real first_loaded;

    load_samples("multi");
    load_expected("multi");
    load_config("multi");
    core_reset(3);
    check_after_core_reset();
    full_done = 1'b0;
    first_loaded = 0.0;
    window = 2.0 * period_ns;
    for (int step = 0; step < 30; step++) begin
      offset = -15.0 + 10.0 * step;
      in_window = offset >= REQUEST_NS - 1.0 && offset <= REQUEST_NS + window + 1.0;
      reset_during_transfer(offset, 1'b0, !full_done || in_window, loaded, actual);
      in_window = actual >= REQUEST_NS && actual <= REQUEST_NS + window;
      $display("[%0.1f ns] ring reset %0.3f ns after the data byte, %0.3f ns from the request: word %0s%0s", $realtime,
               actual, actual - REQUEST_NS, loaded ? "loaded" : "not loaded", in_window ? ", inside the window" : "");
      if (loaded && !full_done) begin
        full_done = 1'b1;
        first_loaded = actual;
      end
      if (actual < REQUEST_NS && loaded)
        error($sformatf("a ring reset %0.3f ns after the data byte, before the request rose, loaded the word", actual));
      if (actual > REQUEST_NS + window && !loaded)
        error($sformatf("a ring reset %0.3f ns after the request rose, past the window of %0.3f ns, abandoned the word",
                        actual - REQUEST_NS, window));
    end
    if (!full_done)
      error("no ring reset in the sweep let the word load");

    // A ring reset after the transfer has ended keeps the loaded word
    reset_during_transfer(0.0, 1'b1, 1'b0, loaded, actual);
    if (!loaded)
      error("a ring reset after the transfer had ended lost the loaded word");
    $display("[%0.1f ns] transfer steps: the first word loaded with the reset %0.3f ns after the data byte", $realtime,
             first_loaded);
  endtask

  // Hold the node in ring reset with the input idle, from a falling ring_clk edge on
  task automatic hold_ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = random32();
    ring_clocks(3);
  endtask

  // Release the pin 2 ns before edge 1 of the schedule, which starts at this falling edge
  // The node leaves reset on edge 2. For edge 3 the port rises 1 ns after
  // edge 1, which stands for a raw reset that reaches its synchronizer
  // 3 ns after the pin, inside the bound of one core period.
  task automatic release_ring_pin(input int release_edge);
    realtime pin;
    pin = $realtime + 58.0;
    #(release_edge == 2 ? 58.0 : 61.0);
    ring_rst_n = 1'b1;
    ctrl_writes = 0;
    $display("[%0.3f ns] ring reset pin released at %0.3f ns, the node leaves reset on edge %0d", $realtime, pin,
             release_edge);
  endtask

  // Check the ring registers after a ring reset in which no frame may have been executed
  task automatic check_nothing_executed(input logic [7:0] marker, input string when);
    logic [7:0] value;
    expect_register(ADDR_CTRL, 8'h00, {"CTRL ", when});
    expect_register(7'h0A, 8'h42, {"THRESH low byte ", when});
    expect_register(7'h0B, 8'h00, {"THRESH high byte ", when});
    expect_register(7'h05, marker, {"SCR_Y byte 0 ", when});
    ring_read(ADDR_STATUS, value);
    if (value[4] !== 1'b0 || value[2:0] !== 3'd0)
      error($sformatf("STATUS reads %02h %0s, expected no transfer and the engine idle", value, when));
    expect_register(ADDR_EVENTS, 8'h00, {"EVENTS ", when});
  endtask

  // A frame in flight when the node leaves reset, with byte position on the release edge
  // The frame cut by the reset and the frame that follows with no gap are
  // chosen so that releases up to 3.1, which take the first byte after the
  // release as a head, execute a write of THRESH or CTRL.
  task automatic frame_cut_at_release(input int position, input int release_edge, input logic [7:0] marker);
    logic [7:0] bytes [0:5];
    logic [7:0] head;
    logic [7:0] command;
    logic [7:0] value;
    bit returned;
    int first;
    int stray;
    string name;

    case (position)
      0: bytes = '{8'h00, 8'h00, 8'h8A, 8'h00, 8'h8B, 8'h11};
      1: bytes = '{8'h00, 8'h0A, 8'h00, 8'h80, 8'h01, 8'h5A};
      default: bytes = '{8'h00, 8'h8A, 8'h33, 8'h00, 8'h80, 8'h01};
    endcase
    name = position == 0 ? "head" : position == 1 ? "command" : "data";
    first = release_edge - position;
    $display("[%0.1f ns] frame alignment: the %0s byte on release edge %0d, frame %02h %02h %02h, then %02h %02h %02h",
             $realtime, name, release_edge, bytes[0], bytes[1], bytes[2], bytes[3], bytes[4], bytes[5]);
    hold_ring_reset();

    // Send both frames from edge first on, one idle edge, then a write of SCR_Y byte 0
    stray = 0;
    fork
      release_ring_pin(release_edge);
      begin
        for (int edge_number = 0; edge_number < first + 7; edge_number++) begin
          if (edge_number > 0)
            @(negedge ring_clk);
          ring_in_valid = edge_number >= first && edge_number < first + 6;
          ring_in_data = ring_in_valid ? bytes[edge_number - first] : random32();
        end
        ring_frame(8'h00, 8'h85, marker, 1'b0, head, command, value, returned);
      end
      begin
        repeat (first + 9) begin
          @(posedge ring_clk);
          if (ring_out_valid !== 1'b0)
            stray++;
        end
      end
    join
    if (stray != 0)
      error($sformatf("ring_out_valid high on %0d edges for the bytes dropped after the release (%0s, edge %0d)",
                      stray, name, release_edge));
    if (!returned || head !== 8'h80 || command !== 8'h85 || value !== marker)
      error($sformatf("the frame after the idle edge came back as %02h %02h %02h (returned %b), not 80 85 %02h",
                      head, command, value, returned, marker));
    check_nothing_executed(marker, $sformatf("after the %0s byte on release edge %0d", name, release_edge));
  endtask

  // The first frame sent on the fourth rising edge from the pin is executed
  task automatic first_frame_on_fourth_edge(input int release_edge, input logic [7:0] marker);
    logic [7:0] head;
    logic [7:0] command;
    logic [7:0] value;
    bit returned;
    $display("[%0.1f ns] frame alignment: first frame on edge 4 from the pin, release edge %0d", $realtime,
             release_edge);
    hold_ring_reset();
    fork
      release_ring_pin(release_edge);
      begin
        ring_clocks(4);
        ring_frame(8'h00, 8'h85, marker, 1'b1, head, command, value, returned);
      end
    join
    if (!returned || head !== 8'h80 || command !== 8'h85 || value !== marker)
      error($sformatf("first frame on edge 4, release edge %0d: back as %02h %02h %02h (returned %b), not 80 85 %02h",
                      release_edge, head, command, value, returned, marker));
    check_nothing_executed(marker, $sformatf("after the first frame on edge 4 with release edge %0d", release_edge));
  endtask

  // Frame alignment after a ring reset at each byte and both release edges
  task automatic test_frame_align();
    for (int position = 0; position < 3; position++)
      for (int release_edge = 2; release_edge <= 3; release_edge++)
        frame_cut_at_release(position, release_edge, 8'h60 + 8'(position * 2 + release_edge));
    for (int release_edge = 2; release_edge <= 3; release_edge++)
      first_frame_on_fourth_edge(release_edge, 8'h70 + 8'(release_edge));
  endtask

  task automatic test_ring_reset();
    logic [7:0] value;
    bit loaded;

    // Frames cut by a ring reset, then the first frame after one
    test_frame_align();


    // Ring reset during a frame, engine armed, odd count
    load_samples("multi");
    load_expected("multi");
    arm_case("multi", 8'h00);
    $display("[%0.1f ns] ring reset during a frame, CTRL writes %0d", $realtime, ctrl_writes);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = 8'h00;
    @(negedge ring_clk);
    ring_in_data = 8'h8A;
    ring_reset_begin();
    expect_record(EXPECT_EXACT, 1);
    fork
      ring_reset_end(7'h0A, 1'b0, value);
      begin
        @(posedge ring_rst_n);
        send_chips(0, CHIPS, GAP_NONE, 0);
      end
    join
    check_ring_defaults();
    wait_state(STATE_ANALYSE, 20);

    // Ring reset during a transfer, odd count
    load_config("pam4");
    write_settings();
    ctrl_write_then_reset(file_ctrl, 2);
    ring_reset_end(ADDR_CTRL, 1'b1, value);
    check_ring_defaults();
    wait_record(1, 60000);
    settle_after_slot(loaded);

    // Ring reset during a frame, engine armed, even count
    load_samples("pam4");
    load_expected("pam4");
    write_settings();
    write_ctrl(file_ctrl);
    write_ctrl(file_ctrl);
    wait_config_done();
    wait_state(STATE_ARMED, 40);
    $display("[%0.1f ns] ring reset during a frame, CTRL writes %0d", $realtime, ctrl_writes);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = 8'h00;
    ring_reset_begin();
    ring_reset_end(ADDR_ID, 1'b1, value);
    check_ring_defaults();

    // Trigger only now, so that a transfer made up by the reset would have disarmed the engine
    expect_record(EXPECT_EXACT, 2);
    send_capture(GAP_RANDOM);
    wait_state(STATE_ANALYSE, 40);

    // Ring reset during a transfer, even count, a second CTRL write queued
    load_config("multi");
    write_settings();
    write_ctrl(file_ctrl);
    ctrl_write_then_reset(file_ctrl, 1);
    ring_reset_end(ADDR_STATUS, 1'b1, value);
    check_ring_defaults();
    wait_record(2, 60000);
    settle_after_slot(loaded);

    // The engine must still take a whole configuration
    load_samples("multi");
    load_expected("multi");
    if (!loaded)
      arm_case("multi", 8'h00);
    expect_record(EXPECT_EXACT, 3);
    send_capture(GAP_NONE);
    wait_record(3, 60000);
    check_slot_status(STATE_IDLE, 3);

    // Ring reset at each step of a transfer
    test_transfer_steps();
  endtask

  // Watchdog
  initial begin
    #10ms;
    abort("watchdog: the run did not finish within 10 ms");
  end

  // Main sequence
  initial begin
    void'($value$plusargs("test=%0s", test_name));
    void'($value$plusargs("cases=%0s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 32'(seed) * 32'h9E37_79B9;
    if (random_state == 32'h0)
      random_state = 32'h1;
    $display("[%0.1f ns] test %0s, clk period %0.3f ns, cases from %0s", $realtime, test_name, period_ns, case_dir);

    // Reset both domains
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #1.0;
    checking = 1'b1;
    clocks(10);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    clocks(20);

    case (test_name)
      "workload": test_workload();
      "codes": test_codes();
      "edges": test_edges();
      "corners": test_corners();
      "tree": test_tree();
      "backpressure": test_backpressure();
      "triggers": test_triggers();
      "config_during": test_config_during();
      "status": test_status();
      "ring": test_ring();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      default: abort($sformatf("unknown test '%0s'", test_name));
    endcase

    // Let the last frames and beats drain, then judge
    ring_clocks(10);
    clocks(50);
    if (expect_kind != EXPECT_NONE)
      error("a record was still expected at the end");
    errors += port_violations + ring_errors;
    $display("[%0.1f ns] test %0s finished after %0.1f us: %0d records, %0d errors (%0d port, %0d ring)",
             $realtime, test_name, $realtime / 1000.0, records_done, errors, port_violations, ring_errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "bench failed");
    end
  end

endmodule
