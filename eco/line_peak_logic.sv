// Line peak logic of the result packer, added by ECO to the frozen layout.
module line_peak_logic (
  input  logic         clk,
  input  logic         rst_n,

  // FROZEN PACKER REGISTERS
  input  logic         in_member,
  input  logic         skid_valid,
  input  logic         result_valid,
  input  logic         result_ready,
  input  logic [2:0]   record_count,
  input  logic [1:0]   record_head,
  input  logic [3:0]   record_scored,
  input  logic [63:0]  record_pixels,          // entry 3 at the top
  input  logic [15:0]  score_index,
  input  logic [2:0]   score_count,
  input  logic [1:0]   score_head,
  input  logic [127:0] score_entry,            // entry 3 at the top

  // NEXT STATE OF LINE WORD BITS 31:16
  // The frozen logic gives these bits zero in a line word, so the peak index
  // is ORed into the next state of the output and skid registers exactly when
  // they take a line word.
  input  logic [15:0]  result_data_next,
  input  logic [15:0]  skid_data_next,
  output logic [15:0]  result_data_peak_next,
  output logic [15:0]  skid_data_peak_next
);

  // WORD SELECTION
  logic [15:0] head_pixels;
  logic        head_scored;
  logic [31:0] head_score;
  logic        line_complete;
  logic        stage_room;
  logic        send_line;
  logic        send_score;
  logic        output_free;

  assign head_pixels = record_pixels[16 * record_head +: 16];
  assign head_scored = record_scored[record_head];
  assign head_score = score_entry[32 * score_head +: 32];
  assign line_complete = (record_count != 3'd0) & (!head_scored | (score_index == head_pixels));
  assign stage_room = !skid_valid;
  assign send_line = !in_member & stage_room & line_complete;
  assign send_score = !in_member & stage_room & !line_complete & (score_count != 3'd0);
  assign output_free = !result_valid | result_ready;

  // LINE PEAK
  logic [31:0] peak_score;
  logic [15:0] peak_index;
  logic        peak_load;

  assign peak_load = send_score & ((score_index == 16'd0) | ($signed(head_score) > $signed(peak_score)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_score <= '0;
      peak_index <= '0;
    end else begin
      if (send_line) begin
        peak_score <= '0;
        peak_index <= '0;
      end
      if (peak_load) begin
        peak_score <= head_score;
        peak_index <= score_index;
      end
    end
  end

  // LINE WORD BITS 31:16
  assign result_data_peak_next = result_data_next | ({16{output_free & send_line}} & peak_index);
  assign skid_data_peak_next = skid_data_next | ({16{!output_free & send_line}} & peak_index);

endmodule
