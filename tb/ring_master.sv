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

    if (!ring_rst_n) begin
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

endmodule
