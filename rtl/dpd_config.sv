// Configuration packet decoder

module dpd_config #(
  parameter int NPAIRS = 2
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              valid,
  input  logic              configuration,
  input  logic              header,
  input  logic [31:0]       word,
  input  logic              tag,
  output logic              wr_static,
  output logic [NPAIRS-1:0] wr_pair,
  output logic              wr_bank,
  output logic [6:0]        wr_addr,
  output logic [63:0]       wr_data
);

  logic [3:0]      opcode;
  logic [2:0]      pair;
  logic [NPAIRS:0] target;
  logic            data_word;
  logic            first_word;
  logic            write;
  logic            gated_clk;
  logic            open_r;
  logic            have_first_r;
  logic [NPAIRS:0] target_r;
  logic [6:0]      addr_r;
  logic [31:0]     first_word_r;

  // Decode the header
  assign opcode = word[31:28];
  assign pair = word[10:8];

  // Pick the table of a header, static first
  always_comb begin
    target = '0;
    target[0] = opcode == 4'd1;
    for (int p = 0; p < NPAIRS; p++) begin
      target[p + 1] = opcode == 4'd2 && pair == 3'(p);
    end
  end

  // Classify data words
  assign data_word = valid && configuration && !header;
  assign first_word = data_word && open_r && !have_first_r;
  assign write = data_word && open_r && have_first_r;

  // Track the open packet
  always_ff @(posedge clk) begin
    if (rst) begin
      open_r <= 1'b0;
      have_first_r <= 1'b0;
    end else if (header) begin
      open_r <= |target;
      have_first_r <= 1'b0;
    end else if (first_word) begin
      have_first_r <= 1'b1;
    end else if (write) begin
      open_r <= 1'b0;
    end
  end

  // Clock the hold registers only for configuration words
  dpd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (valid && configuration),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Hold the header and the first data word
  always_ff @(posedge gated_clk) begin
    if (header) begin
      target_r <= target;
      addr_r <= word[6:0];
    end
    if (first_word) begin
      first_word_r <= word;
    end
  end

  // Write on the second data word
  assign wr_static = write && target_r[0];
  assign wr_pair = write ? target_r[NPAIRS:1] : '0;
  assign wr_bank = !tag;
  assign wr_addr = addr_r;
  assign wr_data = {first_word_r, word};

endmodule
