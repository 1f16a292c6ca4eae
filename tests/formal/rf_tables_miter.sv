// Register-file table mutant miter

module rf_tables_miter #(
  parameter int  LANES = 6,
  localparam int NPAIRS = (LANES + 1) / 2
) (
  input logic              rst_in,
  input logic [6:0]        index_in,
  input logic              sample_in,
  input logic              tag_in,
  input logic              wr_static_in,
  input logic [NPAIRS-1:0] wr_pair_in,
  input logic              wr_bank_in,
  input logic [6:0]        wr_addr_in,
  input logic [63:0]       wr_data_in,
  input logic              sample12_in,
  input logic              tag12_in,
  input logic              bypass12_in
);

  localparam int MACROS = NPAIRS + 1;

  logic                    clk;
  logic                    started_r = 1'b0;
  logic [1:0]              age_r = 2'd0;
  logic                    diverged_r = 1'b0;
  logic                    rst;
  logic [6:0]              index;
  logic                    sample;
  logic                    tag;
  logic                    wr_static;
  logic [NPAIRS-1:0]       wr_pair;
  logic                    wr_bank;
  logic [6:0]              wr_addr;
  logic [63:0]             wr_data;
  logic                    sample12;
  logic                    tag12;
  logic                    bypass12;
  logic                    sample_r;
  logic                    sample_rr;
  logic                    tag_r;
  logic                    tag_rr;
  logic                    rst_r;
  logic                    rst_rr;
  logic                    consume_r;
  logic [63:0]             original_static;
  logic [NPAIRS-1:0][63:0] original_kernel;
  logic [63:0]             mutant_static;
  logic [NPAIRS-1:0][63:0] mutant_kernel;

  // Pins of each macro, static table first, as the next rising edge takes them
  logic [MACROS-1:0]       original_read [2];
  logic [MACROS-1:0]       mutant_read [2];
  logic [MACROS-1:0]       original_write [2];
  logic [MACROS-1:0]       mutant_write [2];
  logic [6:0]              original_addr [MACROS][2];
  logic [6:0]              mutant_addr [MACROS][2];
  logic [63:0]             original_wdata [MACROS][2];
  logic [63:0]             mutant_wdata [MACROS][2];
  logic [MACROS-1:0]       same_read_r [2];

  formal_clock u_clock (
    .clk (clk)
  );

  // Register the inputs, which come from registers of the top
  // The clock gates latch their enables while the clock is low, so no input may change between edges.
  always_ff @(posedge clk) begin
    rst <= rst_in;
    index <= index_in;
    sample <= sample_in;
    tag <= tag_in;
    wr_static <= wr_static_in;
    wr_pair <= wr_pair_in;
    wr_bank <= wr_bank_in;
    wr_addr <= wr_addr_in;
    wr_data <= wr_data_in;
    sample12 <= sample12_in;
    tag12 <= tag12_in;
    bypass12 <= bypass12_in;
  end

  dpd_tables #(
    .NPAIRS (NPAIRS)
  ) u_original (
    .clk         (clk),
    .scan_en     (1'b0),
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
    .scan_en     (1'b0),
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
    age_r <= age_r == 2'd3 ? age_r : age_r + 2'd1;
    sample_r <= sample;
    sample_rr <= sample_r;
    tag_r <= tag;
    tag_rr <= tag_r;
    rst_r <= rst;
    rst_rr <= rst_r;
    consume_r <= sample12;
  end

  // Gather the pins of the static macros
  // A port acts at a rising edge when its gate holds the enable latched and the port's own enable is high.
`define RF_PORTS(COPY, NAME, M, B, PATH) \
  assign NAME``_read[B][M] = COPY.PATH.u_read_gate.enable && COPY.PATH.read; \
  assign NAME``_write[B][M] = COPY.PATH.u_write_gate.enable && COPY.PATH.we; \
  assign NAME``_addr[M][B] = COPY.PATH.addr; \
  assign NAME``_wdata[M][B] = COPY.PATH.wdata;

  `RF_PORTS(u_original, original, 0, 0, u_static_bank0)
  `RF_PORTS(u_original, original, 0, 1, u_static_bank1)
  `RF_PORTS(u_mutant, mutant, 0, 0, u_static_bank0)
  `RF_PORTS(u_mutant, mutant, 0, 1, u_static_bank1)

  // Gather the pins of the kernel macros
  for (genvar p = 0; p < NPAIRS; p++) begin : gen_pair_ports
    `RF_PORTS(u_original, original, p + 1, 0, gen_pair[p].u_kernel_bank0)
    `RF_PORTS(u_original, original, p + 1, 1, gen_pair[p].u_kernel_bank1)
    `RF_PORTS(u_mutant, mutant, p + 1, 0, gen_pair[p].u_kernel_bank0)
    `RF_PORTS(u_mutant, mutant, p + 1, 1, gen_pair[p].u_kernel_bank1)
  end

`undef RF_PORTS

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
  always_comb begin
    if (sample12) begin
      assume (sample_rr && tag_rr == tag12 && !rst_rr && !rst_r);
    end
    if (sample) begin
      assume (!wr_static && wr_pair == '0);
    end
  end

  // Note the edges at which both copies read one address of a macro
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int m = 0; m < MACROS; m++) begin
        same_read_r[b][m] <= original_read[b][m] && mutant_read[b][m] && original_addr[m][b] == mutant_addr[m][b];
      end
    end
  end

  // Model the macros' contents
  // Both copies read the same word when they read one address at one edge, because their writes are proved
  // equal below and they start with the same contents.
  always_comb begin
    if (started_r && clk) begin
      for (int m = 0; m < MACROS; m++) begin
        for (int b = 0; b < 2; b++) begin
          if (same_read_r[b][m]) begin
            assume (u_mutant.rdata[m][b] == u_original.rdata[m][b]);
          end
        end
      end
    end
  end

  // Compare every write
  always_comb begin
    if (!clk) begin
      for (int b = 0; b < 2; b++) begin
        assert (mutant_write[b] == original_write[b]);
        for (int m = 0; m < MACROS; m++) begin
          if (original_write[b][m]) begin
            assert (mutant_addr[m][b] == original_addr[m][b]);
            assert (mutant_wdata[m][b] == original_wdata[m][b]);
          end
        end
      end
    end
  end

  // Check that the mutant makes every read of the original
  always_comb begin
    if (!clk) begin
      for (int b = 0; b < 2; b++) begin
        for (int m = 0; m < MACROS; m++) begin
          if (original_read[b][m]) begin
            assert (mutant_read[b][m]);
            assert (mutant_addr[m][b] == original_addr[m][b]);
          end
        end
      end
    end
  end

  // Compare the words that a sample takes at stage 13
  // The sample was at stage 10 three cycles before, so the check waits until the copies have run that long.
  always_comb begin
    if (age_r == 2'd3 && consume_r) begin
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

  // Reach a read that only the mutant makes, a sample's words after the read data differed, and writes
  always_comb begin
    if (started_r && !clk) begin
      cover (mutant_read[0] != original_read[0] || mutant_read[1] != original_read[1]);
      cover (original_write[0][0]);
      cover (original_write[1][NPAIRS]);
    end
    if (age_r == 2'd3) begin
      cover (diverged_r && consume_r);
    end
  end

endmodule
