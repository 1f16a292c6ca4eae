Symmetric output saturation (ECO rehearsal, not released)

Each output (out_i, out_q) clips to -32767 .. +32767 instead of the
specification's -32768 .. +32767. A result of -32768 (0x8000) becomes -32767
(0x8001), whether it comes from saturation or from a sum that rounds to exactly
-32768. Latency, out_valid, the zero output while out_valid is low and the
configuration are unchanged.

The change answers a late request for symmetric clipping, so that the negative
full scale of the output matches the positive one. It rehearses a metal-only
ECO on the layout of release 1.1 and is not part of any release. Only the function
saturate in rtl/dpd_output.sv changes. Every register keeps its name, and the
only next-state functions that change are those of out_i_r[0] and out_q_r[0].

Apply it to a copy of the RTL from the repository root with patch -p1. The
matching bench cases come from the reference model with --symmetric-saturation.

--- a/rtl/dpd_output.sv
+++ b/rtl/dpd_output.sv
@@ -26,11 +26,13 @@
   // The two static terms have their sign bits at 40 and the lane terms at 39.
   localparam logic [WIDTH-1:0] ROUNDED_CONSTANT = WIDTH'((64'(1) << 21) + sign_constant(2, 40, 0) + sign_constant(LANES, 39, 0));
 
+  // Clip symmetrically to -32767 .. 32767
+  // A sum that rounds to exactly -32768 is lifted to -32767 as well.
   function automatic logic [15:0] saturate(input logic [21:0] value);
-    if (value[21:15] == {7{value[15]}}) begin
+    if (value[21:15] == {7{value[15]}} && value[15:0] != 16'h8000) begin
       return value[15:0];
     end
-    return value[21] ? 16'h8000 : 16'h7fff;
+    return value[21] ? 16'h8001 : 16'h7fff;
   endfunction
 
   // Describe the aligned terms
