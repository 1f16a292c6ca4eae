// Lane selects

module dpd_select #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  valid,
  input  logic                  header,
  input  logic [31:0]           word,
  input  logic                  tag,
  input  logic                  sample,
  output logic [LANES-1:0][2:0] select,
  output logic [LANES-1:0]      active16,
  output logic [LANES-1:0]      gate_enable
);

  import dpd_arith_pkg::DEEP_PIPELINE;

  logic             select_write;
  logic             new_bank;
  logic [LANES-1:0] on12;
  logic [LANES-1:0][2:0] select_slot;
  logic [LANES-1:0] on_lane;
  logic [LANES-1:0][2:0] select_r;
  logic [LANES-1:0] on_r;
  logic [2:0]       bank_r [2][LANES];
  logic             last_tag_r;
  logic [LANES-1:0] active13_r;
  logic [LANES-1:0] active14_r;
  logic [LANES-1:0] active15_r;
  logic [LANES-1:0] active16_r;

  // Decode the slot
  assign select_write = header && word[31:28] == 4'd3;
  assign new_bank = valid && tag != last_tag_r;

  // Read the slot's own bank
  for (genvar l = 0; l < LANES; l++) begin : gen_lane_select
    assign select_slot[l] = bank_r[tag][l];
    assign on12[l] = sample && bank_r[tag][l] >= 3'd1 && bank_r[tag][l] <= 3'd5;
  end

  // Register the selects in the deep pipeline
  // The slot is read a stage before its lanes load their terms, so that the registers beside the lanes drive the
  // select multiplexers and the clock gates.
  if (DEEP_PIPELINE) begin : gen_select_register
    always_ff @(posedge clk) begin
      select_r <= select_slot;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        on_r <= '0;
      end else begin
        on_r <= on12;
      end
    end

    assign select = select_r;
    assign on_lane = on_r;
  end else begin : gen_select_slot
    assign select = select_slot;
    assign on_lane = on12;
  end

  // Copy the selects on a swap, or write the shadow bank
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int l = 0; l < LANES; l++) begin
        bank_r[0][l] <= 3'd0;
        bank_r[1][l] <= 3'd0;
      end
      last_tag_r <= 1'b0;
    end else begin
      if (new_bank) begin
        bank_r[!tag] <= bank_r[tag];
      end else if (select_write) begin
        for (int l = 0; l < LANES; l++) begin
          bank_r[!tag][l] <= word[3 * l +: 3];
        end
      end
      if (valid) begin
        last_tag_r <= tag;
      end
    end
  end

  // Carry the lane-active bits to the adder tree
  always_ff @(posedge clk) begin
    if (rst) begin
      active13_r <= '0;
      active14_r <= '0;
      active15_r <= '0;
      active16_r <= '0;
    end else begin
      active13_r <= on_lane;
      active14_r <= active13_r;
      active15_r <= active14_r;
      active16_r <= active15_r;
    end
  end

  // Open a lane's gate for every slot that the next edge loads
  assign gate_enable = on_lane | active13_r | active14_r | active15_r;
  assign active16 = active16_r;

endmodule
