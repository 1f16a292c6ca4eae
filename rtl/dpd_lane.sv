// Kernel lane
module dpd_lane (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               gate_enable,
  input  logic [2:0]         select,
  input  logic [4:0][11:0]   term_i,
  input  logic [4:0][11:0]   term_q,
  input  logic signed [15:0] gain_i,
  input  logic signed [15:0] gain_q,
  output logic signed [28:0] product_i,
  output logic signed [28:0] product_q
);

  logic gated_clk;
  logic [11:0] chosen_i;
  logic [11:0] chosen_q;
  logic signed [11:0] term_i_r;
  logic signed [11:0] term_q_r;

  dpd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Pick the basis term
  always_comb begin
    case (select)
      3'd1: chosen_i = term_i[0];
      3'd2: chosen_i = term_i[1];
      3'd3: chosen_i = term_i[2];
      3'd4: chosen_i = term_i[3];
      3'd5: chosen_i = term_i[4];
      default: chosen_i = '0;
    endcase
  end

  always_comb begin
    case (select)
      3'd1: chosen_q = term_q[0];
      3'd2: chosen_q = term_q[1];
      3'd3: chosen_q = term_q[2];
      3'd4: chosen_q = term_q[3];
      3'd5: chosen_q = term_q[4];
      default: chosen_q = '0;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    term_i_r <= chosen_i;
    term_q_r <= chosen_q;
  end

  // Multiply by the kernel gain
  dpd_cmul #(
    .A_WIDTH (12),
    .B_WIDTH (16)
  ) u_cmul (
    .clk       (gated_clk),
    .a_i       (term_i_r),
    .a_q       (term_q_r),
    .b_i       (gain_i),
    .b_q       (gain_q),
    .product_i (product_i),
    .product_q (product_q)
  );

endmodule
