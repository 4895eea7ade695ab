// Protocol checks on the block's ports, seen from outside only.
module port_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [15:0] ring_out_data,
  input  logic        ring_out_valid,
  input  logic [63:0] pixel_data,
  input  logic        pixel_valid,
  input  logic        pixel_last,
  input  logic        pixel_ready,
  input  logic        replay_req,
  input  logic        replay_ack,
  input  logic [63:0] result_data,
  input  logic        result_valid,
  input  logic        result_last,
  input  logic        result_ready
);
  timeunit 1ns;
  timeprecision 1ps;

  int          errors = 0;
  longint      cycle = 0;
  longint      ring_cycle = 0;

  // PREVIOUS EDGE
  logic        previous_rst_n = 1'b1;
  logic        previous_pixel_valid = 1'b0;
  logic        previous_pixel_ready = 1'b0;
  logic        previous_replay_req = 1'b0;
  logic        previous_replay_ack = 1'b0;
  logic        previous_result_valid = 1'b0;
  logic        previous_result_ready = 1'b0;
  logic        previous_result_last = 1'b0;
  logic [63:0] previous_result_data = '0;

  // A transfer can still complete on the second edge that sees a reset, so
  // the outputs are judged from the third edge on and on the first edge
  // after it. The power-on reset is judged from its fourth edge, because
  // nothing defines the outputs before the reset has acted.
  int          core_reset_edges = 0;
  int          ring_reset_edges = 0;
  logic        core_started = 1'b0;
  logic        ring_started = 1'b0;
  logic        live_line_open = 1'b0;
  logic        new_offer;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL ports: %s (cycle %0d, %0.1f ns)", message, cycle, $realtime);
    $error("port check failed");
  endtask

  // CORE SIDE
  always @(posedge clk) begin
    cycle <= cycle + 1;

    // no transfer in reset
    if (core_started && core_reset_edges >= 2) begin
      if (pixel_ready !== 1'b0) begin
        fail($sformatf("pixel_ready is %b while the block is in reset", pixel_ready));
      end
      if (replay_req !== 1'b0) begin
        fail($sformatf("replay_req is %b while the block is in reset", replay_req));
      end
      if (result_valid !== 1'b0) begin
        fail($sformatf("result_valid is %b while the block is in reset", result_valid));
      end
    end
    if (rst_n === 1'b0) begin
      core_reset_edges = core_reset_edges + 1;
    end else begin
      core_reset_edges = 0;
    end
    if (core_reset_edges >= 4) begin
      core_started = 1'b1;
    end

    // known outputs
    if (core_started) begin
      if ($isunknown({pixel_ready, replay_req, result_valid, result_last})) begin
        fail($sformatf("unknown output: pixel_ready %b replay_req %b result_valid %b result_last %b",
                       pixel_ready, replay_req, result_valid, result_last));
      end
      if (result_valid === 1'b1 && $isunknown(result_data)) begin
        fail($sformatf("result_data %h unknown while valid", result_data));
      end
    end

    // result stream holds an offered word
    if (core_started && previous_rst_n === 1'b1 && previous_result_valid === 1'b1 && previous_result_ready !== 1'b1) begin
      if (result_valid !== 1'b1) begin
        fail("result_valid withdrawn before the word moved");
      end else if (result_data !== previous_result_data || result_last !== previous_result_last) begin
        fail($sformatf("offered result word changed from %b %h to %b %h before it moved",
                       previous_result_last, previous_result_data, result_last, result_data));
      end
    end

    // replay handshake
    if (core_started && previous_rst_n === 1'b1 && rst_n === 1'b1) begin
      if (previous_replay_req !== 1'b1 && replay_req === 1'b1 && previous_replay_ack === 1'b1) begin
        fail("replay_req raised again before replay_ack dropped");
      end
      if (previous_replay_req === 1'b1 && replay_req !== 1'b1 && previous_replay_ack !== 1'b1) begin
        fail("replay_req withdrawn before replay_ack");
      end
    end
    new_offer = (pixel_valid === 1'b1) && !(previous_pixel_valid === 1'b1 && previous_pixel_ready !== 1'b1);
    if (new_offer && replay_ack !== 1'b1 && !live_line_open && previous_replay_req === 1'b1) begin
      fail("a live line started while replay_req was high");
    end
    if (replay_ack === 1'b1 && previous_replay_ack !== 1'b1) begin
      if (live_line_open || (previous_pixel_valid === 1'b1 && previous_pixel_ready !== 1'b1)) begin
        fail("replay_ack raised inside a live line");
      end
    end
    if (pixel_valid === 1'b1 && pixel_ready === 1'b1 && replay_ack !== 1'b1) begin
      live_line_open = (pixel_last !== 1'b1);
    end

    previous_rst_n = rst_n;
    previous_pixel_valid = pixel_valid;
    previous_pixel_ready = pixel_ready;
    previous_replay_req = replay_req;
    previous_replay_ack = replay_ack;
    previous_result_valid = result_valid;
    previous_result_ready = result_ready;
    previous_result_last = result_last;
    previous_result_data = result_data;
  end

  // RING SIDE
  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;

    if (ring_started && ring_reset_edges >= 2) begin
      if (ring_out_valid !== 1'b0) begin
        fail($sformatf("ring_out_valid is %b during the ring reset", ring_out_valid));
      end
    end
    if (ring_rst_n === 1'b0) begin
      ring_reset_edges = ring_reset_edges + 1;
    end else begin
      ring_reset_edges = 0;
    end
    if (ring_reset_edges >= 4) begin
      ring_started = 1'b1;
    end

    if (ring_started) begin
      if ($isunknown(ring_out_valid)) begin
        fail("ring_out_valid unknown");
      end
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) begin
        fail($sformatf("ring_out_data %h unknown while valid", ring_out_data));
      end
    end

  end

endmodule
