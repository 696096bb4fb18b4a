// Stage 5 classification, context update and ACK folding, with the stage 6 outputs.
module rrp_ack_coalescer
  import lomami_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // SETTINGS
  input  logic [3:0] coalesce_limit,
  input  logic [4:0] rnr_timer,

  // STAGE 5 REQUEST
  input  logic request_valid,
  input  logic [QPN_W-1:0] qpn,              // also the command's QPN
  input  logic [PSN_W-1:0] psn,
  input  logic [PSN_W-1:0] next_psn,         // ePSN after the request when it is new
  input  logic [PSN_W-1:0] last_psn,         // PSN of a read's last response packet
  input  logic [PKT_W-1:0] packets,
  input  logic [1:0] pad,
  input  logic [TAG_W-1:0] tag,
  input  logic opcode_ok,
  input  logic too_long,
  input  logic [1:0] status,
  input  logic ackreq,
  input  logic send_write,
  input  logic read,
  input  logic atomic,
  input  logic message_end,
  input  logic uses_credit,
  input  logic later_request,                // same QP in stages 1 to 4

  // STAGE 5 COMMAND
  input  logic command_valid,
  input  logic command_read,
  input  logic command_write,
  input  logic command_add,
  input  logic [119:0] command_data,

  // STAGE 5 CONTEXT WORD
  input  logic [119:0] word,
  input  logic word_error,
  input  logic word_from_memory,
  input  logic [CHECK_W-1:0] word_check,
  input  logic take_update,                  // use the previous cycle's update instead

  // STAGE 6 UPDATE
  output logic update_write,
  output logic [QPN_W-1:0] update_qpn,
  output logic [119:0] update_word,

  // REPLAY SLOT
  input  logic [SLOT_W-1:0] alloc_slot,
  output logic alloc_take,

  // VERDICT
  output logic req_verdict_valid,
  output logic [TAG_W-1:0] req_verdict_tag,
  output logic [1:0] req_verdict_class,

  // RESPONSE RECORD
  output logic resp_valid,
  output response_t resp,

  // COMMAND RESULT
  output logic cmd_done,
  output logic [127:0] cmd_result,

  output logic [EV_COUNT-1:0] events
);

  context_t update_context;
  context_t word_context;
  context_t current;
  context_t next_word;

  logic in_sequence;
  logic behind;
  logic ahead;

  logic new_request;
  logic duplicate;
  logic [1:0] verdict_class;
  logic nak;
  logic [4:0] nak_code;
  logic nak_at_epsn;
  logic rnr;
  logic state_write;
  logic [1:0] next_state;

  logic [4:0] count_step;
  logic fold;
  logic respond;
  logic spends_credit;
  logic [8:0] credit_sum;
  logic word_write;
  response_t record;

  logic result_word;
  logic [CHECK_W-1:0] result_check;
  logic [CHECK_W-1:0] result_check_q;

  // WORD SELECTION
  // The sequence compare is made against both candidates so that the bypass
  // multiplexer does not sit in front of the subtractors.
  assign update_context = {CHECK_W'(0), update_word};
  assign word_context = {CHECK_W'(0), word};
  assign current = take_update ? update_context : word_context;

  assign in_sequence = take_update ? (psn == update_context.epsn) : (psn == word_context.epsn);
  assign behind = take_update ? psn_before(psn, update_context.epsn) : psn_before(psn, word_context.epsn);
  assign ahead = ~in_sequence & ~behind;

  // CLASSIFICATION
  always_comb begin
    new_request = 1'b0;
    duplicate = 1'b0;
    verdict_class = CLASS_REJECTED;
    nak = 1'b0;
    nak_code = NAK_INVALID_REQUEST;
    nak_at_epsn = 1'b0;
    rnr = 1'b0;
    state_write = 1'b0;
    next_state = current.state;
    if (word_error) begin
      nak = 1'b1;
      nak_code = NAK_REMOTE_OPERATIONAL;
      state_write = 1'b1;
      next_state = QP_ERROR;
    end else if (current.state == QP_RESET || current.state == QP_ERROR) begin
      verdict_class = CLASS_REJECTED;
    end else if (ahead) begin
      verdict_class = CLASS_OUT_OF_SEQUENCE;
      if (current.state == QP_READY) begin
        nak = 1'b1;
        nak_code = NAK_PSN_SEQUENCE;
        nak_at_epsn = 1'b1;
        state_write = 1'b1;
        next_state = QP_NAK_SENT;
      end
    end else if (!opcode_ok || status[0] || (read && too_long)) begin
      nak = 1'b1;
      nak_code = NAK_INVALID_REQUEST;
    end else if (status[1]) begin
      nak = 1'b1;
      nak_code = NAK_REMOTE_ACCESS;
    end else if (in_sequence && uses_credit && current.credits == 8'd0) begin
      rnr = 1'b1;
    end else if (in_sequence) begin
      new_request = 1'b1;
      verdict_class = CLASS_NEW;
    end else begin
      duplicate = 1'b1;
      verdict_class = CLASS_DUPLICATE;
    end
  end

  // FOLDING
  assign count_step = {1'b0, current.coalesce_count} + 5'd1;
  assign fold = new_request & send_write & ~ackreq & later_request & (count_step < {1'b0, coalesce_limit});
  assign respond = nak | rnr | duplicate | (new_request & ~fold);

  // CONTEXT UPDATE
  assign spends_credit = new_request & uses_credit;
  assign credit_sum = {1'b0, current.credits} + {1'b0, command_data[7:0]};

  always_comb begin
    next_word = current;
    word_write = 1'b0;
    if (command_valid) begin
      if (command_write) begin
        next_word = {CHECK_W'(0), command_data};
        word_write = 1'b1;
      end
      if (command_add) begin
        next_word.credits = credit_sum[8] ? 8'hFF : credit_sum[7:0];
        word_write = 1'b1;
      end
    end else begin
      next_word.state = next_state;
      word_write = state_write;
      if (new_request) begin
        next_word.epsn = next_psn;
        next_word.msn = current.msn + MSN_W'(message_end);
        next_word.credits = current.credits - 8'(uses_credit);
        next_word.state = QP_READY;
        next_word.coalesce_count = fold ? count_step[3:0] : 4'd0;
        if (atomic) begin
          next_word.replay_head = alloc_slot;
          next_word.replay_valid = 1'b1;
        end
        if (read) begin
          next_word.last_read_psn = last_psn;
        end
        word_write = 1'b1;
      end
    end
  end

  assign alloc_take = request_valid & new_request & atomic;

  // RESPONSE RECORD
  always_comb begin
    record.qpn = qpn;
    record.dest_qpn = current.dest_qpn;
    record.msn = next_word.msn;
    record.packets = packets;
    record.pad = pad;
    record.atomic_duplicate = duplicate & atomic;
    record.slot = new_request ? alloc_slot : current.replay_head;
    record.slot_valid = new_request | current.replay_valid;
    record.prev_slot = current.replay_head;
    record.prev_valid = current.replay_valid;
    record.tag = tag;

    if (nak | rnr) begin
      record.kind = KIND_ACK;
    end else if (read) begin
      record.kind = KIND_READ;
    end else if (atomic) begin
      record.kind = KIND_ATOMIC;
    end else begin
      record.kind = KIND_ACK;
    end

    if (nak_at_epsn) begin
      record.psn = current.epsn;
    end else if (duplicate && send_write) begin
      record.psn = current.epsn - PSN_W'(1);
    end else begin
      record.psn = psn;
    end

    if (nak) begin
      record.syndrome = {SYN_NAK, nak_code};
    end else if (rnr) begin
      record.syndrome = {SYN_RNR, rnr_timer};
    end else if (spends_credit) begin
      record.syndrome = {SYN_ACK, credit_code(current.credits - 8'd1)};
    end else begin
      record.syndrome = {SYN_ACK, credit_code(current.credits)};
    end
  end

  // COMMAND RESULT CHECK BITS
  // A word taken from a bypass has not reached its bank yet, so its check bits
  // are made here in the same way as for the write-back.
  assign result_check = word_from_memory ? word_check : check_bits(current[119:0], qpn[QPN_W-1:2]);

  // STAGE 6 REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_write <= 1'b0;
      req_verdict_valid <= 1'b0;
      resp_valid <= 1'b0;
      cmd_done <= 1'b0;
      result_word <= 1'b0;
      events <= '0;
    end else begin
      update_write <= (request_valid | command_valid) & word_write;
      req_verdict_valid <= request_valid;
      resp_valid <= request_valid & respond;
      cmd_done <= command_valid;
      result_word <= command_valid & command_read;
      events <= '0;
      events[EV_REQUEST] <= request_valid;
      events[EV_RESPONSE] <= request_valid & respond;
      events[EV_NAK] <= request_valid & (nak | rnr);
      events[EV_DUPLICATE] <= request_valid & duplicate;
      events[EV_CONTEXT_ERROR] <= request_valid & word_error;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid || command_valid) begin
      update_qpn <= qpn;
      update_word <= next_word[119:0];
      result_check_q <= result_check;
    end
    if (request_valid) begin
      req_verdict_tag <= tag;
      req_verdict_class <= verdict_class;
      resp <= record;
    end
  end

  assign cmd_result = result_word ? {result_check_q, update_word} : '0;

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(request_valid && command_valid));
      assert (!(request_valid && take_update && word_error));
    end
  end

endmodule
