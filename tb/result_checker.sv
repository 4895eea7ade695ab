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
  logic        free_scored [$];                  // line words in order: 1 if scored

  // A one-word block whose place among the expected blocks is not known,
  // such as the line word of a line taken during a training, may arrive at
  // any block boundary.
  logic [64:0] floating_words [$];

  // added to a mismatch message to name the rule that the words follow
  string       note = "";

  // LINE PEAK
  // Score words carry their index and score, so the checker follows the peak
  // of each line on the stream and judges the peak field of every line word,
  // free-running traffic included.
  logic        block_open = 1'b0;                // a block has begun and its last word not moved
  logic        member_block = 1'b0;
  int          line_scores = 0;                  // score words of the open line
  logic [31:0] stream_peak_score = '0;
  logic [15:0] stream_peak_index = '0;
  logic        peak_tied = 1'b0;                 // a later score equalled the peak
  logic        all_negative = 1'b1;
  logic        word_held = 1'b0;                 // the offered word has waited for result_ready
  logic        line_seen = 1'b0;                 // a line word has moved since the last core reset
  logic        member_after_line = 1'b0;
  logic        previous_peaked = 1'b0;           // the last line word had a peak past pixel 0
  logic        reset_in_peak = 1'b0;
  logic [15:0] expected_peak;

  // cases met, for the bench to require
  int          peak_checks = 0;
  int          negative_peak_lines = 0;
  int          tied_peak_lines = 0;
  int          single_pixel_lines = 0;
  int          partial_peak_lines = 0;
  int          unscored_lines = 0;
  int          empty_lines = 0;                  // scored lines without a complete pixel
  int          cleared_lines = 0;                // no score words, after a line with a peak
  int          held_peak_lines = 0;
  int          lines_after_member = 0;
  int          resets_in_peak = 0;
  int          lines_after_reset_in_peak = 0;

  initial begin
    result_ready = 1'b0;
  end

  task automatic fail(input string message);
    errors++;
    if (note != "") begin
      message = {message, "; ", note};
    end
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

  task automatic expect_floating(input logic [64:0] word);
    floating_words.push_back(word);
  endtask

  task automatic insert_expected(input logic [64:0] word);
    if (expected_count >= MAX_WORDS) begin
      fail("expected list overflow");
      return;
    end
    for (int i = expected_count; i > received; i--) begin
      expected_words[i] = expected_words[i - 1];
      expected_masks[i] = expected_masks[i - 1];
    end
    expected_words[received] = word;
    expected_masks[received] = {65{1'b1}};
    expected_count++;
  endtask

  task automatic expect_file_range(input int first, input int count);
    for (int i = first; i < first + count; i++) begin
      expect_word(file_words[i], {65{1'b1}});
    end
  endtask

  // A core reset loses every word that has not moved yet, and the line that
  // was open with them.
  task automatic drop_pending();
    if (expected_count > received) begin
      $display("note: core reset drops %0d expected result words", expected_count - received);
    end
    expected_count = received;
    floating_words.delete();

    reset_in_peak = line_scores > 0 && stream_peak_index != 16'd0;
    if (reset_in_peak) begin
      resets_in_peak++;
    end
    restart_line();
    block_open = 1'b0;
    member_block = 1'b0;
    word_held = 1'b0;
    line_seen = 1'b0;
    member_after_line = 1'b0;
    previous_peaked = 1'b0;
  endtask

  task automatic restart_line();
    line_scores = 0;
    stream_peak_score = '0;
    stream_peak_index = '0;
    peak_tied = 1'b0;
    all_negative = 1'b1;
  endtask

  // The first score word of a line loads the peak and only a greater score
  // replaces it. A line without score words gives 0.
  task automatic follow_peak(input logic [63:0] data, input logic last);
    if (!block_open) begin
      member_block = (data[63:60] == 4'h3);
      if (member_block) begin
        member_after_line = line_seen;
      end
    end
    block_open = !last;
    if (member_block) begin
      return;
    end

    if (data[63:60] == 4'h1) begin
      if (line_scores == 0 || $signed(data[31:0]) > $signed(stream_peak_score)) begin
        stream_peak_score = data[31:0];
        stream_peak_index = data[47:32];
        peak_tied = 1'b0;
      end else if (data[31:0] == stream_peak_score) begin
        peak_tied = 1'b1;
      end
      all_negative &= data[31];
      line_scores++;
    end

    if (data[63:60] == 4'h2) begin
      expected_peak = (line_scores > 0) ? stream_peak_index : 16'd0;
      peak_checks++;
      if (data[31:16] !== expected_peak) begin
        fail($sformatf("line word %h has peak %0d, its %0d score words give %0d", data, data[31:16], line_scores,
                       expected_peak));
      end

      if (line_scores > 0 && expected_peak != 16'd0) begin
        negative_peak_lines += int'(all_negative);
        partial_peak_lines += int'(data[58]);
        held_peak_lines += int'(word_held);
      end
      tied_peak_lines += int'(line_scores > 0 && peak_tied);
      single_pixel_lines += int'(!data[59] && data[47:32] == 16'd1);
      unscored_lines += int'(data[59]);
      empty_lines += int'(!data[59] && data[47:32] == 16'd0);
      cleared_lines += int'(line_scores == 0 && previous_peaked);
      lines_after_member += int'(line_scores > 0 && member_after_line);
      lines_after_reset_in_peak += int'(reset_in_peak);

      previous_peaked = (expected_peak != 16'd0);
      reset_in_peak = 1'b0;
      member_after_line = 1'b0;
      line_seen = 1'b1;
      restart_line();
    end
  endtask

  // STREAM
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (result_valid === 1'b1 && result_ready) begin
      got = {result_last, result_data};
      last_move_cycle = cycle;
      if (!free_running && !block_open && floating_words.size() > 0 && got === floating_words[0]
          && (received >= expected_count || ((got ^ expected_words[received]) & expected_masks[received]) !== '0)) begin
        insert_expected(floating_words.pop_front());
      end
      follow_peak(result_data, result_last);
      word_held = 1'b0;
      if (free_running) begin
        if (result_data[63:60] == 4'h2) begin
          free_line_words++;
          free_scored.push_back(!result_data[59]);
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
    end else if (result_valid === 1'b1) begin
      word_held = 1'b1;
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
