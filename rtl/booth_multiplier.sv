// Radix-4 Booth multiplier with an added row, left as two carry-save rows modulo 2^WIDTH.
module booth_multiplier #(
  parameter int A_WIDTH = 24,   // multiplicand, signed
  parameter int B_WIDTH = 24,   // multiplier, signed, even
  parameter int WIDTH   = 48,
  parameter bit NEGATE  = 1'b0  // rows carry addend - a * b
) (
  input  logic [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0] b,
  input  logic [WIDTH-1:0]   addend,
  output logic [WIDTH-1:0]   sum,
  output logic [WIDTH-1:0]   carry
);

  localparam int DIGITS = B_WIDTH / 2;
  localparam int ROWS   = DIGITS + 2;

  // Every partial product keeps its sign as an inverted top bit, and the
  // constant row takes back 2^A_WIDTH for each one.
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (WIDTH'(1) << (A_WIDTH + 2 * digit));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  initial begin
    assert (B_WIDTH % 2 == 0)
      else $error("booth_multiplier needs an even multiplier width");
    assert (2 * (DIGITS - 1) < A_WIDTH)
      else $error("negation bits would overlap the sign constant");
    assert (WIDTH >= A_WIDTH + B_WIDTH)
      else $error("rows narrower than the product");
  end

  logic [B_WIDTH:0]                 b_extended;
  logic [ROWS-1:0][WIDTH-1:0]       rows;
  logic [WIDTH-1:0]                 negation_row;
  logic [A_WIDTH:0]                 a_single;
  logic [A_WIDTH:0]                 a_double;

  assign b_extended = {b, 1'b0};
  assign a_single = {a[A_WIDTH-1], a};
  assign a_double = {a, 1'b0};

  // PARTIAL PRODUCTS
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]       bits;
    logic             one;
    logic             two;
    logic             negative;
    logic [A_WIDTH:0] magnitude;
    logic [A_WIDTH:0] product;

    assign bits = b_extended[2*digit+2 -: 3];
    assign one = bits[1] ^ bits[0];
    assign two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    assign negative = bits[2] ^ NEGATE;
    assign magnitude = ({(A_WIDTH+1){one}} & a_single) | ({(A_WIDTH+1){two}} & a_double);
    assign product = magnitude ^ {(A_WIDTH+1){negative}};
    assign rows[digit] = WIDTH'({~product[A_WIDTH], product[A_WIDTH-1:0]}) << (2 * digit);
    assign negation_row[2*digit] = negative;
    if (2 * digit + 1 < WIDTH) begin : g_gap
      assign negation_row[2*digit+1] = 1'b0;
    end
  end

  for (genvar bit_index = 2 * DIGITS; bit_index < WIDTH; bit_index++) begin : g_negation_top
    assign negation_row[bit_index] = 1'b0;
  end

  assign rows[DIGITS] = SIGN_CONSTANT | negation_row;
  assign rows[DIGITS+1] = addend;

  // REDUCTION
  carry_save_tree #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
