// Request pipeline around the four context banks and their write-back queues.
module rrp_ctx_pipe
  import lomami_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // REQUESTS
  input  logic req_in_valid,
  input  logic [127:0] req_in_data,
  output logic req_in_ready,
  output logic req_admit,

  output logic req_verdict_valid,
  output logic [TAG_W-1:0] req_verdict_tag,
  output logic [1:0] req_verdict_class,

  // RESPONSE RECORDS
  output logic resp_valid,
  output response_t resp,
  input  logic [6:0] table_free,
  input  logic [4:0] ack_queue_free,
  input  logic [3:0] lookup_free,
  input  logic [SLOT_W-1:0] alloc_slot,
  output logic alloc_take,

  // COMMANDS
  input  logic cmd_valid,
  input  logic [3:0] cmd_op,
  input  logic [9:0] cmd_addr,
  input  logic [127:0] cmd_data,
  output logic cmd_ready,
  output logic cmd_done,
  output logic [127:0] cmd_result,

  // SETTINGS
  input  logic [3:0] coalesce_limit,
  input  logic [2:0] pmtu_select,
  input  logic [4:0] rnr_timer,
  input  logic inject_context,
  input  logic [2:0] inject_bit,
  output logic inject_context_done,

  output logic sweep_done,
  output logic [EV_COUNT-1:0] events
);

  localparam int BANKS = 4;

  // Request attributes that travel from stage 2 to stage 5.
  typedef struct packed {
    logic [QPN_W-1:0] qpn;
    logic [PSN_W-1:0] psn;
    logic [TAG_W-1:0] tag;
    logic [1:0] status;
    logic ackreq;
    logic opcode_ok;
    logic send_write;
    logic read;
    logic atomic;
    logic message_end;
    logic uses_credit;
    logic too_long;
    logic [PKT_W-1:0] packets;
    logic [1:0] pad;
    logic command_read;
    logic command_write;
    logic command_add;
  } request_t;

  // SWEEP
  logic sweep_active;
  logic [ROW_W-1:0] sweep_row;

  assign sweep_active = ~sweep_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_done <= 1'b0;
      sweep_row <= '0;
    end else if (sweep_active) begin
      sweep_row <= sweep_row + 1'b1;
      if (sweep_row == '1) begin
        sweep_done <= 1'b1;
      end
    end
  end

  // STAGE 1, REQUEST INPUT REGISTER
  // The ingress skid buffer's output register is stage 1. Its spare place takes
  // the transfer that its registered port-side ready lets through, so the take
  // into stage 2 may follow the stage 2 hold in the same cycle.
  logic s1_valid;
  logic s1_take;
  logic [QPN_W-1:0] s1_qpn;
  logic [PSN_W-1:0] s1_psn;
  logic [7:0] s1_opcode;
  logic s1_ackreq;
  logic [1:0] s1_status;
  logic [31:0] s1_length;
  logic [TAG_W-1:0] s1_tag;

  assign s1_valid = req_in_valid;
  assign s1_qpn = req_in_data[D_QPN +: QPN_W];
  assign s1_psn = req_in_data[D_PSN +: PSN_W];
  assign s1_opcode = req_in_data[D_OPCODE +: 8];
  assign s1_ackreq = req_in_data[D_ACKREQ];
  assign s1_status = req_in_data[D_STATUS +: 2];
  assign s1_length = req_in_data[D_LENGTH +: 32];
  assign s1_tag = req_in_data[D_TAG +: TAG_W];
  assign req_in_ready = s1_take;

  // STAGE 1, COMMAND REGISTER
  // One command is in the pipeline at a time, so its data can stay here until
  // stage 5 uses it.
  logic command_pending;
  logic command_busy;
  logic command_read;
  logic command_write;
  logic command_add;
  logic [QPN_W-1:0] command_qpn;
  logic [119:0] command_data;
  logic command_take;

  assign cmd_ready = sweep_done & ~command_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_pending <= 1'b0;
      command_busy <= 1'b0;
    end else if (cmd_valid && cmd_ready) begin
      command_pending <= 1'b1;
      command_busy <= 1'b1;
    end else begin
      if (command_take) begin
        command_pending <= 1'b0;
      end
      if (cmd_done) begin
        command_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      command_read <= cmd_op == CMD_READ_CONTEXT;
      command_write <= cmd_op == CMD_WRITE_CONTEXT;
      command_add <= cmd_op == CMD_ADD_CREDITS;
      command_qpn <= cmd_addr;
      command_data <= cmd_data[119:0];
    end
  end

  // STAGE 2 LOAD
  logic s2_request;
  logic s2_command;
  logic s2_context;
  logic s2_valid;
  logic s2_go;
  logic s2_load;
  logic [QPN_W-1:0] s2_qpn;
  logic [PSN_W-1:0] s2_psn;
  logic [7:0] s2_opcode;
  logic s2_ackreq;
  logic [1:0] s2_status;
  logic [31:0] s2_length;
  logic [TAG_W-1:0] s2_tag;
  logic s2_command_read;
  logic s2_command_write;
  logic s2_command_add;
  logic s2_hit3;
  logic s2_hit4;
  logic s2_hit5;
  logic s2_hit6;

  assign s2_valid = s2_request | s2_command;
  assign s2_load = ~s2_valid | s2_go;
  assign command_take = s2_load & command_pending;
  assign s1_take = s2_load & ~command_pending;

  // STAGE 1, BYPASS COMPARE
  // The entering QPN is compared with the stages it will follow, so stage 2
  // starts from registered hit flags. A request that stays in stage 2 is
  // waiting for a read and has no hits.
  logic [QPN_W-1:0] enter_qpn;
  logic enter_context;
  logic s3_request;
  logic s3_command;
  logic s3_context;
  request_t s3_info;
  logic s4_request;
  logic s4_command;
  logic s4_context;
  request_t s4_info;
  logic s5_request;
  logic s5_command;
  logic s5_context;
  request_t s5_info;

  assign enter_qpn = command_pending ? command_qpn : s1_qpn;
  assign enter_context = command_pending ? (command_take & (command_read | command_write | command_add)) : (s1_take & s1_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_request <= 1'b0;
      s2_command <= 1'b0;
      s2_context <= 1'b0;
      s2_hit3 <= 1'b0;
      s2_hit4 <= 1'b0;
      s2_hit5 <= 1'b0;
      s2_hit6 <= 1'b0;
    end else if (s2_load) begin
      s2_request <= s1_take & s1_valid;
      s2_command <= command_pending;
      s2_context <= enter_context;
      s2_hit3 <= enter_context & s2_context & (s2_qpn == enter_qpn);
      s2_hit4 <= enter_context & s3_context & (s3_info.qpn == enter_qpn);
      s2_hit5 <= enter_context & s4_context & (s4_info.qpn == enter_qpn);
      s2_hit6 <= enter_context & s5_context & (s5_info.qpn == enter_qpn);
    end
  end

  always_ff @(posedge clk) begin
    if (command_take) begin
      s2_qpn <= command_qpn;
      s2_command_read <= command_read;
      s2_command_write <= command_write;
      s2_command_add <= command_add;
    end else if (s1_take && s1_valid) begin
      s2_qpn <= s1_qpn;
      s2_psn <= s1_psn;
      s2_opcode <= s1_opcode;
      s2_ackreq <= s1_ackreq;
      s2_status <= s1_status;
      s2_length <= s1_length;
      s2_tag <= s1_tag;
      s2_command_read <= 1'b0;
      s2_command_write <= 1'b0;
      s2_command_add <= 1'b0;
    end
  end

  // STAGE 2, OPCODE DECODE
  request_t s2_info;
  logic [2:0] mtu_select;
  logic [23:0] length_pages;
  logic length_partial;
  logic length_zero;
  logic s2_too_long;
  logic [PKT_W-1:0] s2_packets;
  logic [PKT_W-1:0] s2_packets_minus_one;

  always_comb begin
    s2_info.send_write = 1'b0;
    s2_info.read = 1'b0;
    s2_info.atomic = 1'b0;
    s2_info.message_end = 1'b0;
    s2_info.uses_credit = 1'b0;
    case (s2_opcode)
      OP_SEND_FIRST: begin
        s2_info.send_write = 1'b1;
        s2_info.uses_credit = 1'b1;
      end
      OP_SEND_MIDDLE, OP_WRITE_FIRST, OP_WRITE_MIDDLE: begin
        s2_info.send_write = 1'b1;
      end
      OP_SEND_LAST, OP_SEND_LAST_IMM, OP_SEND_LAST_INV, OP_WRITE_LAST, OP_WRITE_ONLY: begin
        s2_info.send_write = 1'b1;
        s2_info.message_end = 1'b1;
      end
      OP_SEND_ONLY, OP_SEND_ONLY_IMM, OP_SEND_ONLY_INV, OP_WRITE_LAST_IMM, OP_WRITE_ONLY_IMM: begin
        s2_info.send_write = 1'b1;
        s2_info.message_end = 1'b1;
        s2_info.uses_credit = 1'b1;
      end
      OP_READ_REQUEST: begin
        s2_info.read = 1'b1;
        s2_info.message_end = 1'b1;
      end
      OP_COMPARE_SWAP, OP_FETCH_ADD: begin
        s2_info.atomic = 1'b1;
        s2_info.message_end = 1'b1;
      end
      default: begin
      end
    endcase
    s2_info.opcode_ok = s2_info.send_write | s2_info.read | s2_info.atomic;
    s2_info.qpn = s2_qpn;
    s2_info.psn = s2_psn;
    s2_info.tag = s2_tag;
    s2_info.status = s2_status;
    s2_info.ackreq = s2_ackreq;
    s2_info.command_read = s2_command_read;
    s2_info.command_write = s2_command_write;
    s2_info.command_add = s2_command_add;
    s2_info.too_long = s2_too_long;
    s2_info.packets = s2_packets;
    s2_info.pad = 2'd0 - s2_length[1:0];
  end

  // STAGE 2, READ PACKETS
  // Select codes 5 to 7 mean 4,096 bytes, like 4.
  assign mtu_select = (pmtu_select > 3'd4) ? 3'd4 : pmtu_select;

  always_comb begin
    case (mtu_select)
      3'd0: begin
        length_pages = s2_length[31:8];
        length_partial = |s2_length[7:0];
      end
      3'd1: begin
        length_pages = {1'b0, s2_length[31:9]};
        length_partial = |s2_length[8:0];
      end
      3'd2: begin
        length_pages = {2'b0, s2_length[31:10]};
        length_partial = |s2_length[9:0];
      end
      3'd3: begin
        length_pages = {3'b0, s2_length[31:11]};
        length_partial = |s2_length[10:0];
      end
      default: begin
        length_pages = {4'b0, s2_length[31:12]};
        length_partial = |s2_length[11:0];
      end
    endcase
  end

  assign length_zero = s2_length == 32'd0;
  assign s2_too_long = (|length_pages[23:12]) | ((&length_pages[11:0]) & length_partial);
  assign s2_packets = length_zero ? PKT_W'(1) : length_pages[11:0] + PKT_W'(length_partial);
  assign s2_packets_minus_one = (length_zero | length_partial) ? length_pages[11:0] : length_pages[11:0] - PKT_W'(1);

  // STAGE 2, READ OR BYPASS
  logic [1:0] s2_bank;
  logic [ROW_W-1:0] s2_row;
  logic hit_queue;
  logic needs_read;
  logic hold;
  logic read_go;

  logic update_write;
  logic [QPN_W-1:0] update_qpn;
  logic [119:0] update_word;

  logic [BANKS-1:0] queue_hit;
  logic [BANKS-1:0] drain_valid;
  logic [ROW_W-1:0] drain_row [BANKS];
  logic [127:0] drain_word [BANKS];
  logic [3:0] queue_free [BANKS];
  logic [127:0] bank_rdata [BANKS];
  logic [BANKS-1:0] queue_room;
  logic [BANKS-1:0] read_bank;
  logic [BANKS-1:0] drain_write;
  logic [BANKS-1:0] flip_bank;

  assign s2_bank = s2_qpn[1:0];
  assign s2_row = s2_qpn[QPN_W-1:2];

  assign hit_queue = |queue_hit;
  assign needs_read = s2_context & ~(s2_hit3 | s2_hit4 | s2_hit5 | s2_hit6 | hit_queue);

  // Every update still in flight to a bank may need its own place, and the
  // request being read adds one more. A read waits until all of them fit with
  // one place to spare, which the queue needs to choose its free place a
  // cycle ahead. The room is registered from the cycle before, when stages 2
  // to 6 hold the updates then in flight, which keeps the adders off the bank
  // read path. That count misses the last drain and counts a request held in
  // stage 2 twice, so the hold can only come early.
  logic [2:0] next_in_flight [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      next_in_flight[b] = 3'(s2_context && s2_bank == 2'(b))
                        + 3'(s3_context && s3_info.qpn[1:0] == 2'(b))
                        + 3'(s4_context && s4_info.qpn[1:0] == 2'(b))
                        + 3'(s5_context && s5_info.qpn[1:0] == 2'(b))
                        + 3'(update_write && update_qpn[1:0] == 2'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_room <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        queue_room[b] <= queue_free[b] > 4'(next_in_flight[b]) + 4'd1;
      end
    end
  end

  assign hold = needs_read & ~queue_room[s2_bank];
  assign read_go = needs_read & ~hold;
  assign s2_go = s2_valid & ~hold;

  // STAGE 3 REGISTERS
  logic s3_hit3;
  logic s3_hit4;
  logic s3_hit5;
  logic s3_read;
  logic [1:0] s3_bank;
  logic [119:0] s3_word;
  logic [PKT_W-1:0] s3_packets_minus_one;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_request <= 1'b0;
      s3_command <= 1'b0;
      s3_context <= 1'b0;
    end else begin
      s3_request <= s2_go & s2_request;
      s3_command <= s2_go & s2_command;
      s3_context <= s2_go & s2_context;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_go) begin
      s3_info <= s2_info;
      s3_hit3 <= s2_hit3;
      s3_hit4 <= s2_hit4;
      s3_hit5 <= s2_hit5;
      s3_read <= read_go;
      s3_bank <= s2_bank;
      s3_packets_minus_one <= s2_packets_minus_one;
      s3_word <= s2_hit6 ? update_word : drain_word[s2_bank][119:0];
    end
  end

  // STAGE 3, SEQUENCE ARITHMETIC
  logic [PSN_W-1:0] s3_next_psn;
  logic [PSN_W-1:0] s3_last_psn;
  logic [PKT_W-1:0] s3_advance;

  assign s3_advance = s3_info.read ? s3_packets_minus_one : '0;
  assign s3_next_psn = s3_info.psn + PSN_W'(s3_advance) + PSN_W'(1);
  assign s3_last_psn = s3_info.psn + PSN_W'(s3_packets_minus_one);

  // STAGE 4 REGISTERS
  logic s4_hit3;
  logic s4_hit4;
  logic s4_read;
  logic [127:0] s4_word;
  logic [PSN_W-1:0] s4_next_psn;
  logic [PSN_W-1:0] s4_last_psn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_request <= 1'b0;
      s4_command <= 1'b0;
      s4_context <= 1'b0;
    end else begin
      s4_request <= s3_request;
      s4_command <= s3_command;
      s4_context <= s3_context;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_request || s3_command) begin
      s4_info <= s3_info;
      s4_hit3 <= s3_hit3;
      s4_hit4 <= s3_hit4;
      s4_read <= s3_read;
      s4_next_psn <= s3_next_psn;
      s4_last_psn <= s3_last_psn;
      if (s3_hit5) begin
        s4_word <= {CHECK_W'(0), update_word};
      end else if (s3_read) begin
        s4_word <= bank_rdata[s3_bank];
      end else begin
        s4_word <= {CHECK_W'(0), s3_word};
      end
    end
  end

  // STAGE 4, CHECK BITS
  logic s4_error;

  assign s4_error = s4_read & (check_bits(s4_word[119:0], s4_info.qpn[QPN_W-1:2]) != s4_word[127:120]);

  // STAGE 5 REGISTERS
  logic s5_error;
  logic s5_from_memory;
  logic s5_take_update;
  logic [CHECK_W-1:0] s5_check;
  logic [119:0] s5_word;
  logic [PSN_W-1:0] s5_next_psn;
  logic [PSN_W-1:0] s5_last_psn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_request <= 1'b0;
      s5_command <= 1'b0;
      s5_context <= 1'b0;
    end else begin
      s5_request <= s4_request;
      s5_command <= s4_command;
      s5_context <= s4_context;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_request || s4_command) begin
      s5_info <= s4_info;
      s5_error <= s4_error;
      s5_from_memory <= s4_read;
      s5_take_update <= s4_hit3;
      s5_check <= s4_word[127:120];
      s5_word <= s4_hit4 ? update_word : s4_word[119:0];
      s5_next_psn <= s4_next_psn;
      s5_last_psn <= s4_last_psn;
    end
  end

  // STAGE 5, LATER REQUESTS OF THE SAME QP
  logic later_request;

  assign later_request = (s4_request & (s4_info.qpn == s5_info.qpn))
                       | (s3_request & (s3_info.qpn == s5_info.qpn))
                       | (s2_request & (s2_qpn == s5_info.qpn))
                       | (s1_valid & (s1_qpn == s5_info.qpn));

  // STAGES 5 AND 6, CLASSIFICATION AND RECORDS
  rrp_ack_coalescer u_coalescer (
    .clk               (clk),
    .rst_n             (rst_n),
    .coalesce_limit    (coalesce_limit),
    .rnr_timer         (rnr_timer),
    .request_valid     (s5_request),
    .qpn               (s5_info.qpn),
    .psn               (s5_info.psn),
    .next_psn          (s5_next_psn),
    .last_psn          (s5_last_psn),
    .packets           (s5_info.packets),
    .pad               (s5_info.pad),
    .tag               (s5_info.tag),
    .opcode_ok         (s5_info.opcode_ok),
    .too_long          (s5_info.too_long),
    .status            (s5_info.status),
    .ackreq            (s5_info.ackreq),
    .send_write        (s5_info.send_write),
    .read              (s5_info.read),
    .atomic            (s5_info.atomic),
    .message_end       (s5_info.message_end),
    .uses_credit       (s5_info.uses_credit),
    .later_request     (later_request),
    .command_valid     (s5_command),
    .command_read      (s5_info.command_read),
    .command_write     (s5_info.command_write),
    .command_add       (s5_info.command_add),
    .command_data      (command_data),
    .word              (s5_word),
    .word_error        (s5_error),
    .word_from_memory  (s5_from_memory),
    .word_check        (s5_check),
    .take_update       (s5_take_update),
    .update_write      (update_write),
    .update_qpn        (update_qpn),
    .update_word       (update_word),
    .alloc_slot        (alloc_slot),
    .alloc_take        (alloc_take),
    .req_verdict_valid (req_verdict_valid),
    .req_verdict_tag   (req_verdict_tag),
    .req_verdict_class (req_verdict_class),
    .resp_valid        (resp_valid),
    .resp              (resp),
    .cmd_done          (cmd_done),
    .cmd_result        (cmd_result),
    .events            (events)
  );

  // CHECK-BIT INJECTION
  // The flip is offered to the lowest bank that had a queued word in the cycle
  // before, whether or not that bank writes now, so that the read and drain
  // decisions and the queue counts stay off the write data path. It is spent
  // when that bank writes, and offered again while it is not.
  logic inject_seen;
  logic inject_armed;
  logic inject_next;
  logic inject_applied;
  logic [BANKS-1:0] queue_used;
  logic [BANKS-1:0] flip_offer;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      queue_used[b] = queue_free[b] != 4'(WBQ_DEPTH);
    end
  end

  assign flip_bank = flip_offer;
  assign inject_applied = |(flip_bank & drain_write);
  assign inject_next = (inject_context & ~inject_seen) | (inject_armed & ~inject_applied);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_seen <= 1'b0;
      inject_armed <= 1'b0;
      flip_offer <= '0;
      inject_context_done <= 1'b0;
    end else begin
      inject_seen <= inject_context;
      inject_armed <= inject_next;
      flip_offer <= inject_next ? (queue_used & ~(queue_used - 1'b1)) : '0;
      inject_context_done <= inject_applied;
    end
  end

  // CONTEXT BANKS
  // Check bits are made once per update, before the word is queued, to keep
  // the parity tree off the drain path into the banks.
  logic [CHECK_W-1:0] update_check;

  assign update_check = check_bits(update_word, update_qpn[QPN_W-1:2]);

  for (genvar b = 0; b < BANKS; b++) begin : bank_g
    logic insert;
    logic bank_sweep;                        // copy of sweep_active beside the bank
    logic [CHECK_W-1:0] flip_pattern;        // decoded inject_bit beside the bank
    logic bank_free;
    logic sram_ce;
    logic sram_we;
    logic [ROW_W-1:0] sram_addr;
    logic [127:0] sram_wdata;
    logic [CHECK_W-1:0] flip_mask;

    assign insert = update_write & (update_qpn[1:0] == 2'(b));
    // The sweep flag and the inject bit reach every bank's address and data
    // multiplexers, so each bank keeps its own registered copy of them.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_sweep <= 1'b1;
      end else begin
        bank_sweep <= sweep_active & (sweep_row != '1);
      end
    end

    always_ff @(posedge clk) begin
      flip_pattern <= CHECK_W'(1) << inject_bit;
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (bank_sweep == sweep_active);
      end
    end

    assign bank_free = ~bank_sweep & ~read_bank[b];
    // Only the request's own bank can hold its row, so the read is decided
    // from that bank's search alone and the other banks stay off its path.
    assign read_bank[b] = s2_context & (s2_bank == 2'(b)) & ~(s2_hit3 | s2_hit4 | s2_hit5 | s2_hit6)
                        & ~queue_hit[b] & queue_room[b];
    assign drain_write[b] = bank_free & drain_valid[b];

    rrp_ctx_wbq u_wbq (
      .clk               (clk),
      .rst_n             (rst_n),
      .next_insert_valid (s5_context & (s5_info.qpn[1:0] == 2'(b))),
      .next_insert_row   (s5_info.qpn[QPN_W-1:2]),
      .insert_valid      (insert),
      .insert_row        (update_qpn[QPN_W-1:2]),
      .insert_word       ({update_check, update_word}),
      .enter_valid       (enter_context & (enter_qpn[1:0] == 2'(b))),
      .enter_row         (enter_qpn[QPN_W-1:2]),
      .search_hit        (queue_hit[b]),
      .bank_free         (bank_free),
      .drain_valid       (drain_valid[b]),
      .drain_row         (drain_row[b]),
      .drain_word        (drain_word[b]),
      .free              (queue_free[b])
    );

    assign flip_mask = flip_bank[b] ? flip_pattern : '0;
    assign sram_ce = rst_n & (bank_sweep | read_bank[b] | drain_write[b]);
    assign sram_we = ~read_bank[b];

    always_comb begin
      if (read_bank[b]) begin
        sram_addr = s2_row;
      end else if (bank_sweep) begin
        sram_addr = sweep_row;
      end else begin
        sram_addr = drain_row[b];
      end
    end

    always_comb begin
      if (bank_sweep) begin
        sram_wdata = {check_bits('0, sweep_row), 120'b0};
      end else begin
        sram_wdata = drain_word[b] ^ {flip_mask, 120'b0};
      end
    end

    rrp_sram_256x128 u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (sram_ce),
      .we        (sram_we),
      .addr      (sram_addr),
      .wdata     (sram_wdata),
      .rdata     (bank_rdata[b])
    );
  end

  // FLOW CONTROL
  // The port opens only while every owner has room for one more request and
  // for every request that can still reach it, so stage 1 never waits for room.
  // The two skid places stand for the requests held there and the one taken
  // while req_admit is computed, and stage 6 is counted because the free counts
  // show its record or update a cycle later. A write-back queue also keeps a
  // place for the one command in flight and the spare place of the stage 2
  // hold, so the hold is not reached. Only atomics past the skid can make a
  // lookup job.
  localparam int SKID_PLACES = 2;

  logic [2:0] in_flight;
  logic [2:0] atomic_in_flight;
  logic [2:0] record_need;
  logic [2:0] lookup_need;
  logic [3:0] queue_need;
  logic resp_lookup;
  logic queue_room_all;

  assign in_flight = 3'(s2_request) + 3'(s3_request) + 3'(s4_request) + 3'(s5_request);
  assign atomic_in_flight = 3'(s2_request & s2_info.atomic) + 3'(s3_request & s3_info.atomic)
                          + 3'(s4_request & s4_info.atomic) + 3'(s5_request & s5_info.atomic);
  assign resp_lookup = resp_valid & (resp.kind == KIND_ATOMIC) & resp.atomic_duplicate;

  assign record_need = 3'(SKID_PLACES) + in_flight + 3'(resp_valid);
  assign lookup_need = 3'(SKID_PLACES) + atomic_in_flight + 3'(resp_lookup);
  assign queue_need = 4'(SKID_PLACES + 2) + 4'(in_flight) + 4'(update_write);

  always_comb begin
    queue_room_all = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      if (queue_free[b] <= queue_need) begin
        queue_room_all = 1'b0;
      end
    end
  end

  // The atomic unit sits at the far end of the band, so its comparison is registered first and
  // joins req_admit a cycle later. Its free count less the need falls by at most one a cycle (one
  // request enters stage 2 a cycle, and a job moves from the need to the queue), so one more
  // place than the need covers the stale cycle.
  logic lookup_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_room <= 1'b0;
      req_admit <= 1'b0;
    end else begin
      lookup_room <= lookup_free > 4'(lookup_need) + 4'd1;
      req_admit <= sweep_done
                 & (table_free > 7'(record_need))
                 & (ack_queue_free > 5'(record_need))
                 & lookup_room
                 & queue_room_all;
    end
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(s2_request && s2_command));
      assert (!(read_go && !s2_go));
      assert (read_bank == (read_go ? BANKS'(1) << s2_bank : '0));
      assert (!(sweep_active && (s2_valid || s3_context || s4_context || s5_context)));
    end
  end

endmodule
