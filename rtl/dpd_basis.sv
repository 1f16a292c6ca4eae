// Basis terms
module dpd_basis (
  input  logic               clk,
  input  logic               rst,
  input  logic               sample,
  input  logic signed [15:0] x_i,
  input  logic signed [15:0] x_q,
  output logic [4:0][11:0]   term_i,
  output logic [4:0][11:0]   term_q
);

  localparam int SQUARE_WIDTH = 32;
  localparam int SQUARE_ROWS = 10;
  localparam int SQUARE_FIRST_LEVELS = levels_to(SQUARE_ROWS, 4);
  localparam int SQUARE_FIRST_ROWS = rows_after(SQUARE_ROWS, SQUARE_FIRST_LEVELS);
  localparam int SQUARE_SECOND_LEVELS = levels_to(SQUARE_FIRST_ROWS, 2);
  localparam int CUBIC_WIDTH = 34;
  localparam int CUBIC_ROWS = 17;
  localparam int CUBIC_FIRST_LEVELS = levels_to(CUBIC_ROWS, 4);
  localparam int CUBIC_FIRST_ROWS = rows_after(CUBIC_ROWS, CUBIC_FIRST_LEVELS);
  localparam int CUBIC_SECOND_LEVELS = levels_to(CUBIC_FIRST_ROWS, 2);

  localparam logic [SQUARE_WIDTH-1:0] DIFFERENCE_CONSTANT = square_constant(9);
  localparam logic [SQUARE_WIDTH-1:0] PRODUCT_CONSTANT = square_constant(8);
  localparam logic [CUBIC_WIDTH-1:0] CUBIC_CONSTANT = cubic_constant();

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

  // Sum the sign-extension constants of one square product
  function automatic logic [SQUARE_WIDTH-1:0] square_constant(int digits);
    logic [SQUARE_WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < digits; digit++) begin
      total = total - (SQUARE_WIDTH'(1) << (17 + 2 * digit));
    end
    return total;
  endfunction

  // Sum the sign-extension constants of both cubic products
  function automatic logic [CUBIC_WIDTH-1:0] cubic_constant();
    logic [CUBIC_WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < 8; digit++) begin
      total = total - (CUBIC_WIDTH'(1) << (19 + 2 * digit));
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

  function automatic logic [17:0] square_select(input logic [1:0] size, input logic negative, input logic [16:0] multiplicand);
    logic [17:0] chosen;
    chosen = ({18{size[0]}} & {multiplicand[16], multiplicand}) | ({18{size[1]}} & {multiplicand, 1'b0});
    return chosen ^ {18{negative}};
  endfunction

  function automatic logic [18:0] cubic_select(input logic [1:0] size, input logic negative, input logic [17:0] multiplicand);
    logic [18:0] chosen;
    chosen = ({19{size[0]}} & {multiplicand[17], multiplicand}) | ({19{size[1]}} & {multiplicand, 1'b0});
    return chosen ^ {19{negative}};
  endfunction

  function automatic logic [1:0][SQUARE_WIDTH-1:0] square_carry(input logic [1:0][SQUARE_WIDTH-1:0] a, input logic [1:0][SQUARE_WIDTH-1:0] b, input logic [1:0][SQUARE_WIDTH-1:0] c);
    logic [1:0][SQUARE_WIDTH-1:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[1] << 1, majority[0] << 1};
  endfunction

  function automatic logic [1:0][CUBIC_WIDTH-1:0] cubic_carry(input logic [1:0][CUBIC_WIDTH-1:0] a, input logic [1:0][CUBIC_WIDTH-1:0] b, input logic [1:0][CUBIC_WIDTH-1:0] c);
    logic [1:0][CUBIC_WIDTH-1:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[1] << 1, majority[0] << 1};
  endfunction

  function automatic logic [11:0] saturate(input logic [14:0] value);
    if (value[14:11] == {4{value[11]}}) begin
      return value[11:0];
    end
    return value[14] ? 12'h800 : 12'h7ff;
  endfunction

  logic [12:1] sample_r;
  logic signed [15:0] x_i_r [1:12];
  logic signed [15:0] x_q_r [1:12];
  logic signed [16:0] i_plus_q_r;
  logic signed [16:0] i_minus_q_r;
  logic [18:0] padded_difference;
  logic [16:0] padded_q;
  logic [8:0][2:0] digit_difference;
  logic [7:0][2:0] digit_q;
  logic [SQUARE_ROWS-1:0][1:0][SQUARE_WIDTH-1:0] square_partial;
  logic [SQUARE_FIRST_ROWS-1:0][1:0][SQUARE_WIDTH-1:0] square_rows_r;
  logic [1:0][1:0][SQUARE_WIDTH-1:0] square_pair;
  logic [16:0] square_i_scaled;
  logic [17:0] square_q_scaled;
  logic [17:0] square_i_r;
  logic [17:0] square_q_r;
  logic signed [15:0] previous_i_r;
  logic signed [15:0] previous_q_r;
  logic [16:0] padded_previous_i;
  logic [16:0] padded_previous_q;
  logic [7:0][2:0] digit_previous_i;
  logic [7:0][2:0] digit_previous_q;
  logic [CUBIC_ROWS-1:0][1:0][CUBIC_WIDTH-1:0] cubic_partial;
  logic [CUBIC_FIRST_ROWS-1:0][1:0][CUBIC_WIDTH-1:0] cubic_rows_r;
  logic [1:0][1:0][CUBIC_WIDTH-1:0] cubic_pair;
  logic [14:0] cubic_i_scaled;
  logic [14:0] cubic_q_scaled;
  logic [14:0] cubic_i_sum_r;
  logic [14:0] cubic_q_sum_r;
  logic [11:0] cubic_i_r;
  logic [11:0] cubic_q_r;
  logic [3:0][11:0] delay_i_r;
  logic [3:0][11:0] delay_q_r;

  // Carry the slot flag
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_r <= '0;
    end else begin
      sample_r <= {sample_r[11:1], sample};
    end
  end

  // Carry the sample
  always_ff @(posedge clk) begin
    x_i_r[1] <= x_i;
    x_q_r[1] <= x_q;
    for (int stage = 2; stage <= 12; stage++) begin
      x_i_r[stage] <= x_i_r[stage-1];
      x_q_r[stage] <= x_q_r[stage-1];
    end
  end

  // Form I + Q and I - Q in stage 7
  // The cubic term starts late so that the sample, not wider partial sums, rides the early stages.
  always_ff @(posedge clk) begin
    i_plus_q_r <= 17'(x_i_r[6]) + 17'(x_q_r[6]);
    i_minus_q_r <= 17'(x_i_r[6]) - 17'(x_q_r[6]);
  end

  // Recode I - Q and Q
  assign padded_difference = {i_minus_q_r[16], i_minus_q_r, 1'b0};
  assign padded_q = {x_q_r[7], 1'b0};

  for (genvar j = 0; j < 9; j++) begin : gen_square_digit
    assign digit_difference[j] = booth_digit(padded_difference[2*j+2:2*j]);
  end

  for (genvar j = 0; j < 8; j++) begin : gen_q_digit
    assign digit_q[j] = booth_digit(padded_q[2*j+2:2*j]);
  end

  // Select rows of (I + Q)(I - Q) and I * Q
  // Each row carries the +1 of the row before it in the two free bits below its own start.
  for (genvar j = 0; j < 9; j++) begin : gen_square_row
    logic [17:0] difference_row;

    assign difference_row = square_select(digit_difference[j][1:0], digit_difference[j][2], i_plus_q_r);

    if (j == 0) begin : gen_first
      logic [17:0] product_row;
      assign product_row = square_select(digit_q[j][1:0], digit_q[j][2], 17'(x_i_r[7]));
      assign square_partial[j][0] = SQUARE_WIDTH'({~difference_row[17], difference_row[16:0]});
      assign square_partial[j][1] = SQUARE_WIDTH'({~product_row[17], product_row[16:0]});
    end else if (j < 8) begin : gen_later
      logic [17:0] product_row;
      assign product_row = square_select(digit_q[j][1:0], digit_q[j][2], 17'(x_i_r[7]));
      assign square_partial[j][0] = SQUARE_WIDTH'({~difference_row[17], difference_row[16:0], 1'b0, digit_difference[j-1][2]}) << (2 * j - 2);
      assign square_partial[j][1] = SQUARE_WIDTH'({~product_row[17], product_row[16:0], 1'b0, digit_q[j-1][2]}) << (2 * j - 2);
    end else begin : gen_last
      assign square_partial[j][0] = SQUARE_WIDTH'({~difference_row[17], difference_row[16:0], 1'b0, digit_difference[j-1][2]}) << (2 * j - 2);
      assign square_partial[j][1] = '0;
    end
  end

  // Fill the constant rows
  assign square_partial[9][0] = DIFFERENCE_CONSTANT | (SQUARE_WIDTH'(digit_difference[8][2]) << 16);
  assign square_partial[9][1] = PRODUCT_CONSTANT | (SQUARE_WIDTH'(digit_q[7][2]) << 14);

  // Compress in stage 8
  for (genvar level = 1; level <= SQUARE_FIRST_LEVELS; level++) begin : gen_square_first
    localparam int INPUTS = rows_after(SQUARE_ROWS, level - 1);
    localparam int GROUPS = INPUTS / 3;
    logic [INPUTS-1:0][1:0][SQUARE_WIDTH-1:0] source;
    logic [INPUTS-GROUPS-1:0][1:0][SQUARE_WIDTH-1:0] result;

    if (level == 1) begin : gen_input
      assign source = square_partial;
    end else begin : gen_chain
      assign source = gen_square_first[level-1].result;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      assign result[2*group] = source[3*group] ^ source[3*group+1] ^ source[3*group+2];
      assign result[2*group+1] = square_carry(source[3*group], source[3*group+1], source[3*group+2]);
    end

    for (genvar row = 3 * GROUPS; row < INPUTS; row++) begin : gen_pass
      assign result[row-GROUPS] = source[row];
    end
  end

  always_ff @(posedge clk) begin
    square_rows_r <= gen_square_first[SQUARE_FIRST_LEVELS].result;
  end

  // Compress and add in stage 9
  for (genvar level = 1; level <= SQUARE_SECOND_LEVELS; level++) begin : gen_square_second
    localparam int INPUTS = rows_after(SQUARE_FIRST_ROWS, level - 1);
    localparam int GROUPS = INPUTS / 3;
    logic [INPUTS-1:0][1:0][SQUARE_WIDTH-1:0] source;
    logic [INPUTS-GROUPS-1:0][1:0][SQUARE_WIDTH-1:0] result;

    if (level == 1) begin : gen_input
      assign source = square_rows_r;
    end else begin : gen_chain
      assign source = gen_square_second[level-1].result;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      assign result[2*group] = source[3*group] ^ source[3*group+1] ^ source[3*group+2];
      assign result[2*group+1] = square_carry(source[3*group], source[3*group+1], source[3*group+2]);
    end

    for (genvar row = 3 * GROUPS; row < INPUTS; row++) begin : gen_pass
      assign result[row-GROUPS] = source[row];
    end
  end

  // Scale to AI = (I*I - Q*Q) >> 15 and AQ = (2*I*Q) >> 15 = (I*Q) >> 14
  assign square_pair = gen_square_second[SQUARE_SECOND_LEVELS].result;
  assign square_i_scaled = 17'((square_pair[0][0] + square_pair[1][0]) >> 15);
  assign square_q_scaled = 18'((square_pair[0][1] + square_pair[1][1]) >> 14);

  always_ff @(posedge clk) begin
    square_i_r <= {square_i_scaled[16], square_i_scaled};
    square_q_r <= square_q_scaled;
  end

  // Hold x(n-1) for the sample in stage 9
  always_ff @(posedge clk) begin
    if (rst) begin
      previous_i_r <= '0;
      previous_q_r <= '0;
    end else if (sample_r[9]) begin
      previous_i_r <= x_i_r[9];
      previous_q_r <= x_q_r[9];
    end
  end

  // Recode x(n-1)
  assign padded_previous_i = {previous_i_r, 1'b0};
  assign padded_previous_q = {previous_q_r, 1'b0};

  for (genvar j = 0; j < 8; j++) begin : gen_cubic_digit
    assign digit_previous_i[j] = booth_digit(padded_previous_i[2*j+2:2*j]);
    assign digit_previous_q[j] = booth_digit(padded_previous_q[2*j+2:2*j]);
  end

  // Select rows of AI*I1 + AQ*Q1 and AQ*I1 - AI*Q1
  // The conjugate of x(n-1) enters by inverting the digit sign of the AI*Q1 rows.
  for (genvar j = 0; j < 8; j++) begin : gen_cubic_row
    logic [18:0] row_ii;
    logic [18:0] row_qq;
    logic [18:0] row_qi;
    logic [18:0] row_iq;

    assign row_ii = cubic_select(digit_previous_i[j][1:0], digit_previous_i[j][2], square_i_r);
    assign row_qq = cubic_select(digit_previous_q[j][1:0], digit_previous_q[j][2], square_q_r);
    assign row_qi = cubic_select(digit_previous_i[j][1:0], digit_previous_i[j][2], square_q_r);
    assign row_iq = cubic_select(digit_previous_q[j][1:0], ~digit_previous_q[j][2], square_i_r);

    if (j == 0) begin : gen_first
      assign cubic_partial[2*j][0] = CUBIC_WIDTH'({~row_ii[18], row_ii[17:0]});
      assign cubic_partial[2*j][1] = CUBIC_WIDTH'({~row_qi[18], row_qi[17:0]});
      assign cubic_partial[2*j+1][0] = CUBIC_WIDTH'({~row_qq[18], row_qq[17:0]});
      assign cubic_partial[2*j+1][1] = CUBIC_WIDTH'({~row_iq[18], row_iq[17:0]});
    end else begin : gen_later
      assign cubic_partial[2*j][0] = CUBIC_WIDTH'({~row_ii[18], row_ii[17:0], 1'b0, digit_previous_i[j-1][2]}) << (2 * j - 2);
      assign cubic_partial[2*j][1] = CUBIC_WIDTH'({~row_qi[18], row_qi[17:0], 1'b0, digit_previous_i[j-1][2]}) << (2 * j - 2);
      assign cubic_partial[2*j+1][0] = CUBIC_WIDTH'({~row_qq[18], row_qq[17:0], 1'b0, digit_previous_q[j-1][2]}) << (2 * j - 2);
      assign cubic_partial[2*j+1][1] = CUBIC_WIDTH'({~row_iq[18], row_iq[17:0], 1'b0, ~digit_previous_q[j-1][2]}) << (2 * j - 2);
    end
  end

  // Fold in the last +1 bits
  // The last +1 bits of the two products share a weight and enter the constant row as their sum and carry.
  assign cubic_partial[16][0] = CUBIC_CONSTANT | (CUBIC_WIDTH'({digit_previous_i[7][2] & digit_previous_q[7][2], digit_previous_i[7][2] ^ digit_previous_q[7][2]}) << 14);
  assign cubic_partial[16][1] = CUBIC_CONSTANT | (CUBIC_WIDTH'({digit_previous_i[7][2] & ~digit_previous_q[7][2], digit_previous_i[7][2] ^ ~digit_previous_q[7][2]}) << 14);

  // Compress in stage 10
  for (genvar level = 1; level <= CUBIC_FIRST_LEVELS; level++) begin : gen_cubic_first
    localparam int INPUTS = rows_after(CUBIC_ROWS, level - 1);
    localparam int GROUPS = INPUTS / 3;
    logic [INPUTS-1:0][1:0][CUBIC_WIDTH-1:0] source;
    logic [INPUTS-GROUPS-1:0][1:0][CUBIC_WIDTH-1:0] result;

    if (level == 1) begin : gen_input
      assign source = cubic_partial;
    end else begin : gen_chain
      assign source = gen_cubic_first[level-1].result;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      assign result[2*group] = source[3*group] ^ source[3*group+1] ^ source[3*group+2];
      assign result[2*group+1] = cubic_carry(source[3*group], source[3*group+1], source[3*group+2]);
    end

    for (genvar row = 3 * GROUPS; row < INPUTS; row++) begin : gen_pass
      assign result[row-GROUPS] = source[row];
    end
  end

  always_ff @(posedge clk) begin
    cubic_rows_r <= gen_cubic_first[CUBIC_FIRST_LEVELS].result;
  end

  // Compress and add in stage 11
  for (genvar level = 1; level <= CUBIC_SECOND_LEVELS; level++) begin : gen_cubic_second
    localparam int INPUTS = rows_after(CUBIC_FIRST_ROWS, level - 1);
    localparam int GROUPS = INPUTS / 3;
    logic [INPUTS-1:0][1:0][CUBIC_WIDTH-1:0] source;
    logic [INPUTS-GROUPS-1:0][1:0][CUBIC_WIDTH-1:0] result;

    if (level == 1) begin : gen_input
      assign source = cubic_rows_r;
    end else begin : gen_chain
      assign source = gen_cubic_second[level-1].result;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      assign result[2*group] = source[3*group] ^ source[3*group+1] ^ source[3*group+2];
      assign result[2*group+1] = cubic_carry(source[3*group], source[3*group+1], source[3*group+2]);
    end

    for (genvar row = 3 * GROUPS; row < INPUTS; row++) begin : gen_pass
      assign result[row-GROUPS] = source[row];
    end
  end

  // Scale by 2^-19
  assign cubic_pair = gen_cubic_second[CUBIC_SECOND_LEVELS].result;
  assign cubic_i_scaled = 15'((cubic_pair[0][0] + cubic_pair[1][0]) >> 19);
  assign cubic_q_scaled = 15'((cubic_pair[0][1] + cubic_pair[1][1]) >> 19);

  always_ff @(posedge clk) begin
    cubic_i_sum_r <= cubic_i_scaled;
    cubic_q_sum_r <= cubic_q_scaled;
  end

  // Saturate in stage 12
  always_ff @(posedge clk) begin
    cubic_i_r <= saturate(cubic_i_sum_r);
    cubic_q_r <= saturate(cubic_q_sum_r);
  end

  // Shift the delay line when a sample leaves stage 12
  // The taps are the registered terms 1 to 4. Until the sample in stage 12
  // moves on, they still hold x(n-1) to x(n-4) for it.
  always_ff @(posedge clk) begin
    if (rst) begin
      delay_i_r <= '0;
      delay_q_r <= '0;
    end else if (sample_r[12]) begin
      delay_i_r <= {delay_i_r[2:0], x_i_r[12][15:4]};
      delay_q_r <= {delay_q_r[2:0], x_q_r[12][15:4]};
    end
  end

  assign term_i = {cubic_i_r, delay_i_r};
  assign term_q = {cubic_q_r, delay_q_r};

endmodule
