--- a/rtl/rrp_buffer_manager.sv
+++ b/rtl/rrp_buffer_manager.sv
@@ -143,6 +143,8 @@
     .payload_valid     (payload_request),
     .ack_valid         (ack_hdr_valid),
     .atomic_valid      (atomic_hdr_valid),
+    .ack_taken         (ack_hdr_grant),
+    .atomic_taken      (atomic_hdr_grant),
     .payload_grant     (payload_grant),
     .ack_grant         (slot_ack_grant),
     .atomic_grant      (slot_atomic_grant),
--- a/rtl/rrp_write_arbiter.sv
+++ b/rtl/rrp_write_arbiter.sv
@@ -1,4 +1,4 @@
-// Fixed-priority grant of the buffer write slot to payload, ACK headers and atomic headers.
+// Grant of the buffer write slot to payload and headers, where a header that has waited 8 cycles goes first.
 module rrp_write_arbiter (
   input  logic clk,
   input  logic rst_n,
@@ -6,23 +6,60 @@
   input  logic payload_valid,
   input  logic ack_valid,
   input  logic atomic_valid,
+  input  logic ack_taken,                    // the ACK offer is granted, by the slot or beside payload
+  input  logic atomic_taken,                 // the atomic offer is granted, by the slot or beside payload
   output logic payload_grant,
   output logic ack_grant,
   output logic atomic_grant,
   output logic payload_wins_next             // a payload request in the next cycle gets a free slot
 );
 
+  // HEADER AGES
+  // Each count runs while its offer waits and stops at 8, which has bit 3 alone set.
+  logic [3:0] ack_age;
+  logic [3:0] atomic_age;
+  logic [3:0] ack_age_next;
+  logic [3:0] atomic_age_next;
+  logic ack_waits;
+  logic atomic_waits;
+  logic ack_old;
+  logic atomic_old;
+
+  assign ack_waits = ack_valid & ~ack_taken;
+  assign atomic_waits = atomic_valid & ~atomic_taken;
+
+  assign ack_age_next[3] = ack_waits & (ack_age[3] | (&ack_age[2:0]));
+  assign ack_age_next[2:0] = (ack_waits & ~ack_age[3]) ? ack_age[2:0] + 3'd1 : 3'd0;
+  assign atomic_age_next[3] = atomic_waits & (atomic_age[3] | (&atomic_age[2:0]));
+  assign atomic_age_next[2:0] = (atomic_waits & ~atomic_age[3]) ? atomic_age[2:0] + 3'd1 : 3'd0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      ack_age <= 4'd0;
+      atomic_age <= 4'd0;
+    end else begin
+      ack_age <= ack_age_next;
+      atomic_age <= atomic_age_next;
+    end
+  end
+
+  assign ack_old = ack_valid & ack_age[3];
+  assign atomic_old = atomic_valid & atomic_age[3];
+
   // PRIORITY
-  assign payload_grant = slot_free & payload_valid;
-  assign ack_grant = slot_free & ~payload_valid & ack_valid;
-  assign atomic_grant = slot_free & ~payload_valid & ~ack_valid & atomic_valid;
+  // An old header wins over payload, and an old ACK over an old atomic header.
+  assign payload_grant = slot_free & payload_valid & ~ack_old & ~atomic_old;
+  assign ack_grant = slot_free & ack_valid & (ack_old | (~payload_valid & ~atomic_old));
+  assign atomic_grant = slot_free & atomic_valid & ~ack_old & (atomic_old | (~payload_valid & ~ack_valid));
 
   // The registered input ready relies on this, so a header that may take a slot from payload
   // must clear it a cycle ahead.
-  assign payload_wins_next = 1'b1;
+  assign payload_wins_next = ~ack_age_next[3] & ~atomic_age_next[3];
 
   // CHECKS
   a_grant_onehot: assert property (@(posedge clk) disable iff (!rst_n)
     (32'(payload_grant) + 32'(ack_grant) + 32'(atomic_grant)) <= 1);
+  a_old_wins: assert property (@(posedge clk) disable iff (!rst_n)
+    !(slot_free & (ack_old | atomic_old)) || (ack_grant | atomic_grant));
 
 endmodule
