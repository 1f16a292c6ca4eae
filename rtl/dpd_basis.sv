// Basis terms
module dpd_basis (
  input  logic               clk,
  input  logic               rst,
  input  logic signed [15:0] x6_i,
  input  logic signed [15:0] x6_q,
  input  logic signed [15:0] x7_i,
  input  logic signed [15:0] x7_q,
  input  logic               sample9,
  input  logic signed [15:0] x9_i,
  input  logic signed [15:0] x9_q,
  input  logic               sample12,
  input  logic        [15:4] x12_i,
  input  logic        [15:4] x12_q,
  output logic [4:0][11:0]   term_i,
  output logic [4:0][11:0]   term_q
);

  import dpd_arith_pkg::*;

  localparam int SQUARE_WIDTH = 32;
  localparam int SQUARE_ROWS = 10;
  localparam int CUBIC_WIDTH = 34;
  localparam int CUBIC_ROWS = 17;

  // Rows after the first compressor of each product
  // The deep pipeline moves 3:2 levels out of the stages that also recode and select.
  localparam int SQUARE_FIRST_ROWS = DEEP_PIPELINE ? 5 : 4;
  localparam int CUBIC_FIRST_ROWS = DEEP_PIPELINE ? 6 : 4;

  // Sum the sign-extension constants
  // Each cubic sum holds the rows of two products, whose sign bits pair up into one bit a place higher.
  localparam logic [SQUARE_WIDTH-1:0] DIFFERENCE_CONSTANT = SQUARE_WIDTH'(sign_constant(9, 17, 2));
  localparam logic [SQUARE_WIDTH-1:0] PRODUCT_CONSTANT = SQUARE_WIDTH'(sign_constant(8, 17, 2));
  localparam logic [CUBIC_WIDTH-1:0] CUBIC_CONSTANT = CUBIC_WIDTH'(sign_constant(8, 19, 2));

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

  // Describe the rows of (I + Q)(I - Q) in sum 0 and I * Q in sum 1
  // A row varies over its Booth multiple and the +1 bit of the row before it. I * Q has one digit fewer, so
  // its last row holds only its last +1 bit, and the constant row of (I + Q)(I - Q) varies only in its own.
  function automatic array_constant_t square_constant();
    array_constant_t rows;
    array_bits_t varying;
    rows = '0;
    for (int j = 0; j < 9; j++) begin
      if (j == 0) begin
        varying = varying_bits(0, 17, 1, SQUARE_WIDTH);
      end else begin
        varying = varying_bits(2 * j - 2, 2 * j - 2, 1, SQUARE_WIDTH) | varying_bits(2 * j, 2 * j + 17, 1, SQUARE_WIDTH);
      end
      if (j < 8) begin
        varying = varying | (varying << SQUARE_WIDTH);
      end else begin
        varying = varying | (varying_bits(14, 14, 1, SQUARE_WIDTH) << SQUARE_WIDTH);
      end
      rows = place_row(rows, j, ~varying, '0, 2 * SQUARE_WIDTH);
    end
    varying = varying_bits(16, 16, 1, SQUARE_WIDTH);
    rows = place_row(rows, 9, ~varying, array_bits_t'({PRODUCT_CONSTANT, DIFFERENCE_CONSTANT}), 2 * SQUARE_WIDTH);
    return rows;
  endfunction

  // Describe the rows of AI*I1 + AQ*Q1 in sum 0 and AQ*I1 - AI*Q1 in sum 1
  function automatic array_constant_t cubic_constant();
    array_constant_t rows;
    array_bits_t varying;
    rows = '0;
    for (int j = 0; j < 8; j++) begin
      if (j == 0) begin
        varying = varying_bits(0, 18, 2, CUBIC_WIDTH);
      end else begin
        varying = varying_bits(2 * j - 2, 2 * j - 2, 2, CUBIC_WIDTH) | varying_bits(2 * j, 2 * j + 18, 2, CUBIC_WIDTH);
      end
      rows = place_row(rows, 2 * j, ~varying, '0, 2 * CUBIC_WIDTH);
      rows = place_row(rows, 2 * j + 1, ~varying, '0, 2 * CUBIC_WIDTH);
    end
    varying = varying_bits(14, 15, 2, CUBIC_WIDTH);
    rows = place_row(rows, 16, ~varying, array_bits_t'({CUBIC_CONSTANT, CUBIC_CONSTANT}), 2 * CUBIC_WIDTH);
    return rows;
  endfunction

  // Find the pair bits that reach the scaled sums
  // AI keeps bits 15 up and AQ bits 14 up of their sums, and the cubic sums bits 19 up.
  function automatic array_bits_t square_pair_needed(array_constant_t pair);
    array_bits_t sum_i;
    sum_i = varying_bits(0, SQUARE_WIDTH - 1, 1, SQUARE_WIDTH);
    sum_i = sum_i | (sum_i << (2 * SQUARE_WIDTH));
    return (add_needed(pair, 15, 2, SQUARE_WIDTH) & sum_i) | (add_needed(pair, 14, 2, SQUARE_WIDTH) & ~sum_i);
  endfunction

  localparam array_constant_t SQUARE_ROWS_CONSTANT = compress_constant(square_constant(), SQUARE_ROWS, SQUARE_FIRST_ROWS, 2, SQUARE_WIDTH);
  localparam array_constant_t SQUARE_PAIR_CONSTANT = compress_constant(SQUARE_ROWS_CONSTANT, SQUARE_FIRST_ROWS, 2, 2, SQUARE_WIDTH);
  localparam array_bits_t SQUARE_ROWS_NEEDED = compress_needed(SQUARE_ROWS_CONSTANT, square_pair_needed(SQUARE_PAIR_CONSTANT), SQUARE_FIRST_ROWS, 2, 2, SQUARE_WIDTH);
  localparam array_constant_t CUBIC_ROWS_CONSTANT = compress_constant(cubic_constant(), CUBIC_ROWS, CUBIC_FIRST_ROWS, 2, CUBIC_WIDTH);
  localparam array_constant_t CUBIC_PAIR_CONSTANT = compress_constant(CUBIC_ROWS_CONSTANT, CUBIC_FIRST_ROWS, 2, 2, CUBIC_WIDTH);
  localparam array_bits_t CUBIC_ROWS_NEEDED = compress_needed(CUBIC_ROWS_CONSTANT, add_needed(CUBIC_PAIR_CONSTANT, 19, 2, CUBIC_WIDTH), CUBIC_FIRST_ROWS, 2, 2, CUBIC_WIDTH);

  function automatic logic [11:0] saturate(input logic [14:0] value);
    if (value[14:11] == {4{value[11]}}) begin
      return value[11:0];
    end
    return value[14] ? 12'h800 : 12'h7ff;
  endfunction

  logic signed [16:0] i_plus_q_r;
  logic [16:1] i_minus_q_r;
  logic [16:0] i_minus_q;
  logic [18:0] padded_difference;
  logic [16:0] padded_q;
  logic [8:0][2:0] digit_difference;
  logic [7:0][2:0] digit_q;
  logic [SQUARE_ROWS-1:0][1:0][SQUARE_WIDTH-1:0] square_partial;
  logic [2*SQUARE_FIRST_ROWS*SQUARE_WIDTH-1:0] square_rows;
  logic [2*SQUARE_FIRST_ROWS*SQUARE_WIDTH-1:0] square_rows_r;
  logic [1:0][1:0][SQUARE_WIDTH-1:0] square_pair;
  logic [16:0] square_i_scaled;
  logic [17:0] square_q_scaled;
  logic [16:0] square_i_r;
  logic [17:0] square_q_r;
  logic signed [15:0] previous_i_r;
  logic signed [15:0] previous_q_r;
  logic [16:0] padded_previous_i;
  logic [16:0] padded_previous_q;
  logic [7:0][2:0] digit_previous_i;
  logic [7:0][2:0] digit_previous_q;
  logic [CUBIC_ROWS-1:0][1:0][CUBIC_WIDTH-1:0] cubic_partial;
  logic [2*CUBIC_FIRST_ROWS*CUBIC_WIDTH-1:0] cubic_rows;
  logic [2*CUBIC_FIRST_ROWS*CUBIC_WIDTH-1:0] cubic_rows_r;
  logic [1:0][1:0][CUBIC_WIDTH-1:0] cubic_pair;
  logic [14:0] cubic_i_scaled;
  logic [14:0] cubic_q_scaled;
  logic [14:0] cubic_i_sum_r;
  logic [14:0] cubic_q_sum_r;
  logic [11:0] cubic_i_r;
  logic [11:0] cubic_q_r;
  logic [3:0][11:0] delay_i_r;
  logic [3:0][11:0] delay_q_r;

  // Form I + Q and I - Q in stage 7
  // The cubic term starts late so that the sample, not wider partial sums, rides the early stages.
  // The sum and the difference share their low bit, I[0] ^ Q[0], so the difference keeps only the bits above it.
  assign i_minus_q = 17'(x6_i) - 17'(x6_q);

  always_ff @(posedge clk) begin
    i_plus_q_r <= 17'(x6_i) + 17'(x6_q);
    i_minus_q_r <= i_minus_q[16:1];
  end

  // Recode I - Q and Q
  assign padded_difference = {i_minus_q_r[16], i_minus_q_r, i_plus_q_r[0], 1'b0};
  assign padded_q = {x7_q, 1'b0};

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
      assign product_row = square_select(digit_q[j][1:0], digit_q[j][2], 17'(x7_i));
      assign square_partial[j][0] = SQUARE_WIDTH'({~difference_row[17], difference_row[16:0]});
      assign square_partial[j][1] = SQUARE_WIDTH'({~product_row[17], product_row[16:0]});
    end else if (j < 8) begin : gen_later
      logic [17:0] product_row;
      assign product_row = square_select(digit_q[j][1:0], digit_q[j][2], 17'(x7_i));
      assign square_partial[j][0] = SQUARE_WIDTH'({~difference_row[17], difference_row[16:0], 1'b0, digit_difference[j-1][2]}) << (2 * j - 2);
      assign square_partial[j][1] = SQUARE_WIDTH'({~product_row[17], product_row[16:0], 1'b0, digit_q[j-1][2]}) << (2 * j - 2);
    end else begin : gen_last
      assign square_partial[j][0] = SQUARE_WIDTH'({~difference_row[17], difference_row[16:0], 1'b0, digit_difference[j-1][2]}) << (2 * j - 2);
      assign square_partial[j][1] = SQUARE_WIDTH'(digit_q[j-1][2]) << 14;
    end
  end

  // Fill the constant rows
  assign square_partial[9][0] = DIFFERENCE_CONSTANT | (SQUARE_WIDTH'(digit_difference[8][2]) << 16);
  assign square_partial[9][1] = PRODUCT_CONSTANT;

  // Compress in stage 8
  dpd_compressor #(
    .ROWS    (SQUARE_ROWS),
    .OUTPUTS (SQUARE_FIRST_ROWS),
    .SUMS    (2),
    .WIDTH   (SQUARE_WIDTH)
  ) u_square_first (
    .rows_in  (square_partial),
    .rows_out (square_rows)
  );

  for (genvar bit_index = 0; bit_index < 2 * SQUARE_FIRST_ROWS * SQUARE_WIDTH; bit_index++) begin : gen_square_rows_r
    if (SQUARE_ROWS_NEEDED[bit_index]) begin : gen_register
      always_ff @(posedge clk) begin
        square_rows_r[bit_index] <= square_rows[bit_index];
      end
    end else begin : gen_constant
      assign square_rows_r[bit_index] = SQUARE_ROWS_CONSTANT.value[bit_index];
    end
  end

  // Compress and add in stage 9
  dpd_compressor #(
    .ROWS    (SQUARE_FIRST_ROWS),
    .OUTPUTS (2),
    .SUMS    (2),
    .WIDTH   (SQUARE_WIDTH)
  ) u_square_second (
    .rows_in  (square_rows_r),
    .rows_out (square_pair)
  );

  // Scale to AI = (I*I - Q*Q) >> 15 and AQ = (2*I*Q) >> 15 = (I*Q) >> 14
  assign square_i_scaled = 17'((square_pair[0][0] + square_pair[1][0]) >> 15);
  assign square_q_scaled = 18'((square_pair[0][1] + square_pair[1][1]) >> 14);

  always_ff @(posedge clk) begin
    square_i_r <= square_i_scaled;
    square_q_r <= square_q_scaled;
  end

  // Hold x(n-1) for the sample in stage 9
  always_ff @(posedge clk) begin
    if (rst) begin
      previous_i_r <= '0;
      previous_q_r <= '0;
    end else if (sample9) begin
      previous_i_r <= x9_i;
      previous_q_r <= x9_q;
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

    assign row_ii = cubic_select(digit_previous_i[j][1:0], digit_previous_i[j][2], {square_i_r[16], square_i_r});
    assign row_qq = cubic_select(digit_previous_q[j][1:0], digit_previous_q[j][2], square_q_r);
    assign row_qi = cubic_select(digit_previous_i[j][1:0], digit_previous_i[j][2], square_q_r);
    assign row_iq = cubic_select(digit_previous_q[j][1:0], ~digit_previous_q[j][2], {square_i_r[16], square_i_r});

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
  dpd_compressor #(
    .ROWS    (CUBIC_ROWS),
    .OUTPUTS (CUBIC_FIRST_ROWS),
    .SUMS    (2),
    .WIDTH   (CUBIC_WIDTH)
  ) u_cubic_first (
    .rows_in  (cubic_partial),
    .rows_out (cubic_rows)
  );

  for (genvar bit_index = 0; bit_index < 2 * CUBIC_FIRST_ROWS * CUBIC_WIDTH; bit_index++) begin : gen_cubic_rows_r
    if (CUBIC_ROWS_NEEDED[bit_index]) begin : gen_register
      always_ff @(posedge clk) begin
        cubic_rows_r[bit_index] <= cubic_rows[bit_index];
      end
    end else begin : gen_constant
      assign cubic_rows_r[bit_index] = CUBIC_ROWS_CONSTANT.value[bit_index];
    end
  end

  // Compress and add in stage 11
  dpd_compressor #(
    .ROWS    (CUBIC_FIRST_ROWS),
    .OUTPUTS (2),
    .SUMS    (2),
    .WIDTH   (CUBIC_WIDTH)
  ) u_cubic_second (
    .rows_in  (cubic_rows_r),
    .rows_out (cubic_pair)
  );

  // Scale by 2^-19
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
    end else if (sample12) begin
      delay_i_r <= {delay_i_r[2:0], x12_i};
      delay_q_r <= {delay_q_r[2:0], x12_q};
    end
  end

  assign term_i = {cubic_i_r, delay_i_r};
  assign term_q = {cubic_q_r, delay_q_r};

endmodule
