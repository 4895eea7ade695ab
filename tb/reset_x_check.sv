// Four-state check that no control output is unknown once both resets have acted.
module reset_x_check;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 12;
  localparam int CHECK_CYCLES = 400;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    forever #3.635 clk = ~clk;
  end

  initial begin
    #3.1;
    forever #10.0 ring_clk = ~ring_clk;
  end

  // DUT PORTS
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [15:0] ring_out_data;
  logic        ring_out_valid;
  logic        pixel_ready;
  logic        replay_req;
  logic [63:0] result_data;
  logic        result_valid;
  logic        result_last;
  logic [8:0]  scan_out;

  saguenay dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (16'h0000),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .pixel_data     (64'h0),
    .pixel_valid    (1'b0),
    .pixel_last     (1'b0),
    .pixel_ready    (pixel_ready),
    .replay_req     (replay_req),
    .replay_ack     (1'b0),
    .result_data    (result_data),
    .result_valid   (result_valid),
    .result_last    (result_last),
    .result_ready   (1'b1),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (9'h000),
    .scan_out       (scan_out)
  );

  int unknown_count = 0;
  int checked = 0;

  // RESETS
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
  end

  // Outputs are judged once both reset synchronizers have acted: from the
  // fourth core edge and the third ring edge of the reset on.
  initial begin
    fork
      repeat (4) @(posedge clk);
      repeat (3) @(posedge ring_clk);
    join
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      checked++;
      if ($isunknown({pixel_ready, replay_req, result_valid, result_last, ring_out_valid, scan_out})) begin
        unknown_count++;
        if (unknown_count <= 5) begin
          $display("unknown at %0.1f ns: pixel_ready %b replay_req %b result_valid %b result_last %b ring_out_valid %b scan_out %b",
                   $realtime, pixel_ready, replay_req, result_valid, result_last, ring_out_valid, scan_out);
        end
      end
    end

    if (unknown_count == 0 && checked == CHECK_CYCLES) begin
      $display("RESET X CHECK PASS: %0d cycles from reset with every control output known", checked);
    end else begin
      $display("RESET X CHECK FAIL: %0d of %0d cycles with an unknown control output", unknown_count, checked);
      $error("unknown control output after reset");
    end
    $finish;
  end

endmodule
