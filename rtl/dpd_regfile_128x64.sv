// Table register file, 128 x 64, two ports

module dpd_regfile_128x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic read;
  logic read_clk;
  logic write_clk;

  // Read on an enable without a write
  // The table unit raises the enable for a write as well.
  assign read = ce && !we;

  // Clock each port only for the edge that uses it
  // Both enables come from registers, so each gate passes exactly the edge that reads or writes the macro. A
  // clock pin costs its energy on every edge, used or not.
  dpd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  dpd_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (we),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read),
    .raddr_in  (addr),
    .rdata_out (rdata),
    .wclk      (write_clk),
    .wen_in    (we),
    .waddr_in  (addr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
