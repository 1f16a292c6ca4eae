// Table word flow to the outputs

module output_flow #(
  parameter int  LANES = 6,
  localparam int NPAIRS = (LANES + 1) / 2
) (
  input logic                    rst_n,
  input logic                    in_valid,
  input logic                    in_config,
  input logic                    in_frame,
  input logic [15:0]             in_i,
  input logic [15:0]             in_q,
  input logic                    scan_en,
  input logic [15:0]             scan_in,
  input logic [63:0]             free_static_word,
  input logic [NPAIRS-1:0][63:0] free_kernel_word
);

  localparam int KERNEL_WIDTH = NPAIRS * 64;

  // Take the stages from the top and the output stage
  // The deep pipeline moves the tables, the lanes and the output three stages later and gives the output stage
  // one more stage, which compresses the terms to four rows.
  localparam int BASIS_STAGE = u_dpd.BASIS_STAGE;
  localparam int INDEX_STAGE = u_dpd.INDEX_STAGE;
  localparam int MACRO_STAGE = u_dpd.MACRO_STAGE;
  localparam int PRODUCT_STAGE = u_dpd.PRODUCT_STAGE;
  localparam int LAST_STAGE = u_dpd.u_output.LAST_STAGE;

  logic                          dpd_clk;
  logic                          started_r = 1'b0;
  logic                          consume_r;
  logic                          consume;
  logic                          out_valid;
  logic [15:0]                   out_i;
  logic [15:0]                   out_q;
  logic [15:0]                   scan_out;
  logic [63:0]                   static_word;
  logic [KERNEL_WIDTH-1:0]       kernel_word;
  logic                          out_valid_mark;
  logic [15:0]                   out_i_mark;
  logic [15:0]                   out_q_mark;

  formal_clock u_clock (
    .clk (dpd_clk)
  );

  // Run the top with its tables cut
  // The proof script drives the cut tables' outputs from static_word and kernel_word.
  dpd #(
    .LANES (LANES)
  ) u_dpd (.*);

  // Keep the macro-stage sample flag of the cycle before
  always_ff @(posedge dpd_clk) begin
    started_r <= 1'b1;
    consume_r <= u_dpd.sample_r[MACRO_STAGE];
  end

  // Mark the words wherever the table proof does not show them equal
  // A mark stands for a value that may differ between the original tables and the mutant. In the first
  // cycle the table proof starts both copies with equal words, which this proof needs only for a sample
  // already one stage past the macro stage (13, or 16 in the deep pipeline).
`ifdef WRONG_STAGE
  assign consume = u_dpd.sample_r[MACRO_STAGE];
`else
  assign consume = started_r ? consume_r : u_dpd.sample_r[MACRO_STAGE+1];
