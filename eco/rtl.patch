diff --git a/rtl/lrx_port.sv b/rtl/lrx_port.sv
index 52eb32c..8c64a1d 100644
--- a/rtl/lrx_port.sv
+++ b/rtl/lrx_port.sv
@@ -352,6 +352,7 @@ module lrx_port
     .reset               (port_reset),
     .scan_en             (scan_en),
     .tag_valid_pin       (nbr_tag_valid),
+    .credit_restart      (waiting),
     .tag_pin             (nbr_tag),
     .response_valid      (response_valid),
     .response_tag        (response_tag),
diff --git a/rtl/lrx_response_matcher.sv b/rtl/lrx_response_matcher.sv
index 85dfab7..68f4cf5 100644
--- a/rtl/lrx_response_matcher.sv
+++ b/rtl/lrx_response_matcher.sv
@@ -7,6 +7,7 @@ module lrx_response_matcher
   input  logic                     reset,
   input  logic                     scan_en,
   input  logic                     tag_valid_pin,
+  input  logic                     credit_restart,
   input  logic [TAG_BITS-1:0]      tag_pin,
   input  logic [1:0]               response_valid,
   input  logic [1:0][TAG_BITS-1:0] response_tag,
@@ -43,11 +44,13 @@ module lrx_response_matcher
   logic [1:0]                             orphans;
 
   // pin register
+  // A tag that arrives while the port signals a restart was entered before the
+  // neighbor saw the restart, and the neighbor has discarded it, so it is dropped.
   always_ff @(posedge clk) begin
     if (reset) begin
       tag_valid <= 1'b0;
     end else begin
-      tag_valid <= tag_valid_pin;
+      tag_valid <= tag_valid_pin && !credit_restart;
     end
   end
 
