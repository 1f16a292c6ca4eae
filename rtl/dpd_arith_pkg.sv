// Arithmetic helpers
package dpd_arith_pkg;

  // Pipeline depth of the speed grade
  // The 1474.56 MHz grade defines DPD_DEEP_PIPELINE in its design file. Every register that it adds stands
  // behind this one parameter, so the 1228.8 MHz grade elaborates exactly as released.
`ifdef DPD_DEEP_PIPELINE
  localparam bit DEEP_PIPELINE = 1'b1;
`else
  localparam bit DEEP_PIPELINE = 1'b0;
`endif

  // Count the rows left after some 3:2 levels
  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  // Count the 3:2 levels down to a row count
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
  // Each of count rows has its sign bit at first + step * row. Callers keep as many low bits as their tree is wide.
  function automatic logic [63:0] sign_constant(int count, int first, int step);
    logic [63:0] total;
    total = '0;
    for (int row = 0; row < count; row++) begin
      total = total - (64'(1) << (first + step * row));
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

  // Bits of a carry-save array that are the same for every input
  // Rows are flattened from row 0 up, each holding SUMS sums of WIDTH bits, lowest sum first. A value bit is
  // set only where its known bit is.
  localparam int ARRAY_BITS = 2560;

  typedef logic [ARRAY_BITS-1:0] array_bits_t;

  typedef struct packed {
    array_bits_t known;
    array_bits_t value;
  } array_constant_t;

  // Mask the low bits of one row
  function automatic array_bits_t row_mask(int row_width);
    return {ARRAY_BITS{1'b1}} >> (ARRAY_BITS - row_width);
  endfunction

  // Mark bit 0 of each sum in a row
  function automatic array_bits_t sum_starts(int sums, int width);
    array_bits_t starts;
    starts = '0;
    for (int index = 0; index < sums; index++) begin
      starts[index * width] = 1'b1;
    end
    return starts;
  endfunction

  // Describe a row that varies from bit low to bit high of each sum
  // Every other bit of the row is a known zero. Bits above the sum's width are cut off, as the rows are.
  function automatic array_bits_t varying_bits(int low, int high, int sums, int width);
    array_bits_t bits;
    bits = '0;
    for (int index = 0; index < sums; index++) begin
      for (int position = low; position <= high && position < width; position++) begin
        bits[index * width + position] = 1'b1;
      end
    end
    return bits;
  endfunction

  // Place one row into an array
  function automatic array_constant_t place_row(array_constant_t rows, int row, array_bits_t known, array_bits_t value, int row_width);
    rows.known = rows.known | ((known & row_mask(row_width)) << (row * row_width));
    rows.value = rows.value | ((value & known & row_mask(row_width)) << (row * row_width));
    return rows;
  endfunction

  // Add bits that a proof shows to be zero for every input
  function automatic array_constant_t with_zeros(array_constant_t rows, array_bits_t zeros);
    rows.known = rows.known | zeros;
    rows.value = rows.value & ~zeros;
    return rows;
  endfunction

  // Follow the known bits through the 3:2 levels of dpd_compressor
  // The sum of three bits is known when all three are, and their majority when two of them are known and equal.
  function automatic array_constant_t compress_constant(array_constant_t rows, int count, int outputs, int sums, int width);
    int row_width;
    int groups;
    array_bits_t mask;
    array_bits_t starts;
    array_bits_t known_a;
    array_bits_t known_b;
    array_bits_t known_c;
    array_bits_t value_a;
    array_bits_t value_b;
    array_bits_t value_c;
    array_bits_t known_sum;
    array_bits_t known_majority;
    array_bits_t value_majority;
    array_constant_t next;
    row_width = sums * width;
    mask = row_mask(row_width);
    starts = sum_starts(sums, width);
    while (count > outputs) begin
      groups = count / 3;
      next = '0;
      for (int group = 0; group < groups; group++) begin
        known_a = (rows.known >> (3 * group * row_width)) & mask;
        known_b = (rows.known >> ((3 * group + 1) * row_width)) & mask;
        known_c = (rows.known >> ((3 * group + 2) * row_width)) & mask;
        value_a = (rows.value >> (3 * group * row_width)) & mask;
        value_b = (rows.value >> ((3 * group + 1) * row_width)) & mask;
        value_c = (rows.value >> ((3 * group + 2) * row_width)) & mask;
        known_sum = known_a & known_b & known_c;
        known_majority = (known_a & known_b & ~(value_a ^ value_b)) | (known_a & known_c & ~(value_a ^ value_c)) | (known_b & known_c & ~(value_b ^ value_c));
        value_majority = (known_a & known_b & ~(value_a ^ value_b) & value_a) | (known_a & known_c & ~(value_a ^ value_c) & value_a) | (known_b & known_c & ~(value_b ^ value_c) & value_b);
        next = place_row(next, 2 * group, known_sum, value_a ^ value_b ^ value_c, row_width);
        next = place_row(next, 2 * group + 1, ((known_majority << 1) & ~starts) | starts, (value_majority << 1) & ~starts, row_width);
      end
      for (int row = 3 * groups; row < count; row++) begin
        next = place_row(next, row - groups, rows.known >> (row * row_width), rows.value >> (row * row_width), row_width);
      end
      rows = next;
      count = count - groups;
    end
    return rows;
  endfunction

  // Find the input bits of a compressor that can change a needed output bit
  // An output bit that is known needs no input. Otherwise a sum bit needs the three bits at its place, and a
  // carry bit the three bits one place lower.
  function automatic array_bits_t compress_needed(array_constant_t rows, array_bits_t needed, int count, int outputs, int sums, int width);
    int row_width;
    int groups;
    array_bits_t mask;
    array_bits_t starts;
    array_bits_t known_sum;
    array_bits_t known_carry;
    array_bits_t sum_needed;
    array_bits_t carry_needed;
    array_bits_t inputs_needed;
    array_bits_t below;
    array_constant_t inputs;
    array_constant_t results;
    row_width = sums * width;
    mask = row_mask(row_width);
    starts = sum_starts(sums, width);
    for (int level = levels_to(count, outputs); level > 0; level--) begin
      inputs = compress_constant(rows, count, rows_after(count, level - 1), sums, width);
      results = compress_constant(rows, count, rows_after(count, level), sums, width);
      groups = rows_after(count, level - 1) / 3;
      below = '0;
      for (int group = 0; group < groups; group++) begin
        known_sum = (results.known >> (2 * group * row_width)) & mask;
        known_carry = (results.known >> ((2 * group + 1) * row_width)) & mask;
        sum_needed = (needed >> (2 * group * row_width)) & mask & ~known_sum;
        carry_needed = (needed >> ((2 * group + 1) * row_width)) & mask & ~known_carry & ~starts;
        inputs_needed = sum_needed | (carry_needed >> 1);
        for (int input_row = 3 * group; input_row < 3 * group + 3; input_row++) begin
          below = below | ((inputs_needed & ~(inputs.known >> (input_row * row_width)) & mask) << (input_row * row_width));
        end
      end
      for (int row = 3 * groups; row < rows_after(count, level - 1); row++) begin
        below = below | (((needed >> ((row - groups) * row_width)) & mask) << (row * row_width));
      end
      needed = below;
    end
    return needed;
  endfunction

  // Find the bits of a carry-save pair that can change the sum from bit first up
  // Below the lowest place where both rows can hold a one, no carry arises, so those bits reach only their own
  // sum bit.
  function automatic array_bits_t add_needed(array_constant_t pair, int first, int sums, int width);
    int start;
    array_bits_t needed;
    needed = '0;
    for (int index = 0; index < sums; index++) begin
      start = first;
      for (int position = first - 1; position >= 0; position--) begin
        if (!(pair.known[index * width + position] && !pair.value[index * width + position]) && !(pair.known[(sums + index) * width + position] && !pair.value[(sums + index) * width + position])) begin
          start = position;
        end
      end
      for (int row = 0; row < 2; row++) begin
        for (int position = start; position < width; position++) begin
          needed[row * sums * width + index * width + position] = !pair.known[row * sums * width + index * width + position];
        end
      end
    end
    return needed;
  endfunction

endpackage
