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
  // A pause stretches one low phase, which moves every later ring edge
  // against clk by less than a ring cycle when the pause is short.
  real  ring_pause_ns = 0.0;

  initial begin
    #3.1;
    forever begin
      #10.0 ring_clk = 1'b1;
      #10.0 ring_clk = 1'b0;
      if (ring_pause_ns > 0.0) begin
        #(ring_pause_ns);
        ring_pause_ns = 0.0;
      end
    end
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

  string       phase = "";                      // a later part of the run with a scene of its own

  task automatic fail(input string message);
    errors++;
    if (phase != "") begin
      message = {message, $sformatf(" (phase %s)", phase)};
    end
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

  // every block of expected.hex by number
  int          block_start [0:MAX_LINES-1];
  int          block_end [0:MAX_LINES-1];
  int          blocks = 0;

  // lines of lines.hex by number
  int          line_first [0:MAX_LINES-1];
  int          line_length [0:MAX_LINES-1];
  int          line_count = 0;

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
        stop_run();
      end
    end

    $readmemh({scene_path, "sizes.hex"}, sizes);
    expected_total = sizes[0];
    segment_total = sizes[1];
    lines_total = sizes[2];
    op_total = sizes[3];
    if (op_total < 1 || op_total > MAX_OPS) begin
      fail($sformatf("script.hex holds %0d ops, room for %0d", op_total, MAX_OPS));
      stop_run();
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

    line_count = 0;
    for (int beat = 0; beat < lines_total && line_count < MAX_LINES; beat++) begin
      if (beat == 0 || u_source.line_beats[beat - 1][64]) begin
        line_first[line_count] = beat;
        line_length[line_count] = 0;
        line_count++;
      end
      line_length[line_count - 1]++;
    end

    // find the blocks
    i = 0;
    blocks = 0;
    line_blocks = 0;
    while (i < expected_total) begin
      first = i;
      kind = int'(u_checker.file_words[i][63:60]);
      if (kind != 1 && kind != 2 && kind != 3) begin
        fail($sformatf("expected.hex word %0d (%h) does not start a block", i, u_checker.file_words[i]));
        stop_run();
      end
      do begin
        word = u_checker.file_words[i];
        i++;
      end while (!word[64] && i < expected_total);
      if (!word[64]) begin
        fail("expected.hex ends inside a block");
        stop_run();
      end
      if (blocks < MAX_LINES) begin
        block_start[blocks] = first;
        block_end[blocks] = i;
        blocks++;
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

  // One process carries out the bench's plain accesses, one at a time, so
  // that the ring master's access task is compiled once and not inlined at
  // every call.
  bit          access_requested = 1'b0;
  bit          access_write;
  logic [7:0]  access_address;
  logic [15:0] access_data;
  int          access_status;
  logic [15:0] access_read_data;
  bit          access_lost;

  always begin
    wait (access_requested);
    u_ring.access(access_write, access_address, access_data, RING_TIMEOUT, 1'b0, access_status,
                  access_read_data, access_lost);
    access_requested = 1'b0;
  end

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                             output int status, output logic [15:0] read_data);
    access_write = write;
    access_address = address;
    access_data = data;
    access_requested = 1'b1;
    wait (!access_requested);
    status = access_status;
    read_data = access_read_data;
    if (access_lost) begin
      stop_run();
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
    longint idle_cycle;
    int idle_polls;
    int rounds;
    int segments;

    // A STATUS read between a copy and the training that it starts shows
    // neither APPLY_PENDING nor TRAINING, so the training is taken as over
    // after two such reads in a row, and its length is counted to the first.
    limit = cycle + 2 * (longint'(segment_total) * 152 + 64000) + 20000;
    idle_polls = 0;
    idle_cycle = cycle;
    forever begin
      ring_read(STATUS, status_word);
      if (!status_word[APPLY_PENDING] && !status_word[TRAINING]) begin
        idle_polls++;
        if (idle_polls == 1) begin
          idle_cycle = cycle;
        end
        if (idle_polls >= 2) begin
          break;
        end
      end else begin
        idle_polls = 0;
      end
      if (cycle > limit) begin
        fail($sformatf("training not over by cycle %0d (STATUS %h)", limit, status_word));
        stop_run();
      end
      repeat (20) @(posedge ring_clk);
    end

    if (training_start_cycle >= 0 && training_cycles < 0) begin
      training_cycles = idle_cycle - training_start_cycle;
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
  int          request_rises = 0;

  always @(posedge clk) begin
    if (replay_req === 1'b1 && previous_request !== 1'b1) begin
      request_rises++;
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

  // The pixel_last of a requested segment also ends the drop after a core reset.
  always @(posedge clk) begin
    if (pixel_valid === 1'b1 && pixel_ready === 1'b1 && pixel_last === 1'b1 && replay_ack === 1'b1
        && replay_req === 1'b1) begin
      drop_next_line = 1'b0;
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
  // With a negative base, a drain op waits for every word that the bench
  // expects, for runs that give the expected blocks themselves.
  task automatic play_op(input int index, input int base, input int lines_at_start);
    logic [31:0] op;
    logic [15:0] read_data;
    int status;

    op = script[index];
    step = $sformatf("script op %0d (%h)", index, op);
    case (op[31:24])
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
        if (base < 0) begin
          wait (u_checker.received >= u_checker.expected_count);
        end else begin
          wait_results(base, lines_at_start);
        end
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
  endtask

  task automatic play_script();
    int base;
    int lines_at_start;

    base = u_checker.expected_count;
    u_checker.expect_file_range(0, expected_total);
    lines_at_start = result_lines;
    segments_at_wait = u_source.segments_sent;

    for (int index = 0; index < op_total; index++) begin
      if (script[index][31:24] == 8'h00) begin
        break;
      end
      play_op(index, base, lines_at_start);
    end

    step = "script end";
    wait (u_checker.received >= u_checker.expected_count);
  endtask

  // Ops first to last, with no expected words added
  task automatic play_ops(input int first, input int last);
    for (int index = first; index <= last && index < op_total; index++) begin
      if (script[index][31:24] == 8'h00) begin
        break;
      end
      play_op(index, -1, 0);
    end
  endtask

  function automatic int find_op(input int from, input logic [7:0] code, input int address);
    for (int index = from; index < op_total; index++) begin
      if (script[index][31:24] == code && (address < 0 || script[index][23:16] == 8'(address))) begin
        return index;
      end
    end
    return -1;
  endfunction

  task automatic require_op(input int index, input string what);
    if (index < 0) begin
      fail($sformatf("scene %s has no %s", scene, what));
      stop_run();
    end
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
      stop_run();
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
      stop_run();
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
        stop_run();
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
      stop_run();
    end
    pass_cycles = int'(u_checker.moved_cycle[base + score_word + 1] - u_checker.moved_cycle[base + score_word]);
    endmembers = active_endmembers;
    pair_cycles = 2 * (endmembers + 1) * pass_cycles;
    $display("note: pass scene: %0d cycles between the score words of the pair, K = %0d", pass_cycles, endmembers);
    if (pass_cycles < 1 || pass_cycles > 64) begin
      fail($sformatf("score words of the pair %0d cycles apart, not a pass length", pass_cycles));
      stop_run();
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

  // PHASES
  // Some runs go on, once their own checks have passed, with a phase that
  // loads a scene of its own after a core reset.
  task automatic defaults_after_core_reset();
    logic [15:0] read_data;

    ring_until_done(1'b0, STATUS, 16'h0000, read_data);
    if ((read_data & 16'h003F) !== 16'h0020) begin
      fail($sformatf("STATUS reads %h after a core reset, expected DEFAULTS alone", read_data));
    end
  endtask

  task automatic start_phase(input string name);
    phase = name;
    $display("phase %s", name);
    step = $sformatf("core reset before the %s phase", name);
    core_reset(4);
    defaults_after_core_reset();
    staged_endmembers = 16;
    active_endmembers = 16;
    predicting = 1'b0;
    u_checker.ready_percent = 100;
    u_checker.hold = 1'b0;
    scene = name;
    if (!file_exists({cases, "/", scene, "/sizes.hex"})) begin
      cases = "tests/cases";
    end
    load_scene();
    u_source.seek(0);
  endtask

  // Ops from the first to last with the expected words of the scene's first
  // blocks, where a drain op waits for the blocks of the lines sent so far.
  task automatic play_prefix(input int last, input int words);
    int base;
    int lines_at_start;

    base = u_checker.expected_count;
    u_checker.expect_file_range(0, words);
    lines_at_start = result_lines;
    segments_at_wait = u_source.segments_sent;
    for (int index = 0; index <= last; index++) begin
      play_op(index, base, lines_at_start);
    end
    wait (u_checker.received >= u_checker.expected_count);
  endtask

  function automatic int find_op_before(input int from, input logic [7:0] code);
    for (int index = from; index >= 0; index--) begin
      if (script[index][31:24] == code) begin
        return index;
      end
    end
    return -1;
  endfunction

  task automatic expect_block(input int number);
    u_checker.expect_file_range(block_start[number], block_end[number] - block_start[number]);
  endtask

  // APPLY AFTER A CORE RESET
  // No live line closes between the reset and the apply, so the unpacker is
  // still dropping live beats when the apply arrives. It counts as being at a
  // line start: the copy is made at once and the training asks for its
  // segment, whose pixel_last ends the drop.
  localparam int REQUEST_WAIT = 20000;          // clk cycles for replay_req after such an apply
  localparam int REST_WAIT = 20000;             // clk cycles for the rest of a line or segment to move

  task automatic wait_request(input int rises, input string situation);
    longint limit;
    logic [15:0] status_word;

    limit = cycle + REQUEST_WAIT;
    while (request_rises == rises && cycle < limit) begin
      @(posedge clk);
    end
    if (request_rises == rises) begin
      ring_read(STATUS, status_word);
      fail($sformatf("replay_req did not rise within %0d cycles of %s (STATUS %h): an apply written after a core reset with no beat in flight must be copied at once and start its training",
                     REQUEST_WAIT, situation, status_word));
      stop_run();
    end
  endtask

  task automatic wait_source(input string what, input string rule);
    longint limit;

    limit = cycle + REST_WAIT;
    while ((u_source.line_open || u_source.replay_state != u_source.REPLAY_IDLE
            || u_source.live_index < u_source.live_limit) && cycle < limit) begin
      @(posedge clk);
    end
    if (cycle >= limit) begin
      fail($sformatf("%s did not move within %0d cycles (pixel_ready %b, replay_req %b): %s", what, REST_WAIT,
                     pixel_ready, replay_req, rule));
      stop_run();
    end
  endtask

  // The scene from its first op, with the replay request checked after its
  // apply. The rest of a cut line, if any, is released once the training has
  // asked for its segment.
  task automatic play_after_reset(input int control_op, input int held_beats, input string situation);
    int rises;

    u_checker.expect_file_range(0, expected_total);
    segments_at_wait = u_source.segments_sent;
    staged_endmembers = 16;
    active_endmembers = 16;
    rises = request_rises;
    play_ops(0, control_op);
    wait_request(rises, situation);
    if (held_beats > 0) begin
      step = "rest of the cut line during the training";
      u_source.release_beats(held_beats);
      wait_source("the rest of a live line cut by a core reset",
                  "live beats after a core reset are taken and dropped up to the first pixel_last");
    end
    u_source.seek(0);
    play_ops(control_op + 1, op_total - 1);
    step = $sformatf("results after %s", situation);
    wait (u_checker.received >= u_checker.expected_count);
  endtask

  task automatic phase_apply_after_reset();
    int control_op;
    int cut;

    start_phase("apply_after_reset");
    control_op = find_op(0, 8'h01, CONTROL);
    require_op(control_op, "apply");
    if (line_count != 1 || line_length[0] < scene_bands / 2) begin
      fail($sformatf("scene %s must send one line of two pixels or more", scene));
      stop_run();
    end
    cut = 2;                                    // beats of the line before each core reset

    step = "apply after a core reset with no traffic";
    play_after_reset(control_op, 0, "an apply after a core reset with no beat in flight");

    // CORE RESET IN A LINE
    step = "core reset in a live line";
    u_source.seek(line_first[0]);
    u_source.release_beats(line_length[0]);
    wait (u_source.live_index >= line_first[0] + cut);
    core_reset(4);
    wait_source("the rest of a live line cut by a core reset",
                "live beats after a core reset are taken and dropped up to the first pixel_last");
    defaults_after_core_reset();
    step = "apply after a cut line";
    play_after_reset(control_op, 0, "an apply after the rest of a cut line was dropped");

    // APPLY BEFORE THE REST OF THE LINE
    step = "core reset in a held live line";
    u_source.seek(line_first[0]);
    u_source.release_beats(cut);
    wait (u_source.live_index >= line_first[0] + cut);
    core_reset(4);
    defaults_after_core_reset();
    step = "apply while the rest of the cut line is held";
    play_after_reset(control_op, line_length[0] - cut, "an apply written before the rest of a cut line");

    // CORE RESET IN A SEGMENT
    // The controller sends the rest of the segment after the reset, with
    // replay_req low. Those beats must be taken and give nothing, and the
    // scene's training after them must not see them.
    step = "core reset in a segment";
    segments_at_wait = u_source.segments_sent;
    ring_write(CONTROL, 16'h0003, DONE);
    wait (u_source.replay_state == u_source.REPLAY_SENDING && u_source.segment_index >= segment_total / 2);
    core_reset(4);
    wait_source("the rest of a segment cut by a core reset",
                "replay beats that move while no segment is requested are taken and give nothing");
    defaults_after_core_reset();
    step = "apply after a cut segment";
    play_after_reset(control_op, 0, "an apply after the rest of a cut segment");
  endtask

  // APPLY DURING A TRAINING
  // Between two rounds, with replay_req and replay_ack low, an apply is
  // written and a live line is offered at once. The line must be taken as
  // not scored, so that the controller can reach the boundary at which the
  // next round's segment starts, and the apply is copied after the training.
  task automatic phase_apply_in_training();
    int apply_op;
    int second_op;
    int rises;
    int line;
    logic [15:0] status_word;
    logic [64:0] word;
    longint limit;
    longint offered;
    int segments;

    start_phase("apply_in_training");
    apply_op = find_op(0, 8'h01, CONTROL);
    require_op(apply_op, "apply");
    second_op = find_op(apply_op + 1, 8'h01, CONTROL);
    require_op(second_op, "second apply");
    line = line_count - 1;
    if (line < 1 || line_blocks < 1 || line_length[line] % (scene_bands / 4) != 0) begin
      fail($sformatf("scene %s must end with a line of whole pixels", scene));
      stop_run();
    end

    step = "set-up before the training";
    play_ops(0, apply_op - 1);
    u_checker.expect_file_range(0, line_block_start[line_blocks - 1]);
    word = '0;
    word[64] = 1'b1;
    word[63:60] = 4'h2;
    word[59] = 1'b1;
    word[47:32] = 16'(line_length[line] / (scene_bands / 4));
    u_checker.expect_floating(word);

    step = "training, first round";
    segments_at_wait = u_source.segments_sent;
    rises = request_rises;
    play_ops(apply_op, apply_op);
    limit = cycle + REQUEST_WAIT;
    wait (request_rises > rises || cycle > limit);
    wait ((replay_req === 1'b0 && replay_ack === 1'b0) || cycle > limit);
    if (cycle > limit) begin
      fail("the first round of the training did not end");
      stop_run();
    end

    step = "apply between rounds";
    rises = request_rises;
    ring_write(CONTROL, 16'h0001, DONE);
    if (request_rises != rises || replay_req !== 1'b0) begin
      fail("the next round asked for its segment before the apply was answered, so the case was not exercised");
      stop_run();
    end
    u_source.seek(line_first[line]);
    u_source.release_beats(line_length[line]);
    offered = cycle;
    ring_read(STATUS, status_word);
    if (!status_word[APPLY_PENDING] || !status_word[TRAINING]) begin
      fail($sformatf("STATUS reads %h after an apply written during a training, expected APPLY_PENDING and TRAINING",
                     status_word));
    end
    wait_source("a live line offered while replay_req was low during a training with an apply pending",
                "such a line is taken as usual and is not scored, and the apply waits for the training to end");
    $display("note: line taken between rounds in %0d cycles; replay_req rose %0d times meanwhile",
             cycle - offered, request_rises - rises);

    step = "training, later rounds";
    wait_training();
    ring_read(STATUS, status_word);
    if (status_word[APPLY_PENDING] || status_word[TRAINING] || !status_word[REFLECTORS_VALID]) begin
      fail($sformatf("STATUS reads %h after the training and the copy of the apply made in it", status_word));
    end
    segments = u_source.segments_sent;
    repeat (500) @(posedge clk);
    if (u_source.segments_sent != segments || replay_req !== 1'b0) begin
      fail("the apply written during the training started a second training, though nothing had changed");
    end
    if (u_checker.floating_words.size() != 0) begin
      fail("no line word came for the line taken between rounds");
    end

    step = "line after the training";
    u_checker.expect_file_range(line_block_start[line_blocks - 1],
                                line_block_end[line_blocks - 1] - line_block_start[line_blocks - 1]);
    play_ops(apply_op + 2, second_op - 1);
    u_source.seek(line_first[line]);
    play_ops(second_op + 1, op_total - 1);
    wait (u_checker.received >= u_checker.expected_count);
  endtask

  // THRESHOLD AT A LINE
  // result_ready is held low while a whole line is sent and the threshold is
  // changed and applied, and until the copy has been made, so that the
  // line's words wait for the compressor across the copy.
  localparam int COPY_WAIT = 5000;              // clk cycles for the copy while the results are held

  task automatic wait_copy();
    logic [15:0] status_word;
    longint limit;

    limit = cycle + COPY_WAIT;
    forever begin
      ring_read(STATUS, status_word);
      if (!status_word[APPLY_PENDING]) begin
        break;
      end
      if (cycle > limit) begin
        fail($sformatf("the apply was not copied within %0d cycles while the words of a whole line waited for the compressor (STATUS %h), so the case was not exercised",
                       COPY_WAIT, status_word));
        stop_run();
      end
    end
  endtask

  task automatic phase_threshold_at_line();
    logic [31:0] op;
    bit held;
    int held_lines;
    int base;
    int lines_at_start;

    start_phase("threshold_at_line");
    base = u_checker.expected_count;
    u_checker.expect_file_range(0, expected_total);
    lines_at_start = result_lines;
    segments_at_wait = u_source.segments_sent;
    held = 1'b0;
    held_lines = 0;
    for (int index = 0; index < op_total && script[index][31:24] != 8'h00; index++) begin
      op = script[index];
      if (op[31:24] == 8'h03 && index + 1 < op_total && script[index + 1][31:16] == {8'h01, THRESHOLD_LO}) begin
        // The words of the lines before must have left, or the copy would
        // wait for them. The line count is kept on the falling edge.
        @(negedge clk);
        @(posedge clk);
        wait_results(base, lines_at_start);
        u_checker.hold = 1'b1;
        u_checker.note = "a line's flags and flagged count use the threshold active when its first beat moved";
        held = 1'b1;
        held_lines++;
      end
      play_op(index, base, lines_at_start);
      if (held && op[31:16] == {8'h01, CONTROL}) begin
        step = $sformatf("copy with the words of line %0d held", held_lines);
        wait_copy();
        u_checker.hold = 1'b0;
        held = 1'b0;
      end
    end
    if (held_lines == 0) begin
      fail($sformatf("scene %s changes no threshold after a line", scene));
    end
    step = "script end";
    wait (u_checker.received >= u_checker.expected_count);
    u_checker.note = "";
  endtask

  // TIMED PAIRS
  // A pair is a first access A and a second access B whose clk cycle is
  // swept across an event that A starts: a copy, a raw target read or a
  // segment count. The ring reaches the core through a synchronizer, so the
  // ports do not show the cycle in which an access is carried out, and the
  // sweep is placed by the bench's own timing. A is sent at a ring edge at a
  // fixed place in a pair of clk cycles, and B a fixed count of ring cycles
  // later, after a pause of the ring clock given in thirds of a clk period.
  // Where A's event follows a held beat, the beat is released in the first
  // clk cycle after A has been answered.
  localparam int PAIR_EDGES = 12;               // ring cycles from A's request to B's, more than A's answer takes
  localparam real ALIGN_FRACTION = 0.3;         // of a clk period after a rising edge of an even cycle
  localparam int IDLE_WAIT = 200000;            // clk cycles for the block to settle after a step
  localparam int IDLE_GAP = 8;                  // ring cycles between STATUS reads while waiting

  localparam int PAIR_REFLECTION = 0;           // CONTROL at a target-only reflection's raw target read
  localparam int PAIR_RETRAIN = 1;              // retrain at a training's raw target read
  localparam int PAIR_TARGET_WRITE = 2;         // TARGET write at a target-only reflection's raw target read
  localparam int PAIR_MERGE = 3;                // retrain at the copy of a pending apply
  localparam int PAIR_STAGED = 4;               // THRESHOLD_HI write at the copy of a pending apply
  localparam int PAIR_STATUS = 5;               // STATUS write at a segment that sets SEGMENT_ERROR

  // The event of a pair follows the released beat, or A's arrival in the
  // core, by a fixed count of clk cycles, and B reaches the core a fixed
  // time after its ring edge. A sweep is therefore centred on a pause of
  // CENTRE_CYCLES clk periods less CENTRE_NS, and it steps across
  // WINDOW_THIRDS thirds of a period on each side. The figures were fitted
  // to the offsets that tb/window_probes.sv records at four lanes (7.27 ns
  // and 6.25 ns) and at two lanes (7.27 ns), where the raw target read comes
  // a cycle earlier. Each build then meets every offset from -2 to +2 three
  // times. The closest case, the raw target read at two lanes, would lose an
  // offset only if its centre moved by more than two thirds of a period.
  localparam real CENTRE_CYCLES [0:5] = '{59.7, 59.7, 59.7, 43.0, 43.0, 54.7};
  localparam real CENTRE_NS [0:5] = '{52.0, 52.0, 52.0, 30.0, 30.0, 252.0};
  localparam int WINDOW_THIRDS = 9;
  localparam int FAR_THIRDS = 30;               // far steps before and after the window
  localparam int ORDER_THIRDS = 21;             // steps compared for the order of outcomes
  localparam int MAX_STEPS = 64;

  // SWEEP RECORD
  // Plain variables that name the sweep and its step, for a probe module
  // compiled beside the bench.
  string       sweep_name = "";
  int          sweep_pair = -1;
  int          sweep_step = 0;                  // steps begun in the sweep
  int          sweep_pause = 0;                 // pause of the step, in thirds of a clk period
  logic        pair_sent = 1'b0;                // A has gone out and its step is not over

  logic [15:0] race_bands [$];                  // bands of the TARGET writes after an apply
  logic [15:0] race_before [$];                 // their values before the writes
  logic [15:0] race_after [$];                  // the values written
  int          race_line = 0;                   // line of lines.hex held and sent in every step
  int          race_line_block = 0;             // block of that line's words
  int          race_member_block = 0;           // block of a training's endmember
  int          race_rounds = 0;                 // rounds of one training
  logic [15:0] race_threshold_hi = '0;
  string       rule_note = "";                  // the rule that the expected words of a sweep follow

  int          step_pauses [0:MAX_STEPS-1];
  int          step_outcomes [0:MAX_STEPS-1];   // 1 busy (or still set), 0 done (or cleared)
  int          step_count = 0;

  // port events of a step
  longint      segment_end_cycle = -1;          // last beat of the latest segment moved
  longint      release_cycle = -1;              // the held beat released
  longint      ready_again_cycle = -1;          // pixel_ready high again after the release
  logic        ready_dropped = 1'b0;

  always @(posedge clk) begin
    if (pixel_valid === 1'b1 && pixel_ready === 1'b1 && pixel_last === 1'b1 && replay_ack === 1'b1) begin
      segment_end_cycle = cycle;
    end
    if (release_cycle >= 0 && cycle > release_cycle && ready_again_cycle < 0) begin
      if (pixel_ready !== 1'b1) begin
        ready_dropped = 1'b1;
      end else if (ready_dropped) begin
        ready_again_cycle = cycle;
      end
    end
  end

  task automatic timed_pair(input logic [7:0] address_a, input logic [15:0] data_a, input int pause,
                            input logic [7:0] address_b, input logic [15:0] data_b, input bit release_beat,
                            output int status_a, output int status_b, output longint b_sent);
    logic [15:0] read_a;
    logic [15:0] read_b;
    longint anchor;
    longint answered;
    real next_edge;
    real place;

    // The ring edge before A is moved to the same place in a pair of clk
    // cycles in every step, since the copy and the passes keep to even
    // cycles and a pause would otherwise land differently from step to step.
    @(posedge ring_clk);
    next_edge = $realtime + 20.0 - period_ns / 2.0;
    place = next_edge - 2.0 * period_ns * $floor(next_edge / (2.0 * period_ns));
    ring_pause_ns = ALIGN_FRACTION * period_ns - place;
    if (ring_pause_ns < 0.0) begin
      ring_pause_ns += 2.0 * period_ns;
    end
    @(posedge ring_clk);
    pair_sent = 1'b1;
    release_cycle = -1;
    ready_again_cycle = -1;
    ready_dropped = 1'b0;
    anchor = u_ring.ring_cycle;
    answered = -1;
    fork
      begin
        ring_access(1'b1, address_a, data_a, status_a, read_a);
        answered = u_ring.ring_cycle;
      end
      repeat (PAIR_EDGES) @(posedge ring_clk);
    join
    if (answered - anchor > PAIR_EDGES) begin
      fail($sformatf("the first access of a timed pair was answered %0d ring cycles after it was sent, later than the %0d that the pair allows",
                     answered - anchor, PAIR_EDGES));
    end
    if (release_beat) begin
      fork
        begin
          @(posedge clk);
          release_cycle = cycle;
          u_source.release_beats(1);
        end
      join_none
    end
    ring_pause_ns = real'(pause) * period_ns / 3.0;
    fork
      ring_access(1'b1, address_b, data_b, status_b, read_b);
      begin
        @(posedge ring_clk);
        b_sent = cycle;
      end
    join
  endtask

  // A STATUS read between a copy and the training that it starts shows
  // neither APPLY_PENDING nor TRAINING, and one at the end of a training
  // shows neither TRAINING nor REFLECTORS_VALID. The block is taken as idle
  // after two idle reads in a row.
  task automatic wait_idle(output logic [15:0] status_word);
    longint limit;
    int idle_reads;

    limit = cycle + IDLE_WAIT;
    idle_reads = 0;
    forever begin
      ring_read(STATUS, status_word);
      if (!status_word[APPLY_PENDING] && !status_word[TRAINING] && status_word[REFLECTORS_VALID]) begin
        idle_reads++;
      end else begin
        idle_reads = 0;
      end
      if (idle_reads >= 2) begin
        break;
      end
      if (cycle > limit) begin
        fail($sformatf("the block did not settle within %0d cycles (STATUS %h)", IDLE_WAIT, status_word));
        stop_run();
      end
      repeat (IDLE_GAP) @(posedge ring_clk);
    end
  endtask

  task automatic send_race_line();
    u_source.seek(line_first[race_line]);
    u_source.release_beats(line_length[race_line]);
  endtask

  // The line stops one beat short of its end once the score words of its
  // complete pixels have left, so that the copy follows the last beat after
  // the passes of one pixel alone.
  task automatic hold_race_line();
    int words;

    words = u_checker.received;
    u_source.seek(line_first[race_line]);
    u_source.release_beats(line_length[race_line] - 1);
    wait (u_source.live_index >= line_first[race_line] + line_length[race_line] - 1);
    wait (u_checker.received >= words + line_length[race_line] / (scene_bands / 4) - 1);
    repeat (10) @(posedge clk);
  endtask

  // Every TARGET write of the step answers busy or done, a done write must
  // read back and a busy one must have changed nothing. A retrain written
  // during another's training stays pending until that training ends, which
  // cannot be before its last segment has been sent, and only busy is right
  // until then.
  task automatic race_target_writes(input int segments, input bit retrain, input string situation);
    int status;
    logic [15:0] read_data;
    bit done [$];
    bit pending;

    done.delete();
    foreach (race_bands[n]) begin
      ring_access(1'b1, 8'h80 + 8'(race_bands[n]), race_after[n], status, read_data);
      pending = retrain && u_source.segments_sent - segments < race_rounds;
      if (status != BUSY && status != DONE) begin
        fail($sformatf("TARGET[%0d] write %s answered status %0d", race_bands[n], situation, status));
      end else if (status == DONE && pending) begin
        fail($sformatf("TARGET[%0d] write %s answered done while the apply written before it was pending, before the raw target was read for it",
                       race_bands[n], situation));
      end
      done.push_back(status == DONE);
    end
    foreach (race_bands[n]) begin
      ring_read(8'h80 + 8'(race_bands[n]), read_data);
      if (read_data !== (done[n] ? race_after[n] : race_before[n])) begin
        fail($sformatf("TARGET[%0d] reads %h after a write of %h answered %s %s; a busy write changes nothing and a done one is stored",
                       race_bands[n], read_data, race_after[n], done[n] ? "done" : "busy", situation));
      end
    end
  endtask

  task automatic restore_target();
    foreach (race_bands[n]) begin
      ring_write(8'h80 + 8'(race_bands[n]), race_before[n], DONE);
    end
  endtask

  function automatic int rounds_of(input int found, input int endmembers);
    return (found < endmembers) ? found + 1 : endmembers;
  endfunction

  // One step of a pair. The outcome is 1 for a busy B (or SEGMENT_ERROR
  // still set after it) and 0 otherwise.
  task automatic pair_step(input int pair, input int pause, output int outcome);
    int status_a;
    int status_b;
    logic [15:0] read_data;
    logic [15:0] status_word;
    int segments;
    longint answered;
    longint b_sent;
    bit retrain;

    outcome = 0;
    sweep_step++;
    sweep_pause = pause;
    u_checker.note = $sformatf("%s (step '%s')", rule_note, step);
    case (pair)
      PAIR_REFLECTION, PAIR_RETRAIN: begin
        retrain = (pair == PAIR_RETRAIN);
        restore_target();
        expect_block(race_line_block);
        if (retrain) begin
          expect_block(race_member_block);
          expect_block(race_member_block);
        end
        hold_race_line();
        segments = u_source.segments_sent;
        timed_pair(CONTROL, retrain ? 16'h0003 : 16'h0001, pause, CONTROL, retrain ? 16'h0003 : 16'h0001, 1'b1,
                   status_a, status_b, b_sent);
        if (status_a != DONE || status_b != DONE) begin
          fail($sformatf("the two applies answered status %0d and %0d, expected done", status_a, status_b));
        end
        race_target_writes(segments, retrain, retrain ? "after a retrain written during a training" :
                           "after an apply written at a target-only reflection");
        if (retrain) begin
          wait_idle(status_word);
          if (u_source.segments_sent - segments != 2 * race_rounds) begin
            fail($sformatf("two retrains replayed %0d segments, expected %0d", u_source.segments_sent - segments,
                           2 * race_rounds));
          end
        end
        expect_block(race_line_block);
        send_race_line();
        wait (u_checker.received >= u_checker.expected_count);
      end

      PAIR_TARGET_WRITE: begin
        restore_target();
        expect_block(race_line_block);
        hold_race_line();
        timed_pair(CONTROL, 16'h0001, pause, 8'h80 + 8'(race_bands[0]), race_after[0], 1'b1, status_a, status_b,
                   b_sent);
        if (status_a != DONE || (status_b != DONE && status_b != BUSY)) begin
          fail($sformatf("apply and TARGET write answered status %0d and %0d", status_a, status_b));
        end
        outcome = (status_b == BUSY);
        ring_read(8'h80 + 8'(race_bands[0]), read_data);
        if (read_data !== ((status_b == DONE) ? race_after[0] : race_before[0])) begin
          fail($sformatf("TARGET[%0d] reads %h after a write of %h answered %s at the raw target read; a busy write changes nothing and a done one is stored",
                         race_bands[0], read_data, race_after[0], (status_b == DONE) ? "done" : "busy"));
        end
        expect_block(race_line_block);
        send_race_line();
        wait (u_checker.received >= u_checker.expected_count);
      end

      PAIR_MERGE: begin
        expect_block(race_line_block);
        expect_block(race_member_block);
        hold_race_line();
        segments = u_source.segments_sent;
        timed_pair(CONTROL, 16'h0001, pause, CONTROL, 16'h0003, 1'b1, status_a, status_b, b_sent);
        if (status_a != DONE || status_b != DONE) begin
          fail($sformatf("apply and retrain apply answered status %0d and %0d, expected done", status_a, status_b));
        end
        wait_idle(status_word);
        segments = u_source.segments_sent - segments;
        if (segments != race_rounds) begin
          fail($sformatf("a retrain apply carried out about the copy of a pending apply gave %0d segments (STATUS %h), expected exactly one training of %0d: merged into the copy or applied after it, its retrain bit must start one training",
                         segments, status_word, race_rounds));
          stop_run();
        end
        wait (u_checker.received >= u_checker.expected_count);
      end

      PAIR_STAGED: begin
        expect_block(race_line_block);
        expect_block(race_line_block);
        hold_race_line();
        timed_pair(CONTROL, 16'h0001, pause, THRESHOLD_HI, 16'h8000, 1'b1, status_a, status_b, b_sent);
        if (status_a != DONE || (status_b != DONE && status_b != BUSY)) begin
          fail($sformatf("apply and THRESHOLD_HI write answered status %0d and %0d", status_a, status_b));
        end
        outcome = (status_b == BUSY);
        if (status_b == BUSY && ready_again_cycle >= 0 && b_sent > ready_again_cycle) begin
          fail($sformatf("a THRESHOLD_HI write sent %0d cycles after pixel_ready rose again with the copy answered busy",
                         b_sent - ready_again_cycle));
        end
        ring_read(THRESHOLD_HI, read_data);
        if (read_data !== ((status_b == DONE) ? 16'h8000 : race_threshold_hi)) begin
          fail($sformatf("THRESHOLD_HI reads %h after a write of 8000 answered %s at a copy; a busy write changes nothing and a done one changes the staged value",
                         read_data, (status_b == DONE) ? "done" : "busy"));
        end
        send_race_line();
        wait (u_checker.received >= u_checker.expected_count);
        if (read_data !== race_threshold_hi) begin
          ring_write(THRESHOLD_HI, race_threshold_hi, DONE);
        end
      end

      PAIR_STATUS: begin
        expect_block(race_member_block);
        timed_pair(CONTROL, 16'h0003, pause, STATUS, 16'h0010, 1'b0, status_a, status_b, b_sent);
        answered = cycle;
        if (status_a != DONE || status_b != DONE) begin
          fail($sformatf("retrain apply and STATUS write answered status %0d and %0d, expected done", status_a,
                         status_b));
        end
        wait_idle(status_word);
        outcome = status_word[4];
        if (answered < segment_end_cycle && !status_word[4]) begin
          fail($sformatf("a STATUS write answered before the short segment ended left SEGMENT_ERROR clear (STATUS %h)",
                         status_word));
        end
        wait (u_checker.received >= u_checker.expected_count);
      end

      default: begin
        fail($sformatf("unknown pair %0d", pair));
        stop_run();
      end
    endcase
    pair_sent = 1'b0;
  endtask

  // Outcomes of steps seven clk periods apart in their pauses must keep the
  // order of busy (or set) before done (or cleared). Closer steps are left
  // out, since a crossing can round either way and the order of their B
  // against the event is not certain from the ports.
  task automatic check_order(input string name, input string early, input string late);
    for (int a = 0; a < step_count; a++) begin
      for (int b = 0; b < step_count; b++) begin
        if (step_pauses[b] >= step_pauses[a] + ORDER_THIRDS && step_outcomes[a] == 0 && step_outcomes[b] == 1) begin
          fail($sformatf("%s: %s with a pause of %0d thirds of a clk period but %s with %0d, later", name, late,
                         step_pauses[a], early, step_pauses[b]));
        end
      end
    end
  endtask

  task automatic run_step(input int pair, input string name, input int pause);
    int outcome;

    step = $sformatf("%s, pause of %0d thirds", name, pause);
    pair_step(pair, pause, outcome);
    if (step_count < MAX_STEPS) begin
      step_pauses[step_count] = pause;
      step_outcomes[step_count] = outcome;
      step_count++;
    end
  endtask

  task automatic run_sweep(input int pair, input string name, input bit far_steps);
    int centre;
    string text;

    centre = int'(3.0 * (CENTRE_CYCLES[pair] - CENTRE_NS[pair] / period_ns));
    if (centre - WINDOW_THIRDS < 0) begin
      fail($sformatf("%s: the window centre, a pause of %0d thirds of a clk period, lies too early to be swept", name,
                     centre));
      stop_run();
    end
    sweep_name = name;
    sweep_pair = pair;
    sweep_step = 0;
    step_count = 0;
    for (int k = -WINDOW_THIRDS; k <= WINDOW_THIRDS; k++) begin
      run_step(pair, name, centre + k);
    end
    if (far_steps) begin
      run_step(pair, name, (centre < FAR_THIRDS) ? 0 : centre - FAR_THIRDS);
      run_step(pair, name, centre + FAR_THIRDS);
    end
    text = "";
    for (int n = 0; n < step_count; n++) begin
      text = {text, $sformatf(" %0d:%0d", step_pauses[n], step_outcomes[n])};
    end
    $display("note: %s: %0d steps around a pause of %0d thirds of a clk period, pause:outcome%s", name, step_count,
             centre, text);
    sweep_name = "";
    sweep_pair = -1;
    u_checker.note = "";
  endtask

  // APPLIES AND TARGET WRITES AT THE RAW TARGET READ
  // The first apply of each step starts a target-only reflection or a
  // training, and the second access meets its raw target read. Target writes
  // after the second apply answer busy until the raw target has been read
  // for it, and the next line is scored with the target as it stood then.
  // An apply copied at once has ended its raw target read before the next
  // ring access can reach the core, so the first apply waits for a held line
  // and its copy follows the line's last beat.
  task automatic race_data_from(input int first_op, input int count);
    int band;

    race_bands.delete();
    race_before.delete();
    race_after.delete();
    for (int index = first_op; index < first_op + count; index++) begin
      if (script[index][31:24] != 8'h01 || !script[index][23]) begin
        fail($sformatf("scene %s: op %0d is not a TARGET write", scene, index));
        stop_run();
      end
      band = int'(script[index][22:16]);
      race_bands.push_back(16'(band));
      race_after.push_back(script[index][15:0]);
      race_before.push_back(16'h0000);
      for (int earlier = first_op - 1; earlier >= 0; earlier--) begin
        if (script[earlier][31:16] == {8'h01, 8'h80 + 8'(band)}) begin
          race_before[race_before.size() - 1] = script[earlier][15:0];
          break;
        end
      end
    end
  endtask

  task automatic phase_apply_target_race();
    int route_one;
    int route_two;
    int single;
    int writes;
    logic [15:0] found;

    start_phase("apply_target_race");
    route_one = find_op(find_op(find_op(0, 8'h01, CONTROL) + 1, 8'h01, CONTROL) + 1, 8'h01, CONTROL);
    require_op(route_one, "target-only apply");
    writes = route_one + 2;
    while (writes < op_total && script[writes][31:24] == 8'h01 && script[writes][23]) begin
      writes++;
    end
    writes -= route_one + 2;
    route_two = find_op(route_one + 2, 8'h01, CONTROL);
    require_op(route_two, "retrain");
    single = find_op(find_op(route_two + 1, 8'h01, CONTROL) + 1, 8'h01, CONTROL);
    require_op(single, "apply of the single write");
    if (blocks != 8 || line_blocks != 5 || line_count != 6 || writes < 1 || u_checker.file_words[block_start[0]][63:60] != 4'h3) begin
      fail($sformatf("scene %s does not have the steps of this phase", scene));
      stop_run();
    end
    race_line = 1;
    race_line_block = 2;
    race_member_block = 0;

    step = "set-up of the target race";
    play_prefix(find_op_before(route_one, 8'h04), block_end[race_line_block]);
    ring_read(FOUND, found);
    race_rounds = rounds_of(int'(found), active_endmembers);

    // FIRST ROUTE
    race_data_from(route_one + 2, writes);
    rule_note = "TARGET writes after an apply answer busy until the raw target has been read for it, so the next line is scored with the target as it stood at the second apply";
    run_sweep(PAIR_REFLECTION, "apply at a target-only reflection's raw target read", 1'b0);

    // SECOND ROUTE
    rule_note = "the line after two retrains is scored with the target as it stood at the second";
    run_sweep(PAIR_RETRAIN, "retrain at a training's raw target read", 1'b0);

    // ONE WRITE
    restore_target();
    race_data_from(single + 1, 1);
    rule_note = "the next line is scored with the target as it stood at the apply";
    run_sweep(PAIR_TARGET_WRITE, "TARGET write at a target-only reflection's raw target read", 1'b1);
    check_order("TARGET write at the raw target read", "busy", "done");
    rule_note = "";
  endtask

  // ACCESSES AT A COPY AND AT A SEGMENT COUNT
  // A line is held one beat short of its end with an apply pending, and its
  // last beat is released so that the copy follows at a fixed cycle. The
  // last sweep times a STATUS write against the end of a segment one pixel
  // short, which sets SEGMENT_ERROR.
  task automatic phase_apply_merge_race();
    int first_send;
    int merge_apply;
    int staged_apply;
    int segment_apply;
    logic [15:0] found;

    start_phase("apply_merge_race");
    merge_apply = find_op(find_op(0, 8'h01, CONTROL) + 1, 8'h01, CONTROL);
    require_op(merge_apply, "apply before the merge");
    staged_apply = find_op(merge_apply + 2, 8'h01, CONTROL);
    require_op(staged_apply, "apply before the staged write");
    segment_apply = find_op(staged_apply + 1, 8'h01, CONTROL);
    require_op(segment_apply, "apply of the segment length");
    first_send = merge_apply - 1;
    if (blocks != 6 || line_blocks != 3 || line_count != 4 || u_checker.file_words[block_start[0]][63:60] != 4'h3
        || script[first_send][31:24] != 8'h03 || script[staged_apply + 1][31:16] != {8'h01, THRESHOLD_HI}
        || script[segment_apply - 1][31:16] != {8'h01, SEGMENT}) begin
      fail($sformatf("scene %s does not have the steps of this phase", scene));
      stop_run();
    end
    race_line = 1;
    race_line_block = 1;
    race_member_block = 0;

    step = "set-up of the merge race";
    play_prefix(first_send - 1, block_end[race_member_block]);
    race_threshold_hi = 16'h7FFF;
    for (int index = 0; index < first_send; index++) begin
      if (script[index][31:16] == {8'h01, THRESHOLD_HI}) begin
        race_threshold_hi = script[index][15:0];
      end
    end
    ring_read(FOUND, found);
    race_rounds = rounds_of(int'(found), active_endmembers);

    // RETRAIN AT THE COPY
    rule_note = "one training follows a retrain apply at a copy";
    run_sweep(PAIR_MERGE, "retrain apply at the copy of a pending apply", 1'b0);

    // STAGED WRITE AT THE COPY
    rule_note = "a staged write at a copy does not reach the active threshold";
    run_sweep(PAIR_STAGED, "THRESHOLD_HI write at the copy of a pending apply", 1'b1);
    check_order("THRESHOLD_HI write at a copy", "busy", "done");

    // STATUS WRITE AT THE SEGMENT COUNT
    // The controller waits before each segment, so that the STATUS write can
    // reach the count.
    step = "segment length one pixel over the segment";
    segments_at_wait = u_source.segments_sent;
    play_ops(segment_apply - 1, segment_apply + 1);
    race_rounds = 1;
    u_source.ack_delay_least = 30;
    rule_note = "one training with one endmember block follows each retrain";
    run_sweep(PAIR_STATUS, "STATUS write at a segment that sets SEGMENT_ERROR", 1'b1);
    check_order("STATUS write at the segment count", "SEGMENT_ERROR set", "cleared");
    u_source.ack_delay_least = 0;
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
  // The run's own checks end with a quiet spell and the word count, and a
  // phase after them gets the same at its own end.
  bit          own_checks_done = 1'b0;

  task automatic quiet_check();
    if (total_errors() == 0 && errors == 0) begin
      step = "quiet check";
      repeat (3000) @(posedge clk);
    end
    if (u_checker.received != u_checker.expected_count && total_errors() == 0) begin
      fail($sformatf("%0d result words received, %0d expected", u_checker.received, u_checker.expected_count));
    end
  endtask

  task automatic own_end_checks();
    quiet_check();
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
    own_checks_done = 1'b1;
  endtask

  // Deep error paths only raise stop_requested and wait, so that the end of
  // the run is compiled once and not inlined at every call site.
  bit          stop_requested = 1'b0;

  task automatic stop_run();
    stop_requested = 1'b1;
    forever @(posedge clk);
  endtask

  initial begin
    wait (stop_requested);
    finish_run();
  end

  task automatic finish_run();
    if (!own_checks_done) begin
      own_end_checks();
    end else if (phase != "") begin
      quiet_check();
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

    // PHASES
    own_end_checks();
    if (total_errors() == 0) begin
      case (test_name)
        "resets": phase_apply_after_reset();
        "training": phase_apply_in_training();
        "partial": phase_threshold_at_line();
        "reconfig": phase_apply_target_race();
        "k1": phase_apply_merge_race();
        default: begin
        end
      endcase
    end
    finish_run();
  end

endmodule
