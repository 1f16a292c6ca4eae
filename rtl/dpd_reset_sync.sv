// Reset synchronizer

module dpd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic meta_r;
  logic sync_r;

  // Resynchronize the release
  always_ff @(posedge clk) begin
    meta_r <= rst_n;
    sync_r <= meta_r;
  end

  assign rst = !sync_r;

endmodule
