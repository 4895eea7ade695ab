// Result stream packer for score, line and endmember words.
module result_packer (
  input  logic        clk,
  input  logic        rst_n,

  // CONFIGURATION
  input  logic [31:0] threshold,

  // SCORES
  input  logic        score_reserve,
  input  logic [1:0]  score_reserve_count,
  output logic        score_room,
  input  logic        score_valid,
  input  logic [31:0] score_value,

  // LINE RECORDS
  input  logic        line_closed,
  input  logic [15:0] line_pixels,
  input  logic        line_scored,
  input  logic        line_partial,
  output logic        line_room,

  // ENDMEMBERS
  input  logic        member_valid,
  input  logic [4:0]  member_number,
  input  logic [43:0] member_energy,
  output logic        member_ready,
  input  logic        spectrum_valid,
  input  logic [63:0] spectrum_data,
  input  logic        spectrum_last,
  output logic        spectrum_ready,

  // RESULT STREAM
  output logic [63:0] result_data,
  output logic        result_valid,
  output logic        result_last,
  input  logic        result_ready
);

  localparam int SCORE_DEPTH = 4;
  localparam int LINE_DEPTH = 4;

  // SCORE QUEUE
  // A word is flagged as it enters, since a copy may change the threshold
  // while the words of the line before it still wait for the compressor.
  logic [31:0] score_entry [SCORE_DEPTH];
  logic        score_entry_flag [SCORE_DEPTH];
  logic [1:0]  score_head;
  logic [1:0]  score_tail;
  logic [2:0]  score_count;
  logic [2:0]  score_reserved;
  logic        score_pop;
  logic [2:0]  score_count_next;
  logic [2:0]  score_reserved_next;
  logic [3:0]  score_free_next;

  assign score_count_next = score_count + {2'b00, score_valid} - {2'b00, score_pop};
  assign score_reserved_next = score_reserved + ({3{score_reserve}} & {1'b0, score_reserve_count}) - {2'b00, score_valid};
  assign score_free_next = 4'(SCORE_DEPTH) - {1'b0, score_count_next} - {1'b0, score_reserved_next};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_head <= '0;
      score_tail <= '0;
      score_count <= '0;
      score_reserved <= '0;
      score_room <= 1'b0;
    end else begin
      if (score_valid) begin
        score_tail <= score_tail + 2'd1;
      end
      if (score_pop) begin
        score_head <= score_head + 2'd1;
      end
      score_count <= score_count_next;
      score_reserved <= score_reserved_next;
      score_room <= (score_free_next >= 4'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (score_valid) begin
      score_entry[score_tail] <= score_value;
      score_entry_flag[score_tail] <= $signed(score_value) > $signed(threshold);
    end
  end

  // LINE RECORD QUEUE
  logic [15:0] record_pixels [LINE_DEPTH];
  logic        record_scored [LINE_DEPTH];
  logic        record_partial [LINE_DEPTH];
  logic [1:0]  record_head;
  logic [1:0]  record_tail;
  logic [2:0]  record_count;
  logic        record_pop;
  logic [2:0]  record_count_next;

  assign record_count_next = record_count + {2'b00, line_closed} - {2'b00, record_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_head <= '0;
      record_tail <= '0;
      record_count <= '0;
      line_room <= 1'b0;
    end else begin
      if (line_closed) begin
        record_tail <= record_tail + 2'd1;
      end
      if (record_pop) begin
        record_head <= record_head + 2'd1;
      end
      record_count <= record_count_next;
      line_room <= (record_count_next <= 3'(LINE_DEPTH - 2));
    end
  end

  always_ff @(posedge clk) begin
    if (line_closed) begin
      record_pixels[record_tail] <= line_pixels;
      record_scored[record_tail] <= line_scored;
      record_partial[record_tail] <= line_partial;
    end
  end

  // WORD SELECTION
  logic        running;                  // out of reset for a cycle, so no port takes a word in reset
  logic        in_member;        // between an endmember header and its last spectrum word
  logic [15:0] score_index;      // scores sent for the current line
  logic [15:0] flagged_count;
  logic [31:0] peak_score;       // highest score sent for the current line
  logic [15:0] peak_index;       // its score_index, earliest on equal scores
  logic        peak_load;
  logic        stage_room;
  logic        record_present;
  logic        line_complete;
  logic        score_present;
  logic        score_flag;
  logic        send_line;
  logic        send_score;
  logic        send_member;
  logic        send_spectrum;
  logic        word_valid;
  logic        word_last;
  logic [63:0] word_data;
  logic [63:0] line_word;
  logic [63:0] score_word;
  logic [63:0] member_word;

  assign record_present = (record_count != 3'd0);
  assign score_present = (score_count != 3'd0);
  assign line_complete = record_present & (!record_scored[record_head] | (score_index == record_pixels[record_head]));
  assign score_flag = score_entry_flag[score_head];
  assign peak_load = (score_index == 16'd0) | ($signed(score_entry[score_head]) > $signed(peak_score));

  assign send_spectrum = spectrum_ready & spectrum_valid;
  assign send_line = !in_member & stage_room & line_complete;
  assign send_score = !in_member & stage_room & !line_complete & score_present;
  assign send_member = member_ready & member_valid;

  assign spectrum_ready = running & in_member & stage_room;
  assign member_ready = running & !in_member & stage_room & !line_complete & !score_present & (score_index == 16'd0);
  assign score_pop = send_score;
  assign record_pop = send_line;

  assign line_word = {4'h2, !record_scored[record_head], record_partial[record_head], 10'd0, record_pixels[record_head], peak_index, flagged_count};
  assign score_word = {4'h1, 3'd0, score_flag, 8'd0, score_index, score_entry[score_head]};
  assign member_word = {4'h3, 4'd0, 3'd0, member_number, 4'd0, member_energy};

  always_comb begin
    word_valid = 1'b1;
    word_last = 1'b0;
    word_data = spectrum_data;
    if (send_spectrum) begin
      word_last = spectrum_last;
    end else if (send_line) begin
      word_data = line_word;
      word_last = 1'b1;
    end else if (send_score) begin
      word_data = score_word;
    end else if (send_member) begin
      word_data = member_word;
    end else begin
      word_valid = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      in_member <= 1'b0;
      score_index <= '0;
      flagged_count <= '0;
      peak_score <= '0;
      peak_index <= '0;
    end else begin
      running <= 1'b1;
      if (send_member) begin
        in_member <= 1'b1;
      end
      if (send_spectrum & spectrum_last) begin
        in_member <= 1'b0;
      end
      if (send_line) begin
        score_index <= '0;
        flagged_count <= '0;
        peak_score <= '0;
        peak_index <= '0;
      end
      if (send_score) begin
        score_index <= score_index + 16'd1;
        flagged_count <= flagged_count + {15'd0, score_flag};
      end
      if (send_score & peak_load) begin
        peak_score <= score_entry[score_head];
        peak_index <= score_index;
      end
    end
  end

  // OUTPUT SKID BUFFER
  logic [63:0] skid_data;
  logic        skid_last;
  logic        skid_valid;
  logic        output_free;

  assign stage_room = !skid_valid;
  assign output_free = !result_valid | result_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_data <= '0;
      result_last <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      result_valid <= skid_valid | word_valid;
      skid_valid <= 1'b0;
      if (skid_valid) begin
        result_data <= skid_data;
        result_last <= skid_last;
      end else if (word_valid) begin
        result_data <= word_data;
        result_last <= word_last;
      end
    end else if (word_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!output_free & word_valid) begin
      skid_data <= word_data;
      skid_last <= word_last;
    end
  end

endmodule
