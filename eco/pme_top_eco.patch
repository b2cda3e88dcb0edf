diff --git a/rtl/pme_top.v b/rtl/pme_top.v
index 0021c22..7ad545b 100644
--- a/rtl/pme_top.v
+++ b/rtl/pme_top.v
@@ -84,16 +84,14 @@ module pme_top #(
         .sync_reset_n (apb_reset_clk_n)
     );
 
-    // Port copies of the core reset synchroniser. seg_ready and evt_valid
-    // sit at opposite ends of the strip and fall on the edge that resets the
-    // logic behind them, so each is gated by a synchroniser of its own beside
-    // it rather than by the core reset tree. A copy may assert or release a
-    // cycle apart from the core one. That is harmless, because the gate acts
-    // on both sides of the port's handshake and both ports stay idle until
-    // the lanes' sweep ends. keep_hierarchy stops synthesis from merging the
-    // copies into one.
+    // Port copy of the core reset synchroniser, beside the seg_ready pin at
+    // the north centre. It gates both seg_ready and evt_valid, whose pins
+    // are about 150 um apart, and falls on the edge that resets the logic
+    // behind them. It may assert or release a cycle apart from the core copy.
+    // That is harmless, because the gate acts on both sides of each port's
+    // handshake and both ports stay idle until the lanes' sweep ends.
+    // keep_hierarchy stops synthesis from merging it into the core copy.
     wire seg_port_reset_n;
-    wire evt_port_reset_n;
 
     (* keep_hierarchy *)
     pme_reset_sync u_seg_port_reset (
@@ -103,14 +101,6 @@ module pme_top #(
         .sync_reset_n (seg_port_reset_n)
     );
 
-    (* keep_hierarchy *)
-    pme_reset_sync u_evt_port_reset (
-        .clk          (clk),
-        .reset_n      (rst_n),
-        .scan_mode    (scan_mode),
-        .sync_reset_n (evt_port_reset_n)
-    );
-
     // segment ingress
     wire         lanes_ready;
     wire         head_valid;
@@ -541,8 +531,9 @@ module pme_top #(
         end
     endgenerate
 
-    // The east stage is about 500 um away, so the root's pick is registered
-    // here and both ends of that wire are flops.
+    // The root's pick is registered beside it, so that the port stage next
+    // to it sees a flop on its input and the root's arbitration stays off
+    // the port paths.
     wire                   root_out_valid;
     wire [EVENT_WIDTH-1:0] root_out_event;
     wire                   root_out_ready;
@@ -560,13 +551,13 @@ module pme_top #(
         .out_ready (root_out_ready)
     );
 
-    // event port stage at the east end
+    // event port stage at the south centre
     wire                   port_valid;
     wire [EVENT_WIDTH-1:0] port_event;
 
-    pme_top_skid #(
+    pme_top_port_stage #(
         .WIDTH (EVENT_WIDTH)
-    ) u_event_east (
+    ) u_event_south (
         .clk       (clk),
         .reset_n   (core_reset_n),
         .in_valid  (root_out_valid),
@@ -574,11 +565,11 @@ module pme_top #(
         .in_ready  (root_out_ready),
         .out_valid (port_valid),
         .out_data  (port_event),
-        .out_ready (evt_ready & evt_port_reset_n)
+        .out_ready (evt_ready & seg_port_reset_n)
     );
 
     // Valid falls on the edge that resets the port stage.
-    assign evt_valid = port_valid & evt_port_reset_n;
+    assign evt_valid = port_valid & seg_port_reset_n;
     assign evt_flow = port_event[43:32];
     assign evt_offset = port_event[31:10];
     assign evt_node = port_event[9:0];
diff --git a/rtl/pme_top_port_stage.v b/rtl/pme_top_port_stage.v
new file mode 100644
index 0000000..90896cb
--- /dev/null
+++ b/rtl/pme_top_port_stage.v
@@ -0,0 +1,42 @@
+// Event port stage: one register beside the event pins
+//
+// The stage holds one event and takes the next whenever it is empty or its
+// event leaves in the same cycle, so it passes one event a cycle. Its ready
+// is not registered, which is fine because the root's output register that
+// feeds it stands beside it at the south centre.
+module pme_top_port_stage #(
+    parameter WIDTH = 44
+) (
+    input  wire             clk,
+    input  wire             reset_n,
+
+    input  wire             in_valid,
+    input  wire [WIDTH-1:0] in_data,
+    output wire             in_ready,
+
+    output wire             out_valid,
+    output wire [WIDTH-1:0] out_data,
+    input  wire             out_ready
+);
+
+    reg             valid;
+    reg [WIDTH-1:0] data;
+
+    assign in_ready = ~valid | out_ready;
+
+    always @(posedge clk) begin
+        if (!reset_n)
+            valid <= 1'b0;
+        else if (in_ready)
+            valid <= in_valid;
+    end
+
+    always @(posedge clk) begin
+        if (in_valid & in_ready)
+            data <= in_data;
+    end
+
+    assign out_valid = valid;
+    assign out_data = data;
+
+endmodule
