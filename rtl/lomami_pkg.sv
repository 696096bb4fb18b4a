// Shared widths, record formats and check-bit functions of the responder.
package lomami_pkg;

  // SIZES
  localparam int QPN_W = 10;
  localparam int PSN_W = 24;
  localparam int MSN_W = 24;
  localparam int TAG_W = 8;
  localparam int SLOT_W = 9;                 // replay log slot, bank slot[0], row slot[8:1]
  localparam int PTR_W = 9;                  // buffer beat, bank ptr[0], row ptr[8:1]
  localparam int PKT_W = 12;                 // read response packets per request
  localparam int GEN_W = 5;                  // header rewrite generation
  localparam int ROW_W = 8;
  localparam int CHECK_W = 8;
  localparam int PAYLOAD_BEATS = 448;        // beats that read payload may hold
  localparam int ACK_QUEUE_DEPTH = 16;
  localparam int ATOMIC_QUEUE_DEPTH = 8;
  localparam int WBQ_DEPTH = 14;

  // DESCRIPTOR FIELDS (req_data)
  localparam int D_QPN = 0;                  // [9:0]
  localparam int D_PSN = 16;                 // [39:16]
  localparam int D_OPCODE = 40;              // [47:40]
  localparam int D_ACKREQ = 48;
  localparam int D_STATUS = 49;              // [50:49]
  localparam int D_LENGTH = 64;              // [95:64]
  localparam int D_TAG = 96;                 // [103:96]

  // BTH OPCODES, reliable connection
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
  localparam logic [7:0] OP_READ_REQUEST = 8'h0C;
  localparam logic [7:0] OP_READ_RESP_FIRST = 8'h0D;
  localparam logic [7:0] OP_READ_RESP_MIDDLE = 8'h0E;
  localparam logic [7:0] OP_READ_RESP_LAST = 8'h0F;
  localparam logic [7:0] OP_READ_RESP_ONLY = 8'h10;
  localparam logic [7:0] OP_ACKNOWLEDGE = 8'h11;
  localparam logic [7:0] OP_ATOMIC_ACKNOWLEDGE = 8'h12;
  localparam logic [7:0] OP_COMPARE_SWAP = 8'h13;
  localparam logic [7:0] OP_FETCH_ADD = 8'h14;
  localparam logic [7:0] OP_SEND_LAST_INV = 8'h16;
  localparam logic [7:0] OP_SEND_ONLY_INV = 8'h17;

  // AETH SYNDROMES
  localparam logic [2:0] SYN_ACK = 3'b000;
  localparam logic [2:0] SYN_RNR = 3'b001;
  localparam logic [2:0] SYN_NAK = 3'b011;
  localparam logic [4:0] NAK_PSN_SEQUENCE = 5'd0;
  localparam logic [4:0] NAK_INVALID_REQUEST = 5'd1;
  localparam logic [4:0] NAK_REMOTE_ACCESS = 5'd2;
  localparam logic [4:0] NAK_REMOTE_OPERATIONAL = 5'd3;

  // VERDICT CLASSES
  localparam logic [1:0] CLASS_NEW = 2'd0;
  localparam logic [1:0] CLASS_DUPLICATE = 2'd1;
  localparam logic [1:0] CLASS_OUT_OF_SEQUENCE = 2'd2;
  localparam logic [1:0] CLASS_REJECTED = 2'd3;

  // QP STATES
  localparam logic [1:0] QP_RESET = 2'd0;
  localparam logic [1:0] QP_READY = 2'd1;
  localparam logic [1:0] QP_NAK_SENT = 2'd2;
  localparam logic [1:0] QP_ERROR = 2'd3;

  // COMMANDS
  localparam logic [3:0] CMD_READ_CONTEXT = 4'd1;
  localparam logic [3:0] CMD_WRITE_CONTEXT = 4'd2;
  localparam logic [3:0] CMD_ADD_CREDITS = 4'd3;
  localparam logic [3:0] CMD_SET_CONFIG = 4'd4;
  localparam logic [3:0] CMD_READ_COUNTER = 4'd5;
  localparam logic [3:0] CMD_INJECT = 4'd6;

  // RESPONSE KINDS
  localparam logic [1:0] KIND_ACK = 2'd0;    // ACK or NAK, 16-byte header beat
  localparam logic [1:0] KIND_ATOMIC = 2'd1; // atomic ACK (24 bytes) or its NAK (16 bytes)
  localparam logic [1:0] KIND_READ = 2'd2;   // read response packets from the payload pages

  // EVENT BITS, counted by the configuration unit
  localparam int EV_REQUEST = 0;
  localparam int EV_RESPONSE = 1;
  localparam int EV_NAK = 2;
  localparam int EV_DUPLICATE = 3;
  localparam int EV_CONTEXT_ERROR = 4;
  localparam int EV_REPLAY_ERROR = 5;
  localparam int EV_RRESP_DROP = 6;
  localparam int EV_TX_PACKET = 7;
  localparam int EV_ATOMIC_TAG_ERROR = 8;
  localparam int EV_REPLAY_HIT = 9;
  localparam int EV_REPLAY_MISS = 10;
  localparam int EV_COUNT = 11;

  // QP CONTEXT WORD, one row of a context bank
  typedef struct packed {
    logic [CHECK_W-1:0] check;               // [127:120]
    logic replay_valid;                      // [119]
    logic [SLOT_W-1:0] replay_head;          // [118:110]
    logic [1:0] state;                       // [109:108]
    logic [3:0] coalesce_count;              // [107:104]
    logic [7:0] credits;                     // [103:96]
    logic [PSN_W-1:0] last_read_psn;         // [95:72]
    logic [23:0] dest_qpn;                   // [71:48]
    logic [MSN_W-1:0] msn;                   // [47:24]
    logic [PSN_W-1:0] epsn;                  // [23:0]
  } context_t;

  // REPLAY LOG WORD, one row of a replay bank
  typedef struct packed {
    logic [CHECK_W-1:0] check;               // [127:120]
    logic [10:0] unused;                     // [119:109], written as zero
    logic pending;                           // [108] slot allocated, value not yet returned
    logic prev_valid;                        // [107]
    logic [SLOT_W-1:0] prev_slot;            // [106:98]
    logic [63:0] value;                      // [97:34]
    logic [PSN_W-1:0] psn;                   // [33:10]
    logic [QPN_W-1:0] qpn;                   // [9:0]
  } replay_t;

  // STAGE 6 RESPONSE RECORD, context pipeline to ordering table and atomic unit
  typedef struct packed {
    logic [1:0] kind;
    logic [QPN_W-1:0] qpn;
    logic [23:0] dest_qpn;
    logic [PSN_W-1:0] psn;                   // ACK/NAK PSN, first response PSN, atomic PSN
    logic [MSN_W-1:0] msn;
    logic [7:0] syndrome;
    logic [PKT_W-1:0] packets;               // read response packets
    logic [1:0] pad;                         // pad bytes after a read's last payload byte
    logic atomic_duplicate;                  // atomic only: look the result up in the replay log
    logic [SLOT_W-1:0] slot;                 // new atomic: allocated slot; duplicate: chain head
    logic slot_valid;                        // duplicate: the chain head is valid
    logic [SLOT_W-1:0] prev_slot;            // new atomic: the QP's previous newest slot
    logic prev_valid;
    logic [TAG_W-1:0] tag;                   // new atomic: the tag its completion must carry
  } response_t;

  // ATOMIC RESULT, atomic unit to the atomic header queue
  typedef struct packed {
    logic [5:0] entry;
    logic nak;                               // send a NAK in place of the atomic ACK
    logic [4:0] nak_code;
    logic [63:0] value;
  } atomic_result_t;

  // CHECK BITS
  // Interleaved parity, group g over bits g, g+8, ... with row bit g folded in.
  function automatic logic [CHECK_W-1:0] check_bits(input logic [119:0] data, input logic [ROW_W-1:0] row);
    logic [CHECK_W-1:0] parity;
    parity = row;
    for (int i = 0; i < 120; i++) begin
      parity[i % CHECK_W] = parity[i % CHECK_W] ^ data[i];
    end
    return parity;
  endfunction

  // PSN ARITHMETIC
  // True when a is strictly behind b in the 24-bit sequence space.
  function automatic logic psn_before(input logic [PSN_W-1:0] a, input logic [PSN_W-1:0] b);
    logic [PSN_W-1:0] distance;
    distance = a - b;
    return distance[PSN_W-1];
  endfunction

  // AETH credit field: the largest code whose count is not above the credits.
  function automatic logic [4:0] credit_code(input logic [7:0] credits);
    logic [4:0] code;
    code = 5'd0;
    if (credits >= 8'd1) code = 5'd1;
    if (credits >= 8'd2) code = 5'd2;
    if (credits >= 8'd3) code = 5'd3;
    if (credits >= 8'd4) code = 5'd4;
    if (credits >= 8'd6) code = 5'd5;
    if (credits >= 8'd8) code = 5'd6;
    if (credits >= 8'd12) code = 5'd7;
    if (credits >= 8'd16) code = 5'd8;
    if (credits >= 8'd24) code = 5'd9;
    if (credits >= 8'd32) code = 5'd10;
    if (credits >= 8'd48) code = 5'd11;
    if (credits >= 8'd64) code = 5'd12;
    if (credits >= 8'd96) code = 5'd13;
    if (credits >= 8'd128) code = 5'd14;
    if (credits >= 8'd192) code = 5'd15;
    return code;
  endfunction

endpackage
