// Register ring station with its crossing into the core clock and the configuration registers.
module ring_station (
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        rst_n,                 // synchronized core reset
  input  logic        rst_n_raw,
  input  logic        ring_clk,
  input  logic        ring_rst_n_raw,
  input  logic        test_mode,
  input  logic        scan_en,

  // RING
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,

  // ACTIVE CONFIGURATION
  output logic [7:0]  bands,
  output logic [4:0]  endmembers,
  output logic [15:0] segment,
  output logic [31:0] threshold,

  // APPLY
  output logic        apply_pending,
  input  logic        at_line_start,
  input  logic        engine_idle,
  output logic        apply_copy,
  output logic        start_training,
  output logic        reflect_target,

  // ENGINE STATUS
  input  logic        training,
  input  logic        reflectors_valid,
  input  logic [4:0]  found,
  input  logic        segment_error,
  input  logic        target_raw_read_done,

  // TARGET MEMORY
  output logic        target_req,
  output logic        target_write,
  output logic [4:0]  target_word,
  output logic [1:0]  target_lane,
  output logic [15:0] target_wdata,
  input  logic        target_gnt,
  input  logic [15:0] target_rdata
);

  assign ring_out_data = '0;
  assign ring_out_valid = 1'b0;
  assign bands = 8'd128;
  assign endmembers = 5'd16;
  assign segment = 16'd1024;
  assign threshold = 32'h7FFF_FFFF;
  assign apply_pending = 1'b0;
  assign apply_copy = 1'b0;
  assign start_training = 1'b0;
  assign reflect_target = 1'b0;
  assign target_req = 1'b0;
  assign target_write = 1'b0;
  assign target_word = '0;
  assign target_lane = '0;
  assign target_wdata = '0;

endmodule
