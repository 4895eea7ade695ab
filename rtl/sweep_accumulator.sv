// Sweep accumulator: eight carry-save rows per cycle into one saturating 44-bit sum.
module sweep_accumulator
  import saguenay_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                                rst_n,   // also holds the checks off
  /* verilator lint_on SYNCASYNCNET */

  // LANE ROWS AND THEIR WORD
  input  logic [2*LANES-1:0][ROW_WIDTH-1:0]   lane_rows,
  input  logic                                word_first,
  input  logic                                word_last,
  input  logic [1:0]                          word_kind,
  input  logic                                word_context,
  input  logic [2:0]                          word_slot,

  // S BACK TO THE LANES
  input  logic                                s_context,
  output logic [24:0]                         s_value,

  // PASS RESULTS
  output logic                                result_valid,
  output logic [1:0]                          result_kind,
  output logic [2:0]                          result_slot,
  output logic [SUM_WIDTH-1:0]                result_energy,
  output logic [31:0]                         result_score
);

  localparam int ROUND_WIDTH = SUM_WIDTH + 1;

  // ARRIVAL
  logic [2*LANES-1:0][ROW_WIDTH-1:0] arrival_rows;
  logic                              arrival_first;
  logic                              arrival_last;
  logic [1:0]                        arrival_kind;
  logic                              arrival_context;
  logic [2:0]                        arrival_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_rows <= '0;
      arrival_first <= 1'b0;
      arrival_last <= 1'b0;
      arrival_kind <= KIND_NONE;
      arrival_context <= 1'b0;
      arrival_slot <= '0;
    end else begin
      arrival_rows <= lane_rows;
      arrival_first <= word_first;
      arrival_last <= word_last;
      arrival_kind <= word_kind;
      arrival_context <= word_context;
      arrival_slot <= word_slot;
    end
  end

  // COMPRESSION TO TWO ROWS
  logic [ROW_WIDTH-1:0] tree_sum;
  logic [ROW_WIDTH-1:0] tree_carry;
  logic [ROW_WIDTH-1:0] pair_sum;
  logic [ROW_WIDTH-1:0] pair_carry;
  logic                 pair_first;
  logic                 pair_last;
  logic [1:0]           pair_kind;
  logic                 pair_context;
  logic [2:0]           pair_slot;

  carry_save_tree #(
    .ROWS  (2 * LANES),
    .WIDTH (ROW_WIDTH)
  ) u_input_tree (
    .rows  (arrival_rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_sum <= '0;
      pair_carry <= '0;
      pair_first <= 1'b0;
      pair_last <= 1'b0;
      pair_kind <= KIND_NONE;
      pair_context <= 1'b0;
      pair_slot <= '0;
    end else begin
      pair_sum <= tree_sum;
      pair_carry <= tree_carry;
      pair_first <= arrival_first;
      pair_last <= arrival_last;
      pair_kind <= arrival_kind;
      pair_context <= arrival_context;
      pair_slot <= arrival_slot;
    end
  end

  // ONE-CYCLE LOOP
  // The rows stay on a 48-bit grid so that four full-range energy products
  // and the running sum resolve without wrapping before the s44 clamp.
  logic [SUM_WIDTH-1:0] running_sum;
  logic [ROW_WIDTH-1:0] loop_addend;
  logic [ROW_WIDTH-1:0] loop_xor;
  logic [ROW_WIDTH-2:0] loop_majority;
  logic [ROW_WIDTH-1:0] loop_total;
  logic [SUM_WIDTH-1:0] loop_saturated;
  logic                 sum_last;
  logic [1:0]           sum_kind;
  logic                 sum_context;
  logic [2:0]           sum_slot;

  assign loop_addend = pair_first ? '0 : {{(ROW_WIDTH-SUM_WIDTH){running_sum[SUM_WIDTH-1]}}, running_sum};
  assign loop_xor = loop_addend ^ pair_sum ^ pair_carry;
  assign loop_majority = (loop_addend[ROW_WIDTH-2:0] & pair_sum[ROW_WIDTH-2:0])
                       | (loop_addend[ROW_WIDTH-2:0] & pair_carry[ROW_WIDTH-2:0])
                       | (pair_sum[ROW_WIDTH-2:0] & pair_carry[ROW_WIDTH-2:0]);
  assign loop_total = loop_xor + {loop_majority, 1'b0};

  always_comb begin
    if (loop_total[ROW_WIDTH-1:SUM_WIDTH-1] == '0 || loop_total[ROW_WIDTH-1:SUM_WIDTH-1] == '1) begin
      loop_saturated = loop_total[SUM_WIDTH-1:0];
    end else if (loop_total[ROW_WIDTH-1]) begin
      loop_saturated = {1'b1, {(SUM_WIDTH-1){1'b0}}};
    end else begin
      loop_saturated = {1'b0, {(SUM_WIDTH-1){1'b1}}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_sum <= '0;
      sum_last <= 1'b0;
      sum_kind <= KIND_NONE;
      sum_context <= 1'b0;
      sum_slot <= '0;
    end else begin
      running_sum <= loop_saturated;
      sum_last <= pair_last;
      sum_kind <= pair_kind;
      sum_context <= pair_context;
      sum_slot <= pair_slot;
    end
  end

  // PASS-END ROUNDING
  // The sum is resolved here, so its sign picks the bias 2^(n-1) or
  // 2^(n-1) - 1 and one adder rounds ties away from zero.
  logic [ROUND_WIDTH-1:0]  round_bias;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ROUND_WIDTH-1:0]  round_biased;    // low bits are shifted out
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ROUND_WIDTH-15:0] reflect_rounded;
  logic [ROUND_WIDTH-7:0]  score_rounded;
  logic [24:0]             reflect_saturated;
  logic [31:0]             score_saturated;
  logic [1:0][24:0]        s_store;

  always_comb begin
    if (sum_kind == KIND_REFLECT) begin
      round_bias = ROUND_WIDTH'(14'h2000) - ROUND_WIDTH'(running_sum[SUM_WIDTH-1]);
    end else begin
      round_bias = ROUND_WIDTH'(6'h20) - ROUND_WIDTH'(running_sum[SUM_WIDTH-1]);
    end
  end

  assign round_biased = {running_sum[SUM_WIDTH-1], running_sum} + round_bias;
  assign reflect_rounded = round_biased[ROUND_WIDTH-1:14];
  assign score_rounded = round_biased[ROUND_WIDTH-1:6];

  always_comb begin
    if (reflect_rounded[ROUND_WIDTH-15:24] == '0 || reflect_rounded[ROUND_WIDTH-15:24] == '1) begin
      reflect_saturated = reflect_rounded[24:0];
    end else if (reflect_rounded[ROUND_WIDTH-15]) begin
      reflect_saturated = {1'b1, 24'd0};
    end else begin
      reflect_saturated = {1'b0, {24{1'b1}}};
    end
  end

  always_comb begin
    if (score_rounded[ROUND_WIDTH-7:31] == '0 || score_rounded[ROUND_WIDTH-7:31] == '1) begin
      score_saturated = score_rounded[31:0];
    end else if (score_rounded[ROUND_WIDTH-7]) begin
      score_saturated = {1'b1, 31'd0};
    end else begin
      score_saturated = {1'b0, {31{1'b1}}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_store <= '0;
    end else if (sum_last && sum_kind == KIND_REFLECT) begin
      s_store[sum_context] <= reflect_saturated;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_kind <= KIND_NONE;
      result_slot <= '0;
    end else begin
      result_valid <= sum_last & (sum_kind == KIND_ENERGY || sum_kind == KIND_SCORE);
      result_kind <= sum_kind;
      result_slot <= sum_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_last) begin
      result_energy <= running_sum;
      result_score <= score_saturated;
    end
  end

  assign s_value = s_store[s_context];

  // CHECKS
  // rst_n comes from the core reset synchronizer, which has no reset of its
  // own and can read high on the first edges, before any reset has reached
  // these registers. The assertion is held off until rst_n has been low once.
  // The flag starts at zero in an initial statement, and a plain always block
  // writes it because always_ff allows no second writer. The else arm only
  // holds the flag, since sign-off's RTL reader takes an asynchronous load in
  // if-else form alone.
  logic reset_seen;                            // checks only

  initial reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  energy_never_negative: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(result_valid && result_kind == KIND_ENERGY) || !result_energy[SUM_WIDTH-1]);

endmodule
