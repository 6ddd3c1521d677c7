--- a/rtl/dbe_host_bridge.sv
+++ b/rtl/dbe_host_bridge.sv
@@ -102,9 +102,11 @@
     end
   end
 
-  // A request that falls during its access was dropped by a ring reset. The
-  // access completes but is not acknowledged, so a new request that rises
-  // before it ends starts an access of its own.
+  // A request that falls during its access was ended by the node on a core
+  // reset that the node saw and this side, its clock stopped or slow, saw
+  // too briefly to end the access. The access completes but is not
+  // acknowledged, so a new request that rises before it ends starts an
+  // access of its own.
   always_ff @(posedge core_clk) begin
     if (start) begin
       withdrawn <= 1'b0;
--- a/rtl/dbe_ring_node.sv
+++ b/rtl/dbe_ring_node.sv
@@ -3,6 +3,9 @@
 // the core over a request and acknowledge handshake, and every other message
 // is forwarded, a request with its hop count decremented. Two messages can be
 // held for sending besides the response, which goes ahead of them once ready.
+// A ring reset alone leaves a core handshake in flight running to its end,
+// since the core may not see a dropped request while its clock is stopped,
+// and the response of that request is then dropped.
 module dbe_ring_node (
   input  logic        ring_clk,
   input  logic        rst_n,
@@ -75,6 +78,8 @@
 
   request_state_t request_state;
   logic           busy;
+  logic           handshake_open;
+  logic           discard;
   logic [1:0]     check_count;
   logic           capture;
   logic           close;
@@ -205,8 +210,15 @@
     endcase
   end
 
+  // A ring reset ends the handshake only where the core has none open or is
+  // itself in reset. Otherwise the request stays up until the core has
+  // answered it and dropped its acknowledge, so that the next request is
+  // never paired with this one's answer.
+  assign handshake_open = (request_state == REQUEST_WAIT) || (request_state == REQUEST_HIGH) ||
+                          (request_state == REQUEST_CHECK) || (request_state == REQUEST_CLOSE);
+
   always_ff @(posedge ring_clk) begin
-    if (!rst_n) begin
+    if (!rst_n && (core_in_reset || !handshake_open)) begin
       request_state <= REQUEST_IDLE;
       host_req      <= 1'b0;
     end else if (fail) begin
@@ -242,7 +254,7 @@
           end
         end
         default: begin
-          if (response_sent) begin
+          if (response_sent || discard) begin
             request_state <= REQUEST_IDLE;
           end
         end
@@ -250,6 +262,15 @@
     end
   end
 
+  // The answer to a request taken before a ring reset is not sent
+  always_ff @(posedge ring_clk) begin
+    if (!rst_n) begin
+      discard <= 1'b1;
+    end else if (take) begin
+      discard <= 1'b0;
+    end
+  end
+
   // Request fields stay stable from the take until the next take
   always_ff @(posedge ring_clk) begin
     if (take) begin
@@ -282,7 +303,7 @@
   end
 
   // Response
-  assign response_ready = (request_state == REQUEST_DONE);
+  assign response_ready = (request_state == REQUEST_DONE) && !discard;
   assign response_sent  = send_active && send_response && (send_index == 4'd7);
   assign response_data  = (response_status == STATUS_OK) && (host_command == COMMAND_READ) ? response_rdata : host_wdata;
 
--- a/rtl/dbe_tap.sv
+++ b/rtl/dbe_tap.sv
@@ -27,7 +27,7 @@
   localparam logic [3:0] IR_MBIST_RUN = 4'b0010;
   localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h1AED_0001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2AED_0001;
 
   typedef enum logic [3:0] {
     TEST_LOGIC_RESET,
