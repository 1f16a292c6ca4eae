// Table mutant miter
// The stages are counted as in the 1228.8 MHz grade, after which the ports of dpd_tables are named. The tables
// read no grade, and the 1474.56 MHz grade feeds them the same slots three stages later.

module tables_miter #(
  parameter int  LANES = 6,
  localparam int NPAIRS = (LANES + 1) / 2
) (
  input logic              clk,
  input logic              rst,
  input logic [6:0]        index,
  input logic              sample,
  input logic              tag,
  input logic              wr_static,
  input logic [NPAIRS-1:0] wr_pair,
  input logic              wr_bank,
  input logic [6:0]        wr_addr,
  input logic [63:0]       wr_data,
  input logic              sample12,
  input logic              tag12,
  input logic              bypass12
);

  localparam int MACROS = NPAIRS + 1;

  logic                    started_r = 1'b0;
  logic                    sample_r;
  logic                    sample_rr;
  logic                    tag_r;
  logic                    tag_rr;
  logic                    rst_r;
  logic                    rst_rr;
  logic                    consume_r;
  logic                    tag13_r;
  logic                    bypass13_r;
  logic                    diverged_r = 1'b0;
  logic [63:0]             original_static;
  logic [NPAIRS-1:0][63:0] original_kernel;
  logic [63:0]             mutant_static;
  logic [NPAIRS-1:0][63:0] mutant_kernel;
  logic [MACROS-1:0]       original_read [2];
  logic [MACROS-1:0]       mutant_read [2];
  logic [MACROS-1:0]       original_read_r [2];
  logic [MACROS-1:0]       mutant_read_r [2];
  logic [6:0]              original_addr_r;
  logic [6:0]              mutant_addr_r;
  logic [63:0]             original_rdata_r [MACROS][2];
  logic [63:0]             mutant_rdata_r [MACROS][2];

  dpd_tables #(
    .NPAIRS (NPAIRS)
  ) u_original (
    .clk         (clk),
    .rst         (rst),
    .index       (index),
    .sample      (sample),
    .tag         (tag),
    .wr_static   (wr_static),
    .wr_pair     (wr_pair),
    .wr_bank     (wr_bank),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .tag12       (tag12),
    .bypass12    (bypass12),
    .static_word (original_static),
    .kernel_word (original_kernel)
  );

  dpd_tables_mutant #(
    .NPAIRS (NPAIRS)
  ) u_mutant (
    .clk         (clk),
    .rst         (rst),
    .index       (index),
    .sample      (sample),
    .tag         (tag),
    .wr_static   (wr_static),
    .wr_pair     (wr_pair),
    .wr_bank     (wr_bank),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .tag12       (tag12),
    .bypass12    (bypass12),
    .static_word (mutant_static),
    .kernel_word (mutant_kernel)
  );

  // Keep the last two cycles of the stage-10 slot and the reset
  always_ff @(posedge clk) begin
    started_r <= 1'b1;
    sample_r <= sample;
    sample_rr <= sample_r;
    tag_r <= tag;
    tag_rr <= tag_r;
    rst_r <= rst;
    rst_rr <= rst_r;
    consume_r <= sample12;
    tag13_r <= tag12;
    bypass13_r <= bypass12;
  end

  // Start both copies in one arbitrary state
  always_comb begin
    if (!started_r) begin
      assume (u_mutant.ce_r[0] == u_original.ce_r[0]);
      assume (u_mutant.ce_r[1] == u_original.ce_r[1]);
      assume (u_mutant.we_r[0] == u_original.we_r[0]);
      assume (u_mutant.we_r[1] == u_original.we_r[1]);
      assume (u_mutant.addr_r == u_original.addr_r);
      assume (u_mutant.wdata_r == u_original.wdata_r);
      assume (u_mutant.static_word_r == u_original.static_word_r);
      assume (u_mutant.kernel_word_r == u_original.kernel_word_r);
      for (int m = 0; m < MACROS; m++) begin
        for (int b = 0; b < 2; b++) begin
          assume (u_mutant.rdata[m][b] == u_original.rdata[m][b]);
        end
      end
    end
  end

  // Hold the top's premise
  // A sample at stage 12 was a sample at stage 10 two cycles before, with the same tag and no reset since,
  // and a table write never shares a slot with a sample.
