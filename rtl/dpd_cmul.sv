// Complex multiplier
module dpd_cmul #(
  parameter int A_WIDTH = 12,
  parameter int B_WIDTH = 16
) (
  input  logic                             clk,
  input  logic signed [A_WIDTH-1:0]        a_i,
  input  logic signed [A_WIDTH-1:0]        a_q,
  input  logic signed [B_WIDTH-1:0]        b_i,
  input  logic signed [B_WIDTH-1:0]        b_q,
  output logic signed [A_WIDTH+B_WIDTH:0]  product_i,
  output logic signed [A_WIDTH+B_WIDTH:0]  product_q
);

  // Operand a is Booth recoded and b is the multiplicand. The last two +1 bits
  // fit below the sign constant only while 2 * DIGITS <= B_WIDTH + 1.
  localparam int DIGITS = (A_WIDTH + 1) / 2;
  localparam int WIDTH = A_WIDTH + B_WIDTH + 1;
  localparam int ROWS = 2 * DIGITS + 1;
  localparam int FIRST_LEVELS = levels_to(ROWS, 4);
  localparam int FIRST_ROWS = rows_after(ROWS, FIRST_LEVELS);
  localparam int SECOND_LEVELS = levels_to(FIRST_ROWS, 2);

  localparam logic [WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int levels_to(int rows, int target);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > target) begin
      count = count - count / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  // Sum the sign-extension constants
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (WIDTH'(1) << (B_WIDTH + 2 * digit));
      total = total - (WIDTH'(1) << (B_WIDTH + 2 * digit));
    end
    return total;
  endfunction

  // Decode a Booth digit as {negative, double, single}
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    logic single;
    logic double;
    single = bits[1] ^ bits[0];
    double = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    return {bits[2], double, single};
  endfunction

  function automatic logic [B_WIDTH:0] booth_select(input logic [1:0] size, input logic negative, input logic [B_WIDTH-1:0] multiplicand);
    logic [B_WIDTH:0] chosen;
    chosen = ({(B_WIDTH + 1){size[0]}} & {multiplicand[B_WIDTH-1], multiplicand}) | ({(B_WIDTH + 1){size[1]}} & {multiplicand, 1'b0});
    return chosen ^ {(B_WIDTH + 1){negative}};
  endfunction

  function automatic logic [1:0][WIDTH-1:0] carry_save_carry(input logic [1:0][WIDTH-1:0] a, input logic [1:0][WIDTH-1:0] b, input logic [1:0][WIDTH-1:0] c);
    logic [1:0][WIDTH-1:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[1] << 1, majority[0] << 1};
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
  logic [FIRST_ROWS-1:0][1:0][WIDTH-1:0] rows_r;
  logic [1:0][1:0][WIDTH-1:0] pair_r;
  logic signed [WIDTH-1:0] product_i_r;
  logic signed [WIDTH-1:0] product_q_r;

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

  // Compress to four rows
  for (genvar level = 1; level <= FIRST_LEVELS; level++) begin : gen_first_level
    localparam int INPUTS = rows_after(ROWS, level - 1);
    localparam int GROUPS = INPUTS / 3;
    logic [INPUTS-1:0][1:0][WIDTH-1:0] source;
    logic [INPUTS-GROUPS-1:0][1:0][WIDTH-1:0] result;

    if (level == 1) begin : gen_input
      assign source = partial;
    end else begin : gen_chain
      assign source = gen_first_level[level-1].result;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      assign result[2*group] = source[3*group] ^ source[3*group+1] ^ source[3*group+2];
      assign result[2*group+1] = carry_save_carry(source[3*group], source[3*group+1], source[3*group+2]);
    end

    for (genvar row = 3 * GROUPS; row < INPUTS; row++) begin : gen_pass
      assign result[row-GROUPS] = source[row];
    end
  end

  always_ff @(posedge clk) begin
    rows_r <= gen_first_level[FIRST_LEVELS].result;
  end

  // Compress to two rows
  for (genvar level = 1; level <= SECOND_LEVELS; level++) begin : gen_second_level
    localparam int INPUTS = rows_after(FIRST_ROWS, level - 1);
    localparam int GROUPS = INPUTS / 3;
    logic [INPUTS-1:0][1:0][WIDTH-1:0] source;
    logic [INPUTS-GROUPS-1:0][1:0][WIDTH-1:0] result;

    if (level == 1) begin : gen_input
      assign source = rows_r;
    end else begin : gen_chain
      assign source = gen_second_level[level-1].result;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      assign result[2*group] = source[3*group] ^ source[3*group+1] ^ source[3*group+2];
      assign result[2*group+1] = carry_save_carry(source[3*group], source[3*group+1], source[3*group+2]);
    end

    for (genvar row = 3 * GROUPS; row < INPUTS; row++) begin : gen_pass
      assign result[row-GROUPS] = source[row];
    end
  end

  always_ff @(posedge clk) begin
    pair_r <= gen_second_level[SECOND_LEVELS].result;
  end

  // Add the carry-save pair
  always_ff @(posedge clk) begin
    product_i_r <= pair_r[0][0] + pair_r[1][0];
    product_q_r <= pair_r[0][1] + pair_r[1][1];
  end

  assign product_i = product_i_r;
  assign product_q = product_q_r;

endmodule
