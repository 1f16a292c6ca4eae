// Output sum and rounding
module dpd_output #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   sample,
  input  logic signed [32:0]     gain_i,
  input  logic signed [32:0]     gain_q,
  input  logic signed [40:0]     slope_i,
  input  logic signed [40:0]     slope_q,
  input  logic [LANES-1:0][28:0] product_i,
  input  logic [LANES-1:0][28:0] product_q,
  input  logic [LANES-1:0]       active,
  output logic                   out_valid,
  output logic signed [15:0]     out_i,
  output logic signed [15:0]     out_q
);

  localparam int WIDTH = 44;
  localparam int ROWS = LANES + 3;
  localparam int LEVELS = levels_to_two(ROWS);

  localparam logic [WIDTH-1:0] ROUNDED_CONSTANT = rounded_constant();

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

  // Sum the rounding and sign-extension constants
  function automatic logic [WIDTH-1:0] rounded_constant();
    logic [WIDTH-1:0] total;
    total = WIDTH'(1) << 21;
    total = total - (WIDTH'(1) << 40);
    total = total - (WIDTH'(1) << 40);
    for (int lane = 0; lane < LANES; lane++) begin
      total = total - (WIDTH'(1) << 39);
    end
    return total;
  endfunction

  function automatic logic [1:0][WIDTH-1:0] carry_save_carry(input logic [1:0][WIDTH-1:0] a, input logic [1:0][WIDTH-1:0] b, input logic [1:0][WIDTH-1:0] c);
    logic [1:0][WIDTH-1:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[1] << 1, majority[0] << 1};
  endfunction

  function automatic logic [15:0] saturate(input logic [21:0] value);
    if (value[21:15] == {7{value[15]}}) begin
      return value[15:0];
    end
    return value[21] ? 16'h8000 : 16'h7fff;
  endfunction

  logic [ROWS-1:0][1:0][WIDTH-1:0] partial;
  logic [1:0][WIDTH-1:0] tree_i_r;
  logic [1:0][WIDTH-1:0] tree_q_r;
  logic [21:0] rounded_i;
  logic [21:0] rounded_q;
  logic [21:0] sum_i_r;
  logic [21:0] sum_q_r;
  logic [18:17] sample_r;
  logic out_valid_r;
  logic [15:0] out_i_r;
  logic [15:0] out_q_r;

  // Align the static and lane terms to 37 fraction bits
  assign partial[0][0] = WIDTH'({~gain_i[32], gain_i[31:0]}) << 8;
  assign partial[0][1] = WIDTH'({~gain_q[32], gain_q[31:0]}) << 8;
  assign partial[1][0] = WIDTH'({~slope_i[40], slope_i[39:0]});
  assign partial[1][1] = WIDTH'({~slope_q[40], slope_q[39:0]});

  // Drop the terms of lanes that are off
  // A stopped lane keeps stale products, which its own active bit masks here.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic [28:0] masked_i;
    logic [28:0] masked_q;

    assign masked_i = product_i[lane] & {29{active[lane]}};
    assign masked_q = product_q[lane] & {29{active[lane]}};
    assign partial[lane+2][0] = WIDTH'({~masked_i[28], masked_i[27:0]}) << 11;
    assign partial[lane+2][1] = WIDTH'({~masked_q[28], masked_q[27:0]}) << 11;
  end

  // Fill the constant row
  assign partial[ROWS-1] = {ROUNDED_CONSTANT, ROUNDED_CONSTANT};

  // Compress in stage 17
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
    tree_i_r <= {gen_level[LEVELS].result[1][0], gen_level[LEVELS].result[0][0]};
    tree_q_r <= {gen_level[LEVELS].result[1][1], gen_level[LEVELS].result[0][1]};
  end

  // Add in stage 18
  // The rounding half step is already in the tree.
  assign rounded_i = 22'((tree_i_r[0] + tree_i_r[1]) >> 22);
  assign rounded_q = 22'((tree_q_r[0] + tree_q_r[1]) >> 22);

  always_ff @(posedge clk) begin
    sum_i_r <= rounded_i;
    sum_q_r <= rounded_q;
  end

  // Carry the slot flag
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_r <= '0;
    end else begin
      sample_r <= {sample_r[17], sample};
    end
  end

  // Saturate in stage 19
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_r <= 1'b0;
      out_i_r <= '0;
      out_q_r <= '0;
    end else begin
      out_valid_r <= sample_r[18];
      out_i_r <= sample_r[18] ? saturate(sum_i_r) : '0;
      out_q_r <= sample_r[18] ? saturate(sum_q_r) : '0;
    end
  end

  assign out_valid = out_valid_r;
  assign out_i = out_i_r;
  assign out_q = out_q_r;

endmodule
