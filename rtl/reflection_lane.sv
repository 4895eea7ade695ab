// One band lane: Householder update of the residual and a Booth dot product left in carry-save form.
module reflection_lane
  import saguenay_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // OPERANDS, READ-DATA STAGE
  input  logic [1:0]           source,
  input  logic [23:0]          residual_data,
  input  logic [15:0]          sample_data,
  input  logic                 load_s,          // first word of a pass
  input  logic                 update_enable,   // clear for pass 0, forces s and u to zero
  input  logic [24:0]          s_value,
  input  logic [15:0]          update_u,
  input  logic [15:0]          dot_operand,     // next reflector or reflected target
  input  logic [1:0]           dot_kind,
  input  logic                 dot_keep,        // band is inside the mask

  // RESULTS
  output logic [23:0]          y_out,           // write-issue stage
  output logic [ROW_WIDTH-1:0] row_sum,         // lane-rows stage
  output logic [ROW_WIDTH-1:0] row_carry
);

  localparam int UPDATE_WIDTH = 42;

  // INPUT STAGE
  logic [23:0] y_input;
  logic [23:0] y_reg;
  logic [24:0] s_reg;
  logic [15:0] update_u_reg;
  logic [15:0] dot_operand_input;
  logic [1:0]  kind_input;
  logic        keep_input;

  always_comb begin
    case (source)
      SOURCE_SAMPLE: y_input = {5'd0, sample_data[11:0], 7'd0};
      SOURCE_TARGET: y_input = {sample_data, 8'd0};
      default:       y_input = residual_data;
    endcase
  end

  // A pass without update also clears u, so that an unwritten reflector word
  // cannot reach the product.
  always_ff @(posedge clk) begin
    y_reg <= y_input;
    update_u_reg <= update_enable ? update_u : '0;
    dot_operand_input <= dot_operand;
  end

  always_ff @(posedge clk) begin
    if (load_s) begin
      s_reg <= update_enable ? s_value : '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind_input <= KIND_NONE;
      keep_input <= 1'b0;
    end else begin
      kind_input <= dot_kind;
      keep_input <= dot_keep & (dot_kind != KIND_NONE);
    end
  end

  // UPDATE PRODUCT ROWS
  // The addend carries y * 2^15 and the rounding constant 2^14 - 1, which
  // share no bit positions.
  logic [UPDATE_WIDTH-1:0] update_addend;
  logic [UPDATE_WIDTH-1:0] update_sum;
  logic [UPDATE_WIDTH-1:0] update_carry;
  logic [UPDATE_WIDTH-1:0] update_sum_reg;
  logic [UPDATE_WIDTH-1:0] update_carry_reg;
  logic [15:0]             dot_operand_update;
  logic [1:0]              kind_update;
  logic                    keep_update;

  assign update_addend = {{3{y_reg[23]}}, y_reg, 1'b0, 14'h3fff};

  booth_multiplier #(
    .A_WIDTH (25),
    .B_WIDTH (16),
    .WIDTH   (UPDATE_WIDTH),
    .NEGATE  (1'b1)
  ) u_update_multiplier (
    .a      (s_reg),
    .b      (update_u_reg),
    .addend (update_addend),
    .sum    (update_sum),
    .carry  (update_carry)
  );

  always_ff @(posedge clk) begin
    update_sum_reg <= update_sum;
    update_carry_reg <= update_carry;
    dot_operand_update <= dot_operand_input;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind_update <= KIND_NONE;
      keep_update <= 1'b0;
    end else begin
      kind_update <= kind_input;
      keep_update <= keep_input;
    end
  end

  // RESOLVE, ROUND AND SATURATE
  // The sum already holds a - 1 + 2^14, so a negative sum is rounded by the
  // shift alone and a positive one needs one more unit when its low bits are
  // all ones.
  logic [UPDATE_WIDTH-1:0] update_total;
  logic [26:0]             update_rounded;
  logic [23:0]             y_updated;
  logic [23:0]             y_prime;
  logic [15:0]             dot_operand_prime;
  logic [1:0]              kind_prime;
  logic                    keep_prime;

  assign update_total = update_sum_reg + update_carry_reg;
  assign update_rounded = update_total[UPDATE_WIDTH-1:15] + {26'd0, ~update_total[UPDATE_WIDTH-1] & (&update_total[14:0])};

  always_comb begin
    if (!update_rounded[26] && (update_rounded[25:23] != 3'b000)) begin
      y_updated = 24'h7fffff;
    end else if (update_rounded[26] && (update_rounded[25:23] != 3'b111)) begin
      y_updated = 24'h800000;
    end else begin
      y_updated = update_rounded[23:0];
    end
  end

  always_ff @(posedge clk) begin
    y_prime <= y_updated;
    dot_operand_prime <= dot_operand_update;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind_prime <= KIND_NONE;
      keep_prime <= 1'b0;
    end else begin
      kind_prime <= kind_update;
      keep_prime <= keep_update;
    end
  end

  // DOT OPERANDS
  // The energy operand is y rounded by one bit. Only the largest y leaves
  // the s23 range, so it is caught on y itself, beside the increment.
  logic [23:0] energy_rounded;
  logic [23:0] energy_operand;
  logic [23:0] dot_a;
  logic [23:0] dot_b;
  logic        keep_dot;

  assign energy_rounded = {y_prime[23], y_prime[23:1]} + {23'd0, ~y_prime[23] & y_prime[0]};
  assign energy_operand = (y_prime == 24'h7fffff) ? 24'h3fffff : energy_rounded;

  always_ff @(posedge clk) begin
    y_out <= y_prime;
    if (kind_prime == KIND_ENERGY) begin
      dot_a <= energy_operand;
      dot_b <= energy_operand;
    end else begin
      dot_a <= y_prime;
      dot_b <= {{8{dot_operand_prime[15]}}, dot_operand_prime};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      keep_dot <= 1'b0;
    end else begin
      keep_dot <= keep_prime;
    end
  end

  // DOT PRODUCT ROWS
  logic [ROW_WIDTH-1:0] dot_sum;
  logic [ROW_WIDTH-1:0] dot_carry;

  booth_multiplier #(
    .A_WIDTH (24),
    .B_WIDTH (24),
    .WIDTH   (ROW_WIDTH),
    .NEGATE  (1'b0)
  ) u_dot_multiplier (
    .a      (dot_a),
    .b      (dot_b),
    .addend ('0),
    .sum    (dot_sum),
    .carry  (dot_carry)
  );

  // Masked bands and idle words leave zero rows, so the accumulator adds
  // every cycle without a valid bit on its loop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_sum <= '0;
      row_carry <= '0;
    end else begin
      row_sum <= dot_sum & {ROW_WIDTH{keep_dot}};
      row_carry <= dot_carry & {ROW_WIDTH{keep_dot}};
    end
  end

endmodule
