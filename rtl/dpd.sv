// Albula-DPD predistorter

module dpd #(
  parameter int LANES = 6
) (
  input  logic        dpd_clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_config,
  input  logic        in_frame,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  import dpd_arith_pkg::DEEP_PIPELINE;

  localparam int NPAIRS = (LANES + 1) / 2;

  // Stages of the grade
  // The deep pipeline gives the square root three more stages, which moves the tables, the lanes and the output
  // three stages later. The lane selects are read one stage before the macros and registered there.
  localparam int ROOT_STAGES = DEEP_PIPELINE ? 3 : 0;
  localparam int INDEX_STAGE = 10 + ROOT_STAGES;
  localparam int MACRO_STAGE = INDEX_STAGE + 2;
  localparam int SELECT_STAGE = DEEP_PIPELINE ? MACRO_STAGE - 1 : MACRO_STAGE;
  localparam int PRODUCT_STAGE = MACRO_STAGE + 4;
  localparam int BASIS_STAGE = 6 + ROOT_STAGES;

  logic                    rst;
  logic                    accept_r;
  logic                    valid0;
  logic                    sample0;
  logic                    header0;
  logic                    commit0;
  logic                    swap0;
  logic                    tag_r;
  logic                    armed_r;
  logic                    bypass_r;
  logic [SELECT_STAGE:0]   valid_r;
  logic [0:0]              config_r;
  logic [0:0]              frame_r;
  logic [PRODUCT_STAGE:1]  sample_r;
  logic [SELECT_STAGE:1]   header_r;
  logic [MACRO_STAGE:2]    slot_tag_r;
  logic [MACRO_STAGE:2]    slot_bypass_r;
  logic [15:0]             x_i_r [MACRO_STAGE + 2];
  logic [15:0]             x_q_r [MACRO_STAGE + 2];
  logic [6:0]              index10;
  logic [7:0]              frac10;
  logic [4:0][11:0]        term_i;
  logic [4:0][11:0]        term_q;
  logic                    wr_static;
  logic [NPAIRS-1:0]       wr_pair;
  logic                    wr_bank;
  logic [6:0]              wr_addr;
  logic [63:0]             wr_data;
  logic [63:0]             static_word;
  logic [NPAIRS-1:0][63:0] kernel_word;
  logic [LANES-1:0][2:0]   select;
  logic [LANES-1:0]        active16;
  logic [LANES-1:0]        gate_enable;
  logic signed [32:0]      gain_i;
  logic signed [32:0]      gain_q;
  logic signed [40:8]      slope_i;
  logic signed [40:8]      slope_q;
  logic [LANES-1:0][28:0]  product_i;
  logic [LANES-1:0][28:0]  product_q;

  // Synchronize the reset
  dpd_reset_sync u_reset_sync (
    .clk   (dpd_clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // Capture the port flags
  always_ff @(posedge dpd_clk) begin
    valid_r[0] <= in_valid;
    config_r[0] <= in_config;
    frame_r[0] <= in_frame;
  end

  // Qualify valid_r[0] with a delayed copy of the reset instead of resetting it, so that every
  // input port drives its flop directly. The edges seen at the ports are the same.
  always_ff @(posedge dpd_clk) begin
    accept_r <= !rst;
  end

  // Decode the stage-0 slot
  assign valid0 = valid_r[0] && accept_r;
  assign sample0 = valid0 && !config_r[0];
  assign header0 = valid0 && config_r[0] && frame_r[0];
  assign commit0 = header0 && x_i_r[0][15:12] == 4'd4;
  assign swap0 = sample0 && frame_r[0] && armed_r;

  // Update the bank state, which is also the stage-1 tag and bypass
  always_ff @(posedge dpd_clk) begin
    if (rst) begin
      tag_r <= 1'b0;
      armed_r <= 1'b0;
      bypass_r <= 1'b1;
    end else begin
      tag_r <= tag_r ^ swap0;
      armed_r <= (armed_r || commit0) && !swap0;
      bypass_r <= bypass_r && !swap0;
    end
  end

  // Advance the slot flags
  always_ff @(posedge dpd_clk) begin
    if (rst) begin
      valid_r[SELECT_STAGE:1] <= '0;
      sample_r <= '0;
      header_r <= '0;
      slot_tag_r <= '0;
      slot_bypass_r <= '0;
    end else begin
      valid_r[SELECT_STAGE:1] <= {valid_r[SELECT_STAGE-1:1], valid0};
      sample_r <= {sample_r[PRODUCT_STAGE-1:1], sample0};
      header_r <= {header_r[SELECT_STAGE-1:1], header0};
      slot_tag_r <= {slot_tag_r[MACRO_STAGE-1:2], tag_r};
      slot_bypass_r <= {slot_bypass_r[MACRO_STAGE-1:2], bypass_r};
    end
  end

  // Capture the word and carry it to the tables and the static path
  always_ff @(posedge dpd_clk) begin
    x_i_r[0] <= in_i;
    x_q_r[0] <= in_q;
    for (int k = 1; k < MACRO_STAGE + 2; k++) begin
      x_i_r[k] <= x_i_r[k - 1];
      x_q_r[k] <= x_q_r[k - 1];
    end
  end

  // Magnitude and basis
  dpd_magnitude u_magnitude (
    .clk   (dpd_clk),
    .x_i   (x_i_r[0]),
    .x_q   (x_q_r[0]),
    .index (index10),
    .frac  (frac10)
  );

  dpd_basis u_basis (
    .clk      (dpd_clk),
    .rst      (rst),
    .x6_i     (x_i_r[BASIS_STAGE]),
    .x6_q     (x_q_r[BASIS_STAGE]),
    .x7_i     (x_i_r[BASIS_STAGE+1]),
    .x7_q     (x_q_r[BASIS_STAGE+1]),
    .sample9  (sample_r[BASIS_STAGE+3]),
    .x9_i     (x_i_r[BASIS_STAGE+3]),
    .x9_q     (x_q_r[BASIS_STAGE+3]),
    .sample12 (sample_r[MACRO_STAGE]),
    .x12_i    (x_i_r[MACRO_STAGE][15:4]),
    .x12_q    (x_q_r[MACRO_STAGE][15:4]),
    .term_i   (term_i),
    .term_q   (term_q)
  );

  // Configuration and tables
  dpd_config #(
    .NPAIRS (NPAIRS)
  ) u_config (
    .clk           (dpd_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .valid         (valid_r[INDEX_STAGE]),
    .configuration (valid_r[INDEX_STAGE] && !sample_r[INDEX_STAGE]),
    .header        (header_r[INDEX_STAGE]),
    .word          ({x_i_r[INDEX_STAGE], x_q_r[INDEX_STAGE]}),
    .tag           (slot_tag_r[INDEX_STAGE]),
    .wr_static     (wr_static),
    .wr_pair       (wr_pair),
    .wr_bank       (wr_bank),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data)
  );

  dpd_tables #(
    .NPAIRS (NPAIRS)
  ) u_tables (
    .clk         (dpd_clk),
`ifdef DPD_REGFILE
    .scan_en     (scan_en),
`endif
    .rst         (rst),
    .index       (index10),
    .sample      (sample_r[INDEX_STAGE]),
    .tag         (slot_tag_r[INDEX_STAGE]),
    .wr_static   (wr_static),
    .wr_pair     (wr_pair),
    .wr_bank     (wr_bank),
    .wr_addr     (wr_addr),
    .wr_data     ({wr_data[63:32], x_i_r[INDEX_STAGE+1], x_q_r[INDEX_STAGE+1]}),
    .tag12       (slot_tag_r[MACRO_STAGE]),
    .bypass12    (slot_bypass_r[MACRO_STAGE]),
    .static_word (static_word),
    .kernel_word (kernel_word)
  );

  dpd_select #(
    .LANES (LANES)
  ) u_select (
    .clk         (dpd_clk),
    .rst         (rst),
    .valid       (valid_r[SELECT_STAGE]),
    .header      (header_r[SELECT_STAGE]),
    .word        ({x_i_r[SELECT_STAGE], x_q_r[SELECT_STAGE]}),
    .tag         (slot_tag_r[SELECT_STAGE]),
    .sample      (sample_r[SELECT_STAGE]),
    .select      (select),
    .active16    (active16),
    .gate_enable (gate_enable)
  );

  // Static term
  dpd_static u_static (
    .clk     (dpd_clk),
    .frac    (frac10),
    .x_i     (x_i_r[INDEX_STAGE]),
    .x_q     (x_q_r[INDEX_STAGE]),
    .x13_i   (x_i_r[MACRO_STAGE+1]),
    .x13_q   (x_q_r[MACRO_STAGE+1]),
    .word    (static_word),
    .gain_i  (gain_i),
    .gain_q  (gain_q),
    .slope_i (slope_i),
    .slope_q (slope_q)
  );

  // Kernel lanes, two to a table word
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    localparam int OFFSET = l % 2 == 0 ? 32 : 0;

    dpd_lane u_lane (
      .clk         (dpd_clk),
      .scan_en     (scan_en),
      .gate_enable (gate_enable[l]),
      .select      (select[l]),
      .term_i      (term_i),
      .term_q      (term_q),
      .gain_i      (kernel_word[l / 2][OFFSET + 16 +: 16]),
      .gain_q      (kernel_word[l / 2][OFFSET +: 16]),
      .product_i   (product_i[l]),
      .product_q   (product_q[l])
    );
  end

  // Sum, round and saturate
  dpd_output #(
    .LANES (LANES)
  ) u_output (
    .clk       (dpd_clk),
    .rst       (rst),
    .sample    (sample_r[PRODUCT_STAGE]),
    .gain_i    (gain_i),
    .gain_q    (gain_q),
    .slope_i   (slope_i),
    .slope_q   (slope_q),
    .product_i (product_i),
    .product_q (product_q),
    .active    (active16),
    .out_valid (out_valid),
    .out_i     (out_i),
    .out_q     (out_q)
  );

  // Leave the scan chains to the layout
  assign scan_out = '0;

endmodule
