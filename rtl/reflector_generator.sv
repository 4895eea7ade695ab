// Householder reflector generator: forms u from the winner's reflected vector and tail energy.
module reflector_generator #(
  parameter int VEC_LATENCY = 3,   // cycles from vec_read to vec_valid
  parameter int P_MIN       = 16   // shortest pass in words
) (
  input  logic            clk,
  input  logic            rst_n,

  // CONTROL
  input  logic            start,
  input  logic [4:0]      pivot,
  input  logic [7:0]      bands,
  input  logic [43:0]     energy,
  output logic            busy,
  output logic            done,

  // VECTOR READ PORT
  output logic            vec_read,
  output logic [4:0]      vec_addr,
  input  logic            vec_valid,
  input  logic [4*24-1:0] vec_data,

  // REFLECTOR WRITE PORT
  output logic            u_write,
  output logic [4:0]      u_addr,
  output logic [63:0]     u_data
);

  // The scaling multiplier takes DIGIT bits of its 24-bit operand a cycle.
  localparam int DIGIT = 4;
  localparam int STEPS = 24 / DIGIT;
  localparam int ROOT_STEPS = 24;
  localparam int DIVIDE_STEPS = 48;
  localparam logic [5:0] MIN_WORDS = 6'(P_MIN);

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_ROOT_ENERGY,
    STATE_PRODUCT_LOAD,
    STATE_PRODUCT,
    STATE_ROOT_NORM_LOAD,
    STATE_ROOT_NORM,
    STATE_DIVIDE_LOAD,
    STATE_DIVIDE,
    STATE_LANE,
    STATE_SCALE,
    STATE_WRITE,
    STATE_FINISH
  } state_t;

  state_t      state;
  logic [5:0]  step;
  logic [5:0]  word;
  logic [1:0]  lane;
  logic [4:0]  pivot_band;
  logic [5:0]  data_words;        // words below the padding
  logic [5:0]  even_words;
  logic [5:0]  pass_words;

  logic        start_accept;
  logic        last_step;

  logic [95:0] buffer;            // one vector word, four lanes
  logic        buffer_valid;
  logic        buffer_consume;
  logic        read_pending;
  logic        reading;
  logic [5:0]  read_word;
  logic        issue_read;

  logic [47:0] radicand;
  logic [23:0] root;
  logic [25:0] remainder;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [28:0] root_difference;   // bits 27:26 are zero whenever the trial fits
  /* verilator lint_on UNUSEDSIGNAL */
  logic        root_fits;
  logic [26:0] divide_difference;
  logic        quotient_bit;
  logic        divisor_zero;

  logic [47:0] product_high;
  logic [23:0] product_low;
  logic [47:0] multiplicand;      // r, then the reciprocal q
  logic [47+DIGIT:0] scale_sum;

  logic [23:0] pivot_magnitude;   // |v[k]| = |y[k]| + 2r
  logic        pivot_negative;
  logic        scale_negative;
  logic        scale_pending;
  logic [1:0]  scale_lane;
  logic [38:0] scale_magnitude;
  logic        scale_overflow;
  logic [15:0] scale_value;

  logic [1:0]  select_lane;
  logic [23:0] select_sample;
  logic [23:0] select_magnitude;
  logic [6:0]  band;
  logic        band_below_pivot;
  logic        band_is_pivot;
  logic        lane_padding;
  logic        lane_zero;
  logic        lane_ready;

  // PASS LENGTH
  assign even_words = data_words + {5'd0, data_words[0]};
  assign pass_words = (even_words < MIN_WORDS) ? MIN_WORDS : even_words;

  assign start_accept = start && (state == STATE_IDLE);

  always_comb begin
    case (state)
      STATE_ROOT_ENERGY: last_step = (step == 6'(ROOT_STEPS - 1));
      STATE_ROOT_NORM:   last_step = (step == 6'(ROOT_STEPS - 1));
      STATE_DIVIDE:      last_step = (step == 6'(DIVIDE_STEPS - 1));
      default:           last_step = (step == 6'(STEPS - 1));
    endcase
  end

  // LANE SELECTION
  assign select_lane = (state == STATE_PRODUCT_LOAD) ? pivot_band[1:0] : lane;
  always_comb begin
    case (select_lane)
      2'd0:    select_sample = buffer[23:0];
      2'd1:    select_sample = buffer[47:24];
      2'd2:    select_sample = buffer[71:48];
      default: select_sample = buffer[95:72];
    endcase
  end
  assign select_magnitude = select_sample[23] ? (24'd0 - select_sample) : select_sample;

  assign band = {word[4:0], lane};
  assign band_below_pivot = band < {2'd0, pivot_band};
  assign band_is_pivot = band == {2'd0, pivot_band};
  assign lane_padding = word >= data_words;
  assign lane_zero = lane_padding || band_below_pivot;
  assign lane_ready = lane_padding || buffer_valid;

  // SQUARE ROOT STEP
  assign root_difference = {1'b0, remainder, radicand[47:46]} - {3'd0, root, 2'b01};
  assign root_fits = !root_difference[28];

  // DIVISION STEP
  // The dividend 2^48 enters as a remainder of 1, so q bit 48 is dropped. It is
  // zero for every n >= 2, and n is at least 2 whenever E is non-zero.
  assign divide_difference = {remainder, 1'b0} - {3'd0, root};
  assign quotient_bit = !divide_difference[26] && !divisor_zero;

  // MULTIPLIER STEP
  // product_low gives up its low digit and takes the low bits of the sum, so
  // {product_high, product_low} ends as the preloaded product_high plus the
  // full product.
  assign scale_sum = {{DIGIT{1'b0}}, product_high} + multiplicand * product_low[DIGIT-1:0];

  // ROUND AND SATURATE
  // product_high ends as floor((|v| q + 2^32) / 2^24), so its bits 47:9 are
  // the rounded magnitude.
  assign scale_magnitude = product_high[47:9];
  assign scale_overflow = |scale_magnitude[38:15];

  always_comb begin
    if (scale_overflow) begin
      scale_value = scale_negative ? 16'h8000 : 16'h7fff;
    end else if (scale_negative) begin
      scale_value = 16'd0 - scale_magnitude[15:0];
    end else begin
      scale_value = scale_magnitude[15:0];
    end
  end

  // VECTOR READS
  assign buffer_consume = ((state == STATE_PRODUCT_LOAD) && buffer_valid)
                       || ((state == STATE_LANE) && (lane == 2'd3) && !lane_padding && buffer_valid);
  assign issue_read = reading && !buffer_valid && !read_pending && (read_word < data_words);

  // RESET SEEN BY THE ASSERTIONS
  // rst_n comes from the core reset synchronizer, which has no reset of its
  // own and can read high on the first edges, before any reset has reached
  // these registers. The assertions are held off until rst_n has been low
  // once. The flag starts at zero in an initial statement, and a plain always
  // block writes it because always_ff allows no second writer. The else arm
  // only holds the flag, since sign-off's RTL reader takes an asynchronous
  // load in if-else form alone.
  logic reset_seen;                            // checks only

  initial reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  // Read latency check only: synthesis drops it, since nothing but the assertion reads it
  logic [VEC_LATENCY-1:0] read_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_history <= '0;
    end else begin
      read_history <= VEC_LATENCY'({read_history, vec_read});
    end
  end

  read_data_on_time: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    read_history[VEC_LATENCY-1] |-> vec_valid);

  start_only_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    start |-> state == STATE_IDLE);

  start_arguments_legal: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    start |-> (bands[1:0] == 2'd0 && bands >= 8'd4 && bands <= 8'd128 && {3'd0, pivot} < bands));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_read <= 1'b0;
      vec_addr <= '0;
      read_pending <= 1'b0;
      reading <= 1'b0;
      read_word <= '0;
      buffer_valid <= 1'b0;
    end else begin
      vec_read <= 1'b0;

      if (start_accept) begin
        vec_read <= 1'b1;
        vec_addr <= {2'd0, pivot[4:2]};
        read_pending <= 1'b1;
        reading <= 1'b0;
      end else if (issue_read) begin
        vec_read <= 1'b1;
        vec_addr <= read_word[4:0];
        read_pending <= 1'b1;
        read_word <= read_word + 6'd1;
      end else if (vec_valid && read_pending) begin
        read_pending <= 1'b0;
      end

      if (state == STATE_PRODUCT_LOAD && buffer_valid) begin
        reading <= 1'b1;
        read_word <= '0;
      end

      if (vec_valid && read_pending) begin
        buffer_valid <= 1'b1;
      end else if (start_accept || buffer_consume) begin
        buffer_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (vec_valid && read_pending) begin
      buffer <= vec_data;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      step <= '0;
      word <= '0;
      lane <= '0;
      pivot_band <= '0;
      data_words <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      u_write <= 1'b0;
      u_addr <= '0;
      scale_pending <= 1'b0;
      scale_lane <= '0;
    end else begin
      done <= 1'b0;
      u_write <= 1'b0;
      scale_pending <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (start) begin
            pivot_band <= pivot;
            data_words <= bands[7:2];
            busy <= 1'b1;
            step <= '0;
            state <= STATE_ROOT_ENERGY;
          end
        end

        STATE_ROOT_ENERGY: begin
          step <= step + 6'd1;
          if (last_step) begin
            state <= STATE_PRODUCT_LOAD;
          end
        end

        STATE_PRODUCT_LOAD: begin
          step <= '0;
          if (buffer_valid) begin
            state <= STATE_PRODUCT;
          end
        end

        STATE_PRODUCT: begin
          step <= step + 6'd1;
          if (last_step) begin
            state <= STATE_ROOT_NORM_LOAD;
          end
        end

        STATE_ROOT_NORM_LOAD: begin
          step <= '0;
          state <= STATE_ROOT_NORM;
        end

        STATE_ROOT_NORM: begin
          step <= step + 6'd1;
          if (last_step) begin
            state <= STATE_DIVIDE_LOAD;
          end
        end

        STATE_DIVIDE_LOAD: begin
          step <= '0;
          state <= STATE_DIVIDE;
        end

        STATE_DIVIDE: begin
          step <= step + 6'd1;
          if (last_step) begin
            word <= '0;
            lane <= '0;
            state <= STATE_LANE;
          end
        end

        STATE_LANE: begin
          step <= '0;
          if (lane_ready) begin
            if (!lane_zero) begin
              state <= STATE_SCALE;
            end else if (lane == 2'd3) begin
              state <= STATE_WRITE;
            end else begin
              lane <= lane + 2'd1;
            end
          end
        end

        STATE_SCALE: begin
          step <= step + 6'd1;
          if (last_step) begin
            scale_pending <= 1'b1;
            scale_lane <= lane;
            if (lane == 2'd3) begin
              state <= STATE_WRITE;
            end else begin
              lane <= lane + 2'd1;
              state <= STATE_LANE;
            end
          end
        end

        STATE_WRITE: begin
          u_write <= 1'b1;
          u_addr <= word[4:0];
          lane <= '0;
          word <= word + 6'd1;
          if (word == pass_words - 6'd1) begin
            state <= STATE_FINISH;
          end else begin
            state <= STATE_LANE;
          end
        end

        STATE_FINISH: begin
          busy <= 1'b0;
          done <= 1'b1;
          state <= STATE_IDLE;
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // ARITHMETIC REGISTERS
  always_ff @(posedge clk) begin
    case (state)
      STATE_IDLE: begin
        if (start) begin
          radicand <= {4'd0, energy};
          root <= '0;
          remainder <= '0;
          product_high <= {3'd0, energy, 1'b0};
        end
      end

      STATE_ROOT_ENERGY, STATE_ROOT_NORM: begin
        radicand <= {radicand[45:0], 2'b00};
        if (root_fits) begin
          remainder <= root_difference[25:0];
          root <= {root[22:0], 1'b1};
        end else begin
          remainder <= {remainder[23:0], radicand[47:46]};
          root <= {root[22:0], 1'b0};
        end
      end

      // |y[k]| r on top of 2E, so that D = 4 (2E + |y[k]| r)
      STATE_PRODUCT_LOAD: begin
        product_low <= select_magnitude;
        multiplicand <= {24'd0, root};
        pivot_negative <= select_sample[23];
      end

      STATE_PRODUCT, STATE_SCALE: begin
        product_high <= scale_sum[47+DIGIT:DIGIT];
        product_low <= {scale_sum[DIGIT-1:0], product_low[23:DIGIT]};
        if (state == STATE_PRODUCT && step == '0) begin
          pivot_magnitude <= product_low + {root[22:0], 1'b0};
        end
      end

      STATE_ROOT_NORM_LOAD: begin
        radicand <= {product_high[21:0], product_low, 2'b00};
        root <= '0;
        remainder <= '0;
      end

      STATE_DIVIDE_LOAD: begin
        remainder <= 26'd1;
        divisor_zero <= (root == '0);
      end

      STATE_DIVIDE: begin
        multiplicand <= {multiplicand[46:0], quotient_bit};
        if (quotient_bit) begin
          remainder <= divide_difference[25:0];
        end else begin
          remainder <= {remainder[24:0], 1'b0};
        end
      end

      // 2^32 preloaded for the rounding of the product at bit 33
      STATE_LANE: begin
        if (band_is_pivot) begin
          product_low <= pivot_magnitude;
          scale_negative <= pivot_negative;
        end else begin
          product_low <= select_magnitude;
          scale_negative <= select_sample[23];
        end
        product_high <= 48'h0001_0000_0000;
      end

      default: begin
      end
    endcase
  end

  // REFLECTOR WORD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u_data <= '0;
    end else begin
      // Lanes are written by constant index: an index scaled inside the
      // part-select was cut to the lane's width by one synthesis front end.
      for (int index = 0; index < 4; index++) begin
        if (scale_pending && scale_lane == 2'(index)) begin
          u_data[16*index +: 16] <= scale_value;
        end
        if (state == STATE_LANE && lane_ready && lane_zero && lane == 2'(index)) begin
          u_data[16*index +: 16] <= '0;
        end
      end
    end
  end

  // CHECKS
  initial begin
    assert (VEC_LATENCY >= 1);
    assert (P_MIN >= 2 && P_MIN <= 32 && P_MIN % 2 == 0);
  end

endmodule
