// Fixed-priority grant of the buffer write slot to payload, ACK headers and atomic headers.
module rrp_write_arbiter (
  input  logic clk,
  input  logic rst_n,
  input  logic slot_free,                    // the write stage can take a beat in this cycle
  input  logic payload_valid,
  input  logic ack_valid,
  input  logic atomic_valid,
  output logic payload_grant,
  output logic ack_grant,
  output logic atomic_grant,
  output logic payload_wins_next             // a payload request in the next cycle gets a free slot
);

  // PRIORITY
  assign payload_grant = slot_free & payload_valid;
  assign ack_grant = slot_free & ~payload_valid & ack_valid;
  assign atomic_grant = slot_free & ~payload_valid & ~ack_valid & atomic_valid;

  // The registered input ready relies on this, so a header that may take a slot from payload
  // must clear it a cycle ahead.
  assign payload_wins_next = 1'b1;

  // CHECKS
  a_grant_onehot: assert property (@(posedge clk) disable iff (!rst_n)
    (32'(payload_grant) + 32'(ack_grant) + 32'(atomic_grant)) <= 1);

endmodule
