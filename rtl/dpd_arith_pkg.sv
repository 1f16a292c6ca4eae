// Arithmetic helpers
package dpd_arith_pkg;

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

endpackage
