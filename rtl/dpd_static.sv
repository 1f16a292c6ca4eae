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
  output logic signed [40:0] slope_i,
  output logic signed [40:0] slope_q
);

  localparam int WIDTH = 24;
  localparam int ROWS = 9;
  localparam int LEVELS = levels_to_two(ROWS);

  localparam logic [WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int levels_to_two(int rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  // Sum the sign-extension constants
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      total = total - (WIDTH'(1) << (15 + bit_index));
    end
    return total;
  endfunction

  function automatic logic [1:0][WIDTH-1:0] carry_save_carry(input logic [1:0][WIDTH-1:0] a, input logic [1:0][WIDTH-1:0] b, input logic [1:0][WIDTH-1:0] c);
    logic [1:0][WIDTH-1:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[1] << 1, majority[0] << 1};
  endfunction

  logic [ROWS-1:0][1:0][WIDTH-1:0] partial;
  logic [1:0][1:0][WIDTH-1:0] pair_r;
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
  for (genvar level = 1; level <= LEVELS; level++) begin : gen_level
    localparam int INPUTS = rows_after(ROWS, level - 1);
    localparam int GROUPS = INPUTS / 3;
    logic [INPUTS-1:0][1:0][WIDTH-1:0] source;
    logic [INPUTS-GROUPS-1:0][1:0][WIDTH-1:0] result;

    if (level == 1) begin : gen_input
      assign source = partial;
    end else begin : gen_chain
      assign source = gen_level[level-1].result;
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
    pair_r <= gen_level[LEVELS].result;
  end

  // Add in stage 12 and hold for stage 13
  always_ff @(posedge clk) begin
    fx_i_r[12] <= pair_r[0][0] + pair_r[1][0];
    fx_q_r[12] <= pair_r[0][1] + pair_r[1][1];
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

  dpd_cmul #(
    .A_WIDTH (16),
    .B_WIDTH (24)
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
