// Clock models for the proofs

// Toggle the clock on every solver step
module formal_clock (
  output reg clk
);

  (* gclk *) wire global_clock;

  initial clk = 1'b0;

  always @(posedge global_clock) begin
    clk <= !clk;
  end

endmodule

// Model the kit's clock gate, which latches the enable while the clock is low
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @* begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
