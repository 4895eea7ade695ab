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

  // RESET SYNCHRONIZERS
  logic both_rst_n_raw;
  logic ring_rst_n;                          // ring framing
  logic ring_half_pre_rst_n;
  logic core_half_pre_rst_n;

  assign both_rst_n_raw = rst_n_raw & ring_rst_n_raw;

  reset_sync u_ring_reset (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n_raw),
    .test_mode   (test_mode),
    .reset_out_n (ring_rst_n)
  );

  reset_sync u_ring_half_reset (
    .clk         (ring_clk),
    .reset_in_n  (both_rst_n_raw),
    .test_mode   (test_mode),
    .reset_out_n (ring_half_pre_rst_n)
  );

  reset_sync u_core_half_reset (
    .clk         (clk),
    .reset_in_n  (both_rst_n_raw),
    .test_mode   (test_mode),
    .reset_out_n (core_half_pre_rst_n)
  );

  // CROSSING RESET HANDSHAKE
  // A core reset can be shorter than one ring clock plus a synchronizer, so
  // the core half leaves reset only after it has held the ring half in reset.
  // It first waits to see the ring half running, so that an old reset state
  // still on its way back is never taken as the answer.
  logic core_hold;                            // asks the ring side to reset its half
  logic core_run;                             // core half out of reset
  logic core_hold_seen;
  logic ring_half_running;
  logic ring_running_seen;
  logic ring_crossing_rst_n;
  logic core_crossing_rst_n;
  logic crossing_clear;

  sync_cell u_hold_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (core_hold),
    .data_out (core_hold_seen)
  );

  always_ff @(posedge ring_clk or negedge ring_half_pre_rst_n) begin
    if (!ring_half_pre_rst_n) begin
      ring_half_running <= 1'b0;
    end else begin
      ring_half_running <= !core_hold_seen;
    end
  end

  assign ring_crossing_rst_n = ring_half_running | test_mode;

  sync_cell u_running_sync (
    .clk      (clk),
    .rst_n    (core_half_pre_rst_n),
    .data_in  (ring_half_running),
    .data_out (ring_running_seen)
  );

  always_ff @(posedge clk or negedge core_half_pre_rst_n) begin
    if (!core_half_pre_rst_n) begin
      core_hold <= 1'b0;
      core_run <= 1'b0;
    end else if (!core_hold & !core_run & ring_running_seen) begin
      core_hold <= 1'b1;
    end else if (core_hold & !ring_running_seen) begin
      core_hold <= 1'b0;
      core_run <= 1'b1;
    end
  end

  assign core_crossing_rst_n = core_run | test_mode;
  assign crossing_clear = core_hold & !ring_running_seen;

  // REQUEST AND ACKNOWLEDGE
  logic        request_toggle;
  logic        request_toggle_seen;
  logic [7:0]  request_address;
  logic [15:0] request_data;
  logic        request_write;
  logic        acknowledge_toggle;
  logic        acknowledge_toggle_seen;
  logic [15:0] response_data;
  logic [1:0]  response_status;
  logic        core_ready;

  sync_cell u_ready_sync (
    .clk      (ring_clk),
    .rst_n    (ring_crossing_rst_n),
    .data_in  (core_run),
    .data_out (core_ready)
  );

  sync_cell u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (ring_crossing_rst_n),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_toggle_seen)
  );

  sync_cell u_request_sync (
    .clk      (clk),
    .rst_n    (core_crossing_rst_n),
    .data_in  (request_toggle),
    .data_out (request_toggle_seen)
  );

  // RING SIDE
  ring_framing u_framing (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .crossing_rst_n     (ring_crossing_rst_n),
    .ring_in_data       (ring_in_data),
    .ring_in_valid      (ring_in_valid),
    .ring_out_data      (ring_out_data),
    .ring_out_valid     (ring_out_valid),
    .core_ready         (core_ready),
    .request_toggle     (request_toggle),
    .request_address    (request_address),
    .request_data       (request_data),
    .request_write      (request_write),
    .acknowledge_toggle (acknowledge_toggle_seen),
    .response_data      (response_data),
    .response_status    (response_status)
  );

  // CORE SIDE
  config_registers u_registers (
    .clk                  (clk),
    .rst_n                (rst_n),
    .access_rst_n         (core_crossing_rst_n),
    .crossing_clear       (crossing_clear),
    .scan_en              (scan_en),
    .request_toggle       (request_toggle_seen),
    .request_address      (request_address),
    .request_data         (request_data),
    .request_write        (request_write),
    .acknowledge_toggle   (acknowledge_toggle),
    .response_data        (response_data),
    .response_status      (response_status),
    .bands                (bands),
    .endmembers           (endmembers),
    .segment              (segment),
    .threshold            (threshold),
    .apply_pending        (apply_pending),
    .at_line_start        (at_line_start),
    .engine_idle          (engine_idle),
    .apply_copy           (apply_copy),
    .start_training       (start_training),
    .reflect_target       (reflect_target),
    .training             (training),
    .reflectors_valid     (reflectors_valid),
    .found                (found),
    .segment_error        (segment_error),
    .target_raw_read_done (target_raw_read_done),
    .target_req           (target_req),
    .target_write         (target_write),
    .target_word          (target_word),
    .target_lane          (target_lane),
    .target_wdata         (target_wdata),
    .target_gnt           (target_gnt),
    .target_rdata         (target_rdata)
  );

endmodule
