// Sample magnitude
module dpd_magnitude (
  input  logic               clk,
  input  logic signed [15:0] x_i,
  input  logic signed [15:0] x_q,
  output logic [6:0]         index,
  output logic [7:0]         frac
);

  import dpd_arith_pkg::*;

  localparam int DIGITS = 8;
  localparam int WIDTH = 32;
  localparam int ROWS = 2 * DIGITS + 1;

  // Last stage of the square root
  // The deep pipeline takes one step a stage from step 10 on.
  localparam int LAST_ROOT_STAGE = DEEP_PIPELINE ? 12 : 9;

  // Sum the sign-extension constants
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = WIDTH'(sign_constant(DIGITS, 17, 2));

  typedef struct packed {
    logic [16:0] remainder;
    logic [14:0] root;
  } root_state_t;

  function automatic logic [16:0] booth_select(input logic [2:0] digit, input logic [15:0] multiplicand);
    logic [16:0] chosen;
    chosen = ({17{digit[0]}} & {multiplicand[15], multiplicand}) | ({17{digit[1]}} & {multiplicand, 1'b0});
    return chosen ^ {17{digit[2]}};
  endfunction

  // Take one restoring step
  // The remainder never exceeds twice the root. Bits above the step number
  // plus one are cleared to keep the later compares narrow.
  function automatic root_state_t root_step(input root_state_t state, input logic [1:0] pair, input int number);
    logic [16:0] shifted;
    logic [16:0] trial;
    logic [16:0] difference;
    logic [16:0] kept;
    logic borrow;
    root_state_t next;
    shifted = {state.remainder[14:0], pair};
    trial = {state.root, 2'b01};
    {borrow, difference} = {1'b0, shifted} - {1'b0, trial};
    kept = borrow ? shifted : difference;
    next.remainder = kept & ((17'd1 << (number + 1)) - 17'd1);
    next.root = {state.root[13:0], ~borrow};
    return next;
  endfunction

  // Describe the rows of I^2 + Q^2
  // A row varies over its Booth multiple and the +1 bit of the row before it, and the constant row only in
  // the last two +1 bits.
  function automatic array_constant_t partial_constant();
    array_constant_t rows;
    array_bits_t varying;
    rows = '0;
    for (int j = 0; j < DIGITS; j++) begin
      if (j == 0) begin
        varying = varying_bits(0, 16, 1, WIDTH);
      end else begin
        varying = varying_bits(2 * j - 2, 2 * j - 2, 1, WIDTH) | varying_bits(2 * j, 2 * j + 16, 1, WIDTH);
      end
      rows = place_row(rows, 2 * j, ~varying, '0, WIDTH);
      rows = place_row(rows, 2 * j + 1, ~varying, '0, WIDTH);
    end
    rows = place_row(rows, ROWS - 1, ~varying_bits(2 * DIGITS - 2, 2 * DIGITS - 1, 1, WIDTH), array_bits_t'(SIGN_CONSTANT), WIDTH);
    return rows;
  endfunction

  // Keep only the bits that vary
  // Bit 4 of row 1 is also zero for every I and Q. That follows from how the bits of a square depend on each
  // other, so the bit rule cannot find it, and tests/formal/constant_bits.ys proves it.
  localparam array_bits_t ROWS_ZERO = array_bits_t'(1) << (WIDTH + 4);
  localparam array_constant_t ROWS_CONSTANT = with_zeros(compress_constant(partial_constant(), ROWS, 4, 1, WIDTH), ROWS_ZERO);
  localparam array_constant_t PAIR_CONSTANT = compress_constant(ROWS_CONSTANT, 4, 2, 1, WIDTH);
  localparam array_bits_t PAIR_NEEDED = add_needed(PAIR_CONSTANT, 0, 1, WIDTH);
  localparam array_bits_t ROWS_NEEDED = compress_needed(ROWS_CONSTANT, PAIR_NEEDED, 4, 2, 1, WIDTH);

  // Place the steps of the square root
  // Stage 4 takes steps 1 to 3, and each later stage two steps, or one from step 10 on in the deep pipeline.
  function automatic int stage_first_step(int stage);
    if (DEEP_PIPELINE && stage > 7) begin
      return stage + 2;
    end
    return 2 * stage - 6;
  endfunction

  function automatic int stage_steps(int stage);
    return DEEP_PIPELINE && stage > 7 ? 1 : 2;
  endfunction

  // Mark the state bits that a number of steps can have set
  // After n steps the root holds n bits and the remainder n + 1.
  function automatic logic [31:0] state_varying(int steps);
    root_state_t varying;
    varying.remainder = (17'd1 << (steps + 1)) - 17'd1;
    varying.root = (15'd1 << steps) - 15'd1;
    return varying;
  endfunction

  logic [16:0] padded_i;
  logic [16:0] padded_q;
  logic [DIGITS-1:0][2:0] digit_i;
  logic [DIGITS-1:0][2:0] digit_q;
  logic [DIGITS-1:0][16:0] row_i;
  logic [DIGITS-1:0][16:0] row_q;
  logic [ROWS-1:0][WIDTH-1:0] partial;
  logic [4*WIDTH-1:0] rows;
  logic [4*WIDTH-1:0] rows_r;
  logic [2*WIDTH-1:0] pair;
  logic [2*WIDTH-1:0] pair_r;
  logic [1:0][WIDTH-1:0] held_pair;
  logic [31:0] square_r;
  root_state_t state_r [4:LAST_ROOT_STAGE];
  logic [29:0] radicand_r [4:LAST_ROOT_STAGE];
  logic clip_r [4:LAST_ROOT_STAGE];
  root_state_t step_1;
  root_state_t step_2;
  root_state_t step_3;
  root_state_t step_14;
  logic last_bit;
  logic [14:0] magnitude;
  logic [6:0] index_r;
  logic [7:0] frac_r;

  // Recode I and Q
  assign padded_i = {x_i, 1'b0};
  assign padded_q = {x_q, 1'b0};

  for (genvar j = 0; j < DIGITS; j++) begin : gen_digit
    assign digit_i[j] = booth_digit(padded_i[2*j+2:2*j]);
    assign digit_q[j] = booth_digit(padded_q[2*j+2:2*j]);
    assign row_i[j] = booth_select(digit_i[j], x_i);
    assign row_q[j] = booth_select(digit_q[j], x_q);
  end

  // Place rows
  // Each row carries the +1 of the row before it in the two free bits below its own start.
  for (genvar j = 0; j < DIGITS; j++) begin : gen_row
    if (j == 0) begin : gen_first
      assign partial[2*j] = WIDTH'({~row_i[j][16], row_i[j][15:0]});
      assign partial[2*j+1] = WIDTH'({~row_q[j][16], row_q[j][15:0]});
    end else begin : gen_later
      assign partial[2*j] = WIDTH'({~row_i[j][16], row_i[j][15:0], 1'b0, digit_i[j-1][2]}) << (2 * j - 2);
      assign partial[2*j+1] = WIDTH'({~row_q[j][16], row_q[j][15:0], 1'b0, digit_q[j-1][2]}) << (2 * j - 2);
    end
  end

  // Fold in the last +1 bits
  // The last +1 bits of the two squares share a weight and enter the constant row as their sum and carry.
  assign partial[ROWS-1] = SIGN_CONSTANT | (WIDTH'({digit_i[DIGITS-1][2] & digit_q[DIGITS-1][2], digit_i[DIGITS-1][2] ^ digit_q[DIGITS-1][2]}) << (2 * DIGITS - 2));

  // Compress in stage 1
  dpd_compressor #(
    .ROWS    (ROWS),
    .OUTPUTS (4),
    .WIDTH   (WIDTH)
  ) u_first_compressor (
    .rows_in  (partial),
    .rows_out (rows)
  );

  for (genvar bit_index = 0; bit_index < 4 * WIDTH; bit_index++) begin : gen_rows_r
    if (ROWS_NEEDED[bit_index]) begin : gen_register
      always_ff @(posedge clk) begin
        rows_r[bit_index] <= rows[bit_index];
      end
    end else begin : gen_constant
      assign rows_r[bit_index] = ROWS_CONSTANT.value[bit_index];
    end
  end

  // Compress in stage 2
  dpd_compressor #(
    .ROWS    (4),
    .OUTPUTS (2),
    .WIDTH   (WIDTH)
  ) u_second_compressor (
    .rows_in  (rows_r),
    .rows_out (pair)
  );

  for (genvar bit_index = 0; bit_index < 2 * WIDTH; bit_index++) begin : gen_pair_r
    if (PAIR_NEEDED[bit_index]) begin : gen_register
      always_ff @(posedge clk) begin
        pair_r[bit_index] <= pair[bit_index];
      end
    end else begin : gen_constant
      assign pair_r[bit_index] = PAIR_CONSTANT.value[bit_index];
    end
  end

  // Add in stage 3
  assign held_pair = pair_r;

  always_ff @(posedge clk) begin
    square_r <= held_pair[0] + held_pair[1];
  end

  // Run steps 1 to 3 in stage 4
  // A sum of squares of 2^30 or more has a root above full scale and is clipped.
  assign step_1 = root_step('0, square_r[29:28], 1);
  assign step_2 = root_step(step_1, square_r[27:26], 2);
  assign step_3 = root_step(step_2, square_r[25:24], 3);

  localparam logic [31:0] STATE_4_VARYING = state_varying(3);

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : gen_state_4
    if (STATE_4_VARYING[bit_index]) begin : gen_register
      always_ff @(posedge clk) begin
        state_r[4][bit_index] <= step_3[bit_index];
      end
    end else begin : gen_constant
      assign state_r[4][bit_index] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    radicand_r[4] <= {square_r[23:0], 6'd0};
    clip_r[4] <= square_r[31] | square_r[30];
  end

  // Run the steps of stages 5 on
  for (genvar stage = 5; stage <= LAST_ROOT_STAGE; stage++) begin : gen_stage
    localparam int FIRST = stage_first_step(stage);
    localparam int STEPS = stage_steps(stage);
    localparam logic [31:0] VARYING = state_varying(FIRST + STEPS - 1);
    root_state_t first_step;
    root_state_t second_step;

    assign first_step = root_step(state_r[stage-1], radicand_r[stage-1][29:28], FIRST);
    assign second_step = STEPS == 2 ? root_step(first_step, radicand_r[stage-1][27:26], FIRST + 1) : first_step;

    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : gen_state
      if (VARYING[bit_index]) begin : gen_register
        always_ff @(posedge clk) begin
          state_r[stage][bit_index] <= second_step[bit_index];
        end
      end else begin : gen_constant
        assign state_r[stage][bit_index] = 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      radicand_r[stage] <= radicand_r[stage-1] << (2 * STEPS);
      clip_r[stage] <= clip_r[stage-1];
    end
  end

  // Run step 14 and the compare of step 15 in the last stage
  // The deep pipeline has already taken step 14 in the stage before.
  if (DEEP_PIPELINE) begin : gen_last_compare
    assign step_14 = state_r[LAST_ROOT_STAGE];
    assign last_bit = {step_14.remainder[14:0], radicand_r[LAST_ROOT_STAGE][29:28]} >= {1'b0, step_14.root[13:0], 2'b01};
  end else begin : gen_last_steps
    assign step_14 = root_step(state_r[9], radicand_r[9][29:28], 14);
    assign last_bit = {step_14.remainder[14:0], radicand_r[9][27:26]} >= {1'b0, step_14.root[13:0], 2'b01};
  end

  // Clip to 32767
  assign magnitude = {step_14.root[13:0], last_bit} | {15{clip_r[LAST_ROOT_STAGE]}};

  always_ff @(posedge clk) begin
    index_r <= magnitude[14:8];
    frac_r <= magnitude[7:0];
  end

  assign index = index_r;
  assign frac = frac_r;

endmodule
