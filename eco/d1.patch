diff -ru a/rtl/urpf.v b/rtl/urpf.v
--- a/rtl/urpf.v	2026-12-26 06:50:25.358779905 +0000
+++ b/rtl/urpf.v	2026-12-26 06:50:41.228355476 +0000
@@ -578,6 +578,7 @@
   wire [15:0] set_tag;
   wire        set_route;
   wire        set_null_route;
+  wire        set_default_route;
   wire [3:0]  set_match;
   wire        set_empty;
 
@@ -599,11 +600,14 @@
     .tag_out        (set_tag),
     .route_out      (set_route),
     .null_route_out (set_null_route),
+    .default_route_out (set_default_route),
     .match_out      (set_match),
     .empty_out      (set_empty)
   );
 
   // VERDICT
+  wire        default_fail;
+
   urpf_verdict u_verdict (
     .clk           (clk_core),
     .rst           (core_rst),
@@ -612,6 +616,8 @@
     .tag_in        (set_tag),
     .route_in      (set_route),
     .null_route_in (set_null_route),
+    .default_route_in (set_default_route),
+    .default_fail  (default_fail),
     .match_in      (set_match),
     .empty_in      (set_empty),
     .vrd_valid     (vrd_valid),
@@ -738,6 +744,7 @@
     .irq           (irq),
     .empty_seen_clear (empty_seen_clear),
     .enable        (enable),
+    .default_fail  (default_fail),
     .cmd_req       (cmd_req),
     .cmd_kind      (cmd_kind),
     .node_level    (node_level),
diff -ru a/rtl/urpf_regfile.v b/rtl/urpf_regfile.v
--- a/rtl/urpf_regfile.v	2026-12-26 06:50:25.357601459 +0000
+++ b/rtl/urpf_regfile.v	2026-12-26 06:50:47.921028058 +0000
@@ -22,6 +22,7 @@
 
   // TO THE CORE
   output wire         enable,
+  output wire         default_fail,
   output wire         cmd_req,
   output wire [1:0]   cmd_kind,
   output wire [3:0]   node_level,
@@ -222,6 +223,8 @@
 
   // CONTROL REGISTERS
   reg        enable_q;
+  reg        default_fail_q;           // fail set-1 lookups
+  reg        empty_irq_mask_q;         // keep empty_set off irq
   reg [1:0]  irq_status_q;             // [0] update_done, [1] update_error
   reg [1:0]  irq_enable_q;
   reg        cmd_req_q;                // also STATUS.busy
@@ -260,14 +263,19 @@
   always @(posedge clk) begin
     if (rst) begin
       enable_q     <= 1'b0;
+      default_fail_q   <= 1'b0;
+      empty_irq_mask_q <= 1'b0;
       irq_status_q <= 2'd0;
       irq_enable_q <= 2'd0;
       cmd_req_q    <= 1'b0;
       cmd_kind_q   <= 2'd0;
       irq_q        <= 1'b0;
     end else begin
-      if (write_ctrl_q & write_strobe_q[0])
-        enable_q <= write_data_q[0];
+      if (write_ctrl_q & write_strobe_q[0]) begin
+        enable_q         <= write_data_q[0];
+        default_fail_q   <= write_data_q[1];
+        empty_irq_mask_q <= write_data_q[2];
+      end
       if (write_irq_enable_q & write_strobe_q[0])
         irq_enable_q <= write_data_q[1:0];
 
@@ -281,7 +289,7 @@
         cmd_req_q  <= 1'b0;
       end
 
-      irq_q <= |(irq_status_q & irq_enable_q) | empty_seen;
+      irq_q <= |(irq_status_q & irq_enable_q) | (empty_seen & ~empty_irq_mask_q);
     end
   end
 
@@ -292,6 +300,7 @@
   // Any write to IRQ_STATUS clears the empty-set flag, whatever its data.
   assign empty_seen_clear = write_irq_status_q;
   assign enable   = enable_q & ~rst;
+  assign default_fail = default_fail_q;
   assign cmd_req  = cmd_req_q & ~rst;
   assign cmd_kind = cmd_kind_q;
 
@@ -456,8 +465,8 @@
 
   always @(*) begin
     read_value = ({32{read_id_q}} & ID_VALUE)
-               | ({32{read_ctrl_q}} & {31'd0, enable_q})
-               | ({32{read_status_q}} & {22'd0, DEEP_TABLES, 1'b1, 6'd0, cmd_req_q, core_rst_q})
+               | ({32{read_ctrl_q}} & {29'd0, empty_irq_mask_q, default_fail_q, enable_q})
+               | ({32{read_status_q}} & {21'd0, 1'b1, DEEP_TABLES, 1'b1, 6'd0, cmd_req_q, core_rst_q})
                | ({32{read_irq_status_q}} & {29'd0, empty_seen, irq_status_q})
                | ({32{read_irq_enable_q}} & {30'd0, irq_enable_q})
                | ({32{read_cmd_q & core_open}} & {23'd0, cmd_req_q, 6'd0, cmd_kind_q})
diff -ru a/rtl/urpf_set_stage.v b/rtl/urpf_set_stage.v
--- a/rtl/urpf_set_stage.v	2026-12-26 06:50:25.358632469 +0000
+++ b/rtl/urpf_set_stage.v	2026-12-26 06:50:31.172205655 +0000
@@ -23,6 +23,7 @@
   output wire [15:0] tag_out,
   output wire        route_out,
   output wire        null_route_out,    // checking lookup on set 0
+  output wire        default_route_out, // checking lookup on set 1
   output wire [3:0]  match_out,         // slot k is not empty and equals the iif
   output wire        empty_out          // checking lookup on another set with all slots empty
 );
@@ -77,6 +78,7 @@
   reg [15:0] read_iif;
   reg        read_route;
   reg        read_null_route;
+  reg        read_default_route;
   reg        read_bank;
   reg        read_set;                  // set word is valid in this cycle
   reg        read_compare;              // set is read and the iif can match
@@ -94,6 +96,7 @@
     read_iif        <= iif_in;
     read_route      <= route;
     read_null_route <= active & route & null_set;
+    read_default_route <= active & route & (value_in[8:0] == 9'd1);
     read_bank       <= value_in[8];
     read_set        <= read;
     read_compare    <= read & (iif_in != 16'd0);
@@ -116,6 +119,7 @@
   reg [15:0] check_tag;
   reg        check_route;
   reg        check_null_route;
+  reg        check_default_route;
   reg [3:0]  check_match;
   reg        check_empty;
 
@@ -131,6 +135,7 @@
     check_tag        <= read_tag;
     check_route      <= read_route;
     check_null_route <= read_null_route;
+    check_default_route <= read_default_route;
     check_match      <= match;
     check_empty      <= empty;
   end
@@ -140,6 +145,7 @@
   assign tag_out        = check_tag;
   assign route_out      = check_route;
   assign null_route_out = check_null_route;
+  assign default_route_out = check_default_route;
   assign match_out      = check_match;
   assign empty_out      = check_empty;
 
diff -ru a/rtl/urpf_verdict.v b/rtl/urpf_verdict.v
--- a/rtl/urpf_verdict.v	2026-12-26 06:50:25.358493088 +0000
+++ b/rtl/urpf_verdict.v	2026-12-26 06:50:31.172664343 +0000
@@ -9,9 +9,13 @@
   input  wire [15:0] tag_in,
   input  wire        route_in,
   input  wire        null_route_in,
+  input  wire        default_route_in,
   input  wire [3:0]  match_in,
   input  wire        empty_in,
 
+  // FROM THE REGISTER FILE
+  input  wire        default_fail,      // clk_ctrl register, taken as a level
+
   // VERDICT PORT
   output wire        vrd_valid,
   output wire        vrd_pass,
@@ -40,7 +44,8 @@
             | ((mode_in == MODE_STRICT) & match_in[0])
             | ((mode_in == MODE_FEASIBLE) & (|match_in))
             | ((mode_in == MODE_LOOSE) & route_in))
-            & ~null_fail;
+            & ~null_fail
+            & ~(default_route_in & default_fail);
 
   // OUTPUT REGISTERS
   reg        out_valid;
