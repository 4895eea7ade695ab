// Sweep accumulator: eight carry-save rows per cycle into one saturating 44-bit sum.
module sweep_accumulator
  import saguenay_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // LANE ROWS AND THEIR WORD
  input  logic [2*LANES-1:0][ROW_WIDTH-1:0]   lane_rows,
  input  logic                                word_first,
  input  logic                                word_last,
  input  logic [1:0]                          word_kind,
  input  logic                                word_context,
  input  logic [2:0]                          word_slot,

  // S BACK TO THE LANES
  input  logic                                s_context,
  output logic [24:0]                         s_value,

  // PASS RESULTS
  output logic                                result_valid,
  output logic [1:0]                          result_kind,
  output logic                                result_context,
  output logic [2:0]                          result_slot,
  output logic [SUM_WIDTH-1:0]                result_energy,
  output logic [31:0]                         result_score
);

  assign s_value = '0;
  assign result_valid = 1'b0;
  assign result_kind = KIND_NONE;
  assign result_context = 1'b0;
  assign result_slot = '0;
  assign result_energy = '0;
  assign result_score = '0;

endmodule
