// Core side of the ring station: register accesses, staged and active configuration, and apply.
module config_registers (
  input  logic        clk,
  input  logic        rst_n,                  // core reset, for configuration and STATUS
  input  logic        access_rst_n,           // core half of the crossing
  input  logic        crossing_clear,         // both halves held in reset, toggles restart at zero
  input  logic        scan_en,

  // CROSSING
  input  logic        request_toggle,         // synchronized
  input  logic [7:0]  request_address,        // held by the ring side while the request is open
  input  logic [15:0] request_data,
  input  logic        request_write,
  output logic        acknowledge_toggle,
  output logic [15:0] response_data,
  output logic [1:0]  response_status,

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

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_REFUSED = 2'd2;
  localparam logic [1:0] STATUS_BUSY = 2'd3;

  localparam logic [7:0] ADDRESS_IDENT = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_BANDS = 8'h03;
  localparam logic [7:0] ADDRESS_ENDMEMBERS = 8'h04;
  localparam logic [7:0] ADDRESS_SEGMENT = 8'h05;
  localparam logic [7:0] ADDRESS_THRESHOLD_LO = 8'h06;
  localparam logic [7:0] ADDRESS_THRESHOLD_HI = 8'h07;
  localparam logic [7:0] ADDRESS_FOUND = 8'h08;

  // ACCESS SEQUENCE
  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_EXECUTE,
    ACCESS_TARGET,
    ACCESS_TARGET_WAIT,
    ACCESS_TARGET_DATA
  } access_state_t;

  access_state_t access_state;
  logic          request_seen;                // toggle value of the last request taken
  logic [7:0]    access_address;
  logic [15:0]   access_data;
  logic          access_write;

  // REGISTER STATE
  logic [15:0] staged_bands;
  logic [15:0] staged_endmembers;
  logic [15:0] staged_segment;
  logic [31:0] staged_threshold;
  logic        retrain_pending;
  logic        target_lock;                   // target writes answer busy
  logic        target_dirty;                  // target written since the last apply
  logic        config_error;
  logic        segment_error_flag;
  logic        defaults_flag;

  // DECODE
  logic        is_target;
  logic        is_staged;
  logic        staged_ok;
  logic [15:0] status_word;
  logic [15:0] read_value;
  logic [1:0]  execute_status;
  logic        execute_apply;
  logic        staged_write;
  logic        status_write;
  logic        target_start;
  logic        target_write_done;
  logic        apply_accept;
  logic        apply_merge;

  assign is_target = access_address[7];
  assign is_staged = (access_address >= ADDRESS_BANDS) & (access_address <= ADDRESS_THRESHOLD_HI);

  assign staged_ok = (staged_bands[1:0] == 2'd0)
                   & (staged_bands >= 16'd4)
                   & (staged_bands <= 16'd128)
                   & (staged_endmembers >= 16'd1)
                   & (staged_endmembers <= 16'd16)
                   & (staged_endmembers < staged_bands)
                   & (staged_segment != 16'd0);

  assign status_word = {10'd0, defaults_flag, segment_error_flag, config_error, reflectors_valid, training, apply_pending};

  always_comb begin
    read_value = 16'd0;
    execute_status = STATUS_DONE;
    case (access_address)
      ADDRESS_IDENT: begin
        read_value = 16'h5A61;
        if (access_write) begin
          execute_status = STATUS_REFUSED;
        end
      end
      ADDRESS_CONTROL: begin
        if (access_write & access_data[0] & !apply_pending & !staged_ok) begin
          execute_status = STATUS_REFUSED;
        end
      end
      ADDRESS_STATUS: begin
        read_value = status_word;
      end
      ADDRESS_BANDS: begin
        read_value = staged_bands;
      end
      ADDRESS_ENDMEMBERS: begin
        read_value = staged_endmembers;
      end
      ADDRESS_SEGMENT: begin
        read_value = staged_segment;
      end
      ADDRESS_THRESHOLD_LO: begin
        read_value = staged_threshold[15:0];
      end
      ADDRESS_THRESHOLD_HI: begin
        read_value = staged_threshold[31:16];
      end
      ADDRESS_FOUND: begin
        read_value = {11'd0, found};
        if (access_write) begin
          execute_status = STATUS_REFUSED;
        end
      end
      default: begin
        if (!is_target) begin
          execute_status = STATUS_REFUSED;
        end
      end
    endcase
    if (is_staged & access_write & apply_pending) begin
      execute_status = STATUS_BUSY;
    end
    if (is_target & access_write & target_lock) begin
      execute_status = STATUS_BUSY;
    end
  end

  assign execute_apply = (access_state == ACCESS_EXECUTE) & access_write & (access_address == ADDRESS_CONTROL) & access_data[0];
  assign apply_accept = execute_apply & !apply_pending & staged_ok;
  assign apply_merge = execute_apply & apply_pending;
  assign staged_write = (access_state == ACCESS_EXECUTE) & access_write & is_staged & !apply_pending;
  assign status_write = (access_state == ACCESS_EXECUTE) & access_write & (access_address == ADDRESS_STATUS);
  assign target_start = (access_state == ACCESS_EXECUTE) & is_target & (execute_status == STATUS_DONE);
  assign target_write_done = (access_state == ACCESS_TARGET) & target_gnt & access_write;

  // Address, data and write come from the ring clock. They are held while the
  // request is open and are sampled only after its toggle has been synchronized.
  always_ff @(posedge clk or negedge access_rst_n) begin
    if (!access_rst_n) begin
      access_state <= ACCESS_IDLE;
      request_seen <= 1'b0;
      access_address <= '0;
      access_data <= '0;
      access_write <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (request_toggle != request_seen) begin
            request_seen <= request_toggle;
            access_address <= request_address;
            access_data <= request_data;
            access_write <= request_write;
            access_state <= ACCESS_EXECUTE;
          end
        end
        ACCESS_EXECUTE: begin
          if (target_start) begin
            access_state <= ACCESS_TARGET;
          end else begin
            access_state <= ACCESS_IDLE;
          end
        end
        ACCESS_TARGET: begin
          if (target_gnt) begin
            access_state <= access_write ? ACCESS_IDLE : ACCESS_TARGET_WAIT;
          end
        end
        ACCESS_TARGET_WAIT: begin
          access_state <= ACCESS_TARGET_DATA;
        end
        ACCESS_TARGET_DATA: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // ANSWER
  // The acknowledge toggle and the answer have no reset of their own. A core
  // reset that cleared them could show the ring side a finished access that
  // never ran, before it has seen the core half leave service. They restart
  // only while the handshake holds both halves in reset.
  logic answer_now;
  logic [15:0] answer_data;
  logic [1:0]  answer_status;

  always_comb begin
    answer_now = 1'b0;
    answer_data = access_write ? access_data : read_value;
    answer_status = execute_status;
    if ((access_state == ACCESS_EXECUTE) & !target_start) begin
      answer_now = 1'b1;
    end
    if (target_write_done) begin
      answer_now = 1'b1;
      answer_status = STATUS_DONE;
    end
    if (access_state == ACCESS_TARGET_DATA) begin
      answer_now = 1'b1;
      answer_data = target_rdata;
      answer_status = STATUS_DONE;
    end
  end

  always_ff @(posedge clk) begin
    if (crossing_clear) begin
      acknowledge_toggle <= 1'b0;
    end else if (answer_now) begin
      acknowledge_toggle <= !acknowledge_toggle;
      response_data <= answer_data;
      response_status <= answer_status;
    end
  end

  assign target_req = (access_state == ACCESS_TARGET);
  assign target_write = access_write;
  assign target_word = access_address[6:2];
  assign target_lane = access_address[1:0];
  assign target_wdata = access_data;

  // STAGED CONFIGURATION
  // Every gate stays open while the core is in reset, so that a reset that
  // starts low at power-up still reaches the gated registers on a clock edge.
  logic staged_clk;

  clock_gate u_staged_gate (
    .clk       (clk),
    .enable    (staged_write | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (staged_clk)
  );

  always_ff @(posedge staged_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_bands <= 16'd128;
      staged_endmembers <= 16'd16;
      staged_segment <= 16'd1024;
      staged_threshold <= 32'h7FFF_FFFF;
    end else if (staged_write) begin
      if (access_address == ADDRESS_BANDS) begin
        staged_bands <= access_data;
      end
      if (access_address == ADDRESS_ENDMEMBERS) begin
        staged_endmembers <= access_data;
      end
      if (access_address == ADDRESS_SEGMENT) begin
        staged_segment <= access_data;
      end
      if (access_address == ADDRESS_THRESHOLD_LO) begin
        staged_threshold[15:0] <= access_data;
      end
      if (access_address == ADDRESS_THRESHOLD_HI) begin
        staged_threshold[31:16] <= access_data;
      end
    end
  end

  // APPLY
  // An apply merged in the cycle of the copy joins that copy, so its retrain
  // bit counts here and is not cleared unseen.
  logic copy_now;
  logic merge_retrain;
  logic training_needed;

  assign copy_now = apply_pending & at_line_start & engine_idle;
  assign merge_retrain = apply_merge & access_data[1];
  assign training_needed = (staged_bands[7:0] != bands)
                         | (staged_endmembers[4:0] != endmembers)
                         | retrain_pending
                         | merge_retrain
                         | !reflectors_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_pending <= 1'b0;
      retrain_pending <= 1'b0;
      target_lock <= 1'b0;
      target_dirty <= 1'b0;
      apply_copy <= 1'b0;
      start_training <= 1'b0;
      reflect_target <= 1'b0;
    end else begin
      apply_copy <= copy_now;
      start_training <= copy_now & training_needed;
      reflect_target <= copy_now & !training_needed & target_dirty;

      // PENDING APPLY
      // An apply is accepted only with none pending and the copy needs one,
      // so the two never meet. A merge at the copy is taken by the copy.
      if (copy_now) begin
        apply_pending <= 1'b0;
        retrain_pending <= 1'b0;
      end else if (apply_accept) begin
        apply_pending <= 1'b1;
        retrain_pending <= access_data[1];
      end else if (merge_retrain) begin
        retrain_pending <= 1'b1;
      end

      // TARGET LOCK
      // A newly accepted apply keeps the lock even when an earlier apply's
      // raw target read ends in the same cycle, and the lock of a pending
      // apply survives the read of an earlier one.
      if (apply_accept) begin
        target_lock <= 1'b1;
      end else if (target_raw_read_done & !apply_pending) begin
        target_lock <= 1'b0;
      end else if (copy_now & !training_needed & !target_dirty) begin
        target_lock <= 1'b0;
      end

      // TARGET WRITTEN SINCE THE LAST COPY
      if (target_write_done) begin
        target_dirty <= 1'b1;
      end else if (copy_now) begin
        target_dirty <= 1'b0;
      end
    end
  end

  // ACTIVE CONFIGURATION
  logic active_clk;

  clock_gate u_active_gate (
    .clk       (clk),
    .enable    (copy_now | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      bands <= 8'd128;
      endmembers <= 5'd16;
      segment <= 16'd1024;
      threshold <= 32'h7FFF_FFFF;
    end else if (copy_now) begin
      bands <= staged_bands[7:0];
      endmembers <= staged_endmembers[4:0];
      segment <= staged_segment;
      threshold <= staged_threshold;
    end
  end

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_error <= 1'b0;
      segment_error_flag <= 1'b0;
      defaults_flag <= 1'b1;
    end else begin
      if (status_write & access_data[3]) begin
        config_error <= 1'b0;
      end
      if (status_write & access_data[4]) begin
        segment_error_flag <= 1'b0;
      end
      if (status_write & access_data[5]) begin
        defaults_flag <= 1'b0;
      end
      if (execute_apply & !apply_pending & !staged_ok) begin
        config_error <= 1'b1;
      end
      if (segment_error) begin
        segment_error_flag <= 1'b1;
      end
    end
  end

endmodule
