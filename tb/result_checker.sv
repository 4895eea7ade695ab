// Result stream checker: every word and result_last against the expected list, in order.
module result_checker #(
  parameter int MAX_WORDS = 65536
) (
  input  logic        clk,
  input  logic [63:0] result_data,
  input  logic        result_valid,
  input  logic        result_last,
  output logic        result_ready
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam real DRIVE_DELAY = 1.0;            // ns after the clock edge

  logic [64:0] expected_words [0:MAX_WORDS-1];
  logic [64:0] expected_masks [0:MAX_WORDS-1];
  logic [64:0] file_words [0:MAX_WORDS-1];
  int          file_count = 0;
  int          expected_count = 0;
  int          received = 0;
  longint      moved_cycle [0:MAX_WORDS-1];
  real         moved_time [0:MAX_WORDS-1];

  // BACK-PRESSURE
  int          ready_percent = 100;
  int          stall_chance = 0;                // one in this many cycles starts a long stall
  int          stall_wait = 0;
  logic        hold = 1'b1;                     // bench holds result_ready low
  logic [31:0] random_state = 32'h1357_9bdf;

  int          errors = 0;
  longint      cycle = 0;
  longint      last_move_cycle = 0;

  logic [64:0] got;

  // Free running: words are counted by kind and not compared, for traffic
  // whose scores the bench cannot predict.
  logic        free_running = 1'b0;
  int          free_line_words = 0;
  int          free_member_words = 0;

  initial begin
    result_ready = 1'b0;
  end

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL results: %s (cycle %0d, %0.1f ns)", message, cycle, $realtime);
    $error("result check failed");
  endtask

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // EXPECTED LIST
  task automatic load(input string path, input int count);
    if (count > MAX_WORDS) begin
      fail($sformatf("expected.hex holds %0d words, room for %0d", count, MAX_WORDS));
      return;
    end
    if (count > 0) begin
      $readmemh(path, file_words, 0, count - 1);
    end
    file_count = count;
  endtask

  task automatic expect_word(input logic [64:0] word, input logic [64:0] mask);
    if (expected_count >= MAX_WORDS) begin
      fail("expected list overflow");
      return;
    end
    expected_words[expected_count] = word;
    expected_masks[expected_count] = mask;
    expected_count++;
  endtask

  task automatic expect_file_range(input int first, input int count);
    for (int i = first; i < first + count; i++) begin
      expect_word(file_words[i], {65{1'b1}});
    end
  endtask

  // A core reset loses every word that has not moved yet.
  task automatic drop_pending();
    if (expected_count > received) begin
      $display("note: core reset drops %0d expected result words", expected_count - received);
    end
    expected_count = received;
  endtask

  // STREAM
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (result_valid === 1'b1 && result_ready) begin
      got = {result_last, result_data};
      last_move_cycle = cycle;
      if (free_running) begin
        if (result_data[63:60] == 4'h2) begin
          free_line_words++;
        end
        if (result_data[63:60] == 4'h3) begin
          free_member_words++;
        end
      end else if (received >= expected_count) begin
        fail($sformatf("unexpected word %0d: last %b data %h", received, result_last, result_data));
      end else if (((got ^ expected_words[received]) & expected_masks[received]) !== '0) begin
        fail($sformatf("word %0d: got last %b data %h, expected last %b data %h (mask %h)", received,
                       got[64], got[63:0], expected_words[received][64], expected_words[received][63:0],
                       expected_masks[received][63:0]));
      end
      if (received < MAX_WORDS) begin
        moved_cycle[received] = cycle;
        moved_time[received] = $realtime;
      end
      received++;
    end

    if (hold) begin
      result_ready <= #(DRIVE_DELAY) 1'b0;
    end else if (stall_wait > 0) begin
      stall_wait = stall_wait - 1;
      result_ready <= #(DRIVE_DELAY) 1'b0;
    end else if (stall_chance > 0 && (random_word() % stall_chance) == 0) begin
      stall_wait = 100 + int'(random_word() % 1900);
      result_ready <= #(DRIVE_DELAY) 1'b0;
    end else if (ready_percent >= 100) begin
      result_ready <= #(DRIVE_DELAY) 1'b1;
    end else begin
      result_ready <= #(DRIVE_DELAY) ((random_word() % 100) < ready_percent);
    end
  end

endmodule
