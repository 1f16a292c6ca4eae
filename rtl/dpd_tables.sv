// Static and kernel tables

module dpd_tables #(
  parameter int NPAIRS = 2
) (
  input  logic                    clk,
`ifdef DPD_REGFILE
  input  logic                    scan_en,
`endif
  input  logic                    rst,
  input  logic [6:0]              index,
  input  logic                    sample,
  input  logic                    tag,
  input  logic                    wr_static,
  input  logic [NPAIRS-1:0]       wr_pair,
  input  logic                    wr_bank,
  input  logic [6:0]              wr_addr,
  input  logic [63:0]             wr_data,
  input  logic                    tag12,
  input  logic                    bypass12,
  output logic [63:0]             static_word,
  output logic [NPAIRS-1:0][63:0] kernel_word
);

// Choose the table macro
// The register-file derivative gates each port's clock, so its wrapper takes the test enable as well.
`ifdef DPD_REGFILE
  `define DPD_TABLE_MACRO dpd_regfile_128x64
  `define DPD_TABLE_TEST .test_enable (scan_en),
`else
  `define DPD_TABLE_MACRO dpd_sram_128x64
  `define DPD_TABLE_TEST
`endif

  localparam logic [63:0] UNITY_WORD = {16'h4000, 48'h0};

  logic [NPAIRS:0]         write;
  logic [NPAIRS:0]         we_next [2];
  logic [NPAIRS:0]         ce_next [2];
  logic [6:0]              addr_r;
  logic [63:0]             wdata_r;
  logic [NPAIRS:0]         ce_r [2];
  logic [NPAIRS:0]         we_r [2];
  logic [63:0]             rdata [NPAIRS + 1][2];
  logic [63:0]             static_word_r;
  logic [NPAIRS-1:0][63:0] kernel_word_r;

  // Enable the macros, static table first
  assign write = {wr_pair, wr_static};
  for (genvar b = 0; b < 2; b++) begin : gen_bank_enable
    assign we_next[b] = wr_bank == 1'(b) ? write : '0;
    assign ce_next[b] = we_next[b] | {(NPAIRS + 1){sample && tag == 1'(b)}};
  end

  // Register the macro pins
  always_ff @(posedge clk) begin
    if (rst) begin
      ce_r[0] <= '0;
      ce_r[1] <= '0;
      we_r[0] <= '0;
      we_r[1] <= '0;
    end else begin
      ce_r[0] <= ce_next[0];
      ce_r[1] <= ce_next[1];
      we_r[0] <= we_next[0];
      we_r[1] <= we_next[1];
    end
  end

  // Share one address and one write word
  // The low data word comes already registered, from the sample register of stage 11.
  always_ff @(posedge clk) begin
    addr_r <= sample ? index : wr_addr;
    wdata_r[63:32] <= wr_data[63:32];
  end

  assign wdata_r[31:0] = wr_data[31:0];

  // Static table banks
  `DPD_TABLE_MACRO u_static_bank0 (
    .clk   (clk),
    `DPD_TABLE_TEST
    .ce    (ce_r[0][0]),
    .we    (we_r[0][0]),
    .addr  (addr_r),
    .wdata (wdata_r),
    .rdata (rdata[0][0])
  );

  `DPD_TABLE_MACRO u_static_bank1 (
    .clk   (clk),
    `DPD_TABLE_TEST
    .ce    (ce_r[1][0]),
    .we    (we_r[1][0]),
    .addr  (addr_r),
    .wdata (wdata_r),
    .rdata (rdata[0][1])
  );

  // Kernel table banks
  for (genvar p = 0; p < NPAIRS; p++) begin : gen_pair
    `DPD_TABLE_MACRO u_kernel_bank0 (
      .clk   (clk),
      `DPD_TABLE_TEST
      .ce    (ce_r[0][p + 1]),
      .we    (we_r[0][p + 1]),
      .addr  (addr_r),
      .wdata (wdata_r),
      .rdata (rdata[p + 1][0])
    );

    `DPD_TABLE_MACRO u_kernel_bank1 (
      .clk   (clk),
      `DPD_TABLE_TEST
      .ce    (ce_r[1][p + 1]),
      .we    (we_r[1][p + 1]),
      .addr  (addr_r),
      .wdata (wdata_r),
      .rdata (rdata[p + 1][1])
    );
  end

  // Select the slot's bank and apply bypass
  always_ff @(posedge clk) begin
    if (bypass12) begin
      static_word_r <= UNITY_WORD;
    end else begin
      static_word_r <= rdata[0][tag12];
    end
    for (int p = 0; p < NPAIRS; p++) begin
      kernel_word_r[p] <= rdata[p + 1][tag12];
    end
  end

  assign static_word = static_word_r;
  assign kernel_word = kernel_word_r;

`undef DPD_TABLE_MACRO
`undef DPD_TABLE_TEST

endmodule
