// Walk of a queue pair's replay chain for a duplicate atomic.
module rrp_replay_lookup
  import lomami_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // LOOKUP JOBS
  input  logic job_valid,
  input  logic [5:0] job_entry,
  input  logic [QPN_W-1:0] job_qpn,
  input  logic [PSN_W-1:0] job_psn,
  input  logic [SLOT_W-1:0] job_slot,
  input  logic job_slot_valid,
  output logic job_pop,

  // REPLAY LOG READS
  output logic read_request,
  output logic [SLOT_W-1:0] read_slot,
  input  logic read_grant,
  input  replay_t read_word,                 // bank output in the cycle after the grant

  // COMPLETION WRITES
  input  logic write_valid,
  input  logic [SLOT_W-1:0] write_slot,
  input  logic [63:0] write_value,

  // RESULT
  output logic result_valid,
  output atomic_result_t result,
  input  logic result_take,

  // EVENTS
  output logic hit,
  output logic miss,
  output logic error
);

  typedef enum logic [2:0] {
    LOOKUP_IDLE,
    LOOKUP_READ,
    LOOKUP_CAPTURE,
    LOOKUP_EVALUATE,
    LOOKUP_WAIT,
    LOOKUP_RESULT
  } lookup_state_t;

  lookup_state_t state;
  logic [QPN_W-1:0] qpn;
  logic [PSN_W-1:0] psn;
  logic [SLOT_W-1:0] slot;
  logic first_step;
  logic [PSN_W-1:0] last_psn;                // PSN of the slot that linked to this one
  replay_t word;
  logic caught;
  logic [63:0] caught_value;

  // STEP DECISION
  logic check_ok;
  logic wrapped;
  logic same_qp;
  logic found;
  logic chain_end;
  logic step;
  logic write_match;
  logic value_known;
  logic load_slot;

  assign check_ok = check_bits(word[119:0], slot[SLOT_W-1:1]) == word.check;
  assign wrapped = !first_step && !psn_before(word.psn, last_psn);
  assign same_qp = word.qpn == qpn;
  assign found = !wrapped && same_qp && word.psn == psn;
  assign chain_end = wrapped || !same_qp || psn_before(word.psn, psn) || !word.prev_valid;
  assign step = state == LOOKUP_EVALUATE && check_ok && !found && !chain_end;
  assign write_match = write_valid && write_slot == slot;
  assign value_known = !word.pending || caught;
  assign load_slot = (state == LOOKUP_IDLE && job_valid) || step;

  assign job_pop = state == LOOKUP_IDLE;
  assign read_request = state == LOOKUP_READ;
  assign read_slot = slot;
  assign result_valid = state == LOOKUP_RESULT;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= LOOKUP_IDLE;
      first_step <= 1'b0;
      caught <= 1'b0;
      hit <= 1'b0;
      miss <= 1'b0;
      error <= 1'b0;
    end else begin
      hit <= 1'b0;
      miss <= 1'b0;
      error <= 1'b0;

      if (load_slot) begin
        caught <= 1'b0;
        first_step <= state == LOOKUP_IDLE;
      end else if (write_match) begin
        caught <= 1'b1;
      end

      case (state)
        LOOKUP_IDLE: begin
          if (job_valid && job_slot_valid) begin
            state <= LOOKUP_READ;
          end else if (job_valid) begin
            state <= LOOKUP_RESULT;
            miss <= 1'b1;
          end
        end
        LOOKUP_READ: begin
          if (read_grant) begin
            state <= LOOKUP_CAPTURE;
          end
        end
        LOOKUP_CAPTURE: begin
          state <= LOOKUP_EVALUATE;
        end
        LOOKUP_EVALUATE: begin
          if (!check_ok) begin
            state <= LOOKUP_RESULT;
            error <= 1'b1;
          end else if (found && value_known) begin
            state <= LOOKUP_RESULT;
            hit <= 1'b1;
          end else if (found) begin
            state <= LOOKUP_WAIT;
          end else if (chain_end) begin
            state <= LOOKUP_RESULT;
            miss <= 1'b1;
          end else begin
            state <= LOOKUP_READ;
          end
        end
        LOOKUP_WAIT: begin
          if (caught || write_match) begin
            state <= LOOKUP_RESULT;
            hit <= 1'b1;
          end
        end
        LOOKUP_RESULT: begin
          if (result_take) begin
            state <= LOOKUP_IDLE;
          end
        end
        default: begin
          state <= LOOKUP_IDLE;
        end
      endcase
    end
  end

  // JOB AND CHAIN POSITION
  always_ff @(posedge clk) begin
    if (state == LOOKUP_IDLE && job_valid) begin
      qpn <= job_qpn;
      psn <= job_psn;
      slot <= job_slot;
    end else if (step) begin
      slot <= word.prev_slot;
      last_psn <= word.psn;
    end

    if (state == LOOKUP_CAPTURE) begin
      word <= read_word;
    end

    // A completion written after our read is not in the word, so its value is kept here.
    if (!load_slot && write_match) begin
      caught_value <= write_value;
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (state == LOOKUP_IDLE && job_valid) begin
      result.entry <= job_entry;
      result.nak <= 1'b1;
      result.nak_code <= NAK_INVALID_REQUEST;
      result.value <= '0;
    end else if (state == LOOKUP_EVALUATE) begin
      result.nak <= !check_ok || !found;
      if (!check_ok) begin
        result.nak_code <= NAK_REMOTE_OPERATIONAL;
      end else if (found) begin
        result.nak_code <= '0;
      end else begin
        result.nak_code <= NAK_INVALID_REQUEST;
      end
      result.value <= word.pending ? caught_value : word.value;
    end else if (state == LOOKUP_WAIT) begin
      result.value <= caught ? caught_value : write_value;
    end
  end

endmodule
