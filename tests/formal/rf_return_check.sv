// Return mutant miter of the derivative's top

module rf_return_check (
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

  localparam int MACRO_STAGE = u_original.MACRO_STAGE;

  logic        started_r = 1'b0;
  logic        seen_reset_r = 1'b0;
  logic        original_valid;
  logic [15:0] original_i;
  logic [15:0] original_q;
  logic [15:0] original_scan;
  logic        mutant_valid;
  logic [15:0] mutant_i;
  logic [15:0] mutant_q;
  logic [15:0] mutant_scan;

  dpd u_original (
    .dpd_clk   (dpd_clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_config (in_config),
    .in_frame  (in_frame),
    .in_i      (in_i),
    .in_q      (in_q),
    .out_valid (original_valid),
    .out_i     (original_i),
    .out_q     (original_q),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (original_scan)
  );

  dpd_mutant u_mutant (
    .dpd_clk   (dpd_clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_config (in_config),
    .in_frame  (in_frame),
    .in_i      (in_i),
    .in_q      (in_q),
    .out_valid (mutant_valid),
    .out_i     (mutant_i),
    .out_q     (mutant_q),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (mutant_scan)
  );

  // Note the first step and the first reset
  always_ff @(posedge dpd_clk) begin
    started_r <= 1'b1;
    if (u_original.rst) begin
      seen_reset_r <= 1'b1;
    end
  end

  // Start both copies in one arbitrary state
  always_comb begin
    if (!started_r) begin
      assume (u_mutant.u_reset_sync.meta_r == u_original.u_reset_sync.meta_r);
      assume (u_mutant.u_reset_sync.sync_r == u_original.u_reset_sync.sync_r);
      assume (u_mutant.accept_r == u_original.accept_r);
      assume (u_mutant.tag_r == u_original.tag_r);
      assume (u_mutant.armed_r == u_original.armed_r);
      assume (u_mutant.return_armed_r == u_original.return_armed_r);
      assume (u_mutant.bypass_r == u_original.bypass_r);
      assume (u_mutant.valid_r == u_original.valid_r);
      assume (u_mutant.config_r == u_original.config_r);
      assume (u_mutant.frame_r == u_original.frame_r);
      assume (u_mutant.sample_r == u_original.sample_r);
      assume (u_mutant.header_r == u_original.header_r);
      assume (u_mutant.slot_tag_r == u_original.slot_tag_r);
      assume (u_mutant.slot_bypass_r == u_original.slot_bypass_r);
      for (int k = 0; k < MACRO_STAGE + 2; k++) begin
        assume (u_mutant.x_i_r[k] == u_original.x_i_r[k]);
        assume (u_mutant.x_q_r[k] == u_original.x_q_r[k]);
      end
    end
  end

  // Compare every register of the top that its units and ports read
  // The units are the same modules in both copies, so equal inputs give equal outputs at every port. The bank
  // state reaches the units only through tag_r and bypass_r and the slot flags that carry them, which are
  // compared from the first reset on. The copies start equal, so the rest is compared from the start.
  always_comb begin
    assert (u_mutant.u_reset_sync.meta_r == u_original.u_reset_sync.meta_r);
    assert (u_mutant.u_reset_sync.sync_r == u_original.u_reset_sync.sync_r);
    assert (u_mutant.accept_r == u_original.accept_r);
    assert (u_mutant.valid_r == u_original.valid_r);
    assert (u_mutant.config_r == u_original.config_r);
    assert (u_mutant.frame_r == u_original.frame_r);
    assert (u_mutant.sample_r == u_original.sample_r);
    assert (u_mutant.header_r == u_original.header_r);
    for (int k = 0; k < MACRO_STAGE + 2; k++) begin
      assert (u_mutant.x_i_r[k] == u_original.x_i_r[k]);
      assert (u_mutant.x_q_r[k] == u_original.x_q_r[k]);
    end
    assert (mutant_scan == original_scan);
    if (seen_reset_r) begin
      assert (u_mutant.tag_r == u_original.tag_r);
      assert (u_mutant.bypass_r == u_original.bypass_r);
      assert (u_mutant.slot_tag_r == u_original.slot_tag_r);
      assert (u_mutant.slot_bypass_r == u_original.slot_bypass_r);
    end
  end

`ifndef PORTS_ONLY
  // Hold the armed bits in step
  // A commit and a return are never armed together, and the copies differ in return_armed_r only while bypass
  // is on and no commit is armed.
  always_comb begin
    if (seen_reset_r) begin
      assert (!(u_original.armed_r && u_original.return_armed_r));
      assert (!(u_mutant.armed_r && u_mutant.return_armed_r));
      assert (u_mutant.armed_r == u_original.armed_r);
      if (u_mutant.return_armed_r != u_original.return_armed_r) begin
        assert (u_original.bypass_r && !u_original.armed_r);
      end
    end
  end
`endif

  // Reach a return armed in one copy only, and the frame-marked sample that follows it
  always_comb begin
    if (seen_reset_r) begin
      cover (u_mutant.return_armed_r != u_original.return_armed_r);
      cover (u_mutant.return_armed_r != u_original.return_armed_r && u_original.sample0 && u_original.frame_r[0]);
    end
  end

endmodule
