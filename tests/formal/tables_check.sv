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

  // Take the stages of the tables from the top
  // The tables read their bank at INDEX_STAGE (10, or 13 in the deep pipeline) and hand the words on at
  // MACRO_STAGE, two stages later in both grades.
  localparam int INDEX_STAGE = u_dpd.INDEX_STAGE;
  localparam int MACRO_STAGE = u_dpd.MACRO_STAGE;

  logic        dpd_clk;
  logic        history_r = 1'b0;
  logic        history_rr = 1'b0;
  logic        sample_index_r;
  logic        sample_index_rr;
  logic        tag_index_r;
  logic        tag_index_rr;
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

  // Keep the last two cycles of the index-stage slot and the reset
  always_ff @(posedge dpd_clk) begin
    history_r <= 1'b1;
    history_rr <= history_r;
    sample_index_r <= u_dpd.sample_r[INDEX_STAGE];
    sample_index_rr <= sample_index_r;
    tag_index_r <= u_dpd.slot_tag_r[INDEX_STAGE];
    tag_index_rr <= tag_index_r;
    rst_r <= u_dpd.rst;
    rst_rr <= rst_r;
  end

  // Check that a sample at the macro stage read its own bank at the index stage with no reset since
  always_comb begin
    if (history_rr && u_dpd.sample_r[MACRO_STAGE]) begin
      assert (sample_index_rr);
      assert (tag_index_rr == u_dpd.slot_tag_r[MACRO_STAGE]);
      assert (!rst_rr && !rst_r);
    end
  end

  // Check that no table write shares a slot with a sample
  always_comb begin
    if (u_dpd.sample_r[INDEX_STAGE]) begin
      assert (!u_dpd.wr_static && u_dpd.wr_pair == '0);
    end
  end

endmodule
