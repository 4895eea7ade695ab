// Register ring master for the testbench, one request outstanding at a time.
module ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [15:0] ring_out_data,
  input  logic        ring_out_valid,
  output logic [15:0] ring_in_data,
  output logic        ring_in_valid
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam real DRIVE_DELAY = 1.0;            // ns after the clock edge

  localparam logic [3:0] STATION = 4'h5;

  int          errors = 0;
  int          responses = 0;
  int          answered = 0;                  // responses other than not ready
  int          accesses = 0;
  longint      ring_cycle = 0;
  int          idle_percent = 0;             // random idle cycles before a request
  logic [31:0] random_state = 32'h1234_5678;

  // RESPONSE CAPTURE
  logic        waiting = 1'b0;
  logic        have_header = 1'b0;
  logic        frame_ready = 1'b0;
  logic [15:0] frame_header = '0;
  logic [15:0] frame_data = '0;
  logic [15:0] header_word = '0;
  int          run_length = 0;

  // FORWARDING CHECK
  logic        forwarding = 1'b0;
  logic [15:0] forward_words [0:7];
  longint      forward_due [0:7];
  int          forward_count = 0;
  int          forward_seen = 0;

  // TRAFFIC AROUND AN ACCESS
  localparam int LOG_CYCLES = 256;
  logic        traffic = 1'b0;
  logic        log_in_valid [0:LOG_CYCLES-1];
  logic [15:0] log_in_data [0:LOG_CYCLES-1];
  logic        log_out_valid [0:LOG_CYCLES-1];
  logic [15:0] log_out_data [0:LOG_CYCLES-1];
  int          held_responses = 0;             // a forwarded data word went out just before our header
  int          followed_responses = 0;         // a forwarded header went out just after our data word
  int          lost_frames = 0;

  initial begin
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    for (int i = 0; i < 8; i++) begin
      forward_words[i] = '0;
      forward_due[i] = 0;
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL ring: %s (ring cycle %0d, %0.1f ns)", message, ring_cycle, $realtime);
    $error("ring master check failed");
  endtask

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;

    if (ring_out_valid === 1'b1) begin
      run_length = run_length + 1;
    end else begin
      run_length = 0;
    end

    // Words are logged at the edge where the block samples them, and the
    // block's answer to them is seen at the next edge.
    log_in_valid[ring_cycle % LOG_CYCLES] = ring_in_valid;
    log_in_data[ring_cycle % LOG_CYCLES] = ring_in_data;
    log_out_valid[ring_cycle % LOG_CYCLES] = ring_out_valid;
    log_out_data[ring_cycle % LOG_CYCLES] = ring_out_data;

    if (!ring_rst_n || traffic) begin
      have_header = 1'b0;
    end else if (forwarding) begin
      if (ring_out_valid === 1'b1) begin
        if (forward_seen >= forward_count) begin
          fail($sformatf("unexpected word %h while checking forwarding", ring_out_data));
        end else begin
          if (ring_cycle != forward_due[forward_seen] || ring_out_data !== forward_words[forward_seen]) begin
            fail($sformatf("forwarded word %0d: got %h at ring cycle %0d, expected %h at %0d", forward_seen,
                           ring_out_data, ring_cycle, forward_words[forward_seen], forward_due[forward_seen]));
          end
          forward_seen = forward_seen + 1;
        end
      end else if (forward_seen < forward_count && ring_cycle > forward_due[forward_seen]) begin
        fail($sformatf("forwarded word %0d (%h) missing at ring cycle %0d", forward_seen,
                       forward_words[forward_seen], forward_due[forward_seen]));
        forward_seen = forward_seen + 1;
      end
      // the block samples this word at this edge and must show it at the next
      if (ring_in_valid && forward_count < 8) begin
        forward_words[forward_count] = ring_in_data;
        forward_due[forward_count] = ring_cycle + 1;
        forward_count = forward_count + 1;
      end
    end else if (ring_out_valid === 1'b1) begin
      if (run_length > 2) begin
        fail("ring_out_valid high for more than one frame");
      end
      if (!have_header) begin
        header_word = ring_out_data;
        have_header = 1'b1;
      end else begin
        have_header = 1'b0;
        if (!waiting) begin
          fail($sformatf("response frame %h %h with no request outstanding", header_word, ring_out_data));
        end else if (frame_ready) begin
          fail($sformatf("second response frame %h %h for one request", header_word, ring_out_data));
        end else begin
          frame_header = header_word;
          frame_data = ring_out_data;
          frame_ready = 1'b1;
        end
      end
    end else if (have_header) begin
      fail($sformatf("response header %h without its data word on the next cycle", header_word));
      have_header = 1'b0;
    end
  end

  // One request frame, then its response or a time-out. The caller sees a
  // lost access (no response) as lost = 1 and may repeat it.
  task automatic access(input bit write, input logic [7:0] address, input logic [15:0] data,
                        input int timeout_cycles, input bit loss_allowed,
                        output int status, output logic [15:0] read_data, output bit lost);
    logic [15:0] header;
    int          waited;
    string       kind;

    status = -1;
    read_data = '0;
    lost = 1'b0;
    header = {STATION, write, 1'b0, 2'b00, address};
    kind = write ? "write" : "read";

    if (idle_percent > 0) begin
      while ((random_word() % 100) < idle_percent) begin
        @(posedge ring_clk);
      end
    end

    @(posedge ring_clk);
    frame_ready = 1'b0;
    waiting = 1'b1;
    accesses++;
    ring_in_data <= #(DRIVE_DELAY) header;
    ring_in_valid <= #(DRIVE_DELAY) 1'b1;
    @(posedge ring_clk);
    ring_in_data <= #(DRIVE_DELAY) data;
    @(posedge ring_clk);
    ring_in_valid <= #(DRIVE_DELAY) 1'b0;
    ring_in_data <= #(DRIVE_DELAY) '0;

    waited = 0;
    while (!frame_ready && waited < timeout_cycles) begin
      @(posedge ring_clk);
      waited++;
    end

    if (!frame_ready) begin
      waiting = 1'b0;
      lost = 1'b1;
      if (!loss_allowed) begin
        fail($sformatf("no response to %s of address %h within %0d ring cycles", kind, address,
                       timeout_cycles));
      end
      return;
    end

    frame_ready = 1'b0;
    waiting = 1'b0;
    responses++;
    status = int'(frame_header[9:8]);
    if (status != 1) begin
      answered++;
    end
    read_data = frame_data;
    if (frame_header[15:12] !== STATION || frame_header[11] !== write || frame_header[10] !== 1'b1
        || frame_header[7:0] !== address) begin
      fail($sformatf("response header %h does not answer request header %h", frame_header, header));
    end
    if (write && status == 0 && frame_data !== data) begin
      fail($sformatf("write response to address %h carries %h, written %h", address, frame_data, data));
    end
  endtask

  // Words that are not requests to this block must come out one cycle after
  // the block samples them.
  task automatic forward_check(input logic [15:0] first, input logic [15:0] second, input int count);
    logic [15:0] words [0:1];

    words[0] = first;
    words[1] = second;
    @(posedge ring_clk);
    forward_seen = 0;
    forward_count = 0;
    forwarding = 1'b1;
    for (int i = 0; i < count; i++) begin
      ring_in_data <= #(DRIVE_DELAY) words[i];
      ring_in_valid <= #(DRIVE_DELAY) 1'b1;
      @(posedge ring_clk);
    end
    ring_in_valid <= #(DRIVE_DELAY) 1'b0;
    ring_in_data <= #(DRIVE_DELAY) '0;
    repeat (6) @(posedge ring_clk);
    if (forward_count != count || forward_seen != count) begin
      fail($sformatf("%0d of %0d forwarded words seen", forward_seen, count));
    end
    forwarding = 1'b0;
  endtask

  // Frames for other stations arrive right before the request, right after
  // it and on through its response, with a gap of idle cycles after each.
  // Every such frame must leave one cycle after it arrived, header and data
  // word together, or be lost whole because our response took its slot.
  task automatic access_in_traffic(input bit write, input logic [7:0] address, input logic [15:0] data,
                                   input int leading, input int gap,
                                   output int status, output logic [15:0] read_data);
    localparam int FRAMES_AFTER = 12;
    localparam int TAIL = 80;                   // ring cycles left for the response
    localparam logic [3:0] OTHERS [0:6] = '{4'h0, 4'h3, 4'h4, 4'h6, 4'h7, 4'hF, 4'h5};
    logic [15:0] plan_data [0:LOG_CYCLES-1];
    logic        plan_valid [0:LOG_CYCLES-1];
    logic [1:0]  used [0:LOG_CYCLES-1];         // out slot taken by a forwarded header (1) or data word (2)
    int          lost_slots [0:LOG_CYCLES-1];
    int          lost_count;
    int          length;
    int          span;
    int          request_at;
    int          response_at;
    longint      first;
    logic [15:0] header;
    logic [15:0] word;
    logic        expect_data;
    logic        response_bit;
    bit          header_moved;
    bit          data_moved;
    int          k;

    status = -1;
    read_data = '0;
    header = {STATION, write, 1'b0, 2'b00, address};

    // PLAN
    for (int i = 0; i < LOG_CYCLES; i++) begin
      plan_valid[i] = 1'b0;
      plan_data[i] = '0;
      used[i] = 2'd0;
    end
    length = 0;
    k = 0;
    for (int f = 0; f < leading + 1 + FRAMES_AFTER; f++) begin
      plan_valid[length] = 1'b1;
      plan_valid[length + 1] = 1'b1;
      if (f == leading) begin
        request_at = length;
        plan_data[length] = header;
        plan_data[length + 1] = data;
        length += 2;
      end else begin
        // A response header with this station's number is forwarded like any
        // other, and some data words read as requests to this station.
        response_bit = (OTHERS[k % 7] == STATION) || (k % 3) == 0;
        plan_data[length] = {OTHERS[k % 7], 1'(k % 2), response_bit, 2'(k % 4), 8'(8'h20 + k)};
        plan_data[length + 1] = (k % 2) ? {STATION, 4'h8, 8'(k)} : 16'(16'hA000 + 37 * k);
        k++;
        length += 2;
        if (f > leading) begin
          length += gap;
        end
      end
    end
    span = length + TAIL;

    // DRIVE
    @(posedge ring_clk);
    traffic = 1'b1;
    accesses++;
    first = ring_cycle + 1;
    for (int i = 0; i < length; i++) begin
      ring_in_valid <= #(DRIVE_DELAY) plan_valid[i];
      ring_in_data <= #(DRIVE_DELAY) plan_data[i];
      @(posedge ring_clk);
    end
    ring_in_valid <= #(DRIVE_DELAY) 1'b0;
    ring_in_data <= #(DRIVE_DELAY) '0;
    repeat (TAIL + 1) @(posedge ring_clk);
    traffic = 1'b0;

    // FORWARDED FRAMES
    expect_data = 1'b0;
    lost_count = 0;
    for (int o = 0; o < length; o++) begin
      if (log_in_valid[(first + o) % LOG_CYCLES] !== plan_valid[o]
          || (plan_valid[o] && log_in_data[(first + o) % LOG_CYCLES] !== plan_data[o])) begin
        fail($sformatf("traffic word %0d was not sampled as planned", o));
      end
      if (!plan_valid[o]) begin
        continue;
      end
      if (expect_data) begin
        expect_data = 1'b0;
        continue;
      end
      expect_data = 1'b1;
      if (o == request_at) begin
        continue;
      end
      header_moved = log_out_valid[(first + o + 1) % LOG_CYCLES] === 1'b1
                   && log_out_data[(first + o + 1) % LOG_CYCLES] === plan_data[o];
      data_moved = log_out_valid[(first + o + 2) % LOG_CYCLES] === 1'b1
                 && log_out_data[(first + o + 2) % LOG_CYCLES] === plan_data[o + 1];
      if (header_moved) begin
        used[o + 1] = 2'd1;
      end
      if (data_moved) begin
        used[o + 2] = 2'd2;
      end
      if (header_moved != data_moved) begin
        fail($sformatf("frame %h %h split on the way out: forwarded header %0d, data word %0d (ring cycle %0d)",
                       plan_data[o], plan_data[o + 1], header_moved, data_moved, first + o));
      end else if (!header_moved) begin
        lost_slots[lost_count] = o + 1;
        lost_count++;
      end
    end

    // OUR RESPONSE
    response_at = -1;
    for (int o = 0; o < span; o++) begin
      if (log_out_valid[(first + o) % LOG_CYCLES] !== 1'b1 || used[o] != 2'd0) begin
        continue;
      end
      word = log_out_data[(first + o) % LOG_CYCLES];
      if (response_at < 0) begin
        response_at = o;
        status = int'(word[9:8]);
        if (word[15:12] !== STATION || word[11] !== write || word[10] !== 1'b1 || word[7:0] !== address) begin
          fail($sformatf("response header %h does not answer request header %h", word, header));
        end
      end else if (o == response_at + 1) begin
        read_data = word;
      end else begin
        fail($sformatf("word %h at ring cycle %0d is neither forwarded nor part of the response", word, first + o));
      end
    end
    if (response_at < 0 || response_at + 1 >= span || log_out_valid[(first + response_at + 1) % LOG_CYCLES] !== 1'b1
        || used[response_at + 1] != 2'd0) begin
      fail($sformatf("no whole response to %s of address %h within %0d ring cycles of traffic",
                     write ? "write" : "read", address, span));
      return;
    end

    for (int n = 0; n < lost_count; n++) begin
      if (lost_slots[n] != response_at && lost_slots[n] != response_at + 1) begin
        fail($sformatf("frame %h %h lost at ring cycle %0d, away from the response at %0d",
                       plan_data[lost_slots[n] - 1], plan_data[lost_slots[n]], first + lost_slots[n] - 1,
                       first + response_at));
      end
    end
    lost_frames += lost_count;
    if (response_at > 0 && used[response_at - 1] == 2'd2) begin
      held_responses++;
    end
    if (used[response_at + 2] == 2'd1) begin
      followed_responses++;
    end

    responses++;
    if (status != 1) begin
      answered++;
    end
    if (write && status == 0 && read_data !== data) begin
      fail($sformatf("write response to address %h carries %h, written %h", address, read_data, data));
    end
  endtask

endmodule