`ifndef FREE_PREMISE
  always_comb begin
    if (sample12) begin
      assume (sample_rr && tag_rr == tag12 && !rst_rr && !rst_r);
    end
    if (sample) begin
      assume (!wr_static && wr_pair == '0);
    end
  end
`endif

  // Find the reads of each macro
  for (genvar b = 0; b < 2; b++) begin : gen_bank
    assign original_read[b] = u_original.ce_r[b] & ~u_original.we_r[b];
    assign mutant_read[b] = u_mutant.ce_r[b] & ~u_mutant.we_r[b];
  end

  always_ff @(posedge clk) begin
    original_read_r <= original_read;
    mutant_read_r <= mutant_read;
    original_addr_r <= u_original.addr_r;
    mutant_addr_r <= u_mutant.addr_r;
    for (int m = 0; m < MACROS; m++) begin
      for (int b = 0; b < 2; b++) begin
        original_rdata_r[m][b] <= u_original.rdata[m][b];
        mutant_rdata_r[m][b] <= u_mutant.rdata[m][b];
      end
    end
  end

  // Model the macros' read ports
  // A macro's output changes only on a read. Both copies read the same word when they read one address at
  // one edge, because their writes are proved equal below and they start with the same contents.
  always_comb begin
    if (started_r) begin
      for (int m = 0; m < MACROS; m++) begin
        for (int b = 0; b < 2; b++) begin
          if (!original_read_r[b][m]) begin
            assume (u_original.rdata[m][b] == original_rdata_r[m][b]);
          end
          if (!mutant_read_r[b][m]) begin
            assume (u_mutant.rdata[m][b] == mutant_rdata_r[m][b]);
          end
          if (original_read_r[b][m] && mutant_read_r[b][m] && original_addr_r == mutant_addr_r) begin
            assume (u_mutant.rdata[m][b] == u_original.rdata[m][b]);
          end
        end
      end
    end
  end

  // Compare every write
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      assert (u_mutant.we_r[b] == u_original.we_r[b]);
      for (int m = 0; m < MACROS; m++) begin
        if (u_original.we_r[b][m]) begin
          assert (u_mutant.ce_r[b][m] == u_original.ce_r[b][m]);
          assert (u_mutant.addr_r == u_original.addr_r);
          assert (u_mutant.wdata_r == u_original.wdata_r);
        end
      end
    end
  end

  // Check that the mutant makes every read of the original
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int m = 0; m < MACROS; m++) begin
        if (original_read[b][m]) begin
          assert (mutant_read[b][m]);
          assert (u_mutant.addr_r == u_original.addr_r);
        end
      end
    end
  end

  // Compare the words that a sample takes at stage 13
  always_comb begin
    if (started_r && consume_r) begin
      assert (mutant_static == original_static);
      assert (mutant_kernel == original_kernel);
    end
  end

  // Note when the copies' read data first differ
  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      for (int b = 0; b < 2; b++) begin
        if (u_mutant.rdata[m][b] != u_original.rdata[m][b]) begin
          diverged_r <= 1'b1;
        end
      end
    end
  end

  // Reach a read that only the mutant makes, a sample that reads bank 0 after the data differed, and writes
  always_comb begin
    if (started_r) begin
      cover (mutant_read[0] != original_read[0]);
      cover (diverged_r && consume_r && !tag13_r && !bypass13_r);
      cover (u_original.we_r[0][0]);
      cover (u_original.we_r[1][NPAIRS]);
    end
  end

endmodule
