// Complex multiplier
module dpd_cmul #(
  parameter int A_WIDTH = 12,
  parameter int B_WIDTH = 16,
  parameter int DROP = 0
) (
  input  logic                             clk,
  input  logic signed [A_WIDTH-1:0]        a_i,
  input  logic signed [A_WIDTH-1:0]        a_q,
  input  logic signed [B_WIDTH-1:0]        b_i,
  input  logic signed [B_WIDTH-1:0]        b_q,
  output logic signed [A_WIDTH+B_WIDTH:DROP] product_i,
  output logic signed [A_WIDTH+B_WIDTH:DROP] product_q
);

  import dpd_arith_pkg::*;

  // Operand a is Booth recoded and b is the multiplicand. The last two +1 bits
  // fit below the sign constant only while 2 * DIGITS <= B_WIDTH + 1.
  localparam int DIGITS = (A_WIDTH + 1) / 2;
  localparam int WIDTH = A_WIDTH + B_WIDTH + 1;
  localparam int ROWS = 2 * DIGITS + 1;

  // Rows after the first compressor
  // The deep pipeline moves 3:2 levels out of the first stage, which also recodes and selects.
  localparam int FIRST_ROWS = DEEP_PIPELINE ? 6 : 4;

  // Sum the sign-extension constants
  // Each sum holds the rows of two products, whose sign bits pair up into one bit a place higher.
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = WIDTH'(sign_constant(DIGITS, B_WIDTH + 1, 2));

  // Describe the partial product rows
  // A row varies over its Booth multiple and the +1 bit of the row before it, and every other bit is a known
  // zero. The constant row varies only in the last two +1 bits.
  function automatic array_constant_t partial_constant();
    array_constant_t rows;
    array_bits_t varying;
    rows = '0;
    for (int j = 0; j < DIGITS; j++) begin
      if (j == 0) begin
        varying = varying_bits(0, B_WIDTH, 2, WIDTH);
      end else begin
        varying = varying_bits(2 * j - 2, 2 * j - 2, 2, WIDTH) | varying_bits(2 * j, 2 * j + B_WIDTH, 2, WIDTH);
      end
      rows = place_row(rows, 2 * j, ~varying, '0, 2 * WIDTH);
      rows = place_row(rows, 2 * j + 1, ~varying, '0, 2 * WIDTH);
    end
    varying = varying_bits(2 * DIGITS - 2, 2 * DIGITS - 1, 2, WIDTH);
    rows = place_row(rows, ROWS - 1, ~varying, array_bits_t'({SIGN_CONSTANT, SIGN_CONSTANT}), 2 * WIDTH);
    return rows;
  endfunction

  // Keep only the bits that vary and reach the product
  localparam array_constant_t PARTIAL_CONSTANT = partial_constant();
  localparam array_constant_t ROWS_CONSTANT = compress_constant(PARTIAL_CONSTANT, ROWS, FIRST_ROWS, 2, WIDTH);
  localparam array_constant_t PAIR_CONSTANT = compress_constant(ROWS_CONSTANT, FIRST_ROWS, 2, 2, WIDTH);
  localparam array_bits_t PAIR_NEEDED = add_needed(PAIR_CONSTANT, DROP, 2, WIDTH);
  localparam array_bits_t ROWS_NEEDED = compress_needed(ROWS_CONSTANT, PAIR_NEEDED, FIRST_ROWS, 2, 2, WIDTH);

  function automatic logic [B_WIDTH:0] booth_select(input logic [1:0] size, input logic negative, input logic [B_WIDTH-1:0] multiplicand);
    logic [B_WIDTH:0] chosen;
    chosen = ({(B_WIDTH + 1){size[0]}} & {multiplicand[B_WIDTH-1], multiplicand}) | ({(B_WIDTH + 1){size[1]}} & {multiplicand, 1'b0});
    return chosen ^ {(B_WIDTH + 1){negative}};
  endfunction

  logic [2*DIGITS:0] padded_i;
  logic [2*DIGITS:0] padded_q;
  logic [DIGITS-1:0][2:0] digit_i;
  logic [DIGITS-1:0][2:0] digit_q;
  logic [DIGITS-1:0] negative_i;
  logic [DIGITS-1:0] negative_q;
  logic [DIGITS-1:0][B_WIDTH:0] row_ii;
  logic [DIGITS-1:0][B_WIDTH:0] row_qq;
  logic [DIGITS-1:0][B_WIDTH:0] row_iq;
  logic [DIGITS-1:0][B_WIDTH:0] row_qi;
  logic [ROWS-1:0][1:0][WIDTH-1:0] partial;
  logic [1:0][WIDTH-1:0] constant_row;
  logic [2*FIRST_ROWS*WIDTH-1:0] rows;
  logic [2*FIRST_ROWS*WIDTH-1:0] rows_r;
  logic [4*WIDTH-1:0] pair;
  logic [4*WIDTH-1:0] pair_r;
  logic [1:0][1:0][WIDTH-1:0] held_pair;
  logic [WIDTH-1:0] sum_i;
  logic [WIDTH-1:0] sum_q;
  logic signed [WIDTH-1:DROP] product_i_r;
  logic signed [WIDTH-1:DROP] product_q_r;

  // Recode a
  assign padded_i = {{(2 * DIGITS - A_WIDTH){a_i[A_WIDTH-1]}}, a_i, 1'b0};
  assign padded_q = {{(2 * DIGITS - A_WIDTH){a_q[A_WIDTH-1]}}, a_q, 1'b0};

  for (genvar j = 0; j < DIGITS; j++) begin : gen_digit
    assign digit_i[j] = booth_digit(padded_i[2*j+2:2*j]);
    assign digit_q[j] = booth_digit(padded_q[2*j+2:2*j]);
  end

  // Select partial products
  // The a_q * b_q rows of the real part are negated by inverting their digit sign.
  for (genvar j = 0; j < DIGITS; j++) begin : gen_select
    assign negative_i[j] = digit_i[j][2];
    assign negative_q[j] = ~digit_q[j][2];
    assign row_ii[j] = booth_select(digit_i[j][1:0], negative_i[j], b_i);
    assign row_qq[j] = booth_select(digit_q[j][1:0], negative_q[j], b_q);
    assign row_iq[j] = booth_select(digit_i[j][1:0], digit_i[j][2], b_q);
    assign row_qi[j] = booth_select(digit_q[j][1:0], digit_q[j][2], b_i);
  end

  // Place rows
  // Each row carries the +1 of the row before it in the two free bits below its own start.
  for (genvar j = 0; j < DIGITS; j++) begin : gen_row
    if (j == 0) begin : gen_first
      assign partial[2*j][0] = WIDTH'({~row_ii[j][B_WIDTH], row_ii[j][B_WIDTH-1:0]});
      assign partial[2*j][1] = WIDTH'({~row_iq[j][B_WIDTH], row_iq[j][B_WIDTH-1:0]});
      assign partial[2*j+1][0] = WIDTH'({~row_qq[j][B_WIDTH], row_qq[j][B_WIDTH-1:0]});
      assign partial[2*j+1][1] = WIDTH'({~row_qi[j][B_WIDTH], row_qi[j][B_WIDTH-1:0]});
    end else begin : gen_later
      assign partial[2*j][0] = WIDTH'({~row_ii[j][B_WIDTH], row_ii[j][B_WIDTH-1:0], 1'b0, negative_i[j-1]}) << (2 * j - 2);
      assign partial[2*j][1] = WIDTH'({~row_iq[j][B_WIDTH], row_iq[j][B_WIDTH-1:0], 1'b0, digit_i[j-1][2]}) << (2 * j - 2);
      assign partial[2*j+1][0] = WIDTH'({~row_qq[j][B_WIDTH], row_qq[j][B_WIDTH-1:0], 1'b0, negative_q[j-1]}) << (2 * j - 2);
      assign partial[2*j+1][1] = WIDTH'({~row_qi[j][B_WIDTH], row_qi[j][B_WIDTH-1:0], 1'b0, digit_q[j-1][2]}) << (2 * j - 2);
    end
  end

  // Fold in the last +1 bits
  // The last +1 bits of the two products share a weight and enter the constant row as their sum and carry.
  assign constant_row[0] = SIGN_CONSTANT | (WIDTH'({negative_i[DIGITS-1] & negative_q[DIGITS-1], negative_i[DIGITS-1] ^ negative_q[DIGITS-1]}) << (2 * DIGITS - 2));
  assign constant_row[1] = SIGN_CONSTANT | (WIDTH'({digit_i[DIGITS-1][2] & digit_q[DIGITS-1][2], digit_i[DIGITS-1][2] ^ digit_q[DIGITS-1][2]}) << (2 * DIGITS - 2));
  assign partial[ROWS-1] = constant_row;

  // Compress to four rows, or six
  dpd_compressor #(
    .ROWS    (ROWS),
    .OUTPUTS (FIRST_ROWS),
    .SUMS    (2),
    .WIDTH   (WIDTH)
  ) u_first_compressor (
    .rows_in  (partial),
    .rows_out (rows)
  );

  // Register the rows in the first product stage
  for (genvar bit_index = 0; bit_index < 2 * FIRST_ROWS * WIDTH; bit_index++) begin : gen_rows_r
    if (ROWS_NEEDED[bit_index]) begin : gen_register
      always_ff @(posedge clk) begin
        rows_r[bit_index] <= rows[bit_index];
      end
    end else begin : gen_constant
      assign rows_r[bit_index] = ROWS_CONSTANT.value[bit_index];
    end
  end

  // Compress to two rows
  dpd_compressor #(
    .ROWS    (FIRST_ROWS),
    .OUTPUTS (2),
    .SUMS    (2),
    .WIDTH   (WIDTH)
  ) u_second_compressor (
    .rows_in  (rows_r),
    .rows_out (pair)
  );

  // Register the pair in the second product stage
  for (genvar bit_index = 0; bit_index < 4 * WIDTH; bit_index++) begin : gen_pair_r
    if (PAIR_NEEDED[bit_index]) begin : gen_register
      always_ff @(posedge clk) begin
        pair_r[bit_index] <= pair[bit_index];
      end
    end else begin : gen_constant
      assign pair_r[bit_index] = PAIR_CONSTANT.value[bit_index];
    end
  end

  // Add the carry-save pair in the third product stage
  assign held_pair = pair_r;
  assign sum_i = held_pair[0][0] + held_pair[1][0];
  assign sum_q = held_pair[0][1] + held_pair[1][1];

  always_ff @(posedge clk) begin
    product_i_r <= sum_i[WIDTH-1:DROP];
    product_q_r <= sum_q[WIDTH-1:DROP];
  end

  assign product_i = product_i_r;
  assign product_q = product_q_r;

endmodule
