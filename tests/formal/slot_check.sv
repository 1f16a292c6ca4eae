// Header flag of the decoder

module slot_check (
  input logic        dpd_clk,
  input logic        rst_n,
  input logic        in_valid,
  input logic        in_config,
  input logic        in_frame,
  input logic [15:0] in_i,
  input logic [15:0] in_q,
  input logic        scan_en,
  input logic [15:0] scan_in
);
  // Take the decoder's stage from the top, 10 or 13 by the grade
  localparam int INDEX_STAGE = u_dpd.INDEX_STAGE;
  logic seen_reset_r = 1'b0;
  logic out_valid;
  logic [15:0] out_i, out_q, scan_out;
  dpd u_dpd (.*);
  // Note the first reset
  always_ff @(posedge dpd_clk) begin
    if (u_dpd.rst) seen_reset_r <= 1'b1;
  end
  // Check that a header at the decoder's stage is a valid configuration word
  always_comb begin
    if (seen_reset_r) begin
      assert (!u_dpd.header_r[INDEX_STAGE] || (u_dpd.valid_r[INDEX_STAGE] && !u_dpd.sample_r[INDEX_STAGE]));
    end
  end
endmodule
