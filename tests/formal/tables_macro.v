// Table macro with a free read port

// Drive the read data freely on every step
// The table proof states by assumption when the data may change and when the two copies agree.
module fakeram7_128x64 (
  output [63:0] rd_out,
  input  [6:0]  addr_in,
  input         we_in,
  input  [63:0] wd_in,
  input         clk,
  input         ce_in
);

  assign rd_out = $anyseq;

endmodule
