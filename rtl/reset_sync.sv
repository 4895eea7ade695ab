// Reset synchronizer that asserts and releases an active-low reset on clock edges.
module reset_sync (
  input  logic clk,
  input  logic reset_in_n,   // raw reset, may change at any time
  input  logic test_mode,    // holds the reset inactive for scan
  output logic reset_out_n
);

  logic stage1;
  logic stage2;

  // No reset pin of its own: both edges of the reset are sampled, so a reset
  // must last three cycles with the clock running.
  always_ff @(posedge clk) begin
    stage1 <= reset_in_n;
    stage2 <= stage1;
  end

  assign reset_out_n = stage2 | test_mode;

endmodule
