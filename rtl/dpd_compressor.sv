// Carry-save compressor
module dpd_compressor #(
  parameter int ROWS = 3,
  parameter int OUTPUTS = 2,
  parameter int SUMS = 1,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][SUMS-1:0][WIDTH-1:0]    rows_in,
  output logic [OUTPUTS-1:0][SUMS-1:0][WIDTH-1:0] rows_out
);

  import dpd_arith_pkg::*;

  // The levels stop at the first count of OUTPUTS rows or fewer, which is exactly OUTPUTS for 2 to 4.
  localparam int LEVELS = levels_to(ROWS, OUTPUTS);

  // Shift the majority into carries
  // Each row holds SUMS separate sums side by side, and no carry crosses from one into the next.
  function automatic logic [SUMS-1:0][WIDTH-1:0] carry_save_carry(input logic [SUMS-1:0][WIDTH-1:0] a, input logic [SUMS-1:0][WIDTH-1:0] b, input logic [SUMS-1:0][WIDTH-1:0] c);
    logic [SUMS-1:0][WIDTH-1:0] majority;
    logic [SUMS-1:0][WIDTH-1:0] carry;
    majority = (a & b) | (a & c) | (b & c);
    for (int index = 0; index < SUMS; index++) begin
      carry[index] = majority[index] << 1;
    end
    return carry;
  endfunction

  // Reduce three rows to two on each level
  for (genvar level = 1; level <= LEVELS; level++) begin : gen_level
    localparam int INPUTS = rows_after(ROWS, level - 1);
    localparam int GROUPS = INPUTS / 3;
    logic [INPUTS-1:0][SUMS-1:0][WIDTH-1:0] source;
    logic [INPUTS-GROUPS-1:0][SUMS-1:0][WIDTH-1:0] result;

    if (level == 1) begin : gen_input
      assign source = rows_in;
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

  assign rows_out = gen_level[LEVELS].result;

endmodule