`endif

  flow_mark #(
    .WIDTH (64)
  ) u_static_mark (
    .A   (free_static_word),
    .SET ({64{!consume}}),
    .CLR ('0),
    .Y   (static_word)
  );

  flow_mark #(
    .WIDTH (KERNEL_WIDTH)
  ) u_kernel_mark (
    .A   (free_kernel_word),
    .SET ({KERNEL_WIDTH{!consume}}),
    .CLR ('0),
    .Y   (kernel_word)
  );

  // Check that no mark reaches an output in any cycle
  flow_probe #(.WIDTH (1)) u_out_valid_probe (.A (out_valid), .Y (out_valid_mark));
  flow_probe #(.WIDTH (16)) u_out_i_probe (.A (out_i), .Y (out_i_mark));
  flow_probe #(.WIDTH (16)) u_out_q_probe (.A (out_q), .Y (out_q_mark));

  always_comb begin
    assert (out_valid_mark == 1'b0);
    assert (out_i_mark == '0);
    assert (out_q_mark == '0);
  end

  // Check that no mark reaches the inputs of the tables or of the units cut before them
  // So the tables, and the units that feed them, see the same inputs whatever the words are. The tables take
  // the low data word from the sample register one stage past the index stage.
  logic [274:0] cut_inputs;
  logic         cut_inputs_mark;

  assign cut_inputs = {
    u_dpd.x_i_r[0], u_dpd.x_q_r[0],
    u_dpd.rst,
    u_dpd.x_i_r[BASIS_STAGE], u_dpd.x_q_r[BASIS_STAGE], u_dpd.x_i_r[BASIS_STAGE+1], u_dpd.x_q_r[BASIS_STAGE+1],
    u_dpd.sample_r[BASIS_STAGE+3], u_dpd.x_i_r[BASIS_STAGE+3], u_dpd.x_q_r[BASIS_STAGE+3],
    u_dpd.sample_r[MACRO_STAGE], u_dpd.x_i_r[MACRO_STAGE], u_dpd.x_q_r[MACRO_STAGE],
    u_dpd.sample_r[INDEX_STAGE], u_dpd.slot_tag_r[INDEX_STAGE],
    u_dpd.wr_static, u_dpd.wr_pair, u_dpd.wr_bank, u_dpd.wr_addr, u_dpd.wr_data,
    u_dpd.x_i_r[INDEX_STAGE+1], u_dpd.x_q_r[INDEX_STAGE+1],
    u_dpd.slot_tag_r[MACRO_STAGE], u_dpd.slot_bypass_r[MACRO_STAGE]
  };

  flow_probe_any #(.WIDTH ($bits(cut_inputs))) u_cut_inputs_probe (.A (cut_inputs), .Y (cut_inputs_mark));

  always_comb begin
    assert (!cut_inputs_mark);
  end

`ifndef OUTPUTS_ONLY
  // Check that every sample one stage past the macro stage meets the words' condition
  always_comb begin
    assert (!u_dpd.sample_r[MACRO_STAGE+1] || consume);
  end

  // Check the static path stage by stage
  // A register may hold a marked value only while its slot is not a sample. The products take the words one
  // stage past the macro stage and register the rows, the pair and the product in the next three stages.
  logic gain_rows_mark;
  logic slope_rows_mark;
  logic gain_pair_mark;
  logic slope_pair_mark;
  logic static_product_mark;

  flow_probe_any #(.WIDTH ($bits(u_dpd.u_static.u_gain_mul.rows_r))) u_gain_rows_probe (
    .A (u_dpd.u_static.u_gain_mul.rows_r),
    .Y (gain_rows_mark)
  );
  flow_probe_any #(.WIDTH ($bits(u_dpd.u_static.u_slope_mul.rows_r))) u_slope_rows_probe (
    .A (u_dpd.u_static.u_slope_mul.rows_r),
    .Y (slope_rows_mark)
  );
  flow_probe_any #(.WIDTH ($bits(u_dpd.u_static.u_gain_mul.pair_r))) u_gain_pair_probe (
    .A (u_dpd.u_static.u_gain_mul.pair_r),
    .Y (gain_pair_mark)
  );
  flow_probe_any #(.WIDTH ($bits(u_dpd.u_static.u_slope_mul.pair_r))) u_slope_pair_probe (
    .A (u_dpd.u_static.u_slope_mul.pair_r),
    .Y (slope_pair_mark)
  );
  flow_probe_any #(.WIDTH (148)) u_static_product_probe (
    .A ({u_dpd.gain_i, u_dpd.gain_q, u_dpd.slope_i, u_dpd.slope_q}),
    .Y (static_product_mark)
  );

  always_comb begin
    if (u_dpd.sample_r[PRODUCT_STAGE-2]) begin
      assert (!gain_rows_mark && !slope_rows_mark);
    end
    if (u_dpd.sample_r[PRODUCT_STAGE-1]) begin
      assert (!gain_pair_mark && !slope_pair_mark);
    end
    if (u_dpd.sample_r[PRODUCT_STAGE]) begin
      assert (!static_product_mark);
    end
  end

  // Check each lane stage by stage
  // The lanes register their rows, pair and product in the same stages as the static path. The select unit's
  // active flags are named after the stages of the 1228.8 MHz grade and follow the lane's slot in both grades.
  for (genvar l = 0; l < LANES; l++) begin : gen_lane_check
    logic rows_mark;
    logic pair_mark;
    logic product_mark;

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

  // Check the four-row stage of the deep pipeline, the adder tree and the rounding
  // The output stage counts its sample flags from 17 in both grades and ends at LAST_STAGE, where the sums are.
  logic tree_mark;
  logic sum_mark;

  if (dpd_arith_pkg::DEEP_PIPELINE) begin : gen_rows_check
    logic rows_mark;

    flow_probe_any #(.WIDTH ($bits(u_dpd.u_output.rows_r))) u_rows_probe (.A (u_dpd.u_output.rows_r), .Y (rows_mark));

    always_comb begin
      if (u_dpd.u_output.sample_r[LAST_STAGE-2]) begin
        assert (!rows_mark);
      end
    end
  end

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
