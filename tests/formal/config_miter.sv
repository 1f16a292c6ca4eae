// Configuration decoder mutant miter

module config_miter #(
  parameter int LANES = 6
) (
  input logic        rst,
  input logic        scan_en,
  input logic        valid,
  input logic        configuration,
  input logic        header,
  input logic [31:0] word,
  input logic        tag
);

  localparam int NPAIRS = (LANES + 1) / 2;

  logic              clk;
  logic              started_r = 1'b0;
  logic              rst_r;
  logic              scan_en_r;
  logic              valid_r;
  logic              configuration_r;
  logic              header_r;
  logic [31:0]       word_r;
  logic              tag_r;
  logic              original_static;
  logic [NPAIRS-1:0] original_pair;
  logic              original_bank;
  logic [6:0]        original_addr;
  logic [63:0]       original_data;
  logic              mutant_static;
  logic [NPAIRS-1:0] mutant_pair;
  logic              mutant_bank;
  logic [6:0]        mutant_addr;
  logic [63:0]       mutant_data;

  formal_clock u_clock (
    .clk (clk)
  );

  // Hold the inputs for a whole cycle, as the pipeline registers of the top do
  always_ff @(posedge clk) begin
    started_r <= 1'b1;
    rst_r <= rst;
    scan_en_r <= scan_en;
    valid_r <= valid;
    configuration_r <= configuration;
    header_r <= header;
    word_r <= word;
    tag_r <= tag;
  end

  // Start from reset
  always_comb begin
    if (!started_r) begin
      assume (rst_r);
    end
  end

  // Mark headers only on configuration words
  // The top derives all three flags from one slot, so a header is always a valid configuration word. Without
  // this, a header on an idle slot opens a packet in the mutant but leaves target_r as it was.
`ifndef FREE_HEADER
  always_comb begin
    if (header_r) begin
      assume (valid_r && configuration_r);
    end
  end
`endif

  dpd_config #(
    .NPAIRS (NPAIRS)
  ) u_original (
    .clk           (clk),
    .rst           (rst_r),
    .scan_en       (scan_en_r),
    .valid         (valid_r),
    .configuration (configuration_r),
    .header        (header_r),
    .word          (word_r),
    .tag           (tag_r),
    .wr_static     (original_static),
    .wr_pair       (original_pair),
    .wr_bank       (original_bank),
    .wr_addr       (original_addr),
    .wr_data       (original_data)
  );

  dpd_config_mutant #(
    .NPAIRS (NPAIRS)
  ) u_mutant (
    .clk           (clk),
    .rst           (rst_r),
    .scan_en       (scan_en_r),
    .valid         (valid_r),
    .configuration (configuration_r),
    .header        (header_r),
    .word          (word_r),
    .tag           (tag_r),
    .wr_static     (mutant_static),
    .wr_pair       (mutant_pair),
    .wr_bank       (mutant_bank),
    .wr_addr       (mutant_addr),
    .wr_data       (mutant_data)
  );

  // Compare the write ports
  always_comb begin
    if (started_r) begin
      assert (mutant_static == original_static);
      assert (mutant_pair == original_pair);
      if (original_static || original_pair != '0) begin
        assert (mutant_bank == original_bank);
        assert (mutant_addr == original_addr);
        assert (mutant_data == original_data);
      end
    end
  end

  // Reach a write of each kind and what the mutant does more
  // The mutant of line 58 writes an extra, empty packet, and the mutant of line 70 (GATE_ENABLE) clocks its hold
  // registers where the original does not.
  always_comb begin
    if (started_r) begin
      cover (original_static);
      cover (original_pair[NPAIRS-1]);
`ifdef GATE_ENABLE
      cover (u_mutant.gated_clk && !u_original.gated_clk);
`else
      cover (u_mutant.write && !u_original.write);
`endif
    end
  end

  // Relate the two packet states for the induction
  // A packet that only the mutant holds open has no target, and one that both hold open is in the same state.
  // Runs that look for a counterexample leave these out, so that any failure they report is at the write ports.
`ifndef PORTS_ONLY
  always_comb begin
    if (started_r) begin
      if (u_original.open_r) begin
        assert (u_mutant.open_r);
        assert (u_mutant.have_first_r == u_original.have_first_r);
        assert (u_mutant.target_r == u_original.target_r);
        assert (u_mutant.addr_r == u_original.addr_r);
        if (u_original.have_first_r) begin
          assert (u_mutant.first_word_r == u_original.first_word_r);
        end
      end else if (u_mutant.open_r) begin
        assert (u_mutant.target_r == '0);
      end
    end
  end
`endif

endmodule
