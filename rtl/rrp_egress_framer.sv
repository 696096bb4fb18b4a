// Puts read-response headers in front of their payload and drives the transmit stream.
module rrp_egress_framer
  import lomami_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,                   // the synchronizer's output, for the valid gating

  // BEATS FROM THE BUFFER
  input  logic beat_valid,
  input  logic [511:0] beat_data,
  input  logic beat_first,
  input  logic beat_last,
  input  logic beat_is_header,
  input  logic [6:0] beat_bytes,
  input  logic [127:0] beat_header,
  input  logic [4:0] beat_hdr_bytes,
  input  logic [QPN_W-1:0] beat_qpn,
  output logic credit_return,

  // TRANSMIT STREAM
  output logic tx_tvalid,
  output logic [511:0] tx_tdata,
  output logic [63:0] tx_tkeep,
  output logic tx_tlast,
  output logic [QPN_W-1:0] tx_tuser,
  input  logic tx_tready
);

  localparam int QUEUE_W = 512 + 7 + 1 + QPN_W;

  // PACKET STATE
  logic [4:0] header_length;                 // 12 or 16 for the read packet in flight
  logic [127:0] carry;                       // bytes 48 to 63 of the previous payload beat
  logic flush_pending;
  logic [6:0] flush_bytes;
  logic [QPN_W-1:0] flush_qpn;

  // ALIGNMENT
  logic first_now;
  logic [4:0] length;
  logic [511:0] payload;
  logic [6:0] padded_bytes;
  logic [127:0] low_bytes;
  logic [511:0] shifted;
  logic [511:0] aligned;
  logic [6:0] total;

  assign first_now = beat_valid & beat_first;
  assign length = first_now ? beat_hdr_bytes : header_length;

  // A read's last packet ends on a 4-byte boundary, as its header's PadCnt says. The bytes past
  // beat_bytes are cleared, so the pad goes out as zero.
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      payload[8 * i +: 8] = 7'(i) < beat_bytes ? beat_data[8 * i +: 8] : 8'd0;
    end
  end

  assign padded_bytes = {beat_bytes[6:2] + 5'(|beat_bytes[1:0]), 2'b00};
  assign total = 7'(length) + padded_bytes;

  always_comb begin
    if (first_now) begin
      low_bytes = beat_header;
    end else if (length == 5'd12) begin
      low_bytes = {32'd0, carry[127:32]};
    end else begin
      low_bytes = carry;
    end
    if (length == 5'd12) begin
      low_bytes[127:96] = 32'd0;
      shifted = {payload[415:0], 96'd0};
    end else begin
      shifted = {payload[383:0], 128'd0};
    end
    if (beat_valid & beat_is_header) begin
      aligned = beat_data;
    end else begin
      aligned = shifted | {384'd0, low_bytes};
    end
  end

  // BYTE COUNT
  logic out_valid;
  logic [6:0] out_count;
  logic out_last;
  logic [QPN_W-1:0] out_qpn;
  logic [63:0] out_keep;
  logic [511:0] out_data;
  logic flush_next;

  assign out_valid = beat_valid | flush_pending;
  assign out_qpn = flush_pending ? flush_qpn : beat_qpn;
  assign flush_next = beat_valid & ~beat_is_header & beat_last & (total > 7'd64);

  always_comb begin
    if (flush_pending) begin
      out_count = flush_bytes;
      out_last = 1'b1;
    end else if (beat_is_header) begin
      out_count = 7'(beat_hdr_bytes);
      out_last = 1'b1;
    end else if (beat_last & ~flush_next) begin
      out_count = total;
      out_last = 1'b1;
    end else begin
      out_count = 7'd64;
      out_last = 1'b0;
    end
  end

  // Bytes past the count are driven as zero, so tdata is fixed outside tkeep.
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      out_keep[i] = 7'(i) < out_count;
      out_data[8 * i +: 8] = out_keep[i] ? aligned[8 * i +: 8] : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
    end else begin
      flush_pending <= flush_next;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid & ~beat_is_header) begin
      carry <= payload[511:384];
    end
    if (first_now & ~beat_is_header) begin
      header_length <= beat_hdr_bytes;
    end
    if (flush_next) begin
      flush_bytes <= total - 7'd64;
      flush_qpn <= beat_qpn;
    end
  end

  // OUTPUT QUEUE
  // The read sequencer holds a credit for each of the eight places, so a push always fits.
  // The queue is passed by when it is empty and the output register is free.
  logic tx_valid;
  logic tx_free;
  logic queue_empty;
  logic queue_push;
  logic queue_pop;
  logic [QUEUE_W-1:0] queue_head;
  logic [511:0] next_data;
  logic [6:0] next_count;
  logic next_last;
  logic [QPN_W-1:0] next_qpn;

  assign tx_free = ~tx_valid | tx_tready;
  assign queue_pop = tx_free & ~queue_empty;
  assign queue_push = out_valid & ~(tx_free & queue_empty);

  rrp_out_queue #(
    .WIDTH (QUEUE_W),
    .DEPTH (8)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (queue_push),
    .push_data ({out_qpn, out_last, out_count, out_data}),
    .pop       (queue_pop),
    .head_data (queue_head),
    .empty     (queue_empty)
  );

  always_comb begin
    if (queue_empty) begin
      next_data = out_data;
      next_count = out_count;
      next_last = out_last;
      next_qpn = out_qpn;
    end else begin
      {next_qpn, next_last, next_count, next_data} = queue_head;
    end
  end

  // TRANSMIT REGISTER
  // The last flag is a control output, so it is reset with the valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_tlast <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (tx_free) begin
        tx_valid <= ~queue_empty | out_valid;
      end
      if (tx_free & (~queue_empty | out_valid)) begin
        tx_tlast <= next_last;
      end
      credit_return <= tx_valid & tx_tready;
    end
  end

  always_ff @(posedge clk) begin
    if (tx_free & (~queue_empty | out_valid)) begin
      tx_tdata <= next_data;
      tx_tuser <= next_qpn;
      for (int i = 0; i < 64; i++) begin
        tx_tkeep[i] <= 7'(i) < next_count;
      end
    end
  end

  // The reset synchronizer asserts at once, so tx_tvalid falls in the cycle core_rst_n does.
  assign tx_tvalid = tx_valid & port_rst_n;

  // CHECKS
  a_flush_gap: assert property (@(posedge clk) disable iff (!rst_n) !flush_pending || !beat_valid);

endmodule
