diff -ruN a/rtl/l3_bank.sv b/rtl/l3_bank.sv
--- a/rtl/l3_bank.sv
+++ b/rtl/l3_bank.sv
@@ -67,6 +67,7 @@
   logic [WAYS-1:0] prefetched;
   logic allocate;
   logic promote;
+  logic second_promotion;
   logic mark_pending;
 
   l3_bank_control u_control (
@@ -110,6 +111,7 @@
     .prefetched(prefetched),
     .allocate(allocate),
     .promote(promote),
+    .second_promotion(second_promotion),
     .mark_pending(mark_pending),
     .res_valid(res_valid),
     .res_queue(res_queue),
@@ -152,6 +154,7 @@
     .initialize(init_e4),
     .allocate(allocate),
     .promote(promote),
+    .second_promotion(second_promotion),
     .insert_rrip(insert_rrip_e4),
     .insert_prefetched(insert_prefetched_e4),
     .hit(hit),
diff -ruN a/rtl/l3_bank_control.sv b/rtl/l3_bank_control.sv
--- a/rtl/l3_bank_control.sv
+++ b/rtl/l3_bank_control.sv
@@ -45,6 +45,7 @@
   input  logic [WAYS-1:0] prefetched,
   output logic allocate,
   output logic promote,
+  output logic second_promotion,
   output logic mark_pending,
 
   output logic res_valid,
@@ -86,11 +87,9 @@
   logic [WAY_WIDTH-1:0] result_way;
 
   // The reserved bit is carried to the replacement stage and kept through synthesis,
-  // so that the late change to the promotion rule needs no new flops in that loop.
+  // so that the second promotion rule needs no new flops in that loop.
   (* keep *) logic rsvd_e3;
-  // verilator lint_off UNUSEDSIGNAL
   (* keep *) logic rsvd_e4;
-  // verilator lint_on UNUSEDSIGNAL
 
   // input register at E3
   always_ff @(posedge clk) begin
@@ -185,6 +184,7 @@
   assign retry = lookup_e4 & (pending_match | (miss & ~available) | ((miss | write_kind) & ~alloc_e4));
   assign allocate = lookup_e4 & miss & available & alloc_e4;
   assign promote = lookup_e4 & ((kind_e4 == OP_RD) | (write_kind & alloc_e4));
+  assign second_promotion = read_lookup_e4 & rsvd_e4;
   assign mark_pending = lookup_e4 & write_kind & alloc_e4;
 
   assign result_way_select = (hit & {WAYS{lookup_e4 & ~retry}}) | (victim & {WAYS{allocate}});
diff -ruN a/rtl/l3_repl.sv b/rtl/l3_repl.sv
--- a/rtl/l3_repl.sv
+++ b/rtl/l3_repl.sv
@@ -9,6 +9,7 @@
   input  logic initialize,
   input  logic allocate,
   input  logic promote,
+  input  logic second_promotion,
   input  logic [RRIP_WIDTH-1:0] insert_rrip,
   input  logic insert_prefetched,
 
@@ -21,6 +22,7 @@
 
   localparam logic [RRIP_WIDTH-1:0] DISTANT = '1;
   localparam logic [RRIP_WIDTH-1:0] NEAR = '0;
+  localparam logic [RRIP_WIDTH-1:0] PREFETCH_NEAR = RRIP_WIDTH'(1);
 
   // victim classes in order of preference
   localparam int INVALID_CLASS = 0;
@@ -139,8 +141,10 @@
         allocation_prefetched[way] = prefetched[way];
       end
 
+      // Under the second rule a prefetched line stops one short of near on its
+      // first demand hit.
       if (promote & hit[way]) begin
-        other_rrip[way] = NEAR;
+        other_rrip[way] = (second_promotion & prefetched[way]) ? PREFETCH_NEAR : NEAR;
         other_prefetched[way] = 1'b0;
       end else begin
         other_rrip[way] = rrip[way];
