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

  import dpd_arith_pkg::*;

  localparam int WIDTH = 44;
  localparam int ROWS = LANES + 3;

  // Sum the rounding and sign-extension constants
  // The two static terms have their sign bits at 40 and the lane terms at 39.
  localparam logic [WIDTH-1:0] ROUNDED_CONSTANT = WIDTH'((64'(1) << 21) + sign_constant(2, 40, 0) + sign_constant(LANES, 39, 0));

  function automatic logic [15:0] saturate(input logic [21:0] value);
    if (value[21:15] == {7{value[15]}}) begin
      return value[15:0];
    end
    return value[21] ? 16'h8000 : 16'h7fff;
  endfunction

  logic [ROWS-1:0][1:0][WIDTH-1:0] partial;
  logic [1:0][1:0][WIDTH-1:0] tree;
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
  dpd_compressor #(
    .ROWS    (ROWS),
    .OUTPUTS (2),
    .SUMS    (2),
    .WIDTH   (WIDTH)
  ) u_compressor (
    .rows_in  (partial),
    .rows_out (tree)
  );

  always_ff @(posedge clk) begin
    tree_i_r <= {tree[1][0], tree[0][0]};
    tree_q_r <= {tree[1][1], tree[0][1]};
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
