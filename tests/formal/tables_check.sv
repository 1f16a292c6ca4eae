// Premise of the table proof

module tables_check (
  input logic        rst_n,
  input logic        in_valid,
  input logic        in_config,
  input logic        in_frame,
  input logic [15:0] in_i,
  input logic [15:0] in_q,
  input logic        scan_en,
  input logic [15:0] scan_in
);

  logic        dpd_clk;
  logic        history_r = 1'b0;
  logic        history_rr = 1'b0;
  logic        sample10_r;
  logic        sample10_rr;
  logic        tag10_r;
  logic        tag10_rr;
  logic        rst_r;
  logic        rst_rr;
  logic        out_valid;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic [15:0] scan_out;

  formal_clock u_clock (
    .clk (dpd_clk)
  );

  dpd u_dpd (.*);

  // Keep the last two cycles of the stage-10 slot and the reset
  always_ff @(posedge dpd_clk) begin
    history_r <= 1'b1;
    history_rr <= history_r;
    sample10_r <= u_dpd.sample_r[10];
    sample10_rr <= sample10_r;
    tag10_r <= u_dpd.slot_tag_r[10];
    tag10_rr <= tag10_r;
    rst_r <= u_dpd.rst;
    rst_rr <= rst_r;
  end

  // Check that a sample at stage 12 read its own bank at stage 10 with no reset since
  always_comb begin
    if (history_rr && u_dpd.sample_r[12]) begin
      assert (sample10_rr);
      assert (tag10_rr == u_dpd.slot_tag_r[12]);
      assert (!rst_rr && !rst_r);
    end
  end

  // Check that no table write shares a slot with a sample
  always_comb begin
    if (u_dpd.sample_r[10]) begin
      assert (!u_dpd.wr_static && u_dpd.wr_pair == '0);
    end
  end

endmodule
