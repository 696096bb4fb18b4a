--- a/tb/lomami_rrp_tb.sv
+++ b/tb/lomami_rrp_tb.sv
@@ -2347,16 +2347,17 @@
     end
     tx_ready_percent = 100;
 
-    // Payload takes every write slot while it is offered in every cycle, so an atomic header
-    // waits for the end of the stream
+    // An atomic header that has waited 8 cycles takes the next write slot from payload offered in
+    // every cycle, and one that has waited 7 does not, so its ACK leaves exactly 8 cycles later
+    // than alone and the stream loses one beat
     for (int q = 105; q <= 109; q++) setup_qp(q, 24'h00_3000 + 24'(q), 8'd4);
     header_wait(0, idle_delay, refused, offered);
     header_wait(1, delay, refused, offered);
     note($sformatf("atomic ACK %0d cycles after its completion alone, %0d under payload offered for %0d cycles, %0d beats refused",
                    idle_delay, delay, offered, refused));
     if (offered < 200) fail($sformatf("payload was offered in every cycle for only %0d cycles after the completion", offered));
-    if (refused != 0) fail($sformatf("payload lost %0d write slots while offered in every cycle", refused));
-    if (delay <= offered) fail($sformatf("atomic header written while payload was offered in every cycle, its ACK %0d cycles after the completion", delay));
+    if (delay - idle_delay != 8) fail($sformatf("atomic header took a write slot after waiting %0d cycles under payload, expected 8", delay - idle_delay));
+    if (refused != 1) fail($sformatf("payload lost %0d write slots to one header, expected 1", refused));
     read_qpns = '{60, 61, 62, 63, 70, 71, 80, 81, 82, 83, 84, 99, 105, 106, 107, 108, 109};
     check_contexts(read_qpns, "after the buffer run");
     check_counters("after the buffer run");
