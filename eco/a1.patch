diff -ru a/rtl/urpf.v b/rtl/urpf.v
--- a/rtl/urpf.v	2026-12-25 06:13:35.135605472 +0000
+++ b/rtl/urpf.v	2026-12-25 06:13:39.044028203 +0000
@@ -614,6 +614,9 @@
   );
 
   // COUNTERS
+  wire        empty_seen;
+  wire        empty_seen_clear;
+
   urpf_counters u_counters (
     .clk          (clk_core),
     .rst          (core_rst),
@@ -629,7 +632,9 @@
     .count_fail   (count_fail),
     .count_null   (count_null),
     .count_empty  (count_empty),
-    .count_write  (count_write)
+    .count_write  (count_write),
+    .empty_seen       (empty_seen),
+    .empty_seen_clear (empty_seen_clear)
   );
 
   // AXI4-LITE SLAVE
@@ -689,6 +694,7 @@
     .read_data     (read_data),
     .read_error    (read_error),
     .irq           (irq),
+    .empty_seen_clear (empty_seen_clear),
     .enable        (enable),
     .cmd_req       (cmd_req),
     .cmd_kind      (cmd_kind),
@@ -711,7 +717,8 @@
     .count_fail    (count_fail),
     .count_null    (count_null),
     .count_empty   (count_empty),
-    .count_write   (count_write)
+    .count_write   (count_write),
+    .empty_seen    (empty_seen)
   );
 
 endmodule
diff -ru a/rtl/urpf_counters.v b/rtl/urpf_counters.v
--- a/rtl/urpf_counters.v	2026-12-25 06:13:35.135761624 +0000
+++ b/rtl/urpf_counters.v	2026-12-25 06:13:35.310701654 +0000
@@ -16,7 +16,10 @@
   output wire [47:0] count_fail,
   output wire [47:0] count_null,
   output wire [47:0] count_empty,
-  output wire [47:0] count_write
+  output wire [47:0] count_write,
+
+  output wire        empty_seen,      // sticky empty-set flag
+  input  wire        empty_seen_clear // clk_ctrl write pulse
 );
 
   // EVENT REGISTERS
@@ -45,6 +48,19 @@
     end
   end
 
+  // EMPTY-SET FLAG
+  // A new event wins over a clear on the same edge.
+  reg empty_seen_q;
+
+  always @(posedge clk) begin
+    if (rst)
+      empty_seen_q <= 1'b0;
+    else
+      empty_seen_q <= ev_empty_q | (empty_seen_q & ~empty_seen_clear);
+  end
+
+  assign empty_seen = empty_seen_q;
+
   wire [5:0]  events = {ev_write_q, ev_empty_q, ev_null_q, ev_fail_q, ev_pass_q, ev_lookup_q};
   wire [47:0] counts [0:5];
 
diff -ru a/rtl/urpf_regfile.v b/rtl/urpf_regfile.v
--- a/rtl/urpf_regfile.v	2026-12-25 06:13:35.136160561 +0000
+++ b/rtl/urpf_regfile.v	2026-12-25 06:13:35.312426463 +0000
@@ -16,6 +16,7 @@
   output wire         read_error,
 
   output wire         irq,
+  output wire         empty_seen_clear,
 
   // TO THE CORE
   output wire         enable,
@@ -42,7 +43,8 @@
   input  wire [47:0]  count_fail,
   input  wire [47:0]  count_null,
   input  wire [47:0]  count_empty,
-  input  wire [47:0]  count_write
+  input  wire [47:0]  count_write,
+  input  wire         empty_seen
 );
 
   localparam [31:0] ID_VALUE = 32'h55525046;
@@ -277,13 +279,16 @@
         cmd_req_q  <= 1'b0;
       end
 
-      irq_q <= |(irq_status_q & irq_enable_q);
+      irq_q <= |(irq_status_q & irq_enable_q) | empty_seen;
     end
   end
 
   // The levels to the core fall with the reset, as the ports do. A command started at the edge where
   // the reset takes effect is then never seen by the core.
   assign irq      = irq_q & ~rst;
+
+  // Any write to IRQ_STATUS clears the empty-set flag, whatever its data.
+  assign empty_seen_clear = write_irq_status_q;
   assign enable   = enable_q & ~rst;
   assign cmd_req  = cmd_req_q & ~rst;
   assign cmd_kind = cmd_kind_q;
@@ -450,8 +455,8 @@
   always @(*) begin
     read_value = ({32{read_id_q}} & ID_VALUE)
                | ({32{read_ctrl_q}} & {31'd0, enable_q})
-               | ({32{read_status_q}} & {30'd0, cmd_req_q, core_rst_q})
-               | ({32{read_irq_status_q}} & {30'd0, irq_status_q})
+               | ({32{read_status_q}} & {23'd0, 1'b1, 6'd0, cmd_req_q, core_rst_q})
+               | ({32{read_irq_status_q}} & {29'd0, empty_seen, irq_status_q})
                | ({32{read_irq_enable_q}} & {30'd0, irq_enable_q})
                | ({32{read_cmd_q & core_open}} & {23'd0, cmd_req_q, 6'd0, cmd_kind_q})
                | ({32{read_node_addr_q}} & node_addr_value)
diff -ru a/rtl/urpf_verdict.v b/rtl/urpf_verdict.v
--- a/rtl/urpf_verdict.v	2026-12-25 06:13:35.136329707 +0000
+++ b/rtl/urpf_verdict.v	2026-12-25 06:13:35.309882431 +0000
@@ -32,11 +32,15 @@
 
   // VERDICT
   // A match is only raised for a set that was read, so set 0 and no route fail strict and
-  // feasible lookups without a term of their own.
-  wire pass = (mode_in == MODE_OFF)
+  // feasible lookups without a term of their own. Set 0 also fails loose lookups, and the
+  // term is written on mode bit 1 alone, as the spare gates build it.
+  wire null_fail = null_route_in & mode_in[1];
+
+  wire pass = ((mode_in == MODE_OFF)
             | ((mode_in == MODE_STRICT) & match_in[0])
             | ((mode_in == MODE_FEASIBLE) & (|match_in))
-            | ((mode_in == MODE_LOOSE) & route_in);
+            | ((mode_in == MODE_LOOSE) & route_in))
+            & ~null_fail;
 
   // OUTPUT REGISTERS
   reg        out_valid;
