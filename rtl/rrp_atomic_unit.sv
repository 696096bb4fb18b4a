// Atomic completions and the replay log of the 512 most recent atomics.
module rrp_atomic_unit
  import lomami_pkg::*;
#(
  parameter int ENTRIES = 48
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // RESPONSE RECORDS
  input  logic resp_valid,
  input  response_t resp,
  input  logic [5:0] insert_entry,
  output logic [SLOT_W-1:0] alloc_slot,
  input  logic alloc_take,
  output logic [3:0] lookup_free,

  // COMPLETIONS
  input  logic atomic_in_valid,
  input  logic [63:0] atomic_in_data,
  input  logic [TAG_W-1:0] atomic_in_tag,
  output logic atomic_in_ready,

  // RESULTS
  output logic atomic_result_valid,
  output atomic_result_t atomic_result,
  input  logic atomic_result_ready,

  // TEST AND STATUS
  input  logic inject_replay,
  input  logic [2:0] inject_bit,
  output logic inject_replay_done,
  output logic sweep_done,
  output logic [EV_COUNT-1:0] events
);

  localparam int LOOKUP_DEPTH = 8;
  localparam int RESULT_DEPTH = 4;
  localparam int LOG_DEPTH = 2;

  typedef struct packed {
    logic [5:0] entry;
    logic [SLOT_W-1:0] slot;
    logic [TAG_W-1:0] tag;
  } completion_job_t;

  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic [63:0] value;
  } log_job_t;

  typedef enum logic [1:0] {
    LOG_READ,
    LOG_CAPTURE,
    LOG_WRITE
  } log_state_t;

  typedef struct packed {
    logic [5:0] entry;
    logic [QPN_W-1:0] qpn;
    logic [PSN_W-1:0] psn;
    logic [SLOT_W-1:0] slot;
    logic slot_valid;
  } lookup_job_t;

  function automatic replay_t replay_word(
    input logic [QPN_W-1:0] qpn,
    input logic [PSN_W-1:0] psn,
    input logic [SLOT_W-1:0] prev_slot,
    input logic prev_valid,
    input logic pending,
    input logic [63:0] value,
    input logic [ROW_W-1:0] row
  );
    replay_t word;
    word.unused = '0;
    word.pending = pending;
    word.prev_valid = prev_valid;
    word.prev_slot = prev_slot;
    word.value = value;
    word.psn = psn;
    word.qpn = qpn;
    word.check = check_bits(word[119:0], row);
    return word;
  endfunction

  // SWEEP
  logic [ROW_W-1:0] sweep_row;
  logic sweeping;
  replay_t sweep_word;

  assign sweeping = !sweep_done;
  assign sweep_word = replay_word('0, '0, '0, 1'b0, 1'b0, '0, sweep_row);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_row <= '0;
      sweep_done <= 1'b0;
    end else if (sweeping) begin
      sweep_row <= sweep_row + 1'b1;
      if (sweep_row == '1) begin
        sweep_done <= 1'b1;
      end
    end
  end

  // SLOT ALLOCATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_slot <= '0;
    end else if (alloc_take) begin
      alloc_slot <= alloc_slot + 1'b1;
    end
  end

  // RECORD DECODE
  logic new_atomic;
  logic duplicate_atomic;

  assign new_atomic = resp_valid && resp.kind == KIND_ATOMIC && !resp.atomic_duplicate;
  assign duplicate_atomic = resp_valid && resp.kind == KIND_ATOMIC && resp.atomic_duplicate;

  // ALLOCATION WRITE
  // The slot is written in the cycle after the record and always wins its bank, so it is
  // in memory before any later completion or lookup can reach it.
  logic alloc_write;
  logic [SLOT_W-1:0] alloc_write_slot;
  replay_t alloc_write_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_write <= 1'b0;
    end else begin
      alloc_write <= new_atomic;
    end
  end

  always_ff @(posedge clk) begin
    if (new_atomic) begin
      alloc_write_slot <= resp.slot;
      alloc_write_word <= replay_word(resp.qpn, resp.psn, resp.prev_slot, resp.prev_valid, 1'b1, '0,
                                      resp.slot[SLOT_W-1:1]);
    end
  end

  // COMPLETION JOBS
  completion_job_t completion_push;
  completion_job_t job;
  logic job_valid;
  logic completion_accept;
  logic complete;

  assign completion_push.entry = insert_entry;
  assign completion_push.slot = resp.slot;
  assign completion_push.tag = resp.tag;

  assign completion_accept = atomic_in_valid && atomic_in_ready;
  assign complete = completion_accept && job_valid;

  rrp_fifo #(
    .WIDTH ($bits(completion_job_t)),
    .DEPTH (ENTRIES)
  ) u_completion_jobs (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (new_atomic),
    .push_data  (completion_push),
    .pop        (complete),
    .head       (job),
    .head_valid (job_valid),
    .free       ()
  );

  // COMPLETION LOG WRITES
  // The result leaves at once, and the value reaches its slot by a read-modify-write behind it.
  log_job_t log_push;
  log_job_t log_job;
  logic log_job_valid;
  logic [1:0] log_free;
  logic [1:0] log_free_next;
  log_state_t log_state;
  logic log_read_request;
  logic log_write_request;
  logic log_read_grant;
  logic log_write_grant;
  logic log_blocked;
  replay_t log_word;
  replay_t log_update;
  logic [127:0] bank_rdata [2];

  assign log_push.slot = job.slot;
  assign log_push.value = atomic_in_data;
  assign log_free_next = log_free + 2'(log_write_grant) - 2'(complete);

  rrp_fifo #(
    .WIDTH ($bits(log_job_t)),
    .DEPTH (LOG_DEPTH)
  ) u_log_jobs (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (complete),
    .push_data  (log_push),
    .pop        (log_write_grant),
    .head       (log_job),
    .head_valid (log_job_valid),
    .free       (log_free)
  );

  assign log_read_request = log_state == LOG_READ && log_job_valid;
  assign log_write_request = log_state == LOG_WRITE;
  assign log_blocked = sweeping || (alloc_write && alloc_write_slot[0] == log_job.slot[0]);
  assign log_read_grant = log_read_request && !log_blocked;
  assign log_write_grant = log_write_request && !log_blocked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_state <= LOG_READ;
    end else begin
      case (log_state)
        LOG_READ: begin
          if (log_read_grant) begin
            log_state <= LOG_CAPTURE;
          end
        end
        LOG_CAPTURE: begin
          log_state <= LOG_WRITE;
        end
        LOG_WRITE: begin
          if (log_write_grant) begin
            log_state <= LOG_READ;
          end
        end
        default: begin
          log_state <= LOG_READ;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (log_state == LOG_CAPTURE) begin
      log_word <= bank_rdata[log_job.slot[0]];
    end
  end

  // The old syndrome is folded into the new check bits, so an error already in the slot, an
  // injected one included, is still found by the next lookup.
  always_comb begin
    log_update = log_word;
    log_update.pending = 1'b0;
    log_update.value = log_job.value;
    log_update.check = check_bits(log_update[119:0], log_job.slot[SLOT_W-1:1])
                       ^ check_bits(log_word[119:0], log_job.slot[SLOT_W-1:1]) ^ log_word.check;
  end

  // LOOKUP JOBS
  lookup_job_t lookup_push;
  lookup_job_t lookup_job;
  logic lookup_job_valid;
  logic lookup_pop;

  assign lookup_push.entry = insert_entry;
  assign lookup_push.qpn = resp.qpn;
  assign lookup_push.psn = resp.psn;
  assign lookup_push.slot = resp.slot;
  assign lookup_push.slot_valid = resp.slot_valid;

  rrp_fifo #(
    .WIDTH ($bits(lookup_job_t)),
    .DEPTH (LOOKUP_DEPTH)
  ) u_lookup_jobs (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (duplicate_atomic),
    .push_data  (lookup_push),
    .pop        (lookup_pop),
    .head       (lookup_job),
    .head_valid (lookup_job_valid),
    .free       (lookup_free)
  );

  // LOOKUP WALK
  logic lookup_read_request;
  logic [SLOT_W-1:0] lookup_read_slot;
  logic lookup_read_grant;
  logic lookup_blocked;
  replay_t lookup_read_word;
  logic lookup_result_valid;
  atomic_result_t lookup_result;
  logic lookup_take;
  logic lookup_hit;
  logic lookup_miss;
  logic lookup_error;

  assign lookup_blocked = sweeping
                          || (alloc_write && alloc_write_slot[0] == lookup_read_slot[0])
                          || ((log_read_request || log_write_request) && log_job.slot[0] == lookup_read_slot[0]);
  assign lookup_read_grant = lookup_read_request && !lookup_blocked;
  assign lookup_read_word = bank_rdata[lookup_read_slot[0]];

  rrp_replay_lookup u_lookup (
    .clk            (clk),
    .rst_n          (rst_n),
    .job_valid      (lookup_job_valid),
    .job_entry      (lookup_job.entry),
    .job_qpn        (lookup_job.qpn),
    .job_psn        (lookup_job.psn),
    .job_slot       (lookup_job.slot),
    .job_slot_valid (lookup_job.slot_valid),
    .job_pop        (lookup_pop),
    .read_request   (lookup_read_request),
    .read_slot      (lookup_read_slot),
    .read_grant     (lookup_read_grant),
    .read_word      (lookup_read_word),
    .write_valid    (log_write_grant),
    .write_slot     (log_job.slot),
    .write_value    (log_job.value),
    .result_valid   (lookup_result_valid),
    .result         (lookup_result),
    .result_take    (lookup_take),
    .hit            (lookup_hit),
    .miss           (lookup_miss),
    .error          (lookup_error)
  );

  // RESULT QUEUE
  // Two writes a cycle, a completion first and then a finished lookup.
  atomic_result_t result_store [RESULT_DEPTH];
  atomic_result_t complete_result;
  logic [1:0] result_write_index;
  logic [1:0] result_read_index;
  logic [1:0] lookup_index;
  logic [2:0] result_count;
  logic [2:0] result_count_next;
  logic result_pop;

  assign complete_result.entry = job.entry;
  assign complete_result.nak = 1'b0;
  assign complete_result.nak_code = '0;
  assign complete_result.value = atomic_in_data;

  assign result_pop = result_count != '0 && atomic_result_ready;
  assign lookup_take = lookup_result_valid && (result_count + 3'(complete)) < 3'(RESULT_DEPTH);
  assign lookup_index = result_write_index + 2'(complete);
  assign result_count_next = result_count + 3'(complete) + 3'(lookup_take) - 3'(result_pop);

  assign atomic_result_valid = result_count != '0;
  assign atomic_result = result_store[result_read_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_write_index <= '0;
      result_read_index <= '0;
      result_count <= '0;
    end else begin
      result_write_index <= result_write_index + 2'(complete) + 2'(lookup_take);
      result_read_index <= result_read_index + 2'(result_pop);
      result_count <= result_count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RESULT_DEPTH; i++) begin
      if (complete && result_write_index == 2'(i)) begin
        result_store[i] <= complete_result;
      end else if (lookup_take && lookup_index == 2'(i)) begin
        result_store[i] <= lookup_result;
      end
    end
  end

  // COMPLETION READY
  // Ready is registered, so it is given only when next cycle's completion finds room for its
  // result, for a finished lookup beside it, and for its log write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      atomic_in_ready <= 1'b0;
    end else begin
      atomic_in_ready <= sweep_done && result_count_next <= 3'(RESULT_DEPTH - 2) && log_free_next != '0;
    end
  end

  // CHECK BIT INJECTION
  // The level stays high until the done pulse has reached the configuration unit, so the
  // taken flag keeps a second write from being flipped in the meantime.
  logic inject_taken;
  logic inject_armed;
  logic inject_on_alloc;
  logic inject_on_complete;
  logic [127:0] inject_mask;

  assign inject_armed = inject_replay && !inject_taken && !sweeping;
  assign inject_on_alloc = inject_armed && alloc_write;
  assign inject_on_complete = inject_armed && !alloc_write && log_write_grant;
  assign inject_mask = {CHECK_W'(1) << inject_bit, 120'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_taken <= 1'b0;
      inject_replay_done <= 1'b0;
    end else begin
      inject_taken <= inject_replay && (inject_taken || inject_on_alloc || inject_on_complete);
      inject_replay_done <= inject_on_alloc || inject_on_complete;
    end
  end

  // BANK PORTS
  // Sweep first, then the allocation write, the completion log access, and the lookup read.
  for (genvar bank = 0; bank < 2; bank++) begin : bank_g
    logic alloc_here;
    logic log_write_here;
    logic log_read_here;
    logic lookup_here;
    logic ce;
    logic we;
    logic [ROW_W-1:0] addr;
    logic [127:0] wdata;
    logic [127:0] rdata;

    assign alloc_here = alloc_write && alloc_write_slot[0] == 1'(bank);
    assign log_read_here = log_read_grant && log_job.slot[0] == 1'(bank);
    assign log_write_here = log_write_grant && log_job.slot[0] == 1'(bank);
    assign lookup_here = lookup_read_grant && lookup_read_slot[0] == 1'(bank);

    always_comb begin
      if (sweeping) begin
        ce = 1'b1;
        we = 1'b1;
        addr = sweep_row;
        wdata = sweep_word;
      end else if (alloc_here) begin
        ce = 1'b1;
        we = 1'b1;
        addr = alloc_write_slot[SLOT_W-1:1];
        wdata = inject_on_alloc ? alloc_write_word ^ inject_mask : alloc_write_word;
      end else if (log_write_here) begin
        ce = 1'b1;
        we = 1'b1;
        addr = log_job.slot[SLOT_W-1:1];
        wdata = inject_on_complete ? log_update ^ inject_mask : log_update;
      end else if (log_read_here) begin
        ce = 1'b1;
        we = 1'b0;
        addr = log_job.slot[SLOT_W-1:1];
        wdata = log_update;
      end else begin
        ce = lookup_here;
        we = 1'b0;
        addr = lookup_read_slot[SLOT_W-1:1];
        wdata = log_update;
      end
    end

    rrp_sram_256x128 u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (ce),
      .we        (we),
      .addr      (addr),
      .wdata     (wdata),
      .rdata     (rdata)
    );

    assign bank_rdata[bank] = rdata;
  end

  // EVENTS
  logic tag_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_error <= 1'b0;
    end else begin
      tag_error <= completion_accept && (!job_valid || job.tag != atomic_in_tag);
    end
  end

  always_comb begin
    events = '0;
    events[EV_REPLAY_ERROR] = lookup_error;
    events[EV_ATOMIC_TAG_ERROR] = tag_error;
    events[EV_REPLAY_HIT] = lookup_hit;
    events[EV_REPLAY_MISS] = lookup_miss;
  end

endmodule
