// Ordering table that releases pending responses in PSN order per QP.
module rrp_order_table
  import lomami_pkg::*;
#(
  parameter int ENTRIES = 48
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [15:0] pkey,

  // RESPONSE RECORDS
  input  logic resp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  response_t resp,                        // the replay log fields are for the atomic unit
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0] insert_entry,
  output logic [6:0] table_free,
  output logic [4:0] ack_queue_free,

  // ATOMIC RESULTS
  input  logic atomic_result_valid,
  input  atomic_result_t atomic_result,
  output logic atomic_result_ready,

  // HEADER SOURCES
  output logic ack_hdr_valid,
  output logic [5:0] ack_hdr_entry,
  output logic [GEN_W-1:0] ack_hdr_gen,
  input  logic ack_hdr_grant,
  output logic atomic_hdr_valid,
  output logic [5:0] atomic_hdr_entry,
  output logic [191:0] atomic_hdr_data,
  input  logic atomic_hdr_grant,
  input  logic hdr_done_valid,
  input  logic [5:0] hdr_done_entry,
  input  logic [GEN_W-1:0] hdr_done_gen,

  // PAYLOAD CLAIMS
  input  logic claim_valid,
  input  logic [QPN_W-1:0] claim_qpn,
  input  logic [PSN_W-1:0] claim_psn,
  output logic claim_hit,
  output logic [5:0] claim_entry,
  input  logic packet_done_valid,
  input  logic [5:0] packet_done_entry,

  // SELECTION
  output logic sel_valid,
  output logic [5:0] sel_entry,
  output logic [1:0] sel_kind,
  output logic sel_retire,
  output logic sel_final,
  output logic [127:0] sel_header,
  output logic [4:0] sel_hdr_bytes,
  output logic [QPN_W-1:0] sel_qpn,
  input  logic sel_take
);

  localparam int COMPLETE_W = $clog2(PAYLOAD_BEATS + 1);
  localparam int ACK_RECORD_W = 6 + GEN_W;
  localparam int ATOMIC_RECORD_W = $bits(atomic_result_t);

  // HEADER FORMAT
  function automatic logic [23:0] swap24(input logic [23:0] value);
    return {value[7:0], value[15:8], value[23:16]};
  endfunction

  function automatic logic [63:0] swap64(input logic [63:0] value);
    logic [63:0] swapped;
    for (int i = 0; i < 8; i++) begin
      swapped[8 * i +: 8] = value[8 * (7 - i) +: 8];
    end
    return swapped;
  endfunction

  // BTH and AETH, byte 0 in bits 7:0
  function automatic logic [127:0] build_header(
    input logic [7:0] opcode,
    input logic [15:0] partition_key,
    input logic [23:0] dest_qpn,
    input logic [PSN_W-1:0] psn,
    input logic [7:0] syndrome,
    input logic [MSN_W-1:0] msn,
    input logic [1:0] pad
  );
    return {swap24(msn), syndrome, swap24(psn), 8'h00, swap24(dest_qpn), 8'h00,
            partition_key[7:0], partition_key[15:8], {2'b00, pad, 4'h0}, opcode};
  endfunction

  // ENTRY NUMBERS
  function automatic logic [5:0] entry_index(input logic [ENTRIES-1:0] onehot);
    logic [5:0] index;
    index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (onehot[i]) begin
        index = index | 6'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [ENTRIES-1:0] entry_decode(input logic [5:0] index);
    logic [ENTRIES-1:0] onehot;
    for (int i = 0; i < ENTRIES; i++) begin
      onehot[i] = (index == 6'(i));
    end
    return onehot;
  endfunction

  // ENTRY STATE
  logic [ENTRIES-1:0] valid_q;
  logic [ENTRIES-1:0] ready_q;                     // header written, or a read packet buffered
  logic [ENTRIES-1:0] newest_q;                    // no later entry of the same QP
  logic [ENTRIES-1:0] first_sent_q;
  logic [1:0] kind_q [ENTRIES];
  logic [QPN_W-1:0] qpn_q [ENTRIES];
  logic [23:0] dest_qpn_q [ENTRIES];
  logic [PSN_W-1:0] psn_q [ENTRIES];               // a read entry's send PSN
  logic [MSN_W-1:0] msn_q [ENTRIES];
  logic [7:0] syndrome_q [ENTRIES];
  logic [GEN_W-1:0] gen_q [ENTRIES];
  logic [ENTRIES-1:0] pred_q [ENTRIES];
  logic [PKT_W-1:0] unclaimed_q [ENTRIES];
  logic [PKT_W-1:0] remaining_q [ENTRIES];         // packets not yet sent
  logic [1:0] pad_q [ENTRIES];                     // pad bytes of a read's last packet
  logic [COMPLETE_W-1:0] complete_q [ENTRIES];     // packets buffered and not yet sent
  logic [PSN_W-1:0] arrival_psn_q [ENTRIES];       // PSN the next claim must carry

  // SELECTION
  // Only the one-hot selection is registered. The selected entry's fields are read from the entry
  // in the next cycle, which keeps the wide field multiplexer out of the select loop. An eligible
  // entry has no predecessor and so is never replaced, and a take updates the entry at the same
  // edge at which the next selection is registered, so the fields read are those of the selection.
  logic sel_valid_q;
  logic [ENTRIES-1:0] sel_onehot_q;
  logic selected_retire;                           // the selected entry retires when taken
  logic [PSN_W-1:0] selected_psn;
  logic [PKT_W-1:0] selected_remaining;

  // TAKE AND RETIRE
  logic take;
  logic retire;
  logic [ENTRIES-1:0] take_column;
  logic [ENTRIES-1:0] retire_column;
  logic [PSN_W-1:0] sent_psn;
  logic [PKT_W-1:0] sent_remaining;

  logic [ENTRIES-1:0] offer_retire;

  assign take = sel_valid_q & sel_take;
  assign retire = take & selected_retire;
  assign take_column = sel_onehot_q & {ENTRIES{take}};
  assign retire_column = take_column & offer_retire;
  assign sent_psn = selected_psn + 1'b1;
  assign sent_remaining = selected_remaining - 1'b1;

  // ENTRY TERMS
  logic [ENTRIES-1:0] pred_any;
  logic [ENTRIES-1:0] pred_unselected;             // a predecessor other than the selected entry
  logic [ENTRIES-1:0] replaceable;
  logic [ENTRIES-1:0] response_kind;               // read or atomic
  logic [ENTRIES-1:0] read_waiting;
  logic [ENTRIES-1:0] more_complete;
  logic [ENTRIES-1:0] last_packet;
  logic [ENTRIES-1:0] long_header;                 // atomic acknowledgment, 24 bytes
  logic [GEN_W-1:0] next_gen [ENTRIES];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      pred_any[i] = |pred_q[i];
      pred_unselected[i] = |(pred_q[i] & ~sel_onehot_q);
      replaceable[i] = valid_q[i] & newest_q[i] & (kind_q[i] == KIND_ACK) & (syndrome_q[i][7:5] == SYN_ACK);
      response_kind[i] = (kind_q[i] == KIND_READ) | (kind_q[i] == KIND_ATOMIC);
      read_waiting[i] = valid_q[i] & (kind_q[i] == KIND_READ) & (unclaimed_q[i] != '0);
      more_complete[i] = |complete_q[i][COMPLETE_W-1:1];
      last_packet[i] = (remaining_q[i] == PKT_W'(1));
      long_header[i] = (kind_q[i] == KIND_ATOMIC) & (syndrome_q[i][7:5] == SYN_ACK);
      next_gen[i] = gen_q[i] + 1'b1;
    end
  end

  // INSERT
  logic [ENTRIES-1:0] qpn_match;
  logic [ENTRIES-1:0] insert_pred;
  logic [ENTRIES-1:0] replace_hit;
  logic [ENTRIES-1:0] free_onehot;
  logic [ENTRIES-1:0] insert_write;
  logic [ENTRIES-1:0] insert_onehot;
  logic [ENTRIES-1:0] response_waits;              // a read or atomic predecessor stays
  logic [ENTRIES-1:0] replace_ready;
  logic replacing;
  logic insert_new;
  logic ack_push;
  logic [5:0] ack_push_entry;
  logic [GEN_W-1:0] ack_push_gen;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      qpn_match[i] = valid_q[i] & (qpn_q[i] == resp.qpn);
      insert_pred[i] = qpn_match[i] & ~retire_column[i];
    end
  end

  // Every other entry of the QP is a predecessor of its newest one, so the newest entry's own vector
  // tells whether a read or atomic entry still stands in front of it after this cycle's retire.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      response_waits[i] = |(pred_q[i] & response_kind & ~retire_column);
      replace_ready[i] = replaceable[i] & response_waits[i];
    end
  end

  assign replace_hit = {ENTRIES{resp_valid & (resp.kind == KIND_ACK)}} & qpn_match & replace_ready;

  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      free_onehot[i] = ~valid_q[i] & ~taken;
      taken = taken | ~valid_q[i];
    end
  end

  always_comb begin
    ack_push_gen = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (replace_hit[i]) begin
        ack_push_gen = ack_push_gen | next_gen[i];
      end
    end
  end

  assign replacing = |replace_hit;
  assign insert_new = resp_valid & ~replacing;
  // The lowest free entry is written on every record, so the fields do not wait for the replacement decision.
  assign insert_write = free_onehot & {ENTRIES{resp_valid}};
  assign insert_onehot = free_onehot & {ENTRIES{insert_new}};
  assign insert_entry = entry_index(free_onehot);

  assign ack_push = resp_valid & (resp.kind == KIND_ACK);
  assign ack_push_entry = replacing ? entry_index(replace_hit) : insert_entry;

  // HEADER AND PACKET COMPLETION
  logic [ENTRIES-1:0] hdr_done_onehot;
  logic [ENTRIES-1:0] packet_done_onehot;
  logic [ENTRIES-1:0] header_done;
  logic [ENTRIES-1:0] packet_complete;
  logic [COMPLETE_W-1:0] done_complete;
  logic [COMPLETE_W-1:0] taken_complete;

  assign hdr_done_onehot = entry_decode(hdr_done_entry) & {ENTRIES{hdr_done_valid}};
  assign packet_done_onehot = entry_decode(packet_done_entry) & {ENTRIES{packet_done_valid}};

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      header_done[i] = hdr_done_onehot[i]
                     & ((kind_q[i] == KIND_ATOMIC) | ((kind_q[i] == KIND_ACK) & (gen_q[i] == hdr_done_gen)));
      packet_complete[i] = packet_done_onehot[i] & (kind_q[i] == KIND_READ);
    end
  end

  always_comb begin
    done_complete = '0;
    taken_complete = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (packet_done_onehot[i]) begin
        done_complete = done_complete | complete_q[i];
      end
      if (sel_onehot_q[i]) begin
        taken_complete = taken_complete | complete_q[i];
      end
    end
  end

  // ELIGIBILITY AFTER THIS CYCLE
  // Both outcomes of sel_take are arbitrated, so the take only selects between the two grants.
  // A replacement is left out because its entry keeps a predecessor and so cannot be eligible.
  logic [ENTRIES-1:0] eligible_kept;
  logic [ENTRIES-1:0] eligible_taken;
  logic [1:0][ENTRIES-1:0] grant;
  logic [ENTRIES-1:0] winner;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic becomes_ready;
      becomes_ready = header_done[i] | packet_complete[i];
      eligible_kept[i] = valid_q[i] & (ready_q[i] | becomes_ready) & ~pred_any[i];
      eligible_taken[i] = valid_q[i] & ~(sel_onehot_q[i] & offer_retire[i])
                        & ((ready_q[i] & ~(sel_onehot_q[i] & ~more_complete[i])) | becomes_ready)
                        & (~pred_any[i] | (~pred_unselected[i] & selected_retire));
    end
  end

  rrp_age_matrix #(
    .ENTRIES  (ENTRIES),
    .REQUESTS (2)
  ) u_age (
    .clk     (clk),
    .insert  (insert_write),
    .request ({eligible_taken, eligible_kept}),
    .grant   (grant)
  );

  assign winner = take ? grant[1] : grant[0];

  // OFFER FIELDS PER ENTRY
  logic [7:0] offer_opcode [ENTRIES];
  logic [4:0] offer_hdr_bytes [ENTRIES];
  logic [ENTRIES-1:0] offer_aeth;                  // AETH present, so not a middle packet
  logic [ENTRIES-1:0] offer_final;
  logic [1:0] offer_pad [ENTRIES];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic middle;
      middle = (kind_q[i] == KIND_READ) & first_sent_q[i] & ~last_packet[i];
      case ({first_sent_q[i], last_packet[i]})
        2'b00: offer_opcode[i] = OP_READ_RESP_FIRST;
        2'b01: offer_opcode[i] = OP_READ_RESP_ONLY;
        2'b10: offer_opcode[i] = OP_READ_RESP_MIDDLE;
        default: offer_opcode[i] = OP_READ_RESP_LAST;
      endcase
      if (middle) begin
        offer_hdr_bytes[i] = 5'd12;
      end else if (long_header[i]) begin
        offer_hdr_bytes[i] = 5'd24;
      end else begin
        offer_hdr_bytes[i] = 5'd16;
      end
      offer_aeth[i] = ~middle;
      offer_retire[i] = (kind_q[i] != KIND_READ) | last_packet[i];
      offer_final[i] = (kind_q[i] == KIND_READ) & last_packet[i];
      offer_pad[i] = offer_final[i] ? pad_q[i] : 2'd0;
    end
  end

  // SELECTED ENTRY'S FIELDS
  logic [5:0] selected_entry;
  logic [1:0] selected_kind;
  logic [QPN_W-1:0] selected_qpn;
  logic [23:0] selected_dest_qpn;
  logic [MSN_W-1:0] selected_msn;
  logic [7:0] selected_syndrome;
  logic [7:0] selected_opcode;
  logic [4:0] selected_hdr_bytes;
  logic selected_final;
  logic [1:0] selected_pad;

  always_comb begin
    selected_entry = '0;
    selected_kind = '0;
    selected_qpn = '0;
    selected_dest_qpn = '0;
    selected_psn = '0;
    selected_msn = '0;
    selected_syndrome = '0;
    selected_opcode = '0;
    selected_hdr_bytes = '0;
    selected_remaining = '0;
    selected_retire = 1'b0;
    selected_final = 1'b0;
    selected_pad = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (sel_onehot_q[i]) begin
        selected_entry = selected_entry | 6'(i);
        selected_kind = selected_kind | kind_q[i];
        selected_qpn = selected_qpn | qpn_q[i];
        selected_dest_qpn = selected_dest_qpn | dest_qpn_q[i];
        selected_psn = selected_psn | psn_q[i];
        selected_opcode = selected_opcode | offer_opcode[i];
        selected_hdr_bytes = selected_hdr_bytes | offer_hdr_bytes[i];
        selected_remaining = selected_remaining | remaining_q[i];
        selected_retire = selected_retire | offer_retire[i];
        selected_final = selected_final | offer_final[i];
        selected_pad = selected_pad | offer_pad[i];
      end
      if (sel_onehot_q[i] & offer_aeth[i]) begin
        selected_msn = selected_msn | msn_q[i];
        selected_syndrome = selected_syndrome | syndrome_q[i];
      end
    end
  end

  // NEXT SELECTION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_valid_q <= 1'b0;
    end else begin
      sel_valid_q <= take ? |eligible_taken : |eligible_kept;
    end
  end

  always_ff @(posedge clk) begin
    sel_onehot_q <= winner;
  end

  assign sel_valid = sel_valid_q;
  assign sel_entry = selected_entry;
  assign sel_kind = selected_kind;
  assign sel_retire = selected_retire;
  assign sel_final = selected_final;
  assign sel_header = build_header(selected_opcode, pkey, selected_dest_qpn, selected_psn, selected_syndrome,
                                   selected_msn, selected_pad);
  assign sel_hdr_bytes = selected_hdr_bytes;
  assign sel_qpn = selected_qpn;

  // PAYLOAD CLAIMS
  logic [ENTRIES-1:0] claim_candidate;             // oldest read of the QP still awaiting packets
  logic [ENTRIES-1:0] claim_match;
  logic [PSN_W-1:0] claimed_psn;
  logic claim_hit_q;
  logic [5:0] claim_entry_q;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      claim_candidate[i] = claim_valid & read_waiting[i] & ~|(pred_q[i] & read_waiting) & (qpn_q[i] == claim_qpn);
      claim_match[i] = claim_candidate[i] & (arrival_psn_q[i] == claim_psn);
    end
  end

  assign claimed_psn = claim_psn + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_hit_q <= 1'b0;
    end else begin
      claim_hit_q <= |claim_match;
    end
  end

  always_ff @(posedge clk) begin
    claim_entry_q <= entry_index(claim_candidate);
  end

  assign claim_hit = claim_hit_q;
  assign claim_entry = claim_entry_q;

  // ACK HEADER QUEUE
  // The offer register is one of the 16 places, so the store holds 15 records.
  logic [ACK_RECORD_W-1:0] ack_head;
  logic ack_store_empty;
  logic ack_store_push;
  logic ack_store_pop;
  logic [5:0] ack_head_entry;
  logic [GEN_W-1:0] ack_head_gen;
  logic [ENTRIES-1:0] ack_head_onehot;
  logic [GEN_W-1:0] ack_head_current_gen;
  logic ack_head_stale;
  logic ack_offer_free;
  logic ack_load_head;
  logic ack_load_record;
  logic ack_drop;

  rrp_header_queue #(
    .WIDTH (ACK_RECORD_W),
    .DEPTH (ACK_QUEUE_DEPTH - 1)
  ) u_ack_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (ack_store_push),
    .push_record ({ack_push_entry, ack_push_gen}),
    .pop         (ack_store_pop),
    .head        (ack_head),
    .empty       (ack_store_empty)
  );

  assign {ack_head_entry, ack_head_gen} = ack_head;
  assign ack_head_onehot = entry_decode(ack_head_entry);

  always_comb begin
    ack_head_current_gen = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (ack_head_onehot[i]) begin
        ack_head_current_gen = ack_head_current_gen | gen_q[i];
      end
    end
  end

  // ATOMIC HEADER QUEUE
  // The offer register is one of the 8 places, so the store holds 7 records.
  atomic_result_t atomic_head;
  atomic_result_t atomic_record;
  logic atomic_push;
  logic atomic_store_empty;
  logic atomic_store_push;
  logic atomic_store_pop;
  logic atomic_offer_free;
  logic atomic_load;
  logic [ENTRIES-1:0] atomic_nak_onehot;

  rrp_header_queue #(
    .WIDTH (ATOMIC_RECORD_W),
    .DEPTH (ATOMIC_QUEUE_DEPTH - 1)
  ) u_atomic_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (atomic_store_push),
    .push_record (atomic_result),
    .pop         (atomic_store_pop),
    .head        (atomic_head),
    .empty       (atomic_store_empty)
  );

  assign atomic_push = atomic_result_valid & atomic_result_ready;
  assign atomic_record = atomic_store_empty ? atomic_result : atomic_head;
  assign atomic_nak_onehot = entry_decode(atomic_result.entry) & {ENTRIES{atomic_push & atomic_result.nak}};

  // OFFER CONTROL
  // The queues take turns when both need it. A record that has reached its offer register stays there
  // until granted, even if its entry is replaced meanwhile.
  logic ack_wants;
  logic atomic_wants;
  logic atomic_turn_q;

  assign ack_head_stale = (ack_head_current_gen != ack_head_gen);
  assign ack_offer_free = ~ack_hdr_valid | ack_hdr_grant;
  assign ack_wants = ack_offer_free & ~ack_store_empty & ~ack_head_stale;
  assign atomic_offer_free = ~atomic_hdr_valid | atomic_hdr_grant;
  assign atomic_wants = atomic_offer_free & (~atomic_store_empty | atomic_push);

  assign atomic_load = atomic_wants & (~ack_wants | atomic_turn_q);
  assign atomic_store_pop = atomic_load & ~atomic_store_empty;
  assign atomic_store_push = atomic_push & ~(atomic_load & atomic_store_empty);

  assign ack_load_head = ack_wants & ~atomic_load;
  assign ack_drop = ~ack_store_empty & ack_head_stale;
  assign ack_store_pop = ack_load_head | ack_drop;
  assign ack_load_record = ack_offer_free & ack_store_empty & ack_push;
  assign ack_store_push = ack_push & ~ack_load_record;

  // ENTRY FIELD LOOKUP
  // ACK beats are sent from the selection header, so only the atomic queue looks up its entry.
  logic [ENTRIES-1:0] atomic_onehot;
  logic [23:0] atomic_dest_qpn;
  logic [PSN_W-1:0] atomic_psn;
  logic [MSN_W-1:0] atomic_msn;
  logic [7:0] atomic_syndrome;

  assign atomic_onehot = entry_decode(atomic_record.entry);

  always_comb begin
    atomic_dest_qpn = '0;
    atomic_psn = '0;
    atomic_msn = '0;
    atomic_syndrome = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (atomic_onehot[i]) begin
        atomic_dest_qpn = atomic_dest_qpn | dest_qpn_q[i];
        atomic_psn = atomic_psn | psn_q[i];
        atomic_msn = atomic_msn | msn_q[i];
        atomic_syndrome = atomic_syndrome | syndrome_q[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      atomic_turn_q <= 1'b0;
    end else if (ack_wants & atomic_wants) begin
      atomic_turn_q <= ~atomic_turn_q;
    end
  end

  // ACK OFFER
  logic [4:0] ack_free_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_hdr_valid <= 1'b0;
      ack_free_q <= 5'(ACK_QUEUE_DEPTH);
    end else begin
      if (ack_offer_free) begin
        ack_hdr_valid <= ack_load_head | ack_load_record;
      end
      ack_free_q <= ack_free_q - 5'(ack_push) + 5'(ack_hdr_valid & ack_hdr_grant) + 5'(ack_drop);
    end
  end

  always_ff @(posedge clk) begin
    if (ack_load_head) begin
      ack_hdr_entry <= ack_head_entry;
      ack_hdr_gen <= ack_head_gen;
    end else if (ack_load_record) begin
      ack_hdr_entry <= ack_push_entry;
      ack_hdr_gen <= ack_push_gen;
    end
  end

  assign ack_queue_free = ack_free_q;

  // ATOMIC OFFER
  logic [3:0] atomic_free_q;
  logic [3:0] atomic_free_next;

  assign atomic_free_next = atomic_free_q - 4'(atomic_push) + 4'(atomic_hdr_valid & atomic_hdr_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      atomic_hdr_valid <= 1'b0;
      atomic_free_q <= 4'(ATOMIC_QUEUE_DEPTH);
      atomic_result_ready <= 1'b0;
    end else begin
      if (atomic_offer_free) begin
        atomic_hdr_valid <= atomic_load;
      end
      atomic_free_q <= atomic_free_next;
      atomic_result_ready <= (atomic_free_next != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (atomic_load) begin
      atomic_hdr_entry <= atomic_record.entry;
      if (atomic_record.nak) begin
        atomic_hdr_data <= {64'h0, build_header(OP_ACKNOWLEDGE, pkey, atomic_dest_qpn, atomic_psn,
                                                {SYN_NAK, atomic_record.nak_code}, atomic_msn, 2'd0)};
      end else begin
        atomic_hdr_data <= {swap64(atomic_record.value),
                            build_header(OP_ATOMIC_ACKNOWLEDGE, pkey, atomic_dest_qpn, atomic_psn,
                                         atomic_syndrome, atomic_msn, 2'd0)};
      end
    end
  end

  // ENTRY UPDATE
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic rewrite;

    assign rewrite = insert_write[i] | replace_hit[i];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q[i] <= 1'b0;
        ready_q[i] <= 1'b0;
      end else begin
        if (insert_onehot[i]) begin
          valid_q[i] <= 1'b1;
        end else if (retire_column[i]) begin
          valid_q[i] <= 1'b0;
        end

        if (rewrite | retire_column[i]) begin
          ready_q[i] <= 1'b0;
        end else if (header_done[i] | packet_complete[i]) begin
          ready_q[i] <= 1'b1;
        end else if (take_column[i] & ~more_complete[i]) begin
          ready_q[i] <= 1'b0;
        end
      end
    end

    // Record fields
    always_ff @(posedge clk) begin
      if (insert_write[i]) begin
        kind_q[i] <= resp.kind;
        qpn_q[i] <= resp.qpn;
        pad_q[i] <= resp.pad;
      end

      if (insert_write[i]) begin
        newest_q[i] <= 1'b1;
      end else if (insert_new & insert_pred[i]) begin
        newest_q[i] <= 1'b0;
      end

      if (rewrite) begin
        dest_qpn_q[i] <= resp.dest_qpn;
        msn_q[i] <= resp.msn;
      end

      if (insert_write[i]) begin
        gen_q[i] <= '0;
      end else if (replace_hit[i]) begin
        gen_q[i] <= next_gen[i];
      end

      if (rewrite) begin
        syndrome_q[i] <= resp.syndrome;
      end else if (atomic_nak_onehot[i]) begin
        syndrome_q[i] <= {SYN_NAK, atomic_result.nak_code};
      end

      if (insert_write[i]) begin
        pred_q[i] <= insert_pred;
      end else if (retire) begin
        pred_q[i] <= pred_q[i] & ~sel_onehot_q;
      end
    end

    // Read progress
    always_ff @(posedge clk) begin
      if (rewrite) begin
        psn_q[i] <= resp.psn;
      end else if (take_column[i]) begin
        psn_q[i] <= sent_psn;
      end

      if (insert_write[i]) begin
        remaining_q[i] <= resp.packets;
        first_sent_q[i] <= 1'b0;
      end else if (take_column[i]) begin
        remaining_q[i] <= sent_remaining;
        first_sent_q[i] <= 1'b1;
      end

      if (insert_write[i]) begin
        complete_q[i] <= '0;
      end else if (packet_complete[i] & ~take_column[i]) begin
        complete_q[i] <= done_complete + 1'b1;
      end else if (take_column[i] & ~packet_complete[i]) begin
        complete_q[i] <= taken_complete - 1'b1;
      end

      if (insert_write[i]) begin
        unclaimed_q[i] <= resp.packets;
        arrival_psn_q[i] <= resp.psn;
      end else if (claim_match[i]) begin
        unclaimed_q[i] <= unclaimed_q[i] - 1'b1;
        arrival_psn_q[i] <= claimed_psn;
      end
    end
  end

  // FREE ENTRIES
  logic [6:0] free_after_retire;

  assign free_after_retire = table_free + 7'(retire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_free <= 7'(ENTRIES);
    end else if (insert_new) begin
      table_free <= free_after_retire - 1'b1;
    end else begin
      table_free <= free_after_retire;
    end
  end

  // INVARIANTS
  function automatic logic at_most_one(input logic [ENTRIES-1:0] vector);
    return (vector & (vector - 1'b1)) == '0;
  endfunction

  logic [ENTRIES-1:0] dangling_pred;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      dangling_pred[i] = valid_q[i] & |(pred_q[i] & ~valid_q);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!insert_new || free_onehot != '0);
      assert (!ack_push || ack_free_q != '0);
      assert (!sel_take || sel_valid_q);
      assert (!sel_valid_q || (sel_onehot_q != '0 && (sel_onehot_q & valid_q & ready_q & ~pred_any) == sel_onehot_q));
      assert (at_most_one(winner));
      assert (at_most_one(claim_candidate));
      assert (at_most_one(replace_hit));
      assert (dangling_pred == '0);
      assert (!sel_valid_q || (sel_onehot_q & (insert_write | replace_hit | atomic_nak_onehot)) == '0);
      assert (!hdr_done_valid || (hdr_done_onehot & valid_q) != '0);
      assert (!packet_done_valid || (packet_complete & valid_q) != '0);
      assert (!atomic_push || (entry_decode(atomic_result.entry) & valid_q) != '0);
    end
  end

endmodule
