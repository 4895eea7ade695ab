// Saguenay-OSP target detector: Householder-QR orthogonal subspace projection.
module saguenay #(
  parameter int LANES = 4
) (
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // REGISTER RING
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,

  // PIXEL STREAM AND REPLAY
  input  logic [63:0] pixel_data,
  input  logic        pixel_valid,
  input  logic        pixel_last,
  output logic        pixel_ready,
  output logic        replay_req,
  input  logic        replay_ack,

  // RESULT STREAM
  output logic [63:0] result_data,
  output logic        result_valid,
  output logic        result_last,
  input  logic        result_ready,

  // SCAN
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
