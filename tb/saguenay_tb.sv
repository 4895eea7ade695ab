// Self-checking top-level testbench of the Saguenay-OSP block.
module saguenay_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Inputs of the block change one nanosecond after the clock edge, clear of
  // the edges of its gated clocks, which a simulator may evaluate after the
  // bench's own updates of the same time step.
  localparam real DRIVE_DELAY = 1.0;

  localparam int MAX_OPS = 8192;
  localparam int MAX_WORDS = 65536;
  localparam int MAX_LINES = 4096;
  localparam int RING_TIMEOUT = 1000;           // ring cycles for a response
  localparam int RING_LOSS_TIMEOUT = 300;       // ring cycles before a lost access is repeated

  // REGISTER ADDRESSES
  localparam logic [7:0] IDENT = 8'h00;
  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] BANDS = 8'h03;
  localparam logic [7:0] ENDMEMBERS = 8'h04;
  localparam logic [7:0] SEGMENT = 8'h05;
  localparam logic [7:0] THRESHOLD_LO = 8'h06;
  localparam logic [7:0] THRESHOLD_HI = 8'h07;
  localparam logic [7:0] FOUND = 8'h08;

  // STATUS BITS
  localparam int APPLY_PENDING = 0;
  localparam int TRAINING = 1;
  localparam int REFLECTORS_VALID = 2;
  localparam int CONFIG_ERROR = 3;
  localparam int DEFAULTS = 5;

  // RING STATUS CODES
  localparam int DONE = 0;
  localparam int NOT_READY = 1;
  localparam int REFUSED = 2;
  localparam int BUSY = 3;

  // CLOCKS
  real  period_ns = 7.27;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.27;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts off the core clock's grid and its 20 ns period is
  // no multiple of the core period, so the phase walks through the cycle.
  initial begin
    #3.1;
    forever #10.0 ring_clk = ~ring_clk;
  end

  // DUT PORTS
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [15:0] ring_in_data;
  logic        ring_in_valid;
  logic [15:0] ring_out_data;
  logic        ring_out_valid;
  logic [63:0] pixel_data;
  logic        pixel_valid;
  logic        pixel_last;
  logic        pixel_ready;
  logic        replay_req;
  logic        replay_ack;
  logic [63:0] result_data;
  logic        result_valid;
  logic        result_last;
  logic        result_ready;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  saguenay dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .pixel_data     (pixel_data),
    .pixel_valid    (pixel_valid),
    .pixel_last     (pixel_last),
    .pixel_ready    (pixel_ready),
    .replay_req     (replay_req),
    .replay_ack     (replay_ack),
    .result_data    (result_data),
    .result_valid   (result_valid),
    .result_last    (result_last),
    .result_ready   (result_ready),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // BENCH PARTS
  ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid)
  );

  frame_buffer_model #(
    .MAX_LINES (MAX_LINES)
  ) u_source (
    .clk         (clk),
    .block_rst_n (rst_n),
    .pixel_ready (pixel_ready),
    .replay_req  (replay_req),
    .pixel_data  (pixel_data),
    .pixel_valid (pixel_valid),
    .pixel_last  (pixel_last),
    .replay_ack  (replay_ack)
  );

  result_checker #(
    .MAX_WORDS (MAX_WORDS)
  ) u_checker (
    .clk          (clk),
    .result_data  (result_data),
    .result_valid (result_valid),
    .result_last  (result_last),
    .result_ready (result_ready)
  );

  port_monitor u_monitor (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .pixel_data     (pixel_data),
    .pixel_valid    (pixel_valid),
    .pixel_last     (pixel_last),
    .pixel_ready    (pixel_ready),
    .replay_req     (replay_req),
    .replay_ack     (replay_ack),
    .result_data    (result_data),
    .result_valid   (result_valid),
    .result_last    (result_last),
    .result_ready   (result_ready)
  );

  // RUN STATE
  string       test_name = "workload";
  string       scene = "";
  string       scene_path = "";
  string       cases = "tests/cases";
  string       step = "power-on reset";
  int          seed = 1;
  int          errors = 0;
  longint      cycle = 0;
  longint      max_cycles = 4000000;
  longint      idle_limit = 200000;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL bench: %s (step '%s', cycle %0d, %0.1f ns)", message, step, cycle, $realtime);
    $error("bench check failed");
  endtask

  function automatic int total_errors();
    return errors + u_ring.errors + u_source.errors + u_checker.errors + u_monitor.errors;
  endfunction

  // SCENE
  logic [31:0] sizes [0:3];
  logic [31:0] script [0:MAX_OPS-1];
  int          expected_total = 0;
  int          segment_total = 0;
  int          lines_total = 0;
  int          op_total = 0;
  int          scene_bands = 128;                // band count of the scene's detection lines

  // line blocks of expected.hex by number
  int          line_block_start [0:MAX_LINES-1];
  int          line_block_end [0:MAX_LINES-1];
  int          line_blocks = 0;
  int          first_line_beats = 0;             // the script's first line resynchronizes the unpacker

  function automatic bit file_exists(input string path);
    int handle;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_scene();
    string names [0:4];
    logic [64:0] word;
    int first;
    int kind;
    int i;

    scene_path = {cases, "/", scene, "/"};
    names = '{"sizes.hex", "script.hex", "lines.hex", "segment.hex", "expected.hex"};
    foreach (names[n]) begin
      if (!file_exists({scene_path, names[n]})) begin
        fail($sformatf("scene file %s%s is missing", scene_path, names[n]));
        finish_run();
      end
    end

    $readmemh({scene_path, "sizes.hex"}, sizes);
    expected_total = sizes[0];
    segment_total = sizes[1];
    lines_total = sizes[2];
    op_total = sizes[3];
    if (op_total < 1 || op_total > MAX_OPS) begin
      fail($sformatf("script.hex holds %0d ops, room for %0d", op_total, MAX_OPS));
      finish_run();
    end
    $readmemh({scene_path, "script.hex"}, script, 0, op_total - 1);
    for (int n = 0; n < op_total; n++) begin
      if (script[n][31:16] == {8'h01, BANDS}) begin
        scene_bands = int'(script[n][15:0]);
      end
    end
    u_source.load({scene_path, "lines.hex"}, lines_total, {scene_path, "segment.hex"}, segment_total);
    u_checker.load({scene_path, "expected.hex"}, expected_total);

    first_line_beats = 0;
    while (first_line_beats < lines_total && !u_source.line_beats[first_line_beats][64]) begin
      first_line_beats++;
    end
    first_line_beats++;

    // find the blocks
    i = 0;
    line_blocks = 0;
    while (i < expected_total) begin
      first = i;
      kind = int'(u_checker.file_words[i][63:60]);
      if (kind != 1 && kind != 2 && kind != 3) begin
        fail($sformatf("expected.hex word %0d (%h) does not start a block", i, u_checker.file_words[i]));
        finish_run();
      end
      do begin
        word = u_checker.file_words[i];
        i++;
      end while (!word[64] && i < expected_total);
      if (!word[64]) begin
        fail("expected.hex ends inside a block");
        finish_run();
      end
      if (kind != 3 && line_blocks < MAX_LINES) begin
        line_block_start[line_blocks] = first;
        line_block_end[line_blocks] = i;
        line_blocks++;
      end
    end
    $display("scene %s: %0d ops, %0d live beats, %0d segment beats, %0d result words in %0d line blocks",
             scene, op_total, lines_total, segment_total, expected_total, line_blocks);
  endtask

  // RING ACCESS
  int          last_write_status = 0;
  int          staged_endmembers = 16;
  int          active_endmembers = 16;

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                             output int status, output logic [15:0] read_data);
    bit lost;

    u_ring.access(write, address, data, RING_TIMEOUT, 1'b0, status, read_data, lost);
    if (lost) begin
      finish_run();
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data, input int expected_status);
    int status;
    logic [15:0] read_data;

    ring_access(1'b1, address, data, status, read_data);
    if (status != expected_status) begin
      fail($sformatf("write %h to address %h answered status %0d, expected %0d", data, address, status,
                     expected_status));
    end
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [15:0] expected, input logic [15:0] mask);
    int status;
    logic [15:0] read_data;

    ring_access(1'b0, address, 16'h0000, status, read_data);
    if (status != DONE) begin
      fail($sformatf("read of address %h answered status %0d", address, status));
    end else if (((read_data ^ expected) & mask) !== 16'h0000) begin
      fail($sformatf("address %h reads %h, expected %h under mask %h", address, read_data, expected, mask));
    end
  endtask

  task automatic ring_read_status(input logic [7:0] address, input int expected_status);
    int status;
    logic [15:0] read_data;

    ring_access(1'b0, address, 16'h0000, status, read_data);
    if (status != expected_status) begin
      fail($sformatf("read of address %h answered status %0d, expected %0d", address, status, expected_status));
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    int status;

    ring_access(1'b0, address, 16'h0000, status, value);
    if (status != DONE) begin
      fail($sformatf("read of address %h answered status %0d", address, status));
    end
  endtask

  // Repeat an access while the core side answers not ready or the ring loses
  // it, as a master does after a reset.
  task automatic ring_until_done(input bit write, input logic [7:0] address, input logic [15:0] data,
                                 output logic [15:0] read_data);
    int status;
    bit lost;
    int tries;
    string kind;

    kind = write ? "write" : "read";
    tries = 0;
    do begin
      u_ring.access(write, address, data, RING_LOSS_TIMEOUT, 1'b1, status, read_data, lost);
      tries++;
    end while ((lost || status == NOT_READY) && tries < 40);
    if (lost || status != DONE) begin
      fail($sformatf("%s of address %h not done after %0d tries (status %0d)", kind, address, tries, status));
    end else if (tries > 1) begin
      $display("note: %s of address %h done at try %0d (%s)", kind, address, tries, step);
    end
  endtask

  // TRAINING WAIT
  longint      training_start_cycle = -1;
  longint      training_cycles = -1;
  int          segments_at_wait = 0;
  logic        previous_replay_req = 1'b0;

  always @(posedge clk) begin
    if (replay_req === 1'b1 && previous_replay_req !== 1'b1 && training_start_cycle < 0) begin
      training_start_cycle = cycle;
    end
    previous_replay_req = replay_req;
  end

  task automatic wait_training();
    logic [15:0] status_word;
    logic [15:0] found;
    longint limit;
    int idle_polls;
    int rounds;
    int segments;

    limit = cycle + 2 * (longint'(segment_total) * 152 + 64000) + 20000;
    idle_polls = 0;
    forever begin
      ring_read(STATUS, status_word);
      if (!status_word[APPLY_PENDING] && !status_word[TRAINING]) begin
        idle_polls++;
        if (status_word[REFLECTORS_VALID] || idle_polls >= 2) begin
          break;
        end
      end else begin
        idle_polls = 0;
      end
      if (cycle > limit) begin
        fail($sformatf("training not over by cycle %0d (STATUS %h)", limit, status_word));
        finish_run();
      end
      repeat (20) @(posedge ring_clk);
    end

    if (training_start_cycle >= 0 && training_cycles < 0) begin
      training_cycles = cycle - training_start_cycle;
    end
    training_start_cycle = -1;

    // One segment a round, and the first round without a winner ends the training.
    segments = u_source.segments_sent - segments_at_wait;
    segments_at_wait = u_source.segments_sent;
    if (segments > 0) begin
      ring_read(FOUND, found);
      rounds = (int'(found) < active_endmembers) ? int'(found) + 1 : active_endmembers;
      if (segments != rounds) begin
        fail($sformatf("training replayed %0d segments, expected %0d for K = %0d and FOUND = %0d",
                       segments, rounds, active_endmembers, found));
      end
    end
  endtask

  // TRAINING UNDER LIVE TRAFFIC
  // A training started while live lines keep coming must raise its replay
  // requests inside live lines, which the controller finishes first. The
  // scores of lines that straddle the training are not predicted, so the
  // checker counts words by kind: one line word for every line, and one
  // endmember block for every endmember found.
  int          requests_inside_line = 0;
  logic        previous_request = 1'b0;
  longint      first_request_cycle = -1;
  longint      last_release_cycle = -1;
  longint      line_start_cycles [$];           // first beat of each live line that closes
  longint      open_line_start = -1;

  always @(posedge clk) begin
    if (replay_req === 1'b1 && previous_request !== 1'b1) begin
      if (u_source.line_open) begin
        requests_inside_line++;
      end
      if (first_request_cycle < 0) begin
        first_request_cycle = cycle;
      end
    end
    if (replay_req !== 1'b1 && previous_request === 1'b1) begin
      last_release_cycle = cycle;
    end
    previous_request = replay_req;

    if (pixel_valid === 1'b1 && pixel_ready === 1'b1 && replay_ack !== 1'b1) begin
      if (open_line_start < 0) begin
        open_line_start = cycle;
      end
      if (pixel_last === 1'b1) begin
        line_start_cycles.push_back(open_line_start);
        open_line_start = -1;
      end
    end
  end

  task automatic run_training_under_traffic();
    int lines_before;
    int line_words;
    int inside_training;
    logic [15:0] found;
    bit training_over;
    longint limit;

    step = "training under live traffic";
    u_checker.free_running = 1'b1;
    lines_before = u_source.lines_closed;
    line_start_cycles.delete();
    requests_inside_line = 0;
    first_request_cycle = -1;
    training_over = 1'b0;

    fork
      begin
        while (!training_over) begin
          if (u_source.live_index >= u_source.live_limit) begin
            resend_lines();
          end
          @(posedge clk);
        end
      end
      begin
        ring_write(ENDMEMBERS, 16'd2, DONE);
        staged_endmembers = 2;
        ring_write(CONTROL, 16'h0003, DONE);
        active_endmembers = 2;
        wait_training();
        training_over = 1'b1;
      end
    join

    wait (u_source.live_index >= u_source.live_limit && !u_source.line_open);
    limit = cycle + 200000;
    line_words = u_source.lines_closed - lines_before;
    while (u_checker.free_line_words < line_words && cycle < limit) begin
      @(posedge clk);
    end

    if (u_checker.free_line_words != line_words) begin
      fail($sformatf("%0d line words for %0d lines sent around the training", u_checker.free_line_words,
                     line_words));
    end
    ring_read(FOUND, found);
    if (u_checker.free_member_words != int'(found)) begin
      fail($sformatf("%0d endmember blocks for FOUND = %0d", u_checker.free_member_words, found));
    end
    if (requests_inside_line == 0) begin
      fail("no replay request came inside a live line, so the case was not exercised");
    end

    // A line that starts while the training replays its segments is never
    // scored, since its reflectors are being replaced.
    inside_training = 0;
    if (line_start_cycles.size() != u_checker.free_scored.size()) begin
      fail($sformatf("%0d live lines closed, %0d line words", line_start_cycles.size(),
                     u_checker.free_scored.size()));
    end else begin
      foreach (line_start_cycles[n]) begin
        if (line_start_cycles[n] >= first_request_cycle && line_start_cycles[n] <= last_release_cycle) begin
          inside_training++;
          if (u_checker.free_scored[n]) begin
            fail($sformatf("line %0d started at cycle %0d inside the training and was scored", n,
                           line_start_cycles[n]));
          end
        end
      end
    end
    if (inside_training == 0) begin
      fail("no line started inside the training, so the case was not exercised");
    end
    $display("note: %0d replay requests inside live lines, %0d lines around the training, %0d started inside it",
             requests_inside_line, line_words, inside_training);

    // The counted words stand in for the expected list from here on
    u_checker.expected_count = u_checker.received;
  endtask

  // LINE ACCOUNTING
  // The first line that ends after a core reset is dropped by the unpacker.
  // Every other line gives one line block, and while no reflector set is
  // valid after a core reset the bench predicts it as not scored.
  logic        drop_next_line = 1'b1;
  logic        predicting = 1'b0;
  int          lines_seen = 0;
  int          result_lines = 0;

  always @(negedge clk) begin
    while (lines_seen < u_source.lines_closed) begin
      if (drop_next_line) begin
        drop_next_line = 1'b0;
      end else begin
        result_lines++;
        if (predicting) begin
          expect_not_scored(u_source.closed_line_beats[lines_seen]);
        end
      end
      lines_seen++;
    end
  end

  task automatic expect_not_scored(input int beats);
    logic [64:0] word;
    logic [64:0] mask;

    word = '0;
    word[64] = 1'b1;
    word[63:60] = 4'h2;
    word[59] = 1'b1;
    word[58] = (beats % 32) != 0;
    word[47:32] = 16'(beats / 32);
    word[31:16] = 16'h0000;
    word[15:0] = 16'h0000;
    mask = {65{1'b1}};
    u_checker.expect_word(word, mask);
  endtask

  // RESULT WAIT
  task automatic wait_results(input int base, input int lines_at_start);
    int lines;
    int target;

    lines = result_lines - lines_at_start;
    if (lines == 0) begin
      target = base;
    end else if (lines <= line_blocks) begin
      target = base + line_block_end[lines - 1];
    end else begin
      fail($sformatf("%0d live lines scored or reported, expected.hex holds %0d line blocks", lines, line_blocks));
      target = base + expected_total;
    end
    wait (u_checker.received >= target);
  endtask

  // SCRIPT PLAYER
  task automatic play_script();
    logic [31:0] op;
    logic [15:0] read_data;
    int status;
    int base;
    int lines_at_start;

    base = u_checker.expected_count;
    u_checker.expect_file_range(0, expected_total);
    lines_at_start = result_lines;
    segments_at_wait = u_source.segments_sent;

    for (int index = 0; index < op_total; index++) begin
      op = script[index];
      step = $sformatf("script op %0d (%h)", index, op);
      case (op[31:24])
        8'h00: begin
          break;
        end
        8'h01: begin
          ring_access(1'b1, op[23:16], op[15:0], status, read_data);
          last_write_status = status;
          if (index + 1 < op_total && script[index + 1][31:24] == 8'h06) begin
            // the next op judges the status
          end else if (status != DONE) begin
            fail($sformatf("write %h to address %h answered status %0d", op[15:0], op[23:16], status));
          end
          if (status == DONE && op[23:16] == ENDMEMBERS) begin
            staged_endmembers = int'(op[15:0]);
          end
          if (status == DONE && op[23:16] == CONTROL && op[0]) begin
            active_endmembers = staged_endmembers;
          end
        end
        8'h02: begin
          wait_training();
        end
        8'h03: begin
          u_source.send(int'(op[23:0]));
        end
        8'h04: begin
          wait_results(base, lines_at_start);
        end
        8'h05: begin
          ring_expect(op[23:16], op[15:0], 16'hFFFF);
        end
        8'h06: begin
          if (last_write_status != int'(op[9:8])) begin
            fail($sformatf("previous write answered status %0d, script expects %0d", last_write_status, op[9:8]));
          end
        end
        8'h07: begin
          ring_expect(op[23:16], op[15:0], 16'h003F);
        end
        default: begin
          fail($sformatf("unknown script op %h", op));
        end
      endcase
    end

    step = "script end";
    wait (u_checker.received >= u_checker.expected_count);
  endtask

  // RESETS
  int          answered_at_reset = 0;          // answered accesses counted up to the last reset

  // A transfer can still complete on the second edge that sees rst_n low, so
  // the line and result bookkeeping restarts after that edge.
  task automatic core_reset(input int edges);
    @(posedge clk);
    rst_n <= #(DRIVE_DELAY) 1'b0;
    repeat (2) @(posedge clk);
    @(negedge clk);
    drop_next_line = 1'b1;
    u_checker.drop_pending();
    repeat (edges - 2) @(posedge clk);
    rst_n <= #(DRIVE_DELAY) 1'b1;
    answered_at_reset = u_ring.answered;
  endtask

  // Both resets overlap, each for more than three cycles of its own clock,
  // and are released in either order. The access that follows starts in the
  // first ring cycle after the later release. Its header may be ignored
  // there and its data word taken as a header, so the written values read
  // as requests to this station and are not forwarded.
  task automatic both_resets(input bit ring_first, output logic [15:0] read_data);
    @(posedge ring_clk);
    ring_rst_n <= #(DRIVE_DELAY) 1'b0;
    @(posedge clk);
    rst_n <= #(DRIVE_DELAY) 1'b0;
    repeat (2) @(posedge clk);
    @(negedge clk);
    drop_next_line = 1'b1;
    u_checker.drop_pending();
    repeat (4) @(posedge ring_clk);

    if (ring_first) begin
      ring_rst_n <= #(DRIVE_DELAY) 1'b1;
      repeat (5) @(posedge clk);
      rst_n <= #(DRIVE_DELAY) 1'b1;
      @(posedge ring_clk);
    end else begin
      @(posedge clk);
      rst_n <= #(DRIVE_DELAY) 1'b1;
      repeat (5) @(posedge ring_clk);
      ring_rst_n <= #(DRIVE_DELAY) 1'b1;
    end
    answered_at_reset = u_ring.answered;
    ring_until_done(1'b1, THRESHOLD_LO, ring_first ? 16'h5806 : 16'h5007, read_data);
  endtask

  task automatic check_defaults();
    ring_expect(IDENT, 16'h5A61, 16'hFFFF);
    ring_expect(BANDS, 16'd128, 16'hFFFF);
    ring_expect(ENDMEMBERS, 16'd16, 16'hFFFF);
    ring_expect(SEGMENT, 16'd1024, 16'hFFFF);
    ring_expect(THRESHOLD_LO, 16'hFFFF, 16'hFFFF);
    ring_expect(THRESHOLD_HI, 16'h7FFF, 16'hFFFF);
    ring_expect(FOUND, 16'd0, 16'hFFFF);
    ring_expect(STATUS, 16'h0020, 16'h003F);
  endtask

  logic [15:0] kept_values [0:7];
  localparam logic [7:0] KEPT_ADDRESSES [0:7] = '{IDENT, STATUS, BANDS, ENDMEMBERS, SEGMENT, THRESHOLD_LO,
                                                 THRESHOLD_HI, FOUND};

  function automatic logic [15:0] kept(input logic [7:0] address);
    foreach (KEPT_ADDRESSES[n]) begin
      if (KEPT_ADDRESSES[n] == address) begin
        return kept_values[n];
      end
    end
    return 16'h0000;
  endfunction

  task automatic snapshot_registers();
    foreach (KEPT_ADDRESSES[n]) begin
      ring_read(KEPT_ADDRESSES[n], kept_values[n]);
    end
  endtask

  task automatic check_kept(input logic [7:0] changed_address, input logic [15:0] changed_value);
    foreach (KEPT_ADDRESSES[n]) begin
      if (KEPT_ADDRESSES[n] == changed_address) begin
        ring_expect(changed_address, changed_value, 16'hFFFF);
      end else begin
        ring_expect(KEPT_ADDRESSES[n], kept_values[n], (KEPT_ADDRESSES[n] == STATUS) ? 16'h003F : 16'hFFFF);
      end
    end
  endtask

  // Ring reset while pixels flow and a read is torn by it. The frame sent
  // inside the reset must be ignored, and the write in the first cycle after
  // it carries a data word that reads as a request header (a write of BANDS).
  task automatic ring_reset_in_traffic(input int harmless_writes, input int tear_delay);
    int status;
    logic [15:0] read_data;
    bit lost;

    for (int n = 0; n < harmless_writes; n++) begin
      ring_write(THRESHOLD_LO, kept(THRESHOLD_LO), DONE);
    end

    step = $sformatf("ring reset after %0d writes", harmless_writes);
    fork
      u_ring.access(1'b0, BANDS, 16'h0000, RING_LOSS_TIMEOUT, 1'b1, status, read_data, lost);
      begin
        repeat (tear_delay) @(posedge ring_clk);
        ring_rst_n <= #(DRIVE_DELAY) 1'b0;
      end
    join
    if (!lost && (status != DONE || read_data !== kept(BANDS))) begin
      fail($sformatf("read torn by the ring reset answered status %0d with %h", status, read_data));
    end
    if (lost) begin
      $display("note: read torn by the ring reset was lost");
    end else begin
      $display("note: read torn by the ring reset was answered");
    end

    u_ring.access(1'b1, THRESHOLD_HI, 16'h1234, RING_LOSS_TIMEOUT, 1'b1, status, read_data, lost);
    if (!lost) begin
      fail($sformatf("a write sent during the ring reset was answered with status %0d", status));
    end

    fork
      begin
        @(posedge ring_clk);
        ring_rst_n <= #(DRIVE_DELAY) 1'b1;
      end
      u_ring.access(1'b1, THRESHOLD_LO, 16'h5803, RING_LOSS_TIMEOUT, 1'b1, status, read_data, lost);
    join
    $display("note: write in the first cycle after the ring reset: lost %0d, status %0d", lost, status);
    if (lost || status == NOT_READY) begin
      ring_until_done(1'b1, THRESHOLD_LO, 16'h5803, read_data);
    end else if (status != DONE) begin
      fail($sformatf("first write after the ring reset answered status %0d", status));
    end

    check_kept(THRESHOLD_LO, 16'h5803);
    ring_write(THRESHOLD_LO, kept(THRESHOLD_LO), DONE);
  endtask

  // Resend every line of the scene after its first, which the script sends
  // only to resynchronize the unpacker.
  task automatic resend_lines();
    if (lines_total - first_line_beats <= 0 || u_source.lines_closed == 0) begin
      fail("the scene has no lines to resend");
      finish_run();
    end
    u_source.seek(first_line_beats);
    u_source.release_beats(lines_total - first_line_beats);
  endtask

  task automatic expect_line_blocks();
    for (int n = 0; n < line_blocks; n++) begin
      u_checker.expect_file_range(line_block_start[n], line_block_end[n] - line_block_start[n]);
    end
  endtask

  task automatic run_resets();
    int status;
    logic [15:0] read_data;
    bit lost;
    int pixel_beats;

    pixel_beats = scene_bands / 4;
    u_checker.ready_percent = 70;

    step = "scene before the resets";
    play_script();

    // The scene must send all its lines after its last training, so that
    // resent lines give the same blocks.
    if (result_lines != line_blocks) begin
      fail($sformatf("scene %s gives %0d line blocks for %0d lines, unfit for this run", scene, line_blocks,
                     result_lines));
      finish_run();
    end

    // RING RESET ALONE
    step = "ring reset, traffic";
    snapshot_registers();
    expect_line_blocks();
    resend_lines();
    wait (u_source.live_index >= first_line_beats + (lines_total - first_line_beats) / 4);
    ring_reset_in_traffic(1, 2);
    ring_reset_in_traffic(2, 4);
    step = "results after the ring resets";
    wait (u_source.live_index >= lines_total);
    wait (u_checker.received >= u_checker.expected_count);

    // CORE RESET ALONE, MID-PIXEL
    step = "core reset, traffic";
    expect_line_blocks();
    resend_lines();
    forever begin
      @(posedge clk);
      if (u_source.live_index >= first_line_beats + (lines_total - first_line_beats) / 3 && pixel_valid
          && (u_source.beats_in_line % pixel_beats) == pixel_beats / 2 + 1) begin
        break;
      end
    end
    rst_n <= #(DRIVE_DELAY) 1'b0;
    repeat (2) @(posedge clk);
    @(negedge clk);
    drop_next_line = 1'b1;
    u_checker.drop_pending();
    predicting = 1'b1;
    @(posedge clk);
    if (pixel_valid !== 1'b1) begin
      fail("the frame-buffer model holds no beat in the core reset");
    end
    $display("note: core reset at live beat %0d, %0d beats into the line", u_source.live_index,
             u_source.beats_in_line);
    u_ring.access(1'b0, BANDS, 16'h0000, RING_TIMEOUT, 1'b0, status, read_data, lost);
    if (status != NOT_READY) begin
      fail($sformatf("read during the core reset answered status %0d, expected not ready", status));
    end
    @(posedge clk);
    rst_n <= #(DRIVE_DELAY) 1'b1;
    ring_until_done(1'b0, STATUS, 16'h0000, read_data);
    if ((read_data & 16'h003F) !== 16'h0020) begin
      fail($sformatf("STATUS reads %h after the core reset, expected DEFAULTS alone", read_data));
    end
    check_defaults();

    // A read ignores its data word, even one with every sticky bit set.
    step = "STATUS read and written after the core reset";
    ring_access(1'b0, STATUS, 16'h003F, status, read_data);
    if (status != DONE || (read_data & 16'h003F) !== 16'h0020) begin
      fail($sformatf("STATUS read with data word 003F answered status %0d with %h", status, read_data));
    end
    repeat (20) @(posedge clk);
    ring_expect(STATUS, 16'h0020, 16'h003F);
    ring_write(STATUS, 16'h0000, DONE);
    ring_expect(STATUS, 16'h0020, 16'h003F);

    ring_write(STATUS, 16'h0020, DONE);
    ring_expect(STATUS, 16'h0000, 16'h003F);
    step = "not-scored lines after the core reset";
    wait (u_source.live_index >= lines_total);
    wait (u_checker.received >= u_checker.expected_count);
    repeat (3000) @(posedge clk);

    // CORE RESET WITH A READ OUTSTANDING
    // The first reset lands while the frame is still arriving, the second
    // just after it, where the read may also finish before the reset.
    for (int delay = 2; delay <= 3; delay++) begin
      step = $sformatf("core reset %0d ring cycles into a read", delay);
      fork
        u_ring.access(1'b0, THRESHOLD_HI, 16'h0000, RING_TIMEOUT, 1'b0, status, read_data, lost);
        begin
          repeat (delay) @(posedge ring_clk);
          core_reset(5);
        end
      join
      if (delay == 2 && status != NOT_READY) begin
        fail($sformatf("read cut by a core reset answered status %0d, expected not ready", status));
      end
      if (delay == 3 && status != NOT_READY && !(status == DONE && read_data === 16'h7FFF)) begin
        fail($sformatf("read cut by a core reset answered status %0d with %h", status, read_data));
      end
      $display("note: read cut by a core reset after %0d ring cycles answered status %0d", delay, status);
      ring_until_done(1'b0, IDENT, 16'h0000, read_data);
      if (read_data !== 16'h5A61) begin
        fail($sformatf("IDENT reads %h after the core reset", read_data));
      end
      check_defaults();
    end

    // MINIMUM CORE RESET AFTER AN ODD OR EVEN COUNT OF ACCESSES
    // The count seen by the crossing is not visible at the ports, so three
    // counts of writes are tried. The last write before each reset would show
    // if the core repeated it.
    for (int writes = 1; writes <= 3; writes++) begin
      step = $sformatf("three-cycle core reset after %0d writes", writes);
      ring_write(SEGMENT, 16'h0040 + 16'(writes), DONE);
      if (writes >= 2) begin
        ring_write(ENDMEMBERS, 16'd5, DONE);
      end
      if (writes >= 3) begin
        ring_write(THRESHOLD_HI, 16'h0123, DONE);
      end
      fork
        core_reset(3);
        begin
          wait (rst_n == 1'b0);
          wait (rst_n == 1'b1);
          ring_until_done(1'b0, SEGMENT, 16'h0000, read_data);
        end
      join
      if (read_data !== 16'd1024) begin
        fail($sformatf("SEGMENT reads %h after a three-cycle core reset", read_data));
      end
      check_defaults();
    end

    // BOTH RESETS TOGETHER
    // Each pair of resets follows an odd count of accesses answered since the
    // last reset. A crossing that signals by toggling is then left in its odd
    // state, which the resets must clear.
    for (int ring_first = 0; ring_first <= 1; ring_first++) begin
      step = ring_first ? "both resets, ring released first" : "both resets, core released first";
      ring_write(SEGMENT, 16'h0071, DONE);
      if ((u_ring.answered - answered_at_reset) % 2 == 0) begin
        ring_expect(SEGMENT, 16'h0071, 16'hFFFF);
      end
      $display("note: both resets after %0d answered accesses", u_ring.answered - answered_at_reset);
      both_resets(ring_first[0], read_data);
      ring_expect(THRESHOLD_LO, ring_first ? 16'h5806 : 16'h5007, 16'hFFFF);
      ring_expect(SEGMENT, 16'd1024, 16'hFFFF);
      ring_expect(STATUS, 16'h0020, 16'h003F);
      ring_write(THRESHOLD_LO, 16'hFFFF, DONE);
      check_defaults();
    end

    // SCENE AGAIN FROM A CORE RESET
    step = "scene after the resets";
    predicting = 1'b0;
    u_checker.ready_percent = 100;
    staged_endmembers = 16;
    active_endmembers = 16;
    u_source.seek(0);
    play_script();

    run_pass_resets();
  endtask

  // MINIMUM CORE RESETS INSIDE PASSES
  // A three-cycle core reset lands in the passes of a line's only pixel pair,
  // one cycle later each time across the pair's last pass. Each reset leaves
  // no valid reflector set, so the short scene is played again after it and
  // trains, resends its line and has every result checked. A pair starts on an
  // idle engine as soon as its second pixel has moved and cannot finish before
  // 2 (K + 1) passes, so a reset that comes no later than that after the take,
  // with the second score word still to leave, falls inside its passes.
  localparam string PASS_SCENE = "mid_pass";

  longint      line_end_cycle = -1;            // last beat of the latest live line moved
  int          pass_resets = 0;
  int          pass_resets_inside = 0;

  always @(posedge clk) begin
    if (pixel_valid === 1'b1 && pixel_ready === 1'b1 && replay_ack !== 1'b1 && pixel_last === 1'b1) begin
      line_end_cycle = cycle;
    end
  end

  // The read goes out in the first ring cycle after rst_n rises. It may be
  // answered not ready for up to 16 ring cycles while the crossing leaves
  // reset, and must then find DEFAULTS alone.
  int          status_tries = 0;                // STATUS reads after the latest core reset
  longint      status_answered = 0;             // ring cycles from its end to the answer

  task automatic read_status_after_core_reset();
    longint released;
    longint sent;
    int status;
    logic [15:0] read_data;
    bit lost;

    wait (rst_n == 1'b0);
    wait (rst_n == 1'b1);
    released = u_ring.ring_cycle;
    status_tries = 0;
    do begin
      sent = u_ring.ring_cycle + 1;
      u_ring.access(1'b0, STATUS, 16'h0000, RING_TIMEOUT, 1'b0, status, read_data, lost);
      status_tries++;
      if (lost) begin
        finish_run();
      end
      if (status == NOT_READY && sent - released > 16) begin
        fail($sformatf("STATUS read sent %0d ring cycles after a core reset answered not ready", sent - released));
        break;
      end
    end while (status == NOT_READY);
    status_answered = u_ring.ring_cycle - released;
    if (status != DONE) begin
      fail($sformatf("STATUS read after a core reset answered status %0d", status));
    end else if ((read_data & 16'h003F) !== 16'h0020) begin
      fail($sformatf("STATUS reads %h after a three-cycle core reset, expected DEFAULTS alone", read_data));
    end
  endtask

  task automatic three_cycle_core_reset();
    fork
      core_reset(3);
      read_status_after_core_reset();
    join
    staged_endmembers = 16;
    active_endmembers = 16;
  endtask

  task automatic run_pass_resets();
    int base;
    int line_start;
    int line_words;
    int score_word;
    int endmembers;
    int pass_cycles;
    int pair_cycles;
    int pixels;
    int words_left;
    int delay;
    longint line_end;
    longint taken;
    bit in_pass;

    step = "three-cycle core reset before the pass scene";
    three_cycle_core_reset();
    scene = PASS_SCENE;
    if (!file_exists({cases, "/", scene, "/sizes.hex"})) begin
      cases = "tests/cases";
    end
    load_scene();
    u_source.seek(0);
    u_checker.ready_percent = 100;
    step = "pass scene";
    base = u_checker.expected_count;
    play_script();

    // PASS LENGTH FROM THE SCORE WORDS
    // The two score words of a pair leave one pass apart while result_ready
    // stays high.
    line_start = lines_total - 1;
    while (line_start > 0 && !u_source.line_beats[line_start - 1][64]) begin
      line_start--;
    end
    line_words = line_block_end[line_blocks - 1] - line_block_start[line_blocks - 1];
    score_word = line_block_start[line_blocks - 1];
    if (line_words < 3 || u_checker.file_words[score_word][63:60] != 4'h1
        || u_checker.file_words[score_word + 1][63:60] != 4'h1) begin
      fail($sformatf("scene %s has no pixel pair in its last line", scene));
      finish_run();
    end
    pass_cycles = int'(u_checker.moved_cycle[base + score_word + 1] - u_checker.moved_cycle[base + score_word]);
    endmembers = active_endmembers;
    pair_cycles = 2 * (endmembers + 1) * pass_cycles;
    $display("note: pass scene: %0d cycles between the score words of the pair, K = %0d", pass_cycles, endmembers);
    if (pass_cycles < 1 || pass_cycles > 64) begin
      fail($sformatf("score words of the pair %0d cycles apart, not a pass length", pass_cycles));
      finish_run();
    end

    // RESETS ACROSS THE LAST PASS
    for (int offset = 0; offset < pass_cycles; offset++) begin
      step = $sformatf("three-cycle core reset %0d cycles into the last pass of the pair", offset);
      line_end = line_end_cycle;
      u_source.seek(line_start);
      u_checker.expect_file_range(line_block_start[line_blocks - 1], line_words);
      score_word = u_checker.expected_count - line_words + 1;
      u_source.release_beats(lines_total - line_start);
      wait (line_end_cycle != line_end);
      taken = line_end_cycle;

      delay = (2 * endmembers + 1) * pass_cycles + offset;
      while (cycle < taken + longint'(delay) - 1) begin
        @(posedge clk);
      end
      pixels = u_source.closed_line_beats[u_source.lines_closed - 1] / (scene_bands / 4);
      words_left = u_checker.expected_count - u_checker.received;

      // rst_n is first seen low delay + 1 edges after the take
      in_pass = pixels >= 2 && u_checker.received <= score_word && delay + 1 <= pair_cycles;
      three_cycle_core_reset();
      pass_resets++;
      pass_resets_inside += int'(in_pass);
      $display("note: three-cycle core reset %0d cycles after the pair was taken, %0d words to leave, %0s",
               delay + 1, words_left, in_pass ? "inside its passes" : "outside its passes");
      $display("note: STATUS read after it answered at try %0d, %0d ring cycles after the reset", status_tries,
               status_answered);

      u_source.seek(0);
      play_script();
    end
  endtask

  // Checks that the scene's script does not cover: busy answers while an
  // apply is pending, a merged apply, refused accesses and words for other
  // stations. The apply is held pending by holding result_ready low while
  // the scene's last line is sent three times, so that pixels stay in flight.
  task automatic run_register_extras();
    logic [15:0] bands_value;
    logic [15:0] endmembers_value;
    logic [15:0] threshold_value;
    logic [15:0] status_value;
    logic [15:0] read_data;
    logic [15:0] test_value;
    int status;
    int last_line_start;
    int segments;
    int words;
    int waited;

    ring_read(BANDS, bands_value);
    ring_read(ENDMEMBERS, endmembers_value);
    ring_read(THRESHOLD_LO, threshold_value);
    ring_read(STATUS, status_value);
    segments = u_source.segments_sent;

    step = "busy while an apply is pending";
    last_line_start = lines_total - 1;
    while (last_line_start > 0 && !u_source.line_beats[last_line_start - 1][64]) begin
      last_line_start--;
    end
    u_checker.hold = 1'b1;
    for (int n = 0; n < 3; n++) begin
      u_source.seek(last_line_start);
      u_checker.expect_file_range(line_block_start[line_blocks - 1],
                                  line_block_end[line_blocks - 1] - line_block_start[line_blocks - 1]);
      u_source.release_beats(lines_total - last_line_start);
      waited = 0;
      while (u_source.live_index < lines_total && waited < 2000) begin
        @(posedge clk);
        waited = pixel_ready ? 0 : waited + 1;
      end
      if (u_source.live_index < lines_total) begin
        break;
      end
    end
    repeat (500) @(posedge clk);

    ring_write(CONTROL, 16'h0001, DONE);
    ring_expect(STATUS, 16'h0001, 16'h0003);
    ring_write(THRESHOLD_LO, threshold_value, BUSY);
    ring_write(ENDMEMBERS, endmembers_value, BUSY);
    ring_write(8'h80, 16'h0123, BUSY);
    ring_write(CONTROL, 16'h0001, DONE);
    ring_expect(STATUS, 16'h0001, 16'h0001);

    u_checker.hold = 1'b0;
    wait (u_source.live_index >= lines_total);
    wait (u_checker.received >= u_checker.expected_count);
    do begin
      repeat (20) @(posedge ring_clk);
      ring_read(STATUS, read_data);
    end while (read_data[APPLY_PENDING]);
    ring_write(THRESHOLD_LO, threshold_value, DONE);
    ring_expect(STATUS, status_value, 16'h003F);
    ring_expect(ENDMEMBERS, endmembers_value, 16'hFFFF);

    step = "refused accesses";
    words = u_checker.received;
    ring_read_status(8'h40, REFUSED);
    ring_read_status(8'h09, REFUSED);
    ring_read_status(8'h7F, REFUSED);
    ring_write(8'h40, 16'h0001, REFUSED);
    ring_write(IDENT, 16'h0000, REFUSED);
    ring_write(FOUND, 16'h0003, REFUSED);
    ring_expect(IDENT, 16'h5A61, 16'hFFFF);
    ring_write(ENDMEMBERS, 16'd0, DONE);
    ring_write(CONTROL, 16'h0001, REFUSED);
    ring_expect(STATUS, 16'h0008, 16'h0009);
    ring_write(BANDS, 16'd132, DONE);
    ring_write(ENDMEMBERS, endmembers_value, DONE);
    ring_write(CONTROL, 16'h0003, REFUSED);
    ring_write(BANDS, bands_value, DONE);
    ring_write(STATUS, 16'h0008, DONE);
    ring_expect(STATUS, status_value, 16'h003F);

    step = "words for other stations";
    u_ring.forward_check(16'h3804, 16'h5803, 2);
    u_ring.forward_check(16'h5C02, 16'h0000, 2);
    u_ring.forward_check(16'h0A11, 16'h0000, 1);
    ring_expect(BANDS, bands_value, 16'hFFFF);

    step = "frames for other stations next to an access";
    for (int gap = 0; gap <= 3; gap++) begin
      for (int leading = 0; leading <= 1; leading++) begin
        test_value = 16'h1100 + 16'(gap * 2 + leading);
        u_ring.access_in_traffic(1'b1, THRESHOLD_LO, test_value, leading, gap, status, read_data);
        if (status != DONE) begin
          fail($sformatf("write of %h in traffic answered status %0d", test_value, status));
        end
        u_ring.access_in_traffic(1'b0, THRESHOLD_LO, 16'h5803, leading, gap, status, read_data);
        if (status != DONE || read_data !== test_value) begin
          fail($sformatf("read in traffic answered status %0d with %h, expected %h", status, read_data, test_value));
        end
      end
    end
    $display("note: responses in traffic: %0d held behind a forwarded frame, %0d followed by one, %0d frames lost",
             u_ring.held_responses, u_ring.followed_responses, u_ring.lost_frames);
    if (u_ring.held_responses == 0) begin
      fail("no response met a forwarded frame's data word, so the hold was not tried");
    end
    ring_write(THRESHOLD_LO, threshold_value, DONE);
    ring_expect(THRESHOLD_LO, threshold_value, 16'hFFFF);

    repeat (2000) @(posedge clk);
    if (u_source.segments_sent != segments || u_checker.received != words) begin
      fail("a refused or unchanged apply started work");
    end

    read_back_target(last_line_start);
  endtask

  // Every target word that the script wrote is read back while the last
  // line is sent again, so that ring reads meet the engine's own reads of
  // the target memory.
  task automatic read_back_target(input int last_line_start);
    logic [15:0] written [0:127];
    bit          was_written [0:127];
    logic [15:0] read_data;
    int          reads_in_line;
    int          words_read;

    step = "target read back during a live line";
    foreach (was_written[band]) begin
      was_written[band] = 1'b0;
    end
    for (int index = 0; index < op_total; index++) begin
      if (script[index][31:24] == 8'h01 && script[index][23]) begin
        written[script[index][22:16]] = script[index][15:0];
        was_written[script[index][22:16]] = 1'b1;
      end
    end

    u_source.seek(last_line_start);
    u_checker.expect_file_range(line_block_start[line_blocks - 1],
                                line_block_end[line_blocks - 1] - line_block_start[line_blocks - 1]);
    u_source.release_beats(lines_total - last_line_start);
    reads_in_line = 0;
    words_read = 0;
    foreach (written[band]) begin
      if (was_written[band]) begin
        ring_read(8'h80 + 8'(band), read_data);
        if (read_data !== written[band]) begin
          fail($sformatf("TARGET[%0d] read %h, written %h", band, read_data, written[band]));
        end
        words_read++;
        if (u_source.live_index < lines_total) begin
          reads_in_line++;
        end
      end
    end
    $display("note: %0d target words read back, %0d of them while the line was sent", words_read, reads_in_line);
    if (words_read < 4 || reads_in_line == 0) begin
      fail("no target word was read back while a line was sent");
    end
    wait (u_checker.received >= u_checker.expected_count);
  endtask

  // WORKLOAD FIGURES
  int          marks [0:MAX_WORDS-1];

  task automatic report_workload();
    int mark_count;
    int scores_between;
    longint cycles;
    int first;
    int last;
    logic [64:0] word;

    mark_count = 0;
    for (int i = 0; i < expected_total; i++) begin
      word = u_checker.file_words[i];
      if (word[63:60] == 4'h1 && word[32] == 1'b0) begin
        marks[mark_count] = i;
        mark_count++;
      end
    end
    if (mark_count < 4) begin
      fail($sformatf("the workload has %0d pairs, too few to measure", mark_count));
      return;
    end

    // skip the first pair, which carries the pipeline fill
    first = marks[1];
    last = marks[mark_count - 1];
    scores_between = 0;
    for (int i = first; i < last; i++) begin
      if (u_checker.file_words[i][63:60] == 4'h1) begin
        scores_between++;
      end
    end
    cycles = u_checker.moved_cycle[last] - u_checker.moved_cycle[first];
    if (cycles % longint'(scores_between) == 0) begin
      $display("FIGURE cycles_per_pixel %0d", cycles / longint'(scores_between));
    end else begin
      $display("FIGURE cycles_per_pixel %0.3f", real'(cycles) / real'(scores_between));
    end
    $display("FIGURE workload_start_ns %0d", longint'(u_checker.moved_time[first]));
    $display("FIGURE workload_end_ns %0d", longint'(u_checker.moved_time[last]));
    $display("workload: %0d cycles over %0d pixels, pairs %0d to %0d", cycles, scores_between, 1,
             mark_count - 1);
  endtask

  // The estimate leaves out the generator runs and target passes.
  task automatic report_training();
    longint estimate;
    int words;
    int pass_cycles;
    int pixels;

    words = scene_bands / 4;
    pass_cycles = words + (words % 2);
    pixels = segment_total / words;
    estimate = 0;
    for (int k = 0; k < active_endmembers; k++) begin
      estimate += longint'(pixels) * longint'(((k + 1) * pass_cycles > 2 * words) ? (k + 1) * pass_cycles : 2 * words);
      estimate += longint'(2 * (k + 1) * pass_cycles);
    end
    $display("FIGURE training_cycles %0d", training_cycles);
    $display("training: %0d pixels, K = %0d, %0d cycles measured from the first replay request, %0d estimated",
             pixels, active_endmembers, training_cycles, estimate);
  endtask

  // LINE PEAK CASES
  // The checker judges the peak of every line word. Each run must also have
  // met the cases that its scene or traffic was written for.
  task automatic require_case(input string name, input int count);
    if (count == 0) begin
      fail($sformatf("no %s, so the line peak case was not exercised", name));
    end
  endtask

  task automatic check_peak_cases();
    $display("note: line peaks judged in %0d line words", u_checker.peak_checks);
    $display("note: line peaks: all-negative %0d, tied %0d, one pixel %0d, partial %0d, unscored %0d, no complete pixel %0d, cleared %0d",
             u_checker.negative_peak_lines, u_checker.tied_peak_lines, u_checker.single_pixel_lines,
             u_checker.partial_peak_lines, u_checker.unscored_lines, u_checker.empty_lines,
             u_checker.cleared_lines);
    $display("note: line peaks: held %0d, after an endmember %0d, core reset in a peaked line %0d, after it %0d",
             u_checker.held_peak_lines, u_checker.lines_after_member, u_checker.resets_in_peak,
             u_checker.lines_after_reset_in_peak);
    require_case("line word", u_checker.peak_checks);
    case (test_name)
      "partial": begin
        require_case("all-negative line peaking past pixel 0", u_checker.negative_peak_lines);
        require_case("line with two equal highest scores", u_checker.tied_peak_lines);
        require_case("one-pixel line", u_checker.single_pixel_lines);
        require_case("partial line peaking past pixel 0", u_checker.partial_peak_lines);
        require_case("unscored line", u_checker.unscored_lines);
        require_case("scored line without a complete pixel", u_checker.empty_lines);
        require_case("line without score words after a peak past pixel 0", u_checker.cleared_lines);
        require_case("scored line after an endmember block that followed a line", u_checker.lines_after_member);
      end
      "resets": begin
        require_case("core reset in a line peaking past pixel 0", u_checker.resets_in_peak);
        require_case("line after a core reset in a peaked line", u_checker.lines_after_reset_in_peak);
        $display("note: three-cycle core resets inside passes: %0d of %0d", pass_resets_inside, pass_resets);
        if (pass_resets == 0 || pass_resets_inside != pass_resets) begin
          fail($sformatf("%0d of %0d three-cycle core resets fell inside passes, so the mid-pass case was not exercised",
                         pass_resets_inside, pass_resets));
        end
      end
      "stalls": begin
        require_case("line word with a peak held back by result_ready", u_checker.held_peak_lines);
      end
      "k1", "reconfig": begin
        require_case("scored line after an endmember block that followed a line", u_checker.lines_after_member);
      end
      default: begin
      end
    endcase
  endtask

  // END OF RUN
  task automatic finish_run();
    if (total_errors() == 0 && errors == 0) begin
      step = "quiet check";
      repeat (3000) @(posedge clk);
    end
    if (u_checker.received != u_checker.expected_count && total_errors() == 0) begin
      fail($sformatf("%0d result words received, %0d expected", u_checker.received, u_checker.expected_count));
    end
    if (total_errors() == 0) begin
      check_peak_cases();
    end
    if (total_errors() == 0) begin
      if (test_name == "workload") begin
        report_workload();
      end
      if (test_name == "training" && training_cycles >= 0) begin
        report_training();
      end
    end
    $display("FIGURE cycles %0d", cycle);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", total_errors(), test_name);
      $fatal(1, "bench failed");
    end
    forever @(posedge clk);
  endtask

  // WATCHDOG
  longint      last_progress_cycle = 0;
  longint      progress_count = 0;
  longint      seen_progress = 0;

  always @(posedge clk) begin
    progress_count = longint'(u_source.live_moved) + longint'(u_source.replay_beats_moved)
                   + longint'(u_checker.received) + longint'(u_ring.responses);
    if (progress_count != seen_progress) begin
      seen_progress = progress_count;
      last_progress_cycle = cycle;
    end
    if (cycle - last_progress_cycle > idle_limit || cycle > max_cycles) begin
      $display("BENCH FAIL watchdog: %s at cycle %0d in step '%s'",
               (cycle > max_cycles) ? "cycle limit" : "no progress", cycle, step);
      $display("  live beats %0d of %0d released, segments %0d, results %0d of %0d, pixel_ready %b replay_req %b",
               u_source.live_moved, u_source.live_limit, u_source.segments_sent, u_checker.received,
               u_checker.expected_count, pixel_ready, replay_req);
      $fatal(1, "watchdog");
    end
  end

  always @(posedge clk) begin
    if (total_errors() > 0) begin
      repeat (20) @(posedge clk);
      $display("BENCH FAIL: %0d errors in test %s", total_errors(), test_name);
      $fatal(1, "bench failed");
    end
  end

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("scene=%s", scene)) begin
      scene = test_name;
      if (test_name == "stalls") begin
        scene = "workload";
      end else if (test_name == "resets") begin
        scene = "k1";
      end
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("cases=%s", cases));
    $display("test %s, scene %s, seed %0d, clock %0.3f ns", test_name, scene, seed, period_ns);

    u_ring.random_state ^= 32'(seed) * 32'h9E37_79B9;
    u_source.random_state ^= 32'(seed) * 32'h85EB_CA6B;
    u_checker.random_state ^= 32'(seed) * 32'hC2B2_AE35;

    case (test_name)
      "workload", "training", "resets", "bands124", "bands_min", "flat_first", "pivot_zero", "k1", "dark",
      "partial", "reconfig": begin
      end
      "stalls": begin
        u_source.gap_percent = 30;
        u_source.gap_longest = 8;
        u_source.ack_delay_longest = 20;
        u_checker.ready_percent = 60;
        u_checker.stall_chance = 8000;
        u_ring.idle_percent = 30;
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase

    load_scene();

    // POWER-ON RESET
    repeat (6) @(posedge ring_clk);
    ring_rst_n <= #(DRIVE_DELAY) 1'b1;
    repeat (2) @(posedge clk);
    rst_n <= #(DRIVE_DELAY) 1'b1;
    u_source.enabled = 1'b1;
    u_checker.hold = 1'b0;
    repeat (30) @(posedge ring_clk);

    if (test_name == "resets") begin
      run_resets();
    end else begin
      play_script();
      if (test_name == "reconfig") begin
        run_register_extras();
      end
      if (test_name == "stalls") begin
        run_training_under_traffic();
      end
    end
    finish_run();
  end

endmodule
