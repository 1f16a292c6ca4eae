// Flow of the bank-0 selects that a reset leaves

module rf_select_flow #(
  parameter int LANES = 6
) (
  input logic        rst_n,
  input logic        in_valid,
  input logic        in_config,
  input logic        in_frame,
  input logic [15:0] in_i,
  input logic [15:0] in_q,
  input logic        scan_en,
  input logic [15:0] scan_in
);

  // Take the stages from the top and the output stage
  localparam int SELECT_STAGE = u_dpd.SELECT_STAGE;
  localparam int MACRO_STAGE = u_dpd.MACRO_STAGE;
  localparam int PRODUCT_STAGE = u_dpd.PRODUCT_STAGE;
  localparam int LAST_STAGE = u_dpd.u_output.LAST_STAGE;

  logic                  dpd_clk;
  logic                  out_valid;
  logic [15:0]           out_i;
  logic [15:0]           out_q;
  logic [15:0]           scan_out;
  logic                  out_valid_mark;
  logic [15:0]           out_i_mark;
  logic [15:0]           out_q_mark;
  logic [LANES-1:0][2:0] bank0;
  logic [LANES-1:0][2:0] bank1;
  logic                  bank0_mark;
  logic                  bank1_mark;
  logic                  flags_mark;

  // Flags of the slots at stages 1 to SELECT_STAGE
  // The stage-1 slot takes its tag and bypass from the bank state itself.
  logic [SELECT_STAGE:1] slot_valid;
  logic [SELECT_STAGE:1] slot_sample;
  logic [SELECT_STAGE:1] slot_tag;
  logic [SELECT_STAGE:1] slot_bypass;
  logic [SELECT_STAGE:1] tag1_ahead;

  formal_clock u_clock (
    .clk (dpd_clk)
  );

  // Run the top with the bank-0 selects marked at every reset
  // The proof script cuts the units that feed the tables and the static path and drives their outputs freely.
  dpd #(
    .LANES (LANES)
  ) u_dpd (.*);

  // Check that no mark reaches an output in any cycle
  flow_probe #(.WIDTH (1)) u_out_valid_probe (.A (out_valid), .Y (out_valid_mark));
  flow_probe #(.WIDTH (16)) u_out_i_probe (.A (out_i), .Y (out_i_mark));
  flow_probe #(.WIDTH (16)) u_out_q_probe (.A (out_q), .Y (out_q_mark));

  always_comb begin
    assert (out_valid_mark == 1'b0);
    assert (out_i_mark == '0);
    assert (out_q_mark == '0);
  end

  // Check that no mark reaches a lane's on bit or its active flags
  // These decide the lane gates and the masks of the adder tree.
  flow_probe_any #(.WIDTH (5 * LANES)) u_flags_probe (
    .A ({u_dpd.u_select.on_lane, u_dpd.u_select.active13_r, u_dpd.u_select.active14_r, u_dpd.u_select.active15_r,
         u_dpd.u_select.active16_r}),
    .Y (flags_mark)
  );

`ifndef OUTPUTS_ONLY
  always_comb begin
    assert (!flags_mark);
  end
`endif

  // Probe both banks of selects
  for (genvar l = 0; l < LANES; l++) begin : gen_bank
    assign bank0[l] = u_dpd.u_select.bank_r[0][l];
    assign bank1[l] = u_dpd.u_select.bank_r[1][l];
  end

  flow_probe_any #(.WIDTH (3 * LANES)) u_bank0_probe (.A (bank0), .Y (bank0_mark));
  flow_probe_any #(.WIDTH (3 * LANES)) u_bank1_probe (.A (bank1), .Y (bank1_mark));

`ifndef OUTPUTS_ONLY
  // Gather the slot flags
  assign slot_valid = u_dpd.valid_r[SELECT_STAGE:1];
  assign slot_sample = u_dpd.sample_r[SELECT_STAGE:1];
  assign slot_tag = {u_dpd.slot_tag_r[SELECT_STAGE:2], u_dpd.tag_r};
  assign slot_bypass = {u_dpd.slot_bypass_r[SELECT_STAGE:2], u_dpd.bypass_r};

  // Find a valid slot of bank 1 ahead of each stage
  always_comb begin
    for (int s = 1; s <= SELECT_STAGE; s++) begin
      tag1_ahead[s] = 1'b0;
      for (int t = s + 1; t <= SELECT_STAGE; t++) begin
        tag1_ahead[s] = tag1_ahead[s] || (slot_valid[t] && slot_tag[t]);
      end
    end
  end

  // Check that the marks stay in bank 0 until the first slot of bank 1 copies bank 1 over it
  // While bank 0 holds a mark, every sample of bank 0 with bypass off has a valid slot of bank 1 ahead of it,
  // which reaches the select stage first. So does every such sample still to come.
  always_comb begin
    assert (!bank1_mark);
    if (bank0_mark) begin
      assert (!u_dpd.u_select.last_tag_r);
      assert (!u_dpd.tag_r || slot_valid[1] || tag1_ahead[1]);
      assert (u_dpd.tag_r || u_dpd.bypass_r || tag1_ahead[1]);
      for (int s = 1; s <= SELECT_STAGE; s++) begin
        if (slot_sample[s] && !slot_tag[s] && !slot_bypass[s]) begin
          assert (tag1_ahead[s]);
        end
      end
    end
  end

  // Check each lane stage by stage
  // A lane register may hold a marked value only while its slot is not active in the lane.
  for (genvar l = 0; l < LANES; l++) begin : gen_lane_check
    logic term_mark;
    logic rows_mark;
    logic pair_mark;
    logic product_mark;

    flow_probe_any #(.WIDTH (24)) u_term_probe (
      .A ({u_dpd.gen_lane[l].u_lane.term_i_r, u_dpd.gen_lane[l].u_lane.term_q_r}),
      .Y (term_mark)
    );
    flow_probe_any #(.WIDTH ($bits(u_dpd.gen_lane[l].u_lane.u_cmul.rows_r))) u_rows_probe (
      .A (u_dpd.gen_lane[l].u_lane.u_cmul.rows_r),
      .Y (rows_mark)
    );
    flow_probe_any #(.WIDTH ($bits(u_dpd.gen_lane[l].u_lane.u_cmul.pair_r))) u_pair_probe (
      .A (u_dpd.gen_lane[l].u_lane.u_cmul.pair_r),
      .Y (pair_mark)
    );
    flow_probe_any #(.WIDTH (58)) u_product_probe (.A ({u_dpd.product_i[l], u_dpd.product_q[l]}), .Y (product_mark));

    always_comb begin
      if (u_dpd.u_select.active13_r[l]) begin
        assert (!term_mark);
      end
      if (u_dpd.u_select.active14_r[l] && u_dpd.sample_r[PRODUCT_STAGE-2]) begin
        assert (!rows_mark);
      end
      if (u_dpd.u_select.active15_r[l] && u_dpd.sample_r[PRODUCT_STAGE-1]) begin
        assert (!pair_mark);
      end
      if (u_dpd.active16[l] && u_dpd.sample_r[PRODUCT_STAGE]) begin
        assert (!product_mark);
      end
    end
  end

  // Check the adder tree and the rounding
  logic tree_mark;
  logic sum_mark;

  flow_probe_any #(.WIDTH (176)) u_tree_probe (.A ({u_dpd.u_output.tree_i_r, u_dpd.u_output.tree_q_r}), .Y (tree_mark));
  flow_probe_any #(.WIDTH (44)) u_sum_probe (.A ({u_dpd.u_output.sum_i_r, u_dpd.u_output.sum_q_r}), .Y (sum_mark));

  always_comb begin
    if (u_dpd.u_output.sample_r[LAST_STAGE-1]) begin
      assert (!tree_mark);
    end
    if (u_dpd.u_output.sample_r[LAST_STAGE]) begin
      assert (!sum_mark);
    end
  end
`endif

  // Reach a marked bank 0 that a sample of bank 1 then copies over
  always_comb begin
    cover (bank0_mark && u_dpd.u_select.new_bank);
  end

endmodule

// Hooks that the proof script turns into information-flow cells
module flow_mark #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] A,
  input  logic [WIDTH-1:0] SET,
  input  logic [WIDTH-1:0] CLR,
  output logic [WIDTH-1:0] Y
);
endmodule

module flow_probe #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] A,
  output logic [WIDTH-1:0] Y
);
endmodule

module flow_probe_any #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] A,
  output logic             Y
);
endmodule
