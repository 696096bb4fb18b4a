package rrp_ref_model;

  // OPCODES
  localparam logic [7:0] OP_SEND_FIRST = 8'h00;
  localparam logic [7:0] OP_SEND_MIDDLE = 8'h01;
  localparam logic [7:0] OP_SEND_LAST = 8'h02;
  localparam logic [7:0] OP_SEND_LAST_IMM = 8'h03;
  localparam logic [7:0] OP_SEND_ONLY = 8'h04;
  localparam logic [7:0] OP_SEND_ONLY_IMM = 8'h05;
  localparam logic [7:0] OP_WRITE_FIRST = 8'h06;
  localparam logic [7:0] OP_WRITE_MIDDLE = 8'h07;
  localparam logic [7:0] OP_WRITE_LAST = 8'h08;
  localparam logic [7:0] OP_WRITE_LAST_IMM = 8'h09;
  localparam logic [7:0] OP_WRITE_ONLY = 8'h0A;
  localparam logic [7:0] OP_WRITE_ONLY_IMM = 8'h0B;
  localparam logic [7:0] OP_READ = 8'h0C;
  localparam logic [7:0] OP_READ_FIRST = 8'h0D;
  localparam logic [7:0] OP_READ_MIDDLE = 8'h0E;
  localparam logic [7:0] OP_READ_LAST = 8'h0F;
  localparam logic [7:0] OP_READ_ONLY = 8'h10;
  localparam logic [7:0] OP_ACK = 8'h11;
  localparam logic [7:0] OP_ATOMIC_ACK = 8'h12;
  localparam logic [7:0] OP_CMP_SWAP = 8'h13;
  localparam logic [7:0] OP_FETCH_ADD = 8'h14;
  localparam logic [7:0] OP_SEND_LAST_INV = 8'h16;
  localparam logic [7:0] OP_SEND_ONLY_INV = 8'h17;

  // VERDICTS
  localparam logic [1:0] VERDICT_NEW = 2'd0;
  localparam logic [1:0] VERDICT_DUPLICATE = 2'd1;
  localparam logic [1:0] VERDICT_OUT_OF_SEQUENCE = 2'd2;
  localparam logic [1:0] VERDICT_REJECTED = 2'd3;

  // QP STATES
  localparam logic [1:0] STATE_RESET = 2'd0;
  localparam logic [1:0] STATE_READY = 2'd1;
  localparam logic [1:0] STATE_NAK_SENT = 2'd2;
  localparam logic [1:0] STATE_ERROR = 2'd3;

  // NAK CODES
  localparam logic [4:0] NAK_SEQUENCE = 5'd0;
  localparam logic [4:0] NAK_INVALID = 5'd1;
  localparam logic [4:0] NAK_ACCESS = 5'd2;
  localparam logic [4:0] NAK_OPERATIONAL = 5'd3;

  // COUNTER INDEXES
  localparam int COUNT_REQUESTS = 0;
  localparam int COUNT_RESPONSES = 1;
  localparam int COUNT_NAKS = 2;
  localparam int COUNT_DUPLICATES = 3;
  localparam int COUNT_CONTEXT_ERRORS = 4;
  localparam int COUNT_REPLAY_ERRORS = 5;
  localparam int COUNT_DROPS = 6;
  localparam int COUNT_TX_PACKETS = 7;
  localparam int COUNT_TAG_ERRORS = 8;
  localparam int COUNT_REPLAY_HITS = 9;
  localparam int COUNT_REPLAY_MISSES = 10;
  localparam int COUNTERS = 11;

  // RESPONSE KINDS
  typedef enum int {RESP_HEADER, RESP_ATOMIC, RESP_READ} response_kind_e;

  // CONTEXT WORD
  typedef struct packed {
    logic replay_valid;                      // 119
    logic [8:0] replay_slot;                 // 118:110
    logic [1:0] state;                       // 109:108
    logic [3:0] coalesce_count;              // 107:104
    logic [7:0] credits;                     // 103:96
    logic [23:0] last_read_psn;              // 95:72
    logic [23:0] dest_qpn;                   // 71:48
    logic [23:0] msn;                        // 47:24
    logic [23:0] epsn;                       // 23:0
  } context_word_t;

  typedef struct {
    logic [9:0] qpn;
    logic [23:0] psn;
    logic [63:0] value;
    logic [8:0] previous;
    logic previous_valid;
    bit corrupt;
  } log_entry_t;

  // PSN ARITHMETIC
  function automatic bit psn_before(logic [23:0] a, logic [23:0] b);
    logic [23:0] distance;
    distance = a - b;
    return distance[23];
  endfunction

  // AETH CREDIT TABLE
  function automatic logic [4:0] credit_code(logic [7:0] credits);
    int table_counts[16] = '{0, 1, 2, 3, 4, 6, 8, 12, 16, 24, 32, 48, 64, 96, 128, 192};
    logic [4:0] code;
    code = 0;
    for (int i = 0; i < 16; i++) begin
      if (int'(credits) >= table_counts[i]) code = 5'(i);
    end
    return code;
  endfunction

  // CHECK BITS
  function automatic logic [7:0] check_bits(logic [119:0] data, logic [7:0] row);
    logic [7:0] parity;
    parity = row;
    for (int i = 0; i < 120; i++) parity[i % 8] ^= data[i];
    return parity;
  endfunction

  // PAYLOAD PATTERN
  // Every read issue gets its own serial, so a packet from the wrong read or the wrong PSN differs in its bytes.
  function automatic logic [7:0] payload_byte(int serial, logic [23:0] psn, int index);
    int unsigned x;
    x = serial * 32'h9E3779B1 + int'(psn) * 32'h85EBCA77 + index * 32'h27D4EB2F;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    return x[7:0];
  endfunction

  // OPCODE CLASSES
  function automatic bit opcode_accepted(logic [7:0] op);
    return (op <= 8'h0C) || op == OP_CMP_SWAP || op == OP_FETCH_ADD || op == OP_SEND_LAST_INV || op == OP_SEND_ONLY_INV;
  endfunction

  function automatic bit opcode_is_read(logic [7:0] op);
    return op == OP_READ;
  endfunction

  function automatic bit opcode_is_atomic(logic [7:0] op);
    return op == OP_CMP_SWAP || op == OP_FETCH_ADD;
  endfunction

  function automatic bit opcode_ends_message(logic [7:0] op);
    case (op)
      OP_SEND_LAST, OP_SEND_LAST_IMM, OP_SEND_ONLY, OP_SEND_ONLY_IMM, OP_SEND_LAST_INV, OP_SEND_ONLY_INV,
      OP_WRITE_LAST, OP_WRITE_LAST_IMM, OP_WRITE_ONLY, OP_WRITE_ONLY_IMM, OP_READ, OP_CMP_SWAP, OP_FETCH_ADD: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic bit opcode_takes_credit(logic [7:0] op);
    case (op)
      OP_SEND_FIRST, OP_SEND_ONLY, OP_SEND_ONLY_IMM, OP_SEND_ONLY_INV, OP_WRITE_LAST_IMM, OP_WRITE_ONLY_IMM: return 1;
      default: return 0;
    endcase
  endfunction

  // EXPECTED RESPONSE PACKET
  class rrp_response;
    response_kind_e kind;
    logic [9:0] qpn;
    logic [7:0] opcode;
    logic [15:0] pkey;
    logic [23:0] dest_qpn;
    logic [23:0] psn;
    logic [23:0] msn;
    logic [7:0] syndrome;
    logic [63:0] value;
    bit has_aeth;
    int payload_bytes;
    int serial;
    bit final_packet;
    bit plain_ack;                           // ACK syndrome on an ACK packet, the only kind that may be missing
    bit ackreq;
    bit foldable;                            // new send or write without AckReq
    int fold_limit;
    longint accept_cycle;
    longint next_request_cycle = -1;
    longint verdict_cycle = -1;
    int request_serial;
    longint sent_cycle = -1;                 // first cycle with tx_tvalid for this packet
    longint end_cycle = -1;

    // Only a read's final packet can need pad bytes, since every path MTU is a multiple of 4.
    function int pad_count();
      return kind == RESP_READ ? (4 - payload_bytes % 4) % 4 : 0;
    endfunction

    function void packet_bytes(ref logic [7:0] bytes[$]);
      bytes.delete();
      bytes.push_back(opcode);
      bytes.push_back({2'b00, 2'(pad_count()), 4'h0});
      bytes.push_back(pkey[15:8]);
      bytes.push_back(pkey[7:0]);
      bytes.push_back(8'h00);
      bytes.push_back(dest_qpn[23:16]);
      bytes.push_back(dest_qpn[15:8]);
      bytes.push_back(dest_qpn[7:0]);
      bytes.push_back(8'h00);
      bytes.push_back(psn[23:16]);
      bytes.push_back(psn[15:8]);
      bytes.push_back(psn[7:0]);
      if (has_aeth) begin
        bytes.push_back(syndrome);
        bytes.push_back(msn[23:16]);
        bytes.push_back(msn[15:8]);
        bytes.push_back(msn[7:0]);
      end
      if (kind == RESP_ATOMIC && opcode == OP_ATOMIC_ACK) begin
        for (int i = 7; i >= 0; i--) bytes.push_back(value[8*i +: 8]);
      end
      for (int i = 0; i < payload_bytes; i++) bytes.push_back(payload_byte(serial, psn, i));
      repeat (pad_count()) bytes.push_back(8'h00);
    endfunction

    function string describe();
      string name;
      case (opcode)
        OP_ACK: begin
          case (syndrome[6:5])
            2'b00: name = "ACK";
            2'b01: name = "RNR NAK";
            2'b11: name = "NAK";
            default: name = "AETH?";
          endcase
        end
        OP_ATOMIC_ACK: name = "atomic ACK";
        OP_READ_FIRST: name = "read First";
        OP_READ_MIDDLE: name = "read Middle";
        OP_READ_LAST: name = "read Last";
        OP_READ_ONLY: name = "read Only";
        default: name = $sformatf("opcode %02h", opcode);
      endcase
      return $sformatf("%s qp %0d psn %0d msn %0d syndrome %02h dest %0d%s%s%s (request %0d at cycle %0d, verdict %0d)",
                       name, qpn, psn, msn, syndrome, dest_qpn,
                       kind == RESP_READ ? $sformatf(" payload %0d", payload_bytes) : "",
                       opcode == OP_ATOMIC_ACK ? $sformatf(" value %016h", value) : "",
                       ackreq ? " ackreq" : (foldable ? " foldable" : ""),
                       request_serial, accept_cycle, verdict_cycle);
    endfunction
  endclass

  // REQUEST
  class rrp_request;
    logic [127:0] data;
    logic [9:0] qpn;
    logic [23:0] psn;
    logic [7:0] opcode;
    bit ackreq;
    logic [1:0] status;
    logic [31:0] length;
    logic [7:0] tag;
    logic [63:0] atomic_value;               // original value that the engine returns if the atomic runs
    int serial;
    longint accept_cycle;
    int dma_delay = -1;                      // overrides the transport model's delay
    int packets;
    int mtu;
    logic [1:0] verdict;
    rrp_response responses[$];

    function void encode();
      data = '0;
      data[9:0] = qpn;
      data[39:16] = psn;
      data[47:40] = opcode;
      data[48] = ackreq;
      data[50:49] = status;
      data[95:64] = length;
      data[103:96] = tag;
      // Reserved bits carry noise, which the block must ignore.
      data[15:10] = 6'($urandom);
      data[63:51] = 13'($urandom);
      data[127:104] = 24'($urandom);
      if (!opcode_is_read(opcode)) data[95:64] = $urandom;
    endfunction

    function string describe();
      return $sformatf("request %0d qp %0d psn %0d opcode %02h%s status %0d length %0d tag %0d",
                       serial, qpn, psn, opcode, ackreq ? " ackreq" : "", status, length, tag);
    endfunction
  endclass

  // MODEL
  class rrp_model;
    context_word_t contexts[1024];
    bit context_corrupt[1024];
    log_entry_t replay_log[512];
    int alloc_pointer;
    int coalesce_limit;
    int mtu_select;
    logic [4:0] rnr_timer;
    logic [15:0] pkey;
    longint counters[COUNTERS];
    longint responses_low;                   // responses entered, counting every foldable ACK as folded

    function new();
      reset();
    endfunction

    function void reset();
      foreach (contexts[q]) begin
        contexts[q] = '0;
        context_corrupt[q] = 0;
      end
      foreach (replay_log[s]) replay_log[s] = '{default: 0};
      alloc_pointer = 0;
      coalesce_limit = 4;
      mtu_select = 4;
      rnr_timer = 5'd1;
      pkey = 16'hFFFF;
      foreach (counters[i]) counters[i] = 0;
      responses_low = 0;
    endfunction

    function int mtu_bytes();
      return 256 << (mtu_select > 4 ? 4 : mtu_select);
    endfunction

    function longint read_packets(logic [31:0] length, int mtu);
      if (length == 0) return 1;
      return (longint'(length) + mtu - 1) / mtu;
    endfunction

    // CONFIGURATION COMMANDS
    function void write_context(logic [9:0] qpn, logic [119:0] word);
      contexts[qpn] = context_word_t'(word);
      context_corrupt[qpn] = 0;
    endfunction

    function void add_credits(logic [9:0] qpn, logic [7:0] count);
      int sum;
      sum = int'(contexts[qpn].credits) + int'(count);
      contexts[qpn].credits = sum > 255 ? 8'd255 : 8'(sum);
    endfunction

    function void set_config(logic [31:0] data);
      coalesce_limit = int'(data[3:0]);
      mtu_select = int'(data[6:4]);
      rnr_timer = data[12:8];
      pkey = data[31:16];
    endfunction

    // RESPONSE BUILDERS
    function rrp_response header(rrp_request r, logic [23:0] psn, logic [7:0] syndrome);
      rrp_response p;
      p = new;
      p.kind = RESP_HEADER;
      p.qpn = r.qpn;
      p.opcode = OP_ACK;
      p.pkey = pkey;
      p.dest_qpn = contexts[r.qpn].dest_qpn;
      p.psn = psn;
      p.msn = contexts[r.qpn].msn;
      p.syndrome = syndrome;
      p.has_aeth = 1;
      p.plain_ack = syndrome[6:5] == 2'b00;
      p.accept_cycle = r.accept_cycle;
      p.request_serial = r.serial;
      p.final_packet = 1;
      p.fold_limit = coalesce_limit;
      return p;
    endfunction

    function logic [7:0] ack_syndrome(logic [9:0] qpn);
      return {3'b000, credit_code(contexts[qpn].credits)};
    endfunction

    function void add_nak(rrp_request r, logic [23:0] psn, logic [4:0] code);
      r.responses.push_back(header(r, psn, {3'b011, code}));
      counters[COUNT_NAKS]++;
      counters[COUNT_RESPONSES]++;
      responses_low++;
    endfunction

    function void add_read(rrp_request r);
      for (int k = 0; k < r.packets; k++) begin
        rrp_response p;
        p = header(r, r.psn + 24'(k), ack_syndrome(r.qpn));
        p.kind = RESP_READ;
        p.plain_ack = 0;
        p.final_packet = k == r.packets - 1;
        p.serial = r.serial;
        if (r.packets == 1) p.opcode = OP_READ_ONLY;
        else if (k == 0) p.opcode = OP_READ_FIRST;
        else if (k == r.packets - 1) p.opcode = OP_READ_LAST;
        else p.opcode = OP_READ_MIDDLE;
        p.has_aeth = p.opcode != OP_READ_MIDDLE;
        p.payload_bytes = k < r.packets - 1 ? r.mtu : int'(r.length) - (r.packets - 1) * r.mtu;
        r.responses.push_back(p);
      end
      counters[COUNT_RESPONSES]++;
      responses_low++;
    endfunction

    function void add_atomic(rrp_request r, logic [63:0] value);
      rrp_response p;
      p = header(r, r.psn, ack_syndrome(r.qpn));
      p.kind = RESP_ATOMIC;
      p.opcode = OP_ATOMIC_ACK;
      p.plain_ack = 0;
      p.value = value;
      r.responses.push_back(p);
      counters[COUNT_RESPONSES]++;
      responses_low++;
    endfunction

    function void add_atomic_nak(rrp_request r, logic [4:0] code);
      rrp_response p;
      p = header(r, r.psn, {3'b011, code});
      p.kind = RESP_ATOMIC;
      p.plain_ack = 0;
      r.responses.push_back(p);
      counters[COUNT_RESPONSES]++;
      responses_low++;
    endfunction

    // REPLAY LOG
    // Walks the QP's chain from its newest slot and returns 0 for a miss, 1 for a hit and 2 for a check-bit error.
    function int replay_lookup(logic [9:0] qpn, logic [23:0] psn, output logic [63:0] value);
      int slot;
      bit first;
      logic [23:0] previous_psn;
      value = '0;
      if (!contexts[qpn].replay_valid) return 0;
      slot = int'(contexts[qpn].replay_slot);
      first = 1;
      forever begin
        log_entry_t entry;
        entry = replay_log[slot];
        if (entry.corrupt) return 2;
        if (!first && !psn_before(entry.psn, previous_psn)) return 0;
        if (entry.qpn != qpn) return 0;
        if (entry.psn == psn) begin
          value = entry.value;
          return 1;
        end
        if (psn_before(entry.psn, psn)) return 0;
        if (!entry.previous_valid) return 0;
        previous_psn = entry.psn;
        slot = int'(entry.previous);
        first = 0;
      end
    endfunction

    function int find_slot(logic [9:0] qpn, logic [23:0] psn);
      for (int s = 0; s < 512; s++) begin
        if (replay_log[s].qpn == qpn && replay_log[s].psn == psn) return s;
      end
      return -1;
    endfunction

    // CLASSIFICATION AND UPDATE
    function void judge(rrp_request r);
      context_word_t c;
      logic [23:0] distance;
      bit in_sequence;
      bit ahead;
      bit invalid;
      longint packets;
      c = contexts[r.qpn];
      distance = r.psn - c.epsn;
      in_sequence = distance == 0;
      ahead = !in_sequence && !distance[23];
      r.mtu = mtu_bytes();
      packets = opcode_is_read(r.opcode) ? read_packets(r.length, r.mtu) : 1;
      r.packets = packets > 4095 ? 4096 : int'(packets);
      invalid = !opcode_accepted(r.opcode) || r.status == 2'd1 || r.status == 2'd3 || (opcode_is_read(r.opcode) && packets > 4095);
      counters[COUNT_REQUESTS]++;

      if (context_corrupt[r.qpn]) begin
        r.verdict = VERDICT_REJECTED;
        context_corrupt[r.qpn] = 0;
        counters[COUNT_CONTEXT_ERRORS]++;
        add_nak(r, r.psn, NAK_OPERATIONAL);
        contexts[r.qpn].state = STATE_ERROR;
      end else if (c.state == STATE_RESET || c.state == STATE_ERROR) begin
        r.verdict = VERDICT_REJECTED;
      end else if (ahead && c.state == STATE_READY) begin
        r.verdict = VERDICT_OUT_OF_SEQUENCE;
        add_nak(r, c.epsn, NAK_SEQUENCE);
        contexts[r.qpn].state = STATE_NAK_SENT;
      end else if (ahead) begin
        r.verdict = VERDICT_OUT_OF_SEQUENCE;
      end else if (invalid) begin
        r.verdict = VERDICT_REJECTED;
        add_nak(r, r.psn, NAK_INVALID);
      end else if (r.status == 2'd2) begin
        r.verdict = VERDICT_REJECTED;
        add_nak(r, r.psn, NAK_ACCESS);
      end else if (in_sequence && opcode_takes_credit(r.opcode) && c.credits == 0) begin
        r.verdict = VERDICT_REJECTED;
        r.responses.push_back(header(r, r.psn, {3'b001, rnr_timer}));
        counters[COUNT_NAKS]++;
        counters[COUNT_RESPONSES]++;
        responses_low++;
      end else if (in_sequence) begin
        r.verdict = VERDICT_NEW;
        contexts[r.qpn].epsn = c.epsn + 24'(opcode_is_read(r.opcode) ? r.packets : 1);
        if (opcode_ends_message(r.opcode)) contexts[r.qpn].msn = c.msn + 24'd1;
        if (opcode_takes_credit(r.opcode)) contexts[r.qpn].credits = c.credits - 8'd1;
        contexts[r.qpn].state = STATE_READY;
        if (opcode_is_read(r.opcode)) begin
          contexts[r.qpn].last_read_psn = r.psn + 24'(r.packets - 1);
          add_read(r);
        end else if (opcode_is_atomic(r.opcode)) begin
          replay_log[alloc_pointer] = '{qpn: r.qpn, psn: r.psn, value: r.atomic_value,
                                        previous: c.replay_slot, previous_valid: c.replay_valid, corrupt: 0};
          contexts[r.qpn].replay_slot = 9'(alloc_pointer);
          contexts[r.qpn].replay_valid = 1;
          alloc_pointer = (alloc_pointer + 1) % 512;
          add_atomic(r, r.atomic_value);
        end else begin
          rrp_response p;
          p = header(r, r.psn, ack_syndrome(r.qpn));
          p.ackreq = r.ackreq;
          p.foldable = !r.ackreq;
          r.responses.push_back(p);
          counters[COUNT_RESPONSES]++;
          if (r.ackreq) responses_low++;
        end
      end else begin
        r.verdict = VERDICT_DUPLICATE;
        counters[COUNT_DUPLICATES]++;
        if (opcode_is_read(r.opcode)) begin
          add_read(r);
        end else if (opcode_is_atomic(r.opcode)) begin
          logic [63:0] value;
          int found;
          found = replay_lookup(r.qpn, r.psn, value);
          if (found == 1) begin
            counters[COUNT_REPLAY_HITS]++;
            add_atomic(r, value);
          end else if (found == 2) begin
            counters[COUNT_REPLAY_ERRORS]++;
            add_atomic_nak(r, NAK_OPERATIONAL);
          end else begin
            counters[COUNT_REPLAY_MISSES]++;
            add_atomic_nak(r, NAK_INVALID);
          end
        end else begin
          r.responses.push_back(header(r, c.epsn - 24'd1, ack_syndrome(r.qpn)));
          counters[COUNT_RESPONSES]++;
          responses_low++;
        end
      end
    endfunction
  endclass

endpackage
