// One band lane: Householder update of the residual and a Booth dot product left in carry-save form.
module reflection_lane
  import saguenay_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // OPERANDS, READ-DATA STAGE
  input  logic [1:0]           source,
  input  logic [23:0]          residual_data,
  input  logic [15:0]          sample_data,
  input  logic                 load_s,          // first word of a pass
  input  logic                 update_enable,   // clear for pass 0, forces s to zero
  input  logic [24:0]          s_value,
  input  logic [15:0]          update_u,
  input  logic [15:0]          dot_operand,     // next reflector or reflected target
  input  logic [1:0]           dot_kind,
  input  logic                 dot_keep,        // band is inside the mask

  // RESULTS
  output logic [23:0]          y_out,           // write-issue stage
  output logic [ROW_WIDTH-1:0] row_sum,         // lane-rows stage
  output logic [ROW_WIDTH-1:0] row_carry
);

  assign y_out = '0;
  assign row_sum = '0;
  assign row_carry = '0;

endmodule
