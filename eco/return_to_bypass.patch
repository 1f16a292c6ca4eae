Return to bypass, opcode 5 (release 2.1, made in metal on the released layouts of both grades)

Opcode 5, a header alone, arms a return to bypass. The first sample with in_frame
high that enters after it, and every later word, has bypass on: the static term is
x(n) and every lane is off, whatever the selects of the active bank hold. No swap
takes place, and the active bank, the tables, both banks of selects and the delay
line stay as they are. The return is then disarmed. A commit header and a return
header each disarm the other, so the later of the two in stream order stands. A
reset disarms it. A later commit and its frame-marked sample swap the banks and
turn bypass off again, as the first swap after reset does.

Reason: the adaptation firmware of the transmit chain must be able to fall back to
bypass at a frame boundary without a reset, which in release 2.0 drops every word
in flight. The base layers of both grades of release 2.0 are committed, so the
change is made in metal on the spare cells, and rtl/ stays the RTL of release 2.0.

What changes in the RTL: rtl/dpd.sv decodes opcode 5 at stage 0 beside the commit,
adds the state bit return_armed_r beside armed_r (ungated clock, synchronous
reset) and gives armed_r and bypass_r their new next states; rtl/dpd_select.sv
gates each lane's on bit at the select stage with the slot's bypass bit
(slot_bypass_r, stage 12 at 1228.8 MHz and 14 at 1474.56 MHz), before it feeds
both the first active-flag register and the lane's clock-gate enable. Every other
register keeps its name and its next state.

Apply it to a copy of the RTL from the repository root with patch -p1. The
matching bench cases come from the reference model with --return-to-bypass.

--- a/rtl/dpd.sv
+++ b/rtl/dpd.sv
@@ -38,9 +38,12 @@
   logic                    sample0;
   logic                    header0;
   logic                    commit0;
+  logic                    return0;
+  logic                    back0;
   logic                    swap0;
   logic                    tag_r;
   logic                    armed_r;
+  logic                    return_armed_r;
   logic                    bypass_r;
   logic [SELECT_STAGE:0]   valid_r;
   logic [0:0]              config_r;
@@ -97,18 +100,24 @@
   assign sample0 = valid0 && !config_r[0];
   assign header0 = valid0 && config_r[0] && frame_r[0];
   assign commit0 = header0 && x_i_r[0][15:12] == 4'd4;
+  assign return0 = header0 && x_i_r[0][15:12] == 4'd5;
   assign swap0 = sample0 && frame_r[0] && armed_r;
+  assign back0 = sample0 && frame_r[0] && return_armed_r;
 
   // Update the bank state, which is also the stage-1 tag and bypass
+  // A commit and a return each disarm the other, so the later header in stream order stands, and a frame-marked
+  // sample takes at most one of them.
   always_ff @(posedge dpd_clk) begin
     if (rst) begin
       tag_r <= 1'b0;
       armed_r <= 1'b0;
+      return_armed_r <= 1'b0;
       bypass_r <= 1'b1;
     end else begin
       tag_r <= tag_r ^ swap0;
-      armed_r <= (armed_r || commit0) && !swap0;
-      bypass_r <= bypass_r && !swap0;
+      armed_r <= (armed_r || commit0) && !swap0 && !return0;
+      return_armed_r <= (return_armed_r || return0) && !back0 && !commit0;
+      bypass_r <= (bypass_r && !swap0) || back0;
     end
   end
 
@@ -212,6 +221,7 @@
     .header      (header_r[SELECT_STAGE]),
     .word        ({x_i_r[SELECT_STAGE], x_q_r[SELECT_STAGE]}),
     .tag         (slot_tag_r[SELECT_STAGE]),
+    .bypass      (slot_bypass_r[SELECT_STAGE]),
     .sample      (sample_r[SELECT_STAGE]),
     .select      (select),
     .active16    (active16),
--- a/rtl/dpd_select.sv
+++ b/rtl/dpd_select.sv
@@ -9,6 +9,7 @@
   input  logic                  header,
   input  logic [31:0]           word,
   input  logic                  tag,
+  input  logic                  bypass,
   input  logic                  sample,
   output logic [LANES-1:0][2:0] select,
   output logic [LANES-1:0]      active16,
@@ -36,9 +37,11 @@
   assign new_bank = valid && tag != last_tag_r;
 
   // Read the slot's own bank
+  // A slot in bypass has every lane off, whatever its selects hold: the on bit is gated before it feeds both the
+  // first active-flag register and the lane's clock-gate enable.
   for (genvar l = 0; l < LANES; l++) begin : gen_lane_select
     assign select_slot[l] = bank_r[tag][l];
-    assign on12[l] = sample && bank_r[tag][l] >= 3'd1 && bank_r[tag][l] <= 3'd5;
+    assign on12[l] = sample && !bypass && bank_r[tag][l] >= 3'd1 && bank_r[tag][l] <= 3'd5;
   end
 
   // Register the selects in the deep pipeline
