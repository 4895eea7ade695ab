// Coverage probes of the bench's timed sweeps, compiled beside saguenay_tb as a second top-level module.
module window_probes;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int NEEDED = 2;                    // every offset from -2 to +2 must be hit

  // EVENTS OF THE STEP
  // clk cycles of the bench, from the first access of the step's pair on
  longint      accepts [$];                     // an apply accepted or merged
  longint      executes [$];                    // an access leaves the idle state
  longint      copies [$];
  longint      raw_reads [$];                   // a raw target read ended
  longint      status_writes [$];
  longint      segment_errors [$];

  int          previous_access_state = 0;
  logic        previous_sent = 1'b0;
  string       sweep = "";
  int          pair = -1;
  int          step_number = 0;
  int          step_pause = 0;
  int          offset_hits [longint];
  int          steps = 0;
  int          unmeasured = 0;
  int          misses = 0;

  task automatic clear_step();
    accepts.delete();
    executes.delete();
    copies.delete();
    raw_reads.delete();
    status_writes.delete();
    segment_errors.delete();
  endtask

  // The second access of the pair less the event that the first one starts
  function automatic bit step_offset(output longint offset);
    offset = 0;
    case (pair)
      saguenay_tb.PAIR_REFLECTION, saguenay_tb.PAIR_RETRAIN: begin
        if (accepts.size() >= 2 && raw_reads.size() >= 1) begin
          offset = accepts[1] - raw_reads[0];
          return 1'b1;
        end
      end
      saguenay_tb.PAIR_TARGET_WRITE: begin
        if (executes.size() >= 2 && raw_reads.size() >= 1) begin
          offset = executes[1] - raw_reads[0];
          return 1'b1;
        end
      end
      saguenay_tb.PAIR_MERGE: begin
        if (accepts.size() >= 2 && copies.size() >= 1) begin
          offset = accepts[1] - copies[0];
          return 1'b1;
        end
      end
      saguenay_tb.PAIR_STAGED: begin
        if (executes.size() >= 2 && copies.size() >= 1) begin
          offset = executes[1] - copies[0];
          return 1'b1;
        end
      end
      saguenay_tb.PAIR_STATUS: begin
        if (status_writes.size() >= 1 && segment_errors.size() >= 1) begin
          offset = status_writes[0] - segment_errors[0];
          return 1'b1;
        end
      end
      default: begin
      end
    endcase
    return 1'b0;
  endfunction

  task automatic finish_step();
    longint offset;

    steps++;
    if (step_offset(offset)) begin
      $display("window: %s, step %0d, pause %0d thirds: offset %0d", sweep, step_number, step_pause, offset);
      if (offset_hits.exists(offset)) begin
        offset_hits[offset]++;
      end else begin
        offset_hits[offset] = 1;
      end
    end else begin
      unmeasured++;
      $display("window: %s, step %0d, pause %0d thirds: offset not measured", sweep, step_number, step_pause);
    end
  endtask

  task automatic finish_sweep();
    string text;
    string missed;

    text = "";
    missed = "";
    for (longint offset = -NEEDED; offset <= NEEDED; offset++) begin
      text = {text, $sformatf(" %0d:%0d", offset, offset_hits.exists(offset) ? offset_hits[offset] : 0)};
      if (!offset_hits.exists(offset)) begin
        missed = {missed, $sformatf(" %0d", offset)};
      end
    end
    $display("window summary: %s: %0d steps, %0d unmeasured, hits by offset%s", sweep, steps, unmeasured, text);
    if (missed != "") begin
      misses++;
      $display("BENCH FAIL window: %s: offsets%s never hit", sweep, missed);
      $error("window not covered");
    end
  endtask

  always @(negedge saguenay_tb.clk) begin
    if (saguenay_tb.pair_sent === 1'b1) begin
      if (!previous_sent) begin
        clear_step();
        step_number = saguenay_tb.sweep_step;
        step_pause = saguenay_tb.sweep_pause;
      end
      if (saguenay_tb.dut.u_ring_station.u_registers.apply_accept === 1'b1
          || saguenay_tb.dut.u_ring_station.u_registers.apply_merge === 1'b1) begin
        accepts.push_back(saguenay_tb.cycle);
      end
      if (previous_access_state == 0 && int'(saguenay_tb.dut.u_ring_station.u_registers.access_state) != 0) begin
        executes.push_back(saguenay_tb.cycle);
      end
      if (saguenay_tb.dut.u_ring_station.u_registers.copy_now === 1'b1) begin
        copies.push_back(saguenay_tb.cycle);
      end
      if (saguenay_tb.dut.u_ring_station.u_registers.target_raw_read_done === 1'b1) begin
        raw_reads.push_back(saguenay_tb.cycle);
      end
      if (saguenay_tb.dut.u_ring_station.u_registers.status_write === 1'b1) begin
        status_writes.push_back(saguenay_tb.cycle);
      end
      if (saguenay_tb.dut.u_ring_station.u_registers.segment_error === 1'b1) begin
        segment_errors.push_back(saguenay_tb.cycle);
      end
    end else if (previous_sent) begin
      finish_step();
    end
    previous_sent = saguenay_tb.pair_sent;
    previous_access_state = int'(saguenay_tb.dut.u_ring_station.u_registers.access_state);

    if (saguenay_tb.sweep_name != sweep) begin
      if (sweep != "") begin
        finish_sweep();
      end
      sweep = saguenay_tb.sweep_name;
      pair = saguenay_tb.sweep_pair;
      offset_hits.delete();
      steps = 0;
      unmeasured = 0;
    end
  end

endmodule
