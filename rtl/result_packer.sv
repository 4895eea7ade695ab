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

  assign score_room = 1'b0;
  assign line_room = 1'b0;
  assign member_ready = 1'b0;
  assign spectrum_ready = 1'b0;
  assign result_data = '0;
  assign result_valid = 1'b0;
  assign result_last = 1'b0;

endmodule
