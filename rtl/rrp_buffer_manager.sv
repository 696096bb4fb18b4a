// Packet buffer of two SRAM banks with beat lists, write staging and the read sequencer.
module rrp_buffer_manager
  import lomami_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // READ-RESPONSE INPUT
  input  logic rresp_in_valid,
  input  logic [511:0] rresp_in_data,
  input  logic [63:0] rresp_in_keep,
  input  logic rresp_in_last,
  input  logic [33:0] rresp_in_user,
  output logic rresp_in_ready,

  // CLAIMS AND PACKET COMPLETION
  output logic claim_valid,
  output logic [QPN_W-1:0] claim_qpn,
  output logic [PSN_W-1:0] claim_psn,
  input  logic claim_hit,
  input  logic [5:0] claim_entry,
  output logic packet_done_valid,
  output logic [5:0] packet_done_entry,

  // HEADER SOURCES
  input  logic ack_hdr_valid,
  input  logic [5:0] ack_hdr_entry,
  input  logic [GEN_W-1:0] ack_hdr_gen,
  output logic ack_hdr_grant,
  input  logic atomic_hdr_valid,
  input  logic [5:0] atomic_hdr_entry,
  input  logic [191:0] atomic_hdr_data,
  output logic atomic_hdr_grant,
  output logic hdr_done_valid,
  output logic [5:0] hdr_done_entry,
  output logic [GEN_W-1:0] hdr_done_gen,

  // SELECTION
  input  logic sel_valid,
  input  logic [5:0] sel_entry,
  input  logic [1:0] sel_kind,
  input  logic sel_retire,
  input  logic sel_final,
  input  logic [127:0] sel_header,
  input  logic [4:0] sel_hdr_bytes,
  input  logic [QPN_W-1:0] sel_qpn,
  output logic sel_take,

  // BEATS TO THE FRAMER
  output logic beat_valid,
  output logic [511:0] beat_data,
  output logic beat_first,
  output logic beat_last,
  output logic beat_is_header,
  output logic [6:0] beat_bytes,
  output logic [127:0] beat_header,
  output logic [4:0] beat_hdr_bytes,
  output logic [QPN_W-1:0] beat_qpn,
  input  logic credit_return,

  output logic [EV_COUNT-1:0] events
);

  localparam int ENTRIES = 52;               // largest ORDER_ENTRIES
  localparam int CREDITS = 8;                // framer output queue places

  // ARRIVE STAGE
  // A first beat waits here for one cycle while its claim is out.
  logic accept;
  logic in_packet;
  logic [6:0] in_bytes;
  logic arrive_valid;
  logic arrive_first;
  logic arrive_last;
  logic [6:0] arrive_bytes;
  logic [511:0] arrive_data;
  logic arrive_hit;
  logic [5:0] arrive_entry;
  logic arrive_go;
  logic answer_due;                          // claim_hit and claim_entry are valid in this cycle
  logic answer_in_arrive;                    // the claimed beat is still in the arrive stage

  assign accept = rresp_in_valid & rresp_in_ready;

  always_comb begin
    in_bytes = 7'd0;
    for (int i = 0; i < 64; i++) begin
      in_bytes = in_bytes + 7'(rresp_in_keep[i]);
    end
  end

  // DECIDE STAGE
  logic decide_valid;
  logic decide_first;
  logic decide_last;
  logic [6:0] decide_bytes;
  logic [511:0] decide_data;
  logic decide_hit;
  logic [5:0] decide_entry;
  logic stream_hit;                          // packet now passing the decide stage
  logic [5:0] stream_entry;
  logic decide_hit_now;
  logic [5:0] decide_entry_now;
  logic decide_go;
  logic answer_to_decide;

  assign answer_to_decide = answer_due & ~answer_in_arrive;

  always_comb begin
    if (!decide_first) begin
      decide_hit_now = stream_hit;
      decide_entry_now = stream_entry;
    end else if (answer_to_decide) begin
      decide_hit_now = claim_hit;
      decide_entry_now = claim_entry;
    end else begin
      decide_hit_now = decide_hit;
      decide_entry_now = decide_entry;
    end
  end

  // WRITE ARBITRATION
  logic write_valid;
  logic write_fire;
  logic slot_free;
  logic [8:0] payload_used;
  logic payload_request;
  logic payload_grant;
  logic payload_wins_next;
  logic slot_ack_grant;
  logic slot_atomic_grant;
  logic side_grant;                          // atomic header written beside the payload
  logic any_grant;

  assign slot_free = ~write_valid | write_fire;
  assign payload_request = decide_valid & decide_hit_now & (payload_used < 9'(PAYLOAD_BEATS));

  rrp_write_arbiter u_arbiter (
    .clk               (clk),
    .rst_n             (rst_n),
    .slot_free         (slot_free),
    .payload_valid     (payload_request),
    .ack_valid         (ack_hdr_valid),
    .atomic_valid      (atomic_hdr_valid),
    .payload_grant     (payload_grant),
    .ack_grant         (slot_ack_grant),
    .atomic_grant      (slot_atomic_grant),
    .payload_wins_next (payload_wins_next)
  );

  // An ACK or NAK beat is sent from the selection header and needs no write, so an ACK that loses
  // the slot to payload is granted all the same, unless an atomic header goes beside the payload.
  // Only payload and slot-granted atomic headers enter the write stage.
  assign ack_hdr_grant = slot_ack_grant | (payload_grant & ack_hdr_valid & ~side_grant);
  assign atomic_hdr_grant = slot_atomic_grant | side_grant;
  assign any_grant = payload_grant | slot_atomic_grant;
  assign decide_go = decide_valid & (~decide_hit_now | payload_grant);
  assign arrive_go = arrive_valid & (~decide_valid | decide_go);

  // INPUT PIPELINE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      arrive_valid <= 1'b0;
      decide_valid <= 1'b0;
      claim_valid <= 1'b0;
      answer_due <= 1'b0;
      answer_in_arrive <= 1'b0;
      stream_hit <= 1'b0;
    end else begin
      if (accept) begin
        in_packet <= ~rresp_in_last;
      end
      arrive_valid <= accept | (arrive_valid & ~arrive_go);
      decide_valid <= arrive_go | (decide_valid & ~decide_go);
      claim_valid <= accept & ~in_packet;
      answer_due <= claim_valid;
      answer_in_arrive <= ~arrive_go;
      if (decide_go & decide_first) begin
        stream_hit <= decide_hit_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      arrive_first <= ~in_packet;
      arrive_last <= rresp_in_last;
      arrive_bytes <= in_bytes;
      arrive_data <= rresp_in_data;
    end
    if (accept & ~in_packet) begin
      claim_qpn <= rresp_in_user[QPN_W-1:0];
      claim_psn <= rresp_in_user[QPN_W +: PSN_W];
    end
    if (answer_due & answer_in_arrive & ~arrive_go) begin
      arrive_hit <= claim_hit;
      arrive_entry <= claim_entry;
    end
    if (answer_to_decide & ~decide_go) begin
      decide_hit <= claim_hit;
      decide_entry <= claim_entry;
    end
    if (arrive_go) begin
      decide_first <= arrive_first;
      decide_last <= arrive_last;
      decide_bytes <= arrive_bytes;
      decide_data <= arrive_data;
      decide_hit <= (answer_due & answer_in_arrive) ? claim_hit : arrive_hit;
      decide_entry <= (answer_due & answer_in_arrive) ? claim_entry : arrive_entry;
    end
    if (decide_go & decide_first) begin
      stream_entry <= decide_entry_now;
    end
  end

  // WRITE STAGE
  logic write_header;
  logic write_last;
  logic [5:0] write_entry;
  logic [6:0] write_bytes;
  logic [511:0] write_data;
  logic [5:0] header_entry;                  // ACK or atomic header granted last
  logic [GEN_W-1:0] header_gen;
  logic ack_done;
  logic side_valid;
  logic side_bank;
  logic [191:0] side_data;
  logic [511:0] side_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      ack_done <= 1'b0;
    end else begin
      write_valid <= (write_valid & ~write_fire) | any_grant;
      ack_done <= ack_hdr_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (payload_grant) begin
      write_header <= 1'b0;
      write_entry <= decide_entry_now;
      write_last <= decide_last;
      write_bytes <= decide_bytes;
    end else if (slot_atomic_grant) begin
      write_header <= 1'b1;
    end
  end

  // Grants stop while an atomic header waits in the write stage, and an ACK is never granted
  // with an atomic header, so the done pulses never meet and one register serves both.
  always_ff @(posedge clk) begin
    if (ack_hdr_grant) begin
      header_entry <= ack_hdr_entry;
      header_gen <= ack_hdr_gen;
    end else if (atomic_hdr_grant) begin
      header_entry <= atomic_hdr_entry;
      header_gen <= '0;
    end
  end

  // Header beats only use their low 24 bytes, so the rest of the stage loads payload alone.
  always_ff @(posedge clk) begin
    if (payload_grant) begin
      write_data <= decide_data;
    end else if (slot_atomic_grant) begin
      write_data[191:0] <= atomic_hdr_data;
    end
  end

  // PAYLOAD BUDGET AND INPUT READY
  logic read_enable;
  logic payload_read;
  logic [8:0] bank_free_count [2];
  logic arrive_valid_next;
  logic decide_valid_next;
  logic write_valid_next;
  logic decide_assured;

  assign arrive_valid_next = accept | (arrive_valid & ~arrive_go);
  assign decide_valid_next = arrive_go | (decide_valid & ~decide_go);
  assign write_valid_next = (write_valid & ~write_fire) | any_grant;

  // Ready is a register, so it only rises when the decide stage is sure to move in the next
  // cycle whatever the read sequencer does then.
  assign decide_assured = (~write_valid_next | ((bank_free_count[0] >= 9'd2) & (bank_free_count[1] >= 9'd2)))
                          & (payload_used <= 9'(PAYLOAD_BEATS - 2))
                          & payload_wins_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      payload_used <= 9'd0;
      rresp_in_ready <= 1'b0;
    end else begin
      payload_used <= payload_used + 9'(payload_grant) - 9'(payload_read);
      rresp_in_ready <= ~arrive_valid_next | ~decide_valid_next | decide_assured;
    end
  end

  // WRITE PLACEMENT
  // A write never goes to the bank being read, and with no read it takes the emptier bank.
  logic bank_access;                         // the read in this cycle uses a bank
  logic [PTR_W-1:0] read_ptr;
  logic [7:0] bank_row [2];
  logic bank_row_valid [2];
  logic [8:0] bank_free_count_next [2];
  logic prefer_bank;
  logic write_bank;
  logic [PTR_W-1:0] write_ptr;

  always_comb begin
    if (bank_access) begin
      write_bank = ~read_ptr[0];
      write_fire = write_valid & bank_row_valid[~read_ptr[0]];
    end else begin
      write_bank = bank_row_valid[prefer_bank] ? prefer_bank : ~prefer_bank;
      write_fire = write_valid & (bank_row_valid[0] | bank_row_valid[1]);
    end
  end

  assign write_ptr = {bank_row[write_bank], write_bank};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_bank <= 1'b0;
    end else begin
      prefer_bank <= bank_free_count_next[1] > bank_free_count_next[0];
    end
  end

  // WRITE COMPLETION
  assign side_bank = ~write_bank;
  assign hdr_done_valid = (write_fire & write_header) | side_valid | ack_done;
  assign hdr_done_entry = header_entry;
  assign hdr_done_gen = header_gen;
  assign packet_done_valid = write_fire & ~write_header & write_last;
  assign packet_done_entry = write_entry;

  // ENTRY HEADER BEATS AND BYTE COUNTS
  // Only atomic entries have a header beat, and each is written once, so no beat is ever replaced.
  logic [PTR_W-1:0] header_ptr [ENTRIES];
  logic [6:0] last_bytes [ENTRIES];
  logic take_header_kind;

  always_ff @(posedge clk) begin
    if (write_fire & write_header) begin
      header_ptr[header_entry] <= write_ptr;
    end else if (side_valid) begin
      header_ptr[header_entry] <= {bank_row[side_bank], side_bank};
    end
    if (write_fire & ~write_header) begin
      last_bytes[write_entry] <= write_bytes;
    end
  end

  // BEAT LISTS
  logic read_last;
  logic packet_header_beat;
  logic [5:0] packet_entry;
  logic packet_end;
  logic [PTR_W-1:0] link_ptr;
  logic link_last;
  logic [PTR_W-1:0] head_ptr;
  logic head_last;
  logic head_valid;

  assign packet_end = read_enable & read_last & ~packet_header_beat;

  rrp_beat_list #(
    .ENTRIES (ENTRIES)
  ) u_beat_list (
    .clk          (clk),
    .rst_n        (rst_n),
    .append_valid (write_fire & ~write_header),
    .append_entry (write_entry),
    .append_ptr   (write_ptr),
    .append_last  (write_last),
    .lookup_ptr   (read_ptr),
    .link_ptr     (link_ptr),
    .link_last    (link_last),
    .pop_valid    (packet_end),
    .pop_entry    (packet_entry),
    .head_entry   (sel_entry),
    .head_ptr     (head_ptr),
    .head_last    (head_last),
    .head_valid   (head_valid)
  );

  // SRAM BANKS
  logic [1:0][511:0] bank_data;

  for (genvar bank = 0; bank < 2; bank++) begin : bank_g
    logic bank_read;
    logic bank_write;
    logic bank_side;

    assign bank_read = bank_access & (read_ptr[0] == 1'(bank));
    assign bank_write = write_fire & (write_bank == 1'(bank));
    assign bank_side = side_valid & (side_bank == 1'(bank));

    rrp_row_alloc u_alloc (
      .clk             (clk),
      .rst_n           (rst_n),
      .alloc           (bank_write | bank_side),
      .read_free_valid (bank_read),
      .read_free_row   (read_ptr[PTR_W-1:1]),
      .row             (bank_row[bank]),
      .row_valid       (bank_row_valid[bank]),
      .free_count      (bank_free_count[bank]),
      .free_count_next (bank_free_count_next[bank])
    );

    // A side header fills the three low lanes only.
    for (genvar lane = 0; lane < 8; lane++) begin : lane_g
      logic lane_side;

      assign lane_side = bank_side & (lane < 3);

      rrp_sram_256x64 u_sram (
        .clk       (clk),
        .test_mode (test_mode),
        .ce        (bank_read | bank_write | lane_side),
        .we        (bank_write | lane_side),
        .addr      ((bank_write | bank_side) ? bank_row[bank] : read_ptr[PTR_W-1:1]),
        .wdata     (lane_side ? side_beat[64 * lane +: 64] : write_data[64 * lane +: 64]),
        .rdata     (bank_data[bank][64 * lane +: 64])
      );
    end

    a_bank_single: assert property (@(posedge clk) disable iff (!rst_n) !(bank_read & bank_write));
    a_bank_side: assert property (@(posedge clk) disable iff (!rst_n) !(bank_side & (bank_read | bank_write)));
  end

  // READ SEQUENCER
  // The sequencer decides in each cycle what the banks read in the next, so the macro address
  // comes from a register. A packet whose last beat leaves bytes over for the framer is followed
  // by one cycle without a read. Its last beat is only issued with two credits in hand, and the
  // second is spent in the cycle that decides on the flush slot.
  logic read_pending;                        // read_ptr waits for a credit
  logic read_first;
  logic [3:0] credits;
  logic [4:0] credit_sum;
  logic packet_flush;
  logic [6:0] packet_last_bytes;
  logic [127:0] packet_header;
  logic [4:0] packet_hdr_bytes;
  logic [QPN_W-1:0] packet_qpn;
  logic continuing;
  logic [PTR_W-1:0] next_ptr;
  logic next_last;
  logic next_issue;
  logic flush_slot;
  logic same_list;
  logic [PTR_W-1:0] take_ptr;
  logic take_last;
  logic [6:0] take_bytes;
  logic take_flush;
  logic spent;
  logic take_ready;                          // a selection can be taken in this cycle
  logic take_ack;
  logic packet_ack;                          // ACK or NAK beat, sent from the selection header
  logic [3:0] credits_next;
  logic read_enable_next;
  logic read_pending_next;
  logic read_last_next;
  logic packet_flush_next;

  assign payload_read = read_enable & ~packet_header_beat;
  assign credit_sum = {1'b0, credits} + 5'(credit_return);
  assign continuing = read_pending | (read_enable & ~read_last);
  assign sel_take = sel_valid & take_ready;

  // Next beat of the packet
  assign next_ptr = read_pending ? read_ptr : link_ptr;
  assign next_last = read_pending ? read_last : link_last;
  assign next_issue = credit_sum >= ((next_last & packet_flush) ? 5'd2 : 5'd1);

  // First beat of the selection
  // The head of the entry read last is only updated at the end of this cycle, so a take of
  // that entry right behind its previous packet follows the link of the beat just read.
  assign take_header_kind = sel_kind != KIND_READ;
  assign take_ack = sel_kind == KIND_ACK;
  assign same_list = packet_end & (sel_entry == packet_entry);

  always_comb begin
    if (take_header_kind) begin
      take_ptr = header_ptr[sel_entry];
      take_last = 1'b1;
    end else if (same_list) begin
      take_ptr = link_ptr;
      take_last = link_last;
    end else begin
      take_ptr = head_ptr;
      take_last = head_last;
    end
  end

  assign take_bytes = (take_header_kind ? 7'(sel_hdr_bytes) : (sel_final ? last_bytes[sel_entry] : 7'd64));
  assign take_flush = ~take_header_kind & ((7'(sel_hdr_bytes) + take_bytes) > 7'd64);

  // Credits
  assign flush_slot = read_enable & read_last & packet_flush;
  assign spent = (continuing & next_issue) | sel_take | flush_slot;

  // Sequencer state
  always_comb begin
    credits_next = 4'(credit_sum - 5'(spent));
    if (continuing) begin
      read_enable_next = next_issue;
      read_pending_next = ~next_issue;
      read_last_next = next_last;
    end else begin
      read_enable_next = sel_take;
      read_pending_next = 1'b0;
      read_last_next = sel_take ? take_last : read_last;
    end
    packet_flush_next = sel_take ? take_flush : packet_flush;
  end

  // The take is decided a cycle ahead from the next sequencer state. Credits returned in the
  // take's own cycle are not counted, so a take may wait one cycle more than it strictly must.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_pending <= 1'b0;
      credits <= 4'(CREDITS);
      packet_flush <= 1'b0;
      packet_header_beat <= 1'b0;
      packet_ack <= 1'b0;
      bank_access <= 1'b0;
      take_ready <= 1'b1;
    end else begin
      credits <= credits_next;
      read_enable <= read_enable_next;
      bank_access <= read_enable_next & ~(sel_take ? take_ack : packet_ack);
      read_pending <= read_pending_next;
      packet_flush <= packet_flush_next;
      if (sel_take) begin
        packet_header_beat <= take_header_kind;
        packet_ack <= take_ack;
      end
      take_ready <= ~read_pending_next & (~read_enable_next | (read_last_next & ~packet_flush_next))
                    & (credits_next >= 4'd2);
    end
  end

  always_ff @(posedge clk) begin
    read_last <= read_last_next;
    if (continuing) begin
      read_ptr <= next_ptr;
      read_first <= 1'b0;
    end else if (sel_take) begin
      read_ptr <= take_ptr;
      read_first <= 1'b1;
    end
    if (sel_take) begin
      packet_entry <= sel_entry;
      packet_last_bytes <= take_bytes;
      packet_header <= sel_header;
      packet_hdr_bytes <= sel_hdr_bytes;
      packet_qpn <= sel_qpn;
    end
  end

  // SIDE WRITE
  // When payload wins the slot and the sequencer will read no bank in the next cycle, the atomic
  // header offered now is written then as well, in the bank the payload does not take. Each bank
  // must have two free rows now, so both still have one when the two writes land.
  assign side_grant = payload_grant & atomic_hdr_valid & ~continuing & (~sel_take | take_ack)
                      & (bank_free_count[0] >= 9'd2) & (bank_free_count[1] >= 9'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_valid <= 1'b0;
    end else begin
      side_valid <= side_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (side_grant) begin
      side_data <= atomic_hdr_data;
    end
  end

  assign side_beat = {320'd0, side_data};

  // FETCH STAGE
  // Read data is only valid in the cycle after the read, so it is registered there.
  logic fetch_valid;
  logic fetch_bank;
  logic fetch_first;
  logic fetch_last;
  logic fetch_header_beat;
  logic fetch_ack;
  logic [6:0] fetch_bytes;
  logic [127:0] fetch_header;
  logic [4:0] fetch_hdr_bytes;
  logic [QPN_W-1:0] fetch_qpn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      fetch_valid <= read_enable;
      beat_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      fetch_bank <= read_ptr[0];
      fetch_first <= read_first;
      fetch_last <= read_last;
      fetch_header_beat <= packet_header_beat;
      fetch_ack <= packet_ack;
      fetch_bytes <= (read_last | packet_header_beat) ? packet_last_bytes : 7'd64;
      fetch_hdr_bytes <= packet_hdr_bytes;
      fetch_qpn <= packet_qpn;
    end
    if (read_enable & read_first) begin
      fetch_header <= packet_header;
    end
    // The selection header of an ACK entry carries a read-response opcode, so byte 0 is replaced.
    // The framer keeps only the low 16 bytes of a header beat, so the upper lanes need no select.
    if (fetch_valid) begin
      beat_data[511:128] <= bank_data[fetch_bank][511:128];
      beat_data[127:0] <= fetch_ack ? {fetch_header[127:8], OP_ACKNOWLEDGE} : bank_data[fetch_bank][127:0];
      beat_first <= fetch_first;
      beat_last <= fetch_last;
      beat_is_header <= fetch_header_beat;
      beat_bytes <= fetch_bytes;
      beat_hdr_bytes <= fetch_hdr_bytes;
      beat_qpn <= fetch_qpn;
    end
    if (fetch_valid & fetch_first) begin
      beat_header <= fetch_header;
    end
  end

  // EVENTS
  // EV_TX_PACKET counts packets as the read sequencer takes them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= '0;
      events[EV_RRESP_DROP] <= decide_go & decide_first & ~decide_hit_now;
      events[EV_TX_PACKET] <= sel_take;
    end
  end

  // CHECKS
  a_accept_room: assert property (@(posedge clk) disable iff (!rst_n) !accept || (~arrive_valid | arrive_go));
  a_payload_budget: assert property (@(posedge clk) disable iff (!rst_n) payload_used <= 9'(PAYLOAD_BEATS));
  a_credits_bound: assert property (@(posedge clk) disable iff (!rst_n) credit_sum <= 5'(CREDITS));
  a_credits_spent: assert property (@(posedge clk) disable iff (!rst_n) credit_sum >= 5'(spent));
  a_take_list: assert property (@(posedge clk) disable iff (!rst_n)
    !(sel_take & ~take_header_kind & ~same_list) || head_valid);
  a_take_retire: assert property (@(posedge clk) disable iff (!rst_n)
    !sel_take || (sel_retire == (take_header_kind | sel_final)));
  a_header_once: assert property (@(posedge clk) disable iff (!rst_n)
    !(sel_take & take_header_kind & write_fire & write_header) || (sel_entry != header_entry));
  a_done_once: assert property (@(posedge clk) disable iff (!rst_n)
    (32'(ack_done) + 32'(side_valid) + 32'(write_fire & write_header)) <= 1);
  a_side_free: assert property (@(posedge clk) disable iff (!rst_n)
    !side_valid || (~bank_access & write_fire & bank_row_valid[side_bank]));
  a_bank_access: assert property (@(posedge clk) disable iff (!rst_n) bank_access == (read_enable & ~packet_ack));

endmodule
