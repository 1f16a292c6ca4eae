// Static gain path
module dpd_static (
  input  logic               clk,
  input  logic [7:0]         frac,
  input  logic signed [15:0] x_i,
  input  logic signed [15:0] x_q,
  input  logic signed [15:0] x13_i,
  input  logic signed [15:0] x13_q,
  input  logic [63:0]        word,
  output logic signed [32:0] gain_i,
  output logic signed [32:0] gain_q,
  output logic signed [40:8] slope_i,
  output logic signed [40:8] slope_q
);

  import dpd_arith_pkg::*;

  localparam int WIDTH = 24;
  localparam int ROWS = 9;

  // Sum the sign-extension constants
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = WIDTH'(sign_constant(8, 15, 1));

  // Describe the rows of frac * x
  // Row k varies over the 16 bits of x from bit k, and the sign-extension row is constant.
  function automatic array_constant_t partial_constant();
    array_constant_t rows;
    rows = '0;
    for (int k = 0; k < 8; k++) begin
      rows = place_row(rows, k, ~varying_bits(k, k + 15, 2, WIDTH), '0, 2 * WIDTH);
    end
    rows = place_row(rows, 8, '1, array_bits_t'({SIGN_CONSTANT, SIGN_CONSTANT}), 2 * WIDTH);
    return rows;
  endfunction

  // Keep only the pair bits that vary
  // The top bit of each carry row is also zero for every frac and x. That follows from the range of the
  // product, not from single bits, so the bit rule cannot find it, and tests/formal/constant_bits.ys proves it.
  localparam array_bits_t PAIR_ZERO = (array_bits_t'(1) << (3 * WIDTH - 1)) | (array_bits_t'(1) << (4 * WIDTH - 1));
  localparam array_constant_t PAIR_CONSTANT = with_zeros(compress_constant(partial_constant(), ROWS, 2, 2, WIDTH), PAIR_ZERO);
  localparam array_bits_t PAIR_NEEDED = add_needed(PAIR_CONSTANT, 0, 2, WIDTH);

  logic [ROWS-1:0][1:0][WIDTH-1:0] partial;
  logic [4*WIDTH-1:0] pair;
  logic [4*WIDTH-1:0] pair_r;
  logic [1:0][1:0][WIDTH-1:0] held_pair;
  logic signed [WIDTH-1:0] fx_i_r [12:13];
  logic signed [WIDTH-1:0] fx_q_r [12:13];

  // Select rows of frac * I and frac * Q
  for (genvar k = 0; k < 8; k++) begin : gen_row
    logic [15:0] row_i;
    logic [15:0] row_q;

    assign row_i = x_i & {16{frac[k]}};
    assign row_q = x_q & {16{frac[k]}};
    assign partial[k][0] = WIDTH'({~row_i[15], row_i[14:0]}) << k;
    assign partial[k][1] = WIDTH'({~row_q[15], row_q[14:0]}) << k;
  end

  // Fill the constant row
  assign partial[8] = {SIGN_CONSTANT, SIGN_CONSTANT};

  // Compress in stage 11
  dpd_compressor #(
    .ROWS    (ROWS),
    .OUTPUTS (2),
    .SUMS    (2),
    .WIDTH   (WIDTH)
  ) u_compressor (
    .rows_in  (partial),
    .rows_out (pair)
  );

  for (genvar bit_index = 0; bit_index < 4 * WIDTH; bit_index++) begin : gen_pair_r
    if (PAIR_NEEDED[bit_index]) begin : gen_register
      always_ff @(posedge clk) begin
        pair_r[bit_index] <= pair[bit_index];
      end
    end else begin : gen_constant
      assign pair_r[bit_index] = PAIR_CONSTANT.value[bit_index];
    end
  end

  // Add in stage 12 and hold for stage 13
  assign held_pair = pair_r;

  always_ff @(posedge clk) begin
    fx_i_r[12] <= held_pair[0][0] + held_pair[1][0];
    fx_q_r[12] <= held_pair[0][1] + held_pair[1][1];
    fx_i_r[13] <= fx_i_r[12];
    fx_q_r[13] <= fx_q_r[12];
  end

  // Multiply the table word
  dpd_cmul #(
    .A_WIDTH (16),
    .B_WIDTH (16)
  ) u_gain_mul (
    .clk       (clk),
    .a_i       (word[63:48]),
    .a_q       (word[47:32]),
    .b_i       (x13_i),
    .b_q       (x13_q),
    .product_i (gain_i),
    .product_q (gain_q)
  );

  // The output sum has no bits but the slope term's below bit 8, so those bits never carry into the rounded
  // result and the slope product leaves them out.
  dpd_cmul #(
    .A_WIDTH (16),
    .B_WIDTH (24),
    .DROP    (8)
  ) u_slope_mul (
    .clk       (clk),
    .a_i       (word[31:16]),
    .a_q       (word[15:0]),
    .b_i       (fx_i_r[13]),
    .b_q       (fx_q_r[13]),
    .product_i (slope_i),
    .product_q (slope_q)
  );

endmodule
