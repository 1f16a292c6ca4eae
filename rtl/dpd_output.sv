// Output sum and rounding
module dpd_output #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   sample,
  input  logic signed [32:0]     gain_i,
  input  logic signed [32:0]     gain_q,
  input  logic signed [40:8]     slope_i,
  input  logic signed [40:8]     slope_q,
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

  // Rows into the last compressor
  // The deep pipeline compresses the terms to four rows in a stage of its own.
  localparam int TREE_ROWS = DEEP_PIPELINE ? 4 : ROWS;
  localparam int LAST_STAGE = DEEP_PIPELINE ? 19 : 18;

  // Sum the rounding and sign-extension constants
  // The two static terms have their sign bits at 40 and the lane terms at 39.
  localparam logic [WIDTH-1:0] ROUNDED_CONSTANT = WIDTH'((64'(1) << 21) + sign_constant(2, 40, 0) + sign_constant(LANES, 39, 0));

  function automatic logic [15:0] saturate(input logic [21:0] value);
    if (value[21:15] == {7{value[15]}}) begin
      return value[15:0];
    end
    return value[21] ? 16'h8000 : 16'h7fff;
  endfunction

  // Describe the aligned terms
  // The gain term varies from bit 8, the slope term from bit 8 and each lane term from bit 11 to 39, and the
  // rounding and sign-extension row is constant.
  function automatic array_constant_t partial_constant();
    array_constant_t rows;
    rows = '0;
    rows = place_row(rows, 0, ~varying_bits(8, 40, 2, WIDTH), '0, 2 * WIDTH);
    rows = place_row(rows, 1, ~varying_bits(8, 40, 2, WIDTH), '0, 2 * WIDTH);
    for (int lane = 0; lane < LANES; lane++) begin
      rows = place_row(rows, lane + 2, ~varying_bits(11, 39, 2, WIDTH), '0, 2 * WIDTH);
    end
    rows = place_row(rows, ROWS - 1, '1, array_bits_t'({ROUNDED_CONSTANT, ROUNDED_CONSTANT}), 2 * WIDTH);
    return rows;
  endfunction

  // Keep only the tree bits that vary and reach the rounded sum
  localparam array_constant_t ROWS_CONSTANT = compress_constant(partial_constant(), ROWS, TREE_ROWS, 2, WIDTH);
  localparam array_constant_t TREE_CONSTANT = compress_constant(ROWS_CONSTANT, TREE_ROWS, 2, 2, WIDTH);
  localparam array_bits_t TREE_NEEDED = add_needed(TREE_CONSTANT, 22, 2, WIDTH);
  localparam array_bits_t ROWS_NEEDED = compress_needed(ROWS_CONSTANT, TREE_NEEDED, TREE_ROWS, 2, 2, WIDTH);

  logic [ROWS-1:0][1:0][WIDTH-1:0] partial;
  logic [TREE_ROWS-1:0][1:0][WIDTH-1:0] tree_rows;
  logic [2*TREE_ROWS*WIDTH-1:0] rows;
  logic [2*TREE_ROWS*WIDTH-1:0] rows_r;
  logic [1:0][1:0][WIDTH-1:0] tree;
  logic [2*WIDTH-1:0] tree_i_r;
  logic [2*WIDTH-1:0] tree_q_r;
  logic [1:0][WIDTH-1:0] held_i;
  logic [1:0][WIDTH-1:0] held_q;
  logic [21:0] rounded_i;
  logic [21:0] rounded_q;
  logic [21:0] sum_i_r;
  logic [21:0] sum_q_r;
  logic [LAST_STAGE:17] sample_r;
  logic out_valid_r;
  logic [15:0] out_i_r;
  logic [15:0] out_q_r;

  // Align the static and lane terms to 37 fraction bits
  assign partial[0][0] = WIDTH'({~gain_i[32], gain_i[31:0]}) << 8;
  assign partial[0][1] = WIDTH'({~gain_q[32], gain_q[31:0]}) << 8;
  assign partial[1][0] = WIDTH'({~slope_i[40], slope_i[39:8]}) << 8;
  assign partial[1][1] = WIDTH'({~slope_q[40], slope_q[39:8]}) << 8;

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

  // Compress to four rows in a stage of the deep pipeline
  if (DEEP_PIPELINE) begin : gen_rows
    dpd_compressor #(
      .ROWS    (ROWS),
      .OUTPUTS (TREE_ROWS),
      .SUMS    (2),
      .WIDTH   (WIDTH)
    ) u_first_compressor (
      .rows_in  (partial),
      .rows_out (rows)
    );

    for (genvar bit_index = 0; bit_index < 2 * TREE_ROWS * WIDTH; bit_index++) begin : gen_rows_r
      if (ROWS_NEEDED[bit_index]) begin : gen_register
        always_ff @(posedge clk) begin
          rows_r[bit_index] <= rows[bit_index];
        end
      end else begin : gen_constant
        assign rows_r[bit_index] = ROWS_CONSTANT.value[bit_index];
      end
    end

    assign tree_rows = rows_r;
  end else begin : gen_terms
    assign tree_rows = partial;
  end

  // Compress to the pair
  dpd_compressor #(
    .ROWS    (TREE_ROWS),
    .OUTPUTS (2),
    .SUMS    (2),
    .WIDTH   (WIDTH)
  ) u_compressor (
    .rows_in  (tree_rows),
    .rows_out (tree)
  );

  for (genvar bit_index = 0; bit_index < 2 * WIDTH; bit_index++) begin : gen_tree_r
    localparam int ROW = bit_index / WIDTH;
    localparam int POSITION = bit_index % WIDTH;

    if (TREE_NEEDED[2 * ROW * WIDTH + POSITION]) begin : gen_register_i
      always_ff @(posedge clk) begin
        tree_i_r[bit_index] <= tree[ROW][0][POSITION];
      end
    end else begin : gen_constant_i
      assign tree_i_r[bit_index] = TREE_CONSTANT.value[2 * ROW * WIDTH + POSITION];
    end

    if (TREE_NEEDED[(2 * ROW + 1) * WIDTH + POSITION]) begin : gen_register_q
      always_ff @(posedge clk) begin
        tree_q_r[bit_index] <= tree[ROW][1][POSITION];
      end
    end else begin : gen_constant_q
      assign tree_q_r[bit_index] = TREE_CONSTANT.value[(2 * ROW + 1) * WIDTH + POSITION];
    end
  end

  // Add the pair
  // The rounding half step is already in the tree.
  assign held_i = tree_i_r;
  assign held_q = tree_q_r;
  assign rounded_i = 22'((held_i[0] + held_i[1]) >> 22);
  assign rounded_q = 22'((held_q[0] + held_q[1]) >> 22);

  always_ff @(posedge clk) begin
    sum_i_r <= rounded_i;
    sum_q_r <= rounded_q;
  end

  // Carry the slot flag
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_r <= '0;
    end else begin
      sample_r <= {sample_r[LAST_STAGE-1:17], sample};
    end
  end

  // Saturate into the output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_r <= 1'b0;
      out_i_r <= '0;
      out_q_r <= '0;
    end else begin
      out_valid_r <= sample_r[LAST_STAGE];
      out_i_r <= sample_r[LAST_STAGE] ? saturate(sum_i_r) : '0;
      out_q_r <= sample_r[LAST_STAGE] ? saturate(sum_q_r) : '0;
    end
  end

  assign out_valid = out_valid_r;
  assign out_i = out_i_r;
  assign out_q = out_q_r;

endmodule
