--- a/rtl/voq_core_regs.sv
+++ b/rtl/voq_core_regs.sv
@@ -40,7 +40,7 @@
   localparam logic [11:0] PAGE_BURST = 12'h011;
   localparam logic [11:0] PAGE_BUCKET = 12'h012;
 
-  localparam logic [31:0] CORE_ID = 32'h564F_5101;
+  localparam logic [31:0] CORE_ID = 32'h564F_5102;
   localparam logic [WEIGHT_BITS-1:0] WEIGHT_RESET = WEIGHT_BITS'(1);
   localparam logic [RATE_BITS-1:0] RATE_RESET = RATE_BITS'(16'h0100);
   localparam logic [BURST_BITS-1:0] BURST_RESET = BURST_BITS'(24'h00_FFFF);
@@ -127,9 +127,9 @@
     end
   end
 
-  // Arbiter weights, where a weight of 0 is refused
+  // Arbiter weights, refusing a write with both weights 0
   assign weight_write = write & (reg_address == ADDRESS_ARB_WEIGHT);
-  assign weight_refused = weight_write & ((reg_wdata[7:0] == '0) | (reg_wdata[15:8] == '0));
+  assign weight_refused = weight_write & (reg_wdata[7:0] == '0) & (reg_wdata[15:8] == '0);
 
   always_ff @(posedge clk) begin
     if (reset) begin
--- a/rtl/voq_merged_arbiter.sv
+++ b/rtl/voq_merged_arbiter.sv
@@ -36,6 +36,9 @@
   logic has_fabric;
   logic take_local;
   logic turn_local;
+  logic local_zero;
+  logic fabric_zero;
+  logic turn_now;
   logic [WEIGHT_BITS-1:0] served;
   logic turn_ends;
   logic other_single;
@@ -84,8 +87,15 @@
   assign has_local = |local_request;
   assign has_fabric = |fabric_request;
 
+  // Give the other path strict priority while one weight is 0
+  // The turn is taken from registers only, so the offers' paths to the
+  // pick stay as short as in weighted order.
+  assign local_zero = local_weight == '0;
+  assign fabric_zero = fabric_weight == '0;
+  assign turn_now = fabric_zero | (turn_local & ~local_zero);
+
   // Choose the path, then the slice within it, when the output queue has room
-  assign take_local = has_local & (turn_local | ~has_fabric);
+  assign take_local = has_local & (turn_now | ~has_fabric);
   assign pick_valid = room & (has_local | has_fabric);
   assign local_grant = round_robin(local_request, last_local);
   assign fabric_grant = round_robin(fabric_request, last_fabric);
@@ -114,8 +124,8 @@
   end
 
   // Decide the end of a path's turn from registers only
-  assign turn_ends = (served + 1'b1) >= (turn_local ? local_weight : fabric_weight);
-  assign other_single = (turn_local ? fabric_weight : local_weight) <= WEIGHT_BITS'(1);
+  assign turn_ends = (served + 1'b1) >= (turn_now ? local_weight : fabric_weight);
+  assign other_single = (turn_now ? fabric_weight : local_weight) <= WEIGHT_BITS'(1);
 
   // A path with nothing to offer gives its turn to the other one
   always_ff @(posedge clk) begin
@@ -124,24 +134,28 @@
       served <= '0;
       last_local <= SLICE_BITS'(SLICES - 1);
       last_fabric <= SLICE_BITS'(SLICES - 1);
-    end else if (pick_valid) begin
-      if (take_local == turn_local) begin
-        if (turn_ends) begin
-          turn_local <= ~turn_local;
+    end else begin
+      // Hold the turn in force, which is the register itself in weighted order
+      turn_local <= turn_now;
+      if (pick_valid) begin
+        if (take_local == turn_now) begin
+          if (turn_ends) begin
+            turn_local <= ~turn_now;
+            served <= '0;
+          end else begin
+            served <= served + 1'b1;
+          end
+        end else if (other_single) begin
           served <= '0;
         end else begin
-          served <= served + 1'b1;
+          turn_local <= ~turn_now;
+          served <= WEIGHT_BITS'(1);
+        end
+        if (take_local) begin
+          last_local <= local_slice;
+        end else begin
+          last_fabric <= fabric_slice;
         end
-      end else if (other_single) begin
-        served <= '0;
-      end else begin
-        turn_local <= ~turn_local;
-        served <= WEIGHT_BITS'(1);
-      end
-      if (take_local) begin
-        last_local <= local_slice;
-      end else begin
-        last_fabric <= fabric_slice;
       end
     end
   end
