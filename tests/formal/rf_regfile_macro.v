// Register file with a free read word

// Load a free word on each read edge and hold it
// The miter ties the words of the two copies when both read one address at one edge.
module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  wire [63:0] word = $anyseq;

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= word;
    end
  end

endmodule
