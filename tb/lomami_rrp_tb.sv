`timescale 1ns/1ps

module lomami_rrp_tb;
  import rrp_ref_model::*;
  import rrp_bench::*;

  // CLOCKS AND RESETS
  real core_period = 1.0;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The fabric clock starts at an offset, so its edges never meet the core edges.
  initial begin
    #0.37;
    forever #1.0 fabric_clk = ~fabric_clk;
  end

  // PORTS
  logic req_valid = 1'b0;
  logic [127:0] req_data = '0;
  logic req_ready;
  logic req_verdict_valid;
  logic [7:0] req_verdict_tag;
  logic [1:0] req_verdict_class;
  logic atomic_valid = 1'b0;
  logic [63:0] atomic_data = '0;
  logic [7:0] atomic_tag = '0;
  logic atomic_ready;
  logic rresp_tvalid = 1'b0;
  logic [511:0] rresp_tdata = '0;
  logic [63:0] rresp_tkeep = '0;
  logic rresp_tlast = 1'b0;
  logic [33:0] rresp_tuser = '0;
  logic rresp_tready;
  logic tx_tvalid;
  logic [511:0] tx_tdata;
  logic [63:0] tx_tkeep;
  logic tx_tlast;
  logic [9:0] tx_tuser;
  logic tx_tready = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [7:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic irq;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic test_mode = 1'b0;
  logic hready_hold = 1'b0;                  // another slave stretching HREADY

  assign ahb_hready = ahb_hreadyout & ~hready_hold;

  lomami_rrp dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_rst_n),
    .req_valid         (req_valid),
    .req_data          (req_data),
    .req_ready         (req_ready),
    .req_verdict_valid (req_verdict_valid),
    .req_verdict_tag   (req_verdict_tag),
    .req_verdict_class (req_verdict_class),
    .atomic_valid      (atomic_valid),
    .atomic_data       (atomic_data),
    .atomic_tag        (atomic_tag),
    .atomic_ready      (atomic_ready),
    .rresp_tvalid      (rresp_tvalid),
    .rresp_tdata       (rresp_tdata),
    .rresp_tkeep       (rresp_tkeep),
    .rresp_tlast       (rresp_tlast),
    .rresp_tuser       (rresp_tuser),
    .rresp_tready      (rresp_tready),
    .tx_tvalid         (tx_tvalid),
    .tx_tdata          (tx_tdata),
    .tx_tkeep          (tx_tkeep),
    .tx_tlast          (tx_tlast),
    .tx_tuser          (tx_tuser),
    .tx_tready         (tx_tready),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .irq               (irq),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .test_mode         (test_mode)
  );

  // REGISTER MAP
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_IRQ_STATUS = 8'h08;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h0C;
  localparam logic [7:0] REG_CMD = 8'h10;
  localparam logic [7:0] REG_CMD_DATA = 8'h20;
  localparam logic [7:0] REG_RESULT = 8'h30;
  localparam logic [31:0] ID_VALUE = 32'h4C52_5250;

  localparam logic [3:0] CMD_READ_CONTEXT = 4'd1;
  localparam logic [3:0] CMD_WRITE_CONTEXT = 4'd2;
  localparam logic [3:0] CMD_ADD_CREDITS = 4'd3;
  localparam logic [3:0] CMD_SET_CONFIG = 4'd4;
  localparam logic [3:0] CMD_READ_COUNTER = 4'd5;
  localparam logic [3:0] CMD_INJECT = 4'd6;

  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_LOST = 2;               // cut by a fabric reset
  localparam int AHB_TIMEOUT = 3000;         // fabric cycles

  localparam int SWEEP_CYCLES = 256;

  // BENCH STATE
  rrp_scoreboard board = new;
  longint cycle = 0;
  string test_name = "";
  int seed = 1;
  longint watchdog_cycles = 100000;
  longint last_progress = 0;
  int core_resets = 0;
  longint reset_release_cycle = 0;
  int request_serial = 0;
  logic [7:0] next_tag = 8'd0;
  logic [23:0] next_psn[1024] = '{default: '0};

  // PARAMETERS OF THE NEIGHBOR MODELS
  int request_gap = 0;                       // percent of cycles with no request offered
  int tx_ready_percent = 100;
  int dma_delay_min = 4;
  int dma_delay_max = 12;
  int dma_gap = 0;                           // percent of beats delayed by a cycle
  int dma_order = 0;                         // 0 oldest first, 1 newest first, 2 random
  int engine_delay_min = 1;
  int engine_delay_max = 3;
  int engine_gap = 0;
  bit engine_hold = 0;
  bit engine_bad_tag = 0;
  bit dma_hold[1024] = '{default: 1'b0};

  // FAILURE REPORTING
  function automatic void fail(string message);
    board.now = cycle;
    board.fail(message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // REQUESTS
  function automatic rrp_request make_request(int qpn, logic [23:0] psn, logic [7:0] opcode, bit ackreq = 0,
                                              logic [31:0] length = 0, logic [1:0] status = 0);
    rrp_request r;
    r = new;
    r.qpn = 10'(qpn);
    r.psn = psn;
    r.opcode = opcode;
    r.ackreq = ackreq;
    r.length = length;
    r.status = status;
    r.tag = next_tag;
    next_tag = next_tag + 8'd1;
    request_serial++;
    r.serial = request_serial;
    r.atomic_value = {$urandom, $urandom};
    r.encode();
    return r;
  endfunction

  function automatic int packets_for(logic [31:0] length);
    return int'(board.model.read_packets(length, board.model.mtu_bytes()));
  endfunction

  rrp_request request_queue[$];
  rrp_request request_offered;
  bit generator_on = 0;
  int generator_kind = 0;

  localparam int GEN_WORKLOAD = 0;
  localparam int GEN_RANDOM = 1;

  // Issues a request at the bench's own next PSN for the QP and advances that PSN as a new request would.
  function automatic rrp_request issue(int qpn, logic [7:0] opcode, bit ackreq = 0, logic [31:0] length = 0, int dma_delay = -1);
    rrp_request r;
    r = make_request(qpn, next_psn[qpn], opcode, ackreq, length);
    r.dma_delay = dma_delay;
    next_psn[qpn] += 24'(opcode_is_read(opcode) ? packets_for(length) : 1);
    request_queue.push_back(r);
    return r;
  endfunction

  function automatic rrp_request issue_at(int qpn, logic [23:0] psn, logic [7:0] opcode, bit ackreq = 0,
                                          logic [31:0] length = 0, logic [1:0] status = 0, int dma_delay = -1);
    rrp_request r;
    r = make_request(qpn, psn, opcode, ackreq, length, status);
    r.dma_delay = dma_delay;
    request_queue.push_back(r);
    return r;
  endfunction

  // ATOMIC ENGINE
  typedef struct {
    logic [7:0] tag;
    logic [63:0] value;
    longint ready;
  } completion_t;

  completion_t engine_jobs[$];
  bit engine_offering = 0;
  bit engine_offer_bad = 0;
  longint completion_cycle = -1;             // last completion taken on atomic_

  function automatic void engine_schedule(rrp_request r);
    completion_t job;
    job.tag = r.tag;
    job.value = r.atomic_value;
    job.ready = cycle + longint'($urandom_range(engine_delay_max, engine_delay_min));
    engine_jobs.push_back(job);
  endfunction

  task automatic engine_driver();
    if (!core_rst_n) begin
      engine_jobs.delete();
      engine_offering = 0;
      atomic_valid <= 1'b0;
      return;
    end
    if (atomic_valid && atomic_ready) begin
      if (engine_offer_bad) begin
        board.model.counters[COUNT_TAG_ERRORS]++;
        engine_bad_tag = 0;
      end
      void'(engine_jobs.pop_front());
      engine_offering = 0;
      completion_cycle = cycle;
      last_progress = cycle;
    end
    if (engine_offering) return;
    if (engine_jobs.size() > 0 && !engine_hold && engine_jobs[0].ready <= cycle && $urandom_range(99) >= engine_gap) begin
      engine_offering = 1;
      engine_offer_bad = engine_bad_tag;
      atomic_valid <= 1'b1;
      atomic_data <= engine_jobs[0].value;
      atomic_tag <= engine_bad_tag ? engine_jobs[0].tag ^ 8'h5A : engine_jobs[0].tag;
    end else begin
      atomic_valid <= 1'b0;
      atomic_data <= {$urandom, $urandom};
      atomic_tag <= 8'($urandom);
    end
  endtask

  // DMA SIDE OF THE TRANSPORT
  typedef struct {
    int qpn;
    logic [23:0] psn;
    int bytes;
    int serial;
    longint ready;
    longint order;
  } dma_packet_t;

  dma_packet_t dma_jobs[1024][$];
  int dma_qps[$];
  longint dma_sequence = 0;
  bit dma_sending = 0;
  bit dma_offering = 0;
  dma_packet_t dma_current = '{default: 0};
  int dma_beat = 0;
  int dma_beats = 0;
  longint rresp_beats_total = 0;
  longint rresp_last_beat[bit [33:0]];       // cycle of each packet's last beat, by {psn, qpn}

  function automatic void dma_push(dma_packet_t job);
    if (dma_jobs[job.qpn].size() == 0) dma_qps.push_back(job.qpn);
    dma_jobs[job.qpn].push_back(job);
  endfunction

  function automatic void dma_schedule(rrp_request r);
    longint ready;
    ready = cycle + longint'(r.dma_delay >= 0 ? r.dma_delay : $urandom_range(dma_delay_max, dma_delay_min));
    foreach (r.responses[i]) begin
      dma_packet_t job;
      if (r.responses[i].kind != RESP_READ) continue;
      job.qpn = int'(r.qpn);
      job.psn = r.responses[i].psn;
      job.bytes = r.responses[i].payload_bytes;
      job.serial = r.serial;
      job.ready = ready;
      job.order = dma_sequence++;
      dma_push(job);
    end
  endfunction

  // A packet that no read awaits, which the block must drop and count.
  function automatic void dma_stray(int qpn, logic [23:0] psn, int bytes);
    dma_packet_t job;
    job.qpn = qpn;
    job.psn = psn;
    job.bytes = bytes;
    job.serial = 32'h7777_0000 + int'(psn);
    job.ready = cycle;
    job.order = dma_sequence++;
    dma_push(job);
    board.model.counters[COUNT_DROPS]++;
  endfunction

  function automatic bit dma_pick();
    int best;
    int candidates[$];
    foreach (dma_qps[i]) begin
      int q;
      q = dma_qps[i];
      if (!dma_hold[q] && dma_jobs[q][0].ready <= cycle) candidates.push_back(i);
    end
    if (candidates.size() == 0) return 0;
    best = candidates[0];
    foreach (candidates[i]) begin
      int q;
      int b;
      q = dma_qps[candidates[i]];
      b = dma_qps[best];
      if (dma_order == 0 && dma_jobs[q][0].order < dma_jobs[b][0].order) best = candidates[i];
      if (dma_order == 1 && dma_jobs[q][0].order > dma_jobs[b][0].order) best = candidates[i];
    end
    if (dma_order == 2) best = candidates[$urandom_range(candidates.size() - 1)];
    dma_current = dma_jobs[dma_qps[best]].pop_front();
    if (dma_jobs[dma_qps[best]].size() == 0) dma_qps.delete(best);
    dma_beat = 0;
    dma_beats = dma_current.bytes == 0 ? 1 : (dma_current.bytes + 63) / 64;
    return 1;
  endfunction

  task automatic dma_present();
    logic [511:0] data;
    logic [63:0] keep;
    int valid_bytes;
    valid_bytes = dma_current.bytes - dma_beat * 64;
    if (valid_bytes > 64) valid_bytes = 64;
    if (valid_bytes < 0) valid_bytes = 0;
    for (int i = 0; i < 16; i++) data[32*i +: 32] = $urandom;
    for (int i = 0; i < valid_bytes; i++) data[8*i +: 8] = payload_byte(dma_current.serial, dma_current.psn, dma_beat * 64 + i);
    keep = valid_bytes == 64 ? '1 : (64'd1 << valid_bytes) - 64'd1;
    rresp_tvalid <= 1'b1;
    rresp_tdata <= data;
    rresp_tkeep <= keep;
    rresp_tlast <= dma_beat == dma_beats - 1;
    rresp_tuser <= dma_beat == 0 ? {dma_current.psn, 10'(dma_current.qpn)} : 34'({$urandom, $urandom});
    dma_offering = 1;
  endtask

  task automatic dma_driver();
    if (!core_rst_n) begin
      foreach (dma_qps[i]) dma_jobs[dma_qps[i]].delete();
      dma_qps.delete();
      dma_sending = 0;
      dma_offering = 0;
      rresp_tvalid <= 1'b0;
      return;
    end
    if (rresp_tvalid && rresp_tready) begin
      dma_offering = 0;
      dma_beat++;
      rresp_beats_total++;
      last_progress = cycle;
      if (dma_beat == dma_beats) begin
        dma_sending = 0;
        rresp_last_beat[{dma_current.psn, 10'(dma_current.qpn)}] = cycle;
      end
    end
    if (dma_offering) return;
    if (!dma_sending) dma_sending = dma_pick();
    if (dma_sending && $urandom_range(99) >= dma_gap) begin
      dma_present();
    end else begin
      rresp_tvalid <= 1'b0;
      rresp_tdata <= {16{$urandom}};
      rresp_tuser <= 34'({$urandom, $urandom});
      rresp_tlast <= 1'($urandom);
      rresp_tkeep <= {$urandom, $urandom};
    end
  endtask

  function automatic bit dma_idle();
    return dma_qps.size() == 0 && !dma_sending;
  endfunction

  // REQUEST DRIVER
  // Handle tests stay in conditions of their own, since Verilator has misjudged them inside longer expressions.
  function automatic bit request_in_hand();
    if (request_offered == null) return 0;
    return 1;
  endfunction

  task automatic request_driver();
    if (req_valid && req_ready) begin
      if (request_in_hand()) begin
        board.accept(request_offered);
        request_offered = null;
        last_progress = cycle;
      end
    end
    if (!request_in_hand()) begin
      if (request_queue.size() == 0 && generator_on) generate_request();
      if (request_queue.size() > 0 && $urandom_range(99) >= request_gap) request_offered = request_queue.pop_front();
    end
    if (request_in_hand()) begin
      req_valid <= 1'b1;
      req_data <= request_offered.data;
    end else begin
      req_valid <= 1'b0;
      req_data <= {$urandom, $urandom, $urandom, $urandom};
    end
  endtask

  // VERDICT MONITOR
  task automatic verdict_monitor();
    rrp_request r;
    if (!core_rst_n) return;
    board.verdict_deadline();
    if (!req_verdict_valid) return;
    last_progress = cycle;
    r = board.verdict(req_verdict_tag, req_verdict_class);
    if (r == null) return;
    if (opcode_is_read(r.opcode) && (r.verdict == VERDICT_NEW || r.verdict == VERDICT_DUPLICATE)) dma_schedule(r);
    if (opcode_is_atomic(r.opcode) && r.verdict == VERDICT_NEW) engine_schedule(r);
  endtask

  // TRANSMIT SINK AND MONITOR
  logic [7:0] tx_bytes[$];
  int tx_packet_beats = 0;
  logic [9:0] tx_qpn = '0;
  longint tx_first_valid = -1;
  longint tx_beats_total = 0;
  bit tx_stalled = 0;
  logic [511:0] tx_held_data = '0;
  logic [63:0] tx_held_keep = '0;
  logic tx_held_last = 1'b0;
  logic [9:0] tx_held_user = '0;

  function automatic bit keep_is_run(logic [63:0] keep);
    return (keep & (keep + 64'd1)) == 64'd0;
  endfunction

  task automatic tx_monitor();
    if (!core_rst_n) begin
      tx_bytes.delete();
      tx_packet_beats = 0;
      tx_first_valid = -1;
      tx_stalled = 0;
      return;
    end
    if (tx_stalled && (!tx_tvalid || tx_tdata !== tx_held_data || tx_tkeep !== tx_held_keep || tx_tlast !== tx_held_last || tx_tuser !== tx_held_user)) begin
      fail("tx_ withdrew or changed a beat before its transfer");
    end
    if (tx_tvalid && tx_first_valid < 0) tx_first_valid = cycle;
    if (tx_tvalid && tx_tready) begin
      tx_beats_total++;
      last_progress = cycle;
      if (tx_packet_beats == 0) tx_qpn = tx_tuser;
      else if (tx_tuser !== tx_qpn) fail($sformatf("tx_tuser changed inside a packet from %0d to %0d", tx_qpn, tx_tuser));
      if (!tx_tlast && tx_tkeep !== '1) fail($sformatf("tx_tkeep %h on a beat that is not the last of its packet", tx_tkeep));
      if (tx_tlast && (tx_tkeep == '0 || !keep_is_run(tx_tkeep))) fail($sformatf("tx_tkeep %h on the last beat is not a run from byte 0", tx_tkeep));
      for (int i = 0; i < 64; i++) if (tx_tkeep[i]) tx_bytes.push_back(tx_tdata[8*i +: 8]);
      tx_packet_beats++;
      if (tx_tlast) begin
        board.packet(tx_qpn, tx_bytes, tx_first_valid);
        tx_bytes.delete();
        tx_packet_beats = 0;
        tx_first_valid = -1;
      end
    end
    tx_stalled = tx_tvalid && !tx_tready;
    tx_held_data = tx_tdata;
    tx_held_keep = tx_tkeep;
    tx_held_last = tx_tlast;
    tx_held_user = tx_tuser;
  endtask

  task automatic tx_sink();
    tx_tready <= $urandom_range(99) < tx_ready_percent;
  endtask

  // RESET CHECKS
  // No core port may accept or offer a transfer from the cycle core_rst_n falls until the sweep ends.
  task automatic reset_checks();
    bit quiet;
    if (cycle < 1) return;
    quiet = !core_rst_n || cycle - reset_release_cycle <= SWEEP_CYCLES;
    if (quiet && (req_ready || atomic_ready || rresp_tready || tx_tvalid)) begin
      fail($sformatf("port active %s: req_ready %0d atomic_ready %0d rresp_tready %0d tx_tvalid %0d",
                     core_rst_n ? $sformatf("%0d cycles after reset release", cycle - reset_release_cycle) : "in reset",
                     req_ready, atomic_ready, rresp_tready, tx_tvalid));
    end
    if (quiet && core_rst_n && req_verdict_valid && cycle - reset_release_cycle > 1) fail("verdict during the sweep");
  endtask

  always @(negedge core_rst_n) begin
    core_resets++;
    board.now = cycle;
    board.core_reset();
  end

  always @(posedge core_rst_n) reset_release_cycle = cycle;


  // WATCHDOG
  task automatic watchdog();
    if (cycle > watchdog_cycles) begin
      $display("ERROR cycle %0d: watchdog expired in test %s", cycle, test_name);
      board.report_leftovers();
      $display("BENCH FAIL watchdog");
      $finish;
    end
    if (board.outstanding() > 0 && cycle - last_progress > 5000) begin
      $display("ERROR cycle %0d: no progress for %0d cycles", cycle, cycle - last_progress);
      board.report_leftovers();
      $display("BENCH FAIL hang");
      $finish;
    end
  endtask

  // WINDOW STATISTICS
  bit window_open = 0;
  longint window_cycles = 0;
  longint window_tx_idle = 0;
  longint window_rresp_idle = 0;
  longint window_rresp_stalled = 0;
  longint window_req_stalled = 0;

  task automatic window_count();
    if (!window_open) return;
    window_cycles++;
    if (!tx_tvalid) window_tx_idle++;
    if (!rresp_tvalid) window_rresp_idle++;
    if (rresp_tvalid && !rresp_tready) window_rresp_stalled++;
    if (req_valid && !req_ready) window_req_stalled++;
  endtask

  // STREAM WATCH
  // Counts refused rresp_ beats until the first cycle in which no beat is offered.
  bit stream_watch = 0;
  longint stream_refused = 0;
  longint stream_gap = -1;

  task automatic stream_count();
    if (!stream_watch || stream_gap >= 0) return;
    if (!rresp_tvalid) stream_gap = cycle;
    else if (!rresp_tready) stream_refused++;
  endtask

  // CORE CYCLE
  always @(posedge core_clk) begin
    board.now = cycle;
    window_count();
    stream_count();
    tx_monitor();
    verdict_monitor();
    request_driver();
    engine_driver();
    dma_driver();
    tx_sink();
    reset_checks();
    watchdog();
    cycle <= cycle + 1;
  end

  // AHB-LITE MASTER
  // The master runs in tasks, and Verilator lets a task's assignment at a clock edge reach the
  // block in that same edge, so every drive waits DRIVE_SKEW after the edge it follows.
  localparam realtime DRIVE_SKEW = 0.1;
  realtime ahb_edge_time = -1.0;

  task automatic ahb_align();
    if ($realtime != ahb_edge_time) @(posedge fabric_clk);
    ahb_edge_time = $realtime;
    #(DRIVE_SKEW);
  endtask

  task automatic ahb_idle();
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_haddr <= 8'($urandom);
  endtask

  // Marks the fabric edge at which the address phase of an armed CMD write was taken.
  event cmd_address_taken;
  bit cmd_armed = 0;

  task automatic ahb_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int result, input logic [2:0] size = 3'd2);
    int waits;
    bit error_first;
    rdata = '0;
    ahb_align();
    if (!fabric_rst_n) begin
      result = AHB_LOST;
      return;
    end
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    do begin
      @(posedge fabric_clk);
      if (!fabric_rst_n) begin
        ahb_edge_time = $realtime;
        #(DRIVE_SKEW);
        ahb_idle();
        result = AHB_LOST;
        return;
      end
    end while (!ahb_hready);
    if (cmd_armed) begin
      cmd_armed = 0;
      -> cmd_address_taken;
    end
    #(DRIVE_SKEW);
    ahb_idle();
    ahb_hwdata <= write ? wdata : $urandom;
    waits = 0;
    error_first = 0;
    forever begin
      @(posedge fabric_clk);
      if (!fabric_rst_n) begin
        ahb_edge_time = $realtime;
        #(DRIVE_SKEW);
        ahb_idle();
        result = AHB_LOST;
        return;
      end
      if (ahb_hreadyout) break;
      error_first = ahb_hresp;
      waits++;
      if (waits > AHB_TIMEOUT) begin
        fail($sformatf("AHB %s at %02h held for %0d cycles", write ? "write" : "read", address, waits));
        $display("BENCH FAIL AHB hang");
        $finish;
      end
    end
    ahb_edge_time = $realtime;
    rdata = ahb_hrdata;
    result = ahb_hresp ? AHB_ERROR : AHB_OKAY;
    if (ahb_hresp && !error_first) fail($sformatf("ERROR response at %02h without its first cycle", address));
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data, int expected = AHB_OKAY);
    logic [31:0] unused;
    int result;
    ahb_access(1'b1, address, data, unused, result);
    if (result != expected) fail($sformatf("write %08h to %02h ended with %0d, expected %0d", data, address, result, expected));
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    int result;
    ahb_access(1'b0, address, 32'h0, data, result);
    if (result != AHB_OKAY) fail($sformatf("read of %02h ended with %0d", address, result));
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] expected, string what, logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, data, expected & mask));
  endtask

  // COMMANDS
  logic [31:0] cmd_data_shadow[4] = '{default: '0};
  bit cmd_data_known[4] = '{default: 1'b0};
  longint cmd_fabric_cycles = 0;

  // Writes CMD_DATA where it differs from what the registers already hold, then CMD.
  task automatic command(input logic [3:0] op, input int index, input logic [127:0] data, output int result);
    logic [31:0] unused;
    realtime start;
    for (int i = 0; i < 4; i++) begin
      if (!cmd_data_known[i] || cmd_data_shadow[i] !== data[32*i +: 32]) begin
        ahb_access(1'b1, REG_CMD_DATA + 8'(4 * i), data[32*i +: 32], unused, result);
        if (result == AHB_LOST) return;
        if (result != AHB_OKAY) fail($sformatf("CMD_DATA%0d write ended with %0d", i, result));
        cmd_data_shadow[i] = data[32*i +: 32];
        cmd_data_known[i] = 1;
      end
    end
    start = $realtime;
    cmd_armed = 1;
    ahb_access(1'b1, REG_CMD, {6'b0, 10'(index), 12'b0, op}, unused, result);
    cmd_fabric_cycles = longint'(($realtime - start) / 2.0);
  endtask

  task automatic load_cmd_data(logic [127:0] data);
    for (int i = 0; i < 4; i++) begin
      if (!cmd_data_known[i] || cmd_data_shadow[i] !== data[32*i +: 32]) begin
        reg_write(REG_CMD_DATA + 8'(4 * i), data[32*i +: 32]);
        cmd_data_shadow[i] = data[32*i +: 32];
        cmd_data_known[i] = 1;
      end
    end
  endtask

  task automatic command_ok(input logic [3:0] op, input int index, input logic [127:0] data, output bit done);
    int result;
    int resets;
    resets = core_resets;
    command(op, index, data, result);
    done = result == AHB_OKAY && resets == core_resets;
    if (result != AHB_OKAY) fail($sformatf("command %0d for %0d ended with %0d", op, index, result));
  endtask

  task automatic read_result(output logic [127:0] value);
    for (int i = 0; i < 4; i++) begin
      logic [31:0] word;
      reg_read(REG_RESULT + 8'(4 * i), word);
      value[32*i +: 32] = word;
    end
  endtask

  task automatic write_context(int qpn, context_word_t word);
    bit done;
    command_ok(CMD_WRITE_CONTEXT, qpn, {8'h00, word}, done);
    if (done) board.model.write_context(10'(qpn), word);
  endtask

  // The MSN and requester QP number are drawn at random, so every header bit takes both values.
  task automatic setup_qp(int qpn, logic [23:0] epsn = 0, logic [7:0] credits = 8'd64);
    context_word_t word;
    word = '0;
    word.epsn = epsn;
    word.msn = 24'($urandom);
    word.dest_qpn = 24'($urandom);
    word.credits = credits;
    word.state = STATE_READY;
    write_context(qpn, word);
    next_psn[qpn] = epsn;
  endtask

  task automatic read_context(int qpn, output logic [127:0] word);
    bit done;
    command_ok(CMD_READ_CONTEXT, qpn, {cmd_data_shadow[3], cmd_data_shadow[2], cmd_data_shadow[1], cmd_data_shadow[0]}, done);
    read_result(word);
  endtask

  // Compares a context read back with the model. The coalescing count and the slot number depend on timing.
  task automatic check_context(int qpn, string what, int flipped_check_bit = -1);
    logic [127:0] word;
    context_word_t got;
    context_word_t want;
    logic [7:0] check;
    read_context(qpn, word);
    got = context_word_t'(word[119:0]);
    want = board.model.contexts[qpn];
    if (got.epsn !== want.epsn || got.msn !== want.msn || got.dest_qpn !== want.dest_qpn || got.credits !== want.credits ||
        got.state !== want.state || got.last_read_psn !== want.last_read_psn || got.replay_valid !== want.replay_valid) begin
      fail($sformatf("%s: context of qp %0d reads epsn %0d msn %0d dest %0d credits %0d state %0d last read %0d replay %0d, expected %0d %0d %0d %0d %0d %0d %0d",
                     what, qpn, got.epsn, got.msn, got.dest_qpn, got.credits, got.state, got.last_read_psn, got.replay_valid,
                     want.epsn, want.msn, want.dest_qpn, want.credits, want.state, want.last_read_psn, want.replay_valid));
    end
    check = check_bits(word[119:0], 8'(qpn >> 2));
    if (flipped_check_bit >= 0) check[flipped_check_bit] = ~check[flipped_check_bit];
    if (word[127:120] !== check) fail($sformatf("%s: context of qp %0d has check bits %02h, expected %02h", what, qpn, word[127:120], check));
  endtask

  task automatic add_credits(int qpn, int count);
    bit done;
    command_ok(CMD_ADD_CREDITS, qpn, {cmd_data_shadow[3], cmd_data_shadow[2], cmd_data_shadow[1], 24'h0, 8'(count)}, done);
    if (done) board.model.add_credits(10'(qpn), 8'(count));
  endtask

  task automatic set_config(int limit, int mtu_select, int rnr_timer, logic [15:0] pkey);
    logic [31:0] data;
    bit done;
    data = {pkey, 3'b0, 5'(rnr_timer), 1'b0, 3'(mtu_select), 4'(limit)};
    command_ok(CMD_SET_CONFIG, 0, {cmd_data_shadow[3], cmd_data_shadow[2], cmd_data_shadow[1], data}, done);
    if (done) board.model.set_config(data);
  endtask

  task automatic read_counter(int index, output logic [31:0] value);
    bit done;
    command_ok(CMD_READ_COUNTER, index, {cmd_data_shadow[3], cmd_data_shadow[2], cmd_data_shadow[1], cmd_data_shadow[0]}, done);
    reg_read(REG_RESULT, value);
  endtask

  task automatic inject(bit context_memory, bit replay_memory, int check_bit);
    bit done;
    command_ok(CMD_INJECT, 0, {cmd_data_shadow[3], cmd_data_shadow[2], cmd_data_shadow[1], 21'h0, 3'(check_bit), 6'h0, replay_memory, context_memory}, done);
  endtask

  task automatic wait_core_ready(int limit = 2000);
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[0]) break;
      polls++;
      if (polls > limit) begin
        fail("STATUS core ready never rose");
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  // QUIESCENCE
  function automatic bit traffic_idle();
    if (request_queue.size() > 0 || generator_on) return 0;
    if (request_in_hand()) return 0;
    if (!board.idle() || !dma_idle()) return 0;
    return engine_jobs.size() == 0 && tx_packet_beats == 0;
  endfunction

  task automatic wait_quiet(int limit = 20000);
    longint start;
    start = cycle;
    while (!traffic_idle()) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("traffic still pending after %0d cycles", limit));
        board.report_leftovers();
        return;
      end
    end
    cycles(4);
  endtask

  function automatic bit requests_waiting();
    if (request_queue.size() > 0) return 1;
    return request_in_hand();
  endfunction

  // Waits until every offered request has its verdict, so a command is ordered after them.
  task automatic wait_verdicts();
    while (requests_waiting() || board.pending.size() > 0) @(posedge core_clk);
    cycles(2);
  endtask

  // COUNTERS
  task automatic check_counters(string what, bit exact_responses = 0);
    logic [31:0] value;
    for (int i = 0; i < COUNTERS; i++) begin
      longint want;
      read_counter(i, value);
      want = i == COUNT_TX_PACKETS ? board.tx_packets : board.model.counters[i];
      if (i == COUNT_RESPONSES && !exact_responses) begin
        if (longint'(value) < board.model.responses_low || longint'(value) > board.model.counters[i]) begin
          fail($sformatf("%s: counter 1 reads %0d, expected %0d to %0d", what, value, board.model.responses_low, board.model.counters[i]));
        end
      end else if (longint'(value) != (want & 64'hFFFF_FFFF)) begin
        fail($sformatf("%s: counter %0d reads %0d, expected %0d", what, i, value, want));
      end
    end
  endtask

  // RESET PULSES
  task automatic pulse_core_reset(int length = 4);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    repeat (length) @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset(int length = 4);
    #0.6;
    fabric_rst_n = 1'b0;
    repeat (length) @(posedge fabric_clk);
    #0.6;
    fabric_rst_n = 1'b1;
  endtask

  // After the release each domain waits two of its edges, so the third edge is the first one out of reset.
  task automatic wait_fabric_release();
    repeat (2) @(posedge fabric_clk);
    ahb_edge_time = $realtime;
  endtask

  // GENERATORS
  int workload_step = 0;
  int workload_lengths[4] = '{48, 160, 240, 400};
  int random_qps[$];
  int random_duplicate = 0;                  // percent of requests behind ePSN
  int random_ahead = 0;                      // percent ahead of ePSN
  int random_malformed = 0;                  // percent with a bad opcode, status or length
  int random_read_max = 700;

  // The mix gives read responses of 1, 3, 4 and 7 beats, ACKs and atomic acknowledgments, over QPs that step through the banks.
  function automatic void generate_workload();
    int qpn;
    int pick;
    qpn = 1 + workload_step % 16;
    pick = $urandom_range(9);
    if (pick < 5) void'(issue(qpn, OP_READ, 0, workload_lengths[$urandom_range(3)]));
    else if (pick < 8) void'(issue(qpn, OP_WRITE_ONLY, pick == 5));
    else void'(issue(qpn, OP_FETCH_ADD));
    workload_step++;
  endfunction

  function automatic logic [7:0] random_opcode();
    int roll;
    roll = $urandom_range(99);
    if (roll < 12) return OP_SEND_ONLY;
    if (roll < 16) return OP_SEND_FIRST;
    if (roll < 20) return OP_SEND_MIDDLE;
    if (roll < 24) return OP_SEND_LAST;
    if (roll < 34) return OP_WRITE_ONLY;
    if (roll < 38) return OP_WRITE_FIRST;
    if (roll < 42) return OP_WRITE_MIDDLE;
    if (roll < 46) return OP_WRITE_LAST;
    if (roll < 49) return OP_WRITE_ONLY_IMM;
    if (roll < 51) return OP_SEND_ONLY_IMM;
    if (roll < 52) return OP_SEND_LAST_IMM;
    if (roll < 53) return OP_SEND_LAST_INV;
    if (roll < 54) return OP_SEND_ONLY_INV;
    if (roll < 56) return OP_WRITE_LAST_IMM;
    if (roll < 78) return OP_READ;
    if (roll < 89) return OP_CMP_SWAP;
    return OP_FETCH_ADD;
  endfunction

  // Draws from the model's own context, so in-sequence requests stay in sequence whatever was accepted before.
  function automatic void generate_random();
    int qpn;
    context_word_t c;
    logic [23:0] psn;
    logic [7:0] opcode;
    logic [31:0] length;
    logic [1:0] status;
    rrp_request r;
    int roll;
    qpn = random_qps[$urandom_range(random_qps.size() - 1)];
    c = board.model.contexts[qpn];
    psn = c.epsn;
    roll = $urandom_range(99);
    if (roll < random_duplicate) psn = c.epsn - 24'($urandom_range(8, 1));
    else if (roll < random_duplicate + random_ahead) psn = c.epsn + 24'($urandom_range(6, 1));
    opcode = random_opcode();
    length = opcode == OP_READ ? 32'($urandom_range(random_read_max, 1)) : 32'h0;
    status = 2'd0;
    if ($urandom_range(99) < random_malformed) begin
      case ($urandom_range(4))
        0: opcode = 8'h15;
        1: opcode = 8'h0D + 8'($urandom_range(5));
        2: status = 2'($urandom_range(3, 1));
        3: begin
          opcode = OP_READ;
          length = 32'hFFFF_F000;
        end
        default: opcode = 8'h18 + 8'($urandom_range(200));
      endcase
    end
    r = make_request(qpn, psn, opcode, 1'($urandom), length, status);
    request_queue.push_back(r);
  endfunction

  function automatic void generate_request();
    if (generator_kind == GEN_WORKLOAD) generate_workload();
    else generate_random();
  endfunction

  // HELPERS
  task automatic start_test(longint watchdog);
    watchdog_cycles = cycle + watchdog;
    wait_core_ready();
  endtask

  function automatic int ack_latency(rrp_response p);
    return int'(p.sent_cycle - p.accept_cycle);
  endfunction

  function automatic int count_sent(int qpn, logic [7:0] opcode);
    int total;
    total = 0;
    foreach (board.sent[qpn][i]) if (board.sent[qpn][i].opcode == opcode) total++;
    return total;
  endfunction

  task automatic expect_irq(logic expected, string what);
    repeat (4) @(posedge fabric_clk);
    if (irq !== expected) fail($sformatf("%s: irq is %0d, expected %0d", what, irq, expected));
  endtask

  task automatic check_contexts(int qpns[$], string what);
    foreach (qpns[i]) check_context(qpns[i], what);
  endtask

  // Moves other QPs through the recent-update registers and lets the write-back queues drain,
  // so the next access to a row reads the memory.
  task automatic flush_updates(int qpns[$]);
    foreach (qpns[i]) void'(issue(qpns[i], OP_WRITE_ONLY, 1));
    wait_quiet();
    cycles(40);
  endtask

  // IDLE ACK LATENCY
  task automatic test_latency();
    int worst;
    int measured;
    int round_worst[6] = '{default: -1};
    int round_count[6] = '{default: 0};
    int qpns[$];
    rrp_request r;
    start_test(40000);
    board.keep_log = 1;
    for (int q = 1; q <= 8; q++) begin
      setup_qp(q, 24'h000100 * 24'(q), 8'd40);
      qpns.push_back(q);
    end
    check_contexts(qpns, "after setup");
    worst = 0;
    measured = 0;

    // One request at a time on an idle QP, in every bank
    for (int round = 0; round < 6; round++) begin
      foreach (qpns[i]) begin
        int q;
        q = qpns[i];
        case (round)
          0: r = issue(q, OP_SEND_ONLY, 1);
          1: r = issue(q, OP_WRITE_ONLY, 1);
          2: r = issue(q, OP_WRITE_LAST_IMM, 1);
          3: r = issue(q, OP_WRITE_ONLY, 0);
          4: r = issue_at(q, next_psn[q] - 24'd1, OP_SEND_ONLY, 1);
          default: begin
            void'(issue(q, OP_READ, 0, 100, 2));
            wait_quiet();
            r = issue(q, OP_SEND_MIDDLE, 1);
          end
        endcase
        wait_quiet();
        foreach (r.responses[k]) begin
          if (r.responses[k].plain_ack && r.responses[k].sent_cycle >= 0) begin
            measured++;
            round_count[round]++;
            if (ack_latency(r.responses[k]) > worst) worst = ack_latency(r.responses[k]);
            if (ack_latency(r.responses[k]) > round_worst[round]) round_worst[round] = ack_latency(r.responses[k]);
          end
        end
        cycles(8);
      end
    end
    foreach (round_worst[i]) note($sformatf("idle ACK latency, case %0d: %0d cycles over %0d ACKs", i, round_worst[i], round_count[i]));
    if (measured < 40) fail($sformatf("only %0d idle ACKs measured", measured));
    $display("FIGURE ack_latency_cycles %0d", worst);
    if (worst > 14) fail($sformatf("idle ACK latency %0d cycles, above 14", worst));
    check_contexts(qpns, "after the latency run");
  endtask

  // SUSTAINED WORKLOAD
  task automatic test_workload();
    longint start;
    longint beats_before;
    longint beats_after;
    real gbps;
    int qpns[$];
    longint delays[$];
    longint delay_min;
    longint delay_max;
    real delay_mean;
    real delay_variance;
    start_test(30000);
    set_config(4, 4, 1, 16'h8A3C);
    for (int q = 1; q <= 16; q++) begin
      setup_qp(q, 24'h0A_0000 + 24'(q) * 24'h1000, 8'd0);
      qpns.push_back(q);
    end
    engine_delay_min = 1;
    engine_delay_max = 2;
    dma_delay_min = 1;
    dma_delay_max = 2;
    tx_ready_percent = 100;
    generator_kind = GEN_WORKLOAD;
    board.keep_log = 1;

    // The window is fixed from the first offered request and every source stays valid,
    // so a bubble per packet shows in the figure
    generator_on = 1;
    start = cycle;
    while (cycle < start + 2000) @(posedge core_clk);
    beats_before = tx_beats_total;
    window_open = 1;
    while (cycle < start + 6000) @(posedge core_clk);
    window_open = 0;
    beats_after = tx_beats_total;
    generator_on = 0;
    wait_quiet();
    gbps = 512.0 * real'(beats_after - beats_before) / (4000.0 * core_period);
    note($sformatf("window of %0d cycles: tx_tvalid low %0d, rresp_tvalid low %0d, rresp_tready low %0d, req_ready low %0d",
                   window_cycles, window_tx_idle, window_rresp_idle, window_rresp_stalled, window_req_stalled));
    $display("FIGURE tx_gbps %0.2f", gbps);
    if (gbps < 512.0) fail($sformatf("transmit stream carried %0.2f Gb/s in the window, below 512", gbps));

    // Read-response delay from the last rresp_ beat to the first tx_ beat, for packets whose
    // last beat came inside the window
    foreach (board.sent[q]) begin
      foreach (board.sent[q][i]) begin
        rrp_response p;
        bit [33:0] key;
        p = board.sent[q][i];
        if (p.kind != RESP_READ) continue;
        key = {p.psn, p.qpn};
        if (!rresp_last_beat.exists(key)) begin
          fail($sformatf("no rresp_ packet recorded for the read response at psn %0d on qp %0d", p.psn, p.qpn));
          continue;
        end
        if (rresp_last_beat[key] < start + 2000 || rresp_last_beat[key] >= start + 6000) continue;
        delays.push_back(p.sent_cycle - rresp_last_beat[key]);
      end
    end
    if (delays.size() < 500) fail($sformatf("only %0d read responses measured in the window", delays.size()));
    delay_min = delays.min()[0];
    delay_max = delays.max()[0];
    delay_mean = 0.0;
    foreach (delays[i]) delay_mean += real'(delays[i]);
    delay_mean /= real'(delays.size());
    delay_variance = 0.0;
    foreach (delays[i]) delay_variance += (real'(delays[i]) - delay_mean) ** 2;
    delay_variance /= real'(delays.size());
    note($sformatf("read-response delay over %0d packets: min %0d, max %0d, mean %0.2f cycles",
                   delays.size(), delay_min, delay_max, delay_mean));
    $display("FIGURE rresp_delay_spread_cycles %0d", delay_max - delay_min);
    $display("FIGURE rresp_delay_stddev_cycles %0.2f", $sqrt(delay_variance));
    check_counters("after the workload");
    check_contexts(qpns, "after the workload");
  endtask

  // ORDER PER QP
  task automatic test_ordering();
    rrp_request late_read;
    rrp_request long_read;
    rrp_request last_write;
    rrp_request write;
    rrp_request nak;
    rrp_request read;
    int gaps[5] = '{0, 1, 2, 4, 7};
    int qpns[$] = '{1, 2, 3, 5, 6, 7, 9, 10, 11, 12};
    start_test(60000);
    foreach (qpns[i]) setup_qp(qpns[i], 24'h00_2000 * 24'(qpns[i]), 8'd200);
    board.keep_log = 1;

    // Late read data holds back its own QP only
    late_read = issue(1, OP_READ, 0, 200, 300);
    void'(issue(1, OP_WRITE_ONLY, 1));
    void'(issue(1, OP_FETCH_ADD));
    void'(issue(1, OP_WRITE_ONLY, 0));
    void'(issue(1, OP_READ, 0, 100, 0));
    void'(issue(1, OP_WRITE_ONLY, 1));
    for (int i = 0; i < 12; i++) begin
      void'(issue(2, OP_WRITE_ONLY, 1));
      void'(issue(3, OP_SEND_ONLY, 1));
      cycles(12);
    end
    wait_quiet();
    foreach (board.sent[2][i]) if (ack_latency(board.sent[2][i]) > 40) fail($sformatf("ACK on qp 2 waited %0d cycles behind another QP's read", ack_latency(board.sent[2][i])));
    foreach (board.sent[3][i]) if (ack_latency(board.sent[3][i]) > 40) fail($sformatf("ACK on qp 3 waited %0d cycles behind another QP's read", ack_latency(board.sent[3][i])));
    if (board.sent[1].size() == 0 || board.sent[1][0].opcode != OP_READ_ONLY) fail("qp 1 did not start with its read response");

    // An ACK flood behind a long pending read leaves one ACK at the latest PSN while other QPs keep flowing
    board.clear_log();
    long_read = issue(9, OP_READ, 0, 65536, 1100);
    cycles(2);
    for (int i = 0; i < 130; i++) begin
      last_write = issue(9, OP_WRITE_ONLY, 1);
      void'(issue(10 + i % 3, OP_WRITE_ONLY, 1));
      cycles(7);
    end
    wait_quiet();
    if (count_sent(9, OP_ACK) != 1) begin
      fail($sformatf("qp 9 sent %0d ACKs behind its read, expected one", count_sent(9, OP_ACK)));
      foreach (board.sent[9][i]) if (board.sent[9][i].opcode == OP_ACK) note($sformatf("  sent at %0d: %s", board.sent[9][i].sent_cycle, board.sent[9][i].describe()));
    end
    if (board.sent[9].size() != 17 || board.sent[9][16].psn != last_write.psn) fail("qp 9 did not end with one ACK at its latest PSN");
    for (int q = 10; q <= 12; q++) begin
      foreach (board.sent[q][i]) if (ack_latency(board.sent[q][i]) > 40) fail($sformatf("ACK on qp %0d waited %0d cycles during the flood on qp 9", q, ack_latency(board.sent[q][i])));
    end

    // A retire and the next insert of one QP in the same cycle, at every spacing
    for (int spacing = 1; spacing <= 8; spacing++) begin
      for (int i = 0; i < 12; i++) begin
        void'(issue(5, OP_WRITE_ONLY, 1));
        cycles(spacing);
      end
      wait_quiet();
      for (int i = 0; i < 12; i++) begin
        void'(issue(5, i % 2 ? OP_FETCH_ADD : OP_WRITE_ONLY, 1));
        cycles(spacing);
      end
      wait_quiet();
    end

    // A NAK replaces an ACK behind a read while another QP's payload holds the write slots, and only the NAK may go out
    foreach (gaps[g]) begin
      board.clear_log();
      void'(issue(7, OP_READ, 0, 16384, 0));
      cycles(24);
      read = issue(6, OP_READ, 0, 64, 200);
      write = issue(6, OP_WRITE_ONLY, 1);
      cycles(gaps[g]);
      nak = issue_at(6, next_psn[6], OP_WRITE_ONLY, 1, 0, 2'd2);
      wait_quiet();
      if (board.sent[6].size() != 2 || board.sent[6][0].opcode != OP_READ_ONLY || board.sent[6][1].syndrome != 8'h62 ||
          board.sent[6][1].psn != nak.psn) begin
        fail($sformatf("gap %0d: qp 6 sent %0d packets, expected its read response and the NAK at psn %0d", gaps[g], board.sent[6].size(), nak.psn));
      end
    end

    // Reads of QP 11 whose data is held keep the lower table entries taken, so the read, the
    // replaced ACK and the packet claim of QP 12 land in a different entry each time. A packet
    // at a wrong PSN comes ahead of the read's own and must be dropped.
    for (int taken = 0; taken <= 25; taken++) begin
      rrp_request second;
      dma_packet_t stray;
      board.clear_log();
      dma_hold[11] = 1;
      dma_hold[12] = 1;
      for (int i = 0; i < taken; i++) void'(issue(11, OP_READ, 0, 48));
      read = issue(12, OP_READ, 0, 48);
      void'(issue(12, OP_WRITE_ONLY, 1));
      second = issue(12, OP_WRITE_ONLY, 1);
      wait_verdicts();
      dma_stray(12, read.psn + 24'd3, 48);
      stray = dma_jobs[12].pop_back();
      dma_jobs[12].push_front(stray);
      dma_hold[11] = 0;
      dma_hold[12] = 0;
      wait_quiet();
      if (board.sent[12].size() != 2 || board.sent[12][0].opcode != OP_READ_ONLY || board.sent[12][1].opcode != OP_ACK ||
          board.sent[12][1].psn != second.psn) begin
        fail($sformatf("%0d entries taken: qp 12 sent %0d packets, expected its read response and one ACK at psn %0d",
                       taken, board.sent[12].size(), second.psn));
      end
    end
    check_contexts(qpns, "after the ordering run");
  endtask

  // SEQUENCE ERRORS, NAKS, CREDITS AND FOLDING
  task automatic test_sequence();
    rrp_request read;
    rrp_request atomic;
    rrp_request first;
    rrp_request r;
    int credit_steps[$] = '{1, 1, 1, 1, 1, 1, 1, 1, 3, 1, 3, 1, 7, 1, 7, 1, 15, 1, 15, 1, 31, 1, 31, 1, 63, 1, 63};
    logic [7:0] bad_opcodes[$] = '{8'h15, 8'h18, 8'h0D, 8'h11, 8'h12, 8'h3F, 8'hFF};
    logic [7:0] credit_opcodes[$] = '{OP_SEND_ONLY, OP_SEND_FIRST, OP_SEND_ONLY_IMM, OP_SEND_ONLY_INV, OP_WRITE_ONLY_IMM, OP_WRITE_LAST_IMM};
    int limits[4] = '{4, 2, 1, 0};
    int qpns[$] = '{20, 21, 22, 23, 24, 30, 31};
    context_word_t broken;
    start_test(80000);
    set_config(4, 0, 9, 16'h1234);
    setup_qp(20, 24'h00_1000, 8'd50);
    setup_qp(21, 24'hFF_FFF0, 8'd50);
    setup_qp(22, 24'd100, 8'd0);
    setup_qp(23, 24'd500, 8'd50);
    setup_qp(24, 24'd0, 8'd50);
    broken = '0;
    broken.state = STATE_ERROR;
    broken.epsn = 24'd77;
    write_context(31, broken);
    board.keep_log = 1;

    // Duplicates of every kind
    void'(issue(20, OP_SEND_ONLY, 1));
    void'(issue(20, OP_WRITE_ONLY, 0));
    read = issue(20, OP_READ, 0, 600);
    atomic = issue(20, OP_CMP_SWAP);
    void'(issue(20, OP_WRITE_ONLY, 1));
    wait_quiet();
    void'(issue_at(20, next_psn[20] - 24'd1, OP_WRITE_ONLY, 1));
    void'(issue_at(20, read.psn, OP_READ, 0, 600));
    void'(issue_at(20, read.psn + 24'd1, OP_READ, 0, 300));
    void'(issue_at(20, atomic.psn, OP_CMP_SWAP));
    void'(issue_at(20, read.psn - 24'd1, OP_WRITE_ONLY, 0));
    void'(issue_at(20, next_psn[20] - 24'h80_0000, OP_SEND_ONLY, 1));
    wait_quiet();

    // Ahead of ePSN, one NAK and then silence until the expected PSN comes
    void'(issue_at(20, next_psn[20] + 24'd5, OP_WRITE_ONLY, 1));
    void'(issue_at(20, next_psn[20] + 24'd1, OP_WRITE_ONLY, 1));
    void'(issue_at(20, next_psn[20] + 24'h7F_FFFF, OP_SEND_ONLY, 1));
    void'(issue_at(20, next_psn[20] + 24'd3, OP_READ, 0, 100));
    void'(issue_at(20, next_psn[20] + 24'd2, OP_WRITE_ONLY, 1, 0, 2'd1));
    void'(issue_at(20, next_psn[20] - 24'd1, OP_WRITE_ONLY, 0));
    void'(issue(20, OP_WRITE_ONLY, 1));
    void'(issue_at(20, next_psn[20] + 24'd2, OP_WRITE_ONLY, 0));
    void'(issue(20, OP_SEND_ONLY, 1));
    wait_quiet();

    // Invalid requests and remote access errors, across the PSN wrap
    for (int i = 0; i < 20; i++) void'(issue(21, i % 2 ? OP_WRITE_ONLY : OP_SEND_ONLY, i % 3 == 0));
    foreach (bad_opcodes[i]) void'(issue_at(21, next_psn[21], bad_opcodes[i], 1));
    void'(issue_at(21, next_psn[21], OP_WRITE_ONLY, 1, 0, 2'd1));
    void'(issue_at(21, next_psn[21], OP_SEND_ONLY, 1, 0, 2'd3));
    void'(issue_at(21, next_psn[21], OP_WRITE_ONLY, 1, 0, 2'd2));
    void'(issue_at(21, next_psn[21], OP_READ, 0, 32'd4095 * 32'd256 + 32'd1));
    void'(issue_at(21, next_psn[21] - 24'd3, 8'h15, 1));
    void'(issue_at(21, next_psn[21] - 24'd2, OP_WRITE_ONLY, 1, 0, 2'd2));
    void'(issue_at(21, next_psn[21] - 24'd4, OP_READ, 0, 32'hFFFF_FFFF));
    void'(issue(21, OP_WRITE_ONLY, 1));
    void'(issue_at(21, next_psn[21] + 24'd1, OP_WRITE_ONLY, 1, 0, 2'd1));
    void'(issue_at(21, next_psn[21] + 24'd2, 8'h15, 1));
    void'(issue(21, OP_WRITE_ONLY, 1));
    void'(issue(30, OP_SEND_ONLY, 1));
    void'(issue(30, OP_READ, 0, 100));
    void'(issue_at(31, 24'd77, OP_WRITE_ONLY, 1));
    void'(issue_at(31, 24'd90, OP_WRITE_ONLY, 1));
    wait_quiet();

    // RNR NAKs with zero credits, then credits added by command
    foreach (credit_opcodes[i]) void'(issue_at(22, next_psn[22], credit_opcodes[i], 1));
    void'(issue(22, OP_SEND_MIDDLE, 1));
    void'(issue(22, OP_SEND_LAST, 1));
    void'(issue(22, OP_SEND_LAST_IMM, 1));
    void'(issue(22, OP_WRITE_ONLY, 1));
    wait_verdicts();
    add_credits(22, 2);
    void'(issue(22, OP_SEND_ONLY, 1));
    void'(issue(22, OP_SEND_FIRST, 1));
    void'(issue_at(22, next_psn[22], OP_SEND_ONLY, 1));
    wait_verdicts();

    // Every step of the AETH credit table
    foreach (credit_steps[i]) begin
      add_credits(22, credit_steps[i]);
      void'(issue(22, OP_WRITE_ONLY, 1));
      wait_verdicts();
    end
    add_credits(22, 250);
    add_credits(22, 10);
    void'(issue(22, OP_WRITE_ONLY, 1));
    wait_quiet();
    check_context(22, "credits saturate at 255");

    // Folding never delays an AckReq ACK, with W1, a read and W2 in consecutive cycles
    first = issue(23, OP_WRITE_ONLY, 1);
    void'(issue(23, OP_READ, 0, 300, 150));
    void'(issue(23, OP_WRITE_ONLY, 1));
    wait_quiet();
    if (first.responses[0].sent_cycle < 0 || ack_latency(first.responses[0]) > 14) begin
      fail($sformatf("ACK of W1 left %0d cycles after its request", ack_latency(first.responses[0])));
    end

    // Folds that a read, an atomic or a NAK ends
    for (int i = 0; i < 4; i++) begin
      void'(issue(23, OP_WRITE_ONLY, 0));
      void'(issue(23, OP_WRITE_MIDDLE, 0));
      case (i)
        0: void'(issue(23, OP_READ, 0, 40, 3));
        1: void'(issue(23, OP_FETCH_ADD));
        2: void'(issue_at(23, next_psn[23], 8'h15, 0));
        default: void'(issue_at(23, next_psn[23] + 24'd4, OP_WRITE_ONLY, 0));
      endcase
    end
    void'(issue(23, OP_WRITE_ONLY, 0));
    wait_quiet();

    // Long runs without AckReq still get an ACK every coalescing limit
    foreach (limits[l]) begin
      int acks;
      set_config(limits[l], 0, 9, 16'h1234);
      board.clear_log();
      for (int i = 0; i < 24; i++) void'(issue(24, OP_WRITE_ONLY, 0));
      wait_quiet();
      acks = count_sent(24, OP_ACK);
      if (limits[l] <= 1 && acks != 24) fail($sformatf("limit %0d: %0d ACKs for 24 writes with folding off", limits[l], acks));
      if (limits[l] > 1 && acks < 24 / limits[l]) fail($sformatf("limit %0d: only %0d ACKs for 24 writes", limits[l], acks));
      note($sformatf("coalescing limit %0d: %0d ACKs for 24 writes", limits[l], acks));
    end
    check_contexts(qpns, "after the sequence run");
    check_counters("after the sequence run");
  endtask

  // ATOMICS AND THE REPLAY LOG
  task automatic test_atomics();
    rrp_request first[$];
    rrp_request chain[$];
    rrp_request pending;
    rrp_request oldest;
    rrp_request write;
    longint hits;
    int qpns[$] = '{40, 41, 42, 43, 44, 45, 46, 47, 48};
    start_test(60000);
    foreach (qpns[i]) setup_qp(qpns[i], 24'h03_0000 + 24'(qpns[i]) * 24'h100, 8'd8);
    board.keep_log = 1;
    engine_delay_min = 3;
    engine_delay_max = 10;

    // New atomics, then their duplicates from the log
    for (int k = 0; k < 3; k++) begin
      for (int q = 40; q <= 43; q++) first.push_back(issue(q, k % 2 ? OP_CMP_SWAP : OP_FETCH_ADD));
    end
    wait_quiet();
    foreach (first[i]) void'(issue_at(first[i].qpn, first[i].psn, first[i].opcode));
    wait_quiet();

    // Seventeen atomics on one QP resent from the oldest
    for (int k = 0; k < 17; k++) chain.push_back(issue(44, k % 3 ? OP_FETCH_ADD : OP_CMP_SWAP));
    wait_quiet();
    hits = board.model.counters[COUNT_REPLAY_HITS];
    foreach (chain[k]) void'(issue_at(44, chain[k].psn, chain[k].opcode));
    wait_quiet();
    if (board.model.counters[COUNT_REPLAY_HITS] - hits != 17) fail("model: the resent chain did not hit 17 times");

    // A duplicate of an atomic whose completion has not come waits for it
    engine_hold = 1;
    pending = issue(45, OP_CMP_SWAP);
    void'(issue_at(45, pending.psn, OP_CMP_SWAP));
    cycles(30);
    void'(issue_at(45, pending.psn, OP_CMP_SWAP));
    cycles(150);
    engine_hold = 0;
    wait_quiet();
    if (count_sent(45, OP_ATOMIC_ACK) != 3) fail("the duplicates of a pending atomic were not answered with its value");

    // 511 newer atomics keep the oldest in the log, the 512th pushes it out
    oldest = issue(46, OP_FETCH_ADD);
    wait_quiet();
    engine_delay_min = 1;
    engine_delay_max = 2;
    for (int k = 0; k < 511; k++) void'(issue(40 + k % 4, k % 5 ? OP_FETCH_ADD : OP_CMP_SWAP));
    wait_quiet();
    void'(issue_at(46, oldest.psn, OP_FETCH_ADD));
    wait_quiet();
    if (board.sent[46][$].opcode != OP_ATOMIC_ACK) fail("the oldest of 512 atomics was not found");

    // The slot is reused by another QP at the same PSN, so only the QPN tells the two apart
    setup_qp(47, oldest.psn);
    void'(issue(47, OP_FETCH_ADD));
    wait_quiet();
    void'(issue_at(46, oldest.psn, OP_FETCH_ADD));
    wait_quiet();
    if (board.sent[46][$].syndrome != 8'h61) fail("an atomic behind 512 newer ones was still found");

    // Misses at a write's PSN and on a QP without atomics
    write = issue(47, OP_WRITE_ONLY, 1);
    wait_quiet();
    void'(issue_at(47, write.psn, OP_FETCH_ADD));
    write = issue(48, OP_WRITE_ONLY, 1);
    wait_quiet();
    void'(issue_at(48, write.psn, OP_CMP_SWAP));
    wait_quiet();

    // The completion is released at every cycle around the duplicate, while two new atomics of
    // another QP take the next slots at every nearby cycle, so the completion's write to the
    // pending slot also lands while the duplicate's lookup reads or judges it
    for (int completion_step = -4; completion_step <= 12; completion_step++) begin
      for (int atomics_step = -2; atomics_step <= 8; atomics_step++) begin
        engine_hold = 1;
        pending = issue(45, OP_FETCH_ADD);
        wait_verdicts();
        cycles(4);
        for (int step = -4; step <= 12; step++) begin
          if (step == completion_step) engine_hold = 0;
          if (step == 0) void'(issue_at(45, pending.psn, OP_FETCH_ADD));
          if (step == atomics_step) begin
            void'(issue(44, OP_FETCH_ADD));
            void'(issue(44, OP_FETCH_ADD));
          end
          @(posedge core_clk);
        end
        engine_hold = 0;
        wait_quiet();
        if (board.sent[45][$].opcode != OP_ATOMIC_ACK || board.sent[45][$].psn != pending.psn) begin
          fail($sformatf("completion at %0d, new atomics at %0d: the duplicate of a pending atomic was not answered with its value", completion_step, atomics_step));
        end
      end
    end

    // Atomic results pile up while read payload takes the buffer's write slots, so finished
    // lookups wait for room behind completions
    setup_qp(49, 24'h04_0000, 8'd8);
    chain.delete();
    for (int q = 40; q <= 43; q++) chain.push_back(issue(q, OP_CMP_SWAP));
    wait_quiet();
    dma_delay_min = 1;
    dma_delay_max = 2;
    void'(issue(49, OP_READ, 0, 65536));
    cycles(80);
    for (int k = 0; k < 14; k++) void'(issue(44 + k % 4, OP_FETCH_ADD));
    cycles(30);
    foreach (chain[k]) void'(issue_at(chain[k].qpn, chain[k].psn, chain[k].opcode));
    wait_quiet();
    qpns.push_back(49);
    check_contexts(qpns, "after the atomics run");
    check_counters("after the atomics run");
  endtask

  // CHECK-BIT ERRORS AND INTERRUPTS
  task automatic test_checkbits();
    rrp_request atomic;
    rrp_request read;
    rrp_request r;
    logic [23:0] psn;
    dma_packet_t stray;
    int others[$] = '{51, 53, 54, 55, 56, 57};
    int qpns[$] = '{50, 51, 52, 53, 54, 55, 56, 57};
    start_test(50000);
    foreach (qpns[i]) setup_qp(qpns[i], 24'd1000 * 24'(qpns[i]), 8'd32);
    board.keep_log = 1;
    reg_write(REG_IRQ_ENABLE, 32'hF);
    expect_irq(1'b0, "no event yet");

    // A context inject lands in the next context write
    inject(1, 0, 3);
    setup_qp(50, 24'h00_5000, 8'd32);
    flush_updates(others);
    check_context(50, "stored check bits after the inject", 3);
    flush_updates(others);
    board.model.context_corrupt[50] = 1;
    psn = next_psn[50];
    void'(issue_at(50, psn, OP_SEND_ONLY, 1));
    void'(issue_at(50, psn, OP_WRITE_ONLY, 1));
    void'(issue_at(50, psn + 24'd3, OP_WRITE_ONLY, 1));
    wait_quiet();
    check_context(50, "after the context check error");
    reg_expect(REG_IRQ_STATUS, 32'h1, "context check error");
    expect_irq(1'b1, "context check error enabled");
    reg_write(REG_IRQ_STATUS, 32'h1);
    reg_expect(REG_IRQ_STATUS, 32'h0, "cleared by W1C");
    expect_irq(1'b0, "status cleared");

    // A replay inject lands in the completion's write of the slot
    engine_hold = 1;
    atomic = issue(52, OP_FETCH_ADD);
    wait_verdicts();
    cycles(10);
    inject(0, 1, 5);
    board.model.replay_log[board.model.find_slot(52, atomic.psn)].corrupt = 1;
    engine_hold = 0;
    wait_quiet();
    void'(issue_at(52, atomic.psn, OP_FETCH_ADD));
    wait_quiet();
    if (board.sent[52].size() != 2 || board.sent[52][1].syndrome != 8'h63) fail("duplicate atomic on a broken slot did not get a remote operational error NAK");
    reg_expect(REG_IRQ_STATUS, 32'h2, "replay check error");
    expect_irq(1'b1, "replay check error enabled");

    // Read-response drops, from a packet no read awaits and from one at the wrong PSN ahead of the right one
    dma_stray(53, 24'h000777, 100);
    wait_quiet();
    dma_hold[54] = 1;
    read = issue(54, OP_READ, 0, 100, 0);
    wait_verdicts();
    dma_stray(54, read.psn + 24'd5, 64);
    stray = dma_jobs[54].pop_back();
    dma_jobs[54].push_front(stray);
    dma_hold[54] = 0;
    wait_quiet();
    reg_expect(REG_IRQ_STATUS, 32'h6, "read-response drop");

    // A completion with a wrong tag is counted and its value still used
    engine_bad_tag = 1;
    void'(issue(55, OP_CMP_SWAP));
    wait_quiet();
    reg_expect(REG_IRQ_STATUS, 32'hE, "atomic tag error");

    // irq follows each bit of status and enable
    for (int b = 0; b < 4; b++) begin
      reg_write(REG_IRQ_ENABLE, 32'h1 << b);
      reg_expect(REG_IRQ_ENABLE, 32'h1 << b, "IRQ_ENABLE");
      expect_irq(b != 0, $sformatf("enable bit %0d alone", b));
    end
    reg_write(REG_IRQ_ENABLE, 32'hF);
    reg_write(REG_IRQ_STATUS, 32'h0);
    reg_expect(REG_IRQ_STATUS, 32'hE, "writing zeros clears nothing");
    reg_write(REG_IRQ_STATUS, 32'h4);
    reg_expect(REG_IRQ_STATUS, 32'hA, "one bit cleared");
    expect_irq(1'b1, "two bits left");
    reg_write(REG_IRQ_STATUS, 32'hA);
    reg_expect(REG_IRQ_STATUS, 32'h0, "all cleared");
    expect_irq(1'b0, "all cleared");

    // Two drops in consecutive cycles still set the status bit, at both phases of the fabric clock
    for (int shift = 0; shift < 4; shift++) begin
      reg_write(REG_IRQ_STATUS, 32'hF);
      reg_expect(REG_IRQ_STATUS, 32'h0, "cleared before two drops");
      cycles(shift);
      dma_stray(53, 24'h000900 + 24'(2 * shift), 48);
      dma_stray(53, 24'h000901 + 24'(2 * shift), 48);
      wait_quiet();
      repeat (10) @(posedge fabric_clk);
      reg_expect(REG_IRQ_STATUS, 32'h4, $sformatf("two drops in a row, shifted by %0d cycles", shift));
    end
    reg_write(REG_IRQ_STATUS, 32'hF);

    // A later context check error sets its status bit again after the first one was cleared
    others.pop_back();
    inject(1, 0, 6);
    setup_qp(57, 24'h00_7000, 8'd32);
    flush_updates(others);
    board.model.context_corrupt[57] = 1;
    void'(issue_at(57, next_psn[57], OP_WRITE_ONLY, 1));
    wait_quiet();
    repeat (10) @(posedge fabric_clk);
    reg_expect(REG_IRQ_STATUS, 32'h1, "second context check error");
    expect_irq(1'b1, "second context check error enabled");
    reg_write(REG_IRQ_STATUS, 32'h1);
    check_contexts(qpns, "after the check-bit run");
    check_counters("after the check-bit run");
  endtask

  // BACK-PRESSURE ON EVERY STREAM
  task automatic test_backpressure();
    int ready_levels[6] = '{55, 20, 90, 40, 100, 10};
    int qpns[$] = '{1, 2, 3, 4, 6, 9};
    start_test(60000);
    set_config(4, 1, 3, 16'hBEEF);
    foreach (qpns[i]) setup_qp(qpns[i], 24'hFF_FF00 + 24'(qpns[i]), 8'd12);
    random_qps = qpns;
    random_duplicate = 5;
    random_ahead = 2;
    random_malformed = 0;
    random_read_max = 1500;
    request_gap = 30;
    dma_gap = 30;
    dma_delay_min = 5;
    dma_delay_max = 80;
    dma_order = 2;
    engine_delay_min = 5;
    engine_delay_max = 60;
    engine_gap = 30;
    generator_kind = GEN_RANDOM;
    foreach (ready_levels[p]) begin
      tx_ready_percent = ready_levels[p];
      generator_on = 1;
      cycles(700);
      generator_on = 0;
      wait_verdicts();
      add_credits(qpns[$urandom_range(qpns.size() - 1)], $urandom_range(8, 1));
    end
    tx_ready_percent = 70;
    wait_quiet();
    check_contexts(qpns, "after back-pressure");
    check_counters("after back-pressure");
  endtask

  // REGISTERS AND COMMANDS
  task automatic test_config();
    logic [31:0] data;
    logic [127:0] word;
    int result;
    context_word_t probe;
    logic [7:0] unmapped[$] = '{8'h14, 8'h18, 8'h1C, 8'h40, 8'h44, 8'h7C, 8'h80, 8'hFC};
    int sizes[3] = '{0, 1, 3};
    int corners[$] = '{1, 2, 3, 4, 5, 1022, 1023};
    int qpns[$] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 1022, 1023};
    logic [3:0] unknown_codes[3] = '{4'd0, 4'd7, 4'd15};
    watchdog_cycles = 60000;

    // A command during the sweep fails and leaves nothing behind
    cycles(20);
    reg_expect(REG_STATUS, 32'h0, "core ready during the sweep", 32'h1);
    probe = '0;
    probe.state = STATE_READY;
    probe.epsn = 24'h123456;
    command(CMD_WRITE_CONTEXT, 40, {8'h0, probe}, result);
    if (result != AHB_ERROR) fail($sformatf("CMD during the sweep ended with %0d, expected ERROR", result));
    wait_core_ready();
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_STATUS, 32'h1, "STATUS when idle", 32'h1);
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after reset");
    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reset");
    for (int i = 0; i < 4; i++) reg_expect(REG_RESULT + 8'(4 * i), 32'h0, "RESULT after reset and a failed command");
    check_context(40, "written during the sweep");

    // Register access rules
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_ENABLE, 32'hF, "IRQ_ENABLE keeps its four bits");
    reg_write(REG_IRQ_ENABLE, 32'hA);
    reg_expect(REG_IRQ_ENABLE, 32'hA, "IRQ_ENABLE");
    reg_write(REG_ID, 32'h1234_5678);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h1, "STATUS after a write", 32'h1);
    reg_write(REG_IRQ_STATUS, 32'hF);
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after W1C of nothing");
    for (int i = 0; i < 4; i++) begin
      data = 32'hA5C3_0F00 ^ (32'h1111_1111 * i);
      reg_write(REG_CMD_DATA + 8'(4 * i), data);
      cmd_data_shadow[i] = data;
      cmd_data_known[i] = 1;
      reg_expect(REG_CMD_DATA + 8'(4 * i), data, "CMD_DATA");
    end
    reg_write(REG_RESULT, 32'hDEAD_BEEF);
    reg_expect(REG_RESULT, 32'h0, "RESULT0 after a write");
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'h0, $sformatf("unmapped %02h", unmapped[i]));
    end
    reg_expect(REG_IRQ_ENABLE, 32'hA, "IRQ_ENABLE after unmapped writes");
    for (int i = 0; i < 4; i++) reg_expect(REG_CMD_DATA + 8'(4 * i), cmd_data_shadow[i], "CMD_DATA after unmapped writes");

    // Sizes other than 32 bits end with ERROR and change nothing
    foreach (sizes[i]) begin
      logic [31:0] unused;
      ahb_access(1'b1, REG_IRQ_ENABLE, 32'h5, unused, result, 3'(sizes[i]));
      if (result != AHB_ERROR) fail($sformatf("write of size %0d ended with %0d", sizes[i], result));
      ahb_access(1'b0, REG_ID, 32'h0, unused, result, 3'(sizes[i]));
      if (result != AHB_ERROR) fail($sformatf("read of size %0d ended with %0d", sizes[i], result));
    end
    reg_expect(REG_IRQ_ENABLE, 32'hA, "IRQ_ENABLE after size errors");
    probe.epsn = 24'h00_0041;
    word = {8'h0, probe};
    for (int i = 0; i < 4; i++) begin
      reg_write(REG_CMD_DATA + 8'(4 * i), word[32*i +: 32]);
      cmd_data_shadow[i] = word[32*i +: 32];
    end
    begin
      logic [31:0] unused;
      ahb_access(1'b1, REG_CMD, {6'b0, 10'd41, 12'b0, CMD_WRITE_CONTEXT}, unused, result, 3'd1);
      if (result != AHB_ERROR) fail($sformatf("CMD write of size 1 ended with %0d", result));
    end
    check_context(41, "after a CMD write of the wrong size");

    // Back-to-back transfers and transfers the slave must ignore
    ahb_pipelined(REG_IRQ_ENABLE, 32'h3, REG_IRQ_ENABLE, data);
    if (data !== 32'h3) fail($sformatf("pipelined read after write gave %08h", data));
    ahb_ignored_transfers();
    reg_expect(REG_IRQ_ENABLE, 32'h3, "IRQ_ENABLE after ignored transfers");

    // A CMD write that starts while the previous handshake closes waits for it, and both run in order
    begin
      int first_result;
      int second_result;
      logic [127:0] back;
      probe = '0;
      probe.state = STATE_READY;
      probe.epsn = 24'h42_4242;
      probe.dest_qpn = 24'($urandom);
      probe.credits = 8'd17;
      load_cmd_data({8'h0, probe});
      ahb_command_pair(CMD_WRITE_CONTEXT, 42, CMD_READ_CONTEXT, 42, first_result, second_result);
      if (first_result != AHB_OKAY || second_result != AHB_OKAY) begin
        fail($sformatf("back-to-back CMD writes ended with %0d and %0d", first_result, second_result));
      end
      if (first_result == AHB_OKAY) board.model.write_context(10'd42, probe);
      read_result(back);
      if (back[119:0] !== probe || back[127:120] !== check_bits(probe, 8'(42 >> 2))) begin
        fail($sformatf("read context right behind a write context gave %032h", back));
      end
      check_context(42, "after back-to-back commands");
    end

    // Context words round trip through every bank
    foreach (corners[i]) begin
      context_word_t w;
      w = {$urandom, $urandom, $urandom, $urandom};
      w.state = 2'($urandom_range(3));
      w.coalesce_count = 4'd0;
      write_context(corners[i], w);
      check_context(corners[i], "context round trip");
    end
    setup_qp(5, 24'hFFFF_FE, 8'd250);
    add_credits(5, 3);
    add_credits(5, 9);
    check_context(5, "add credits saturates");
    foreach (unknown_codes[i]) begin
      command(unknown_codes[i], 5, {cmd_data_shadow[3], cmd_data_shadow[2], cmd_data_shadow[1], cmd_data_shadow[0]}, result);
      if (result == AHB_LOST) fail("unknown command lost");
    end
    check_context(5, "after unknown command codes");
    begin
      logic [31:0] value;
      int indexes[4] = '{11, 12, 15, 1023};
      foreach (indexes[i]) begin
        read_counter(indexes[i], value);
        if (value !== 32'h0) fail($sformatf("counter index %0d reads %0d", indexes[i], value));
      end
    end

    // Counters over a known mix with folding off and no replacement
    set_config(1, 4, 1, 16'hFFFF);
    for (int q = 6; q <= 9; q++) setup_qp(q, 24'h00_0100 * 24'(q), q == 9 ? 8'd0 : 8'd20);
    board.keep_log = 1;
    for (int q = 6; q <= 9; q++) begin
      rrp_request r;
      if (q == 9) void'(issue_at(q, next_psn[q], OP_SEND_ONLY, 1));
      else void'(issue(q, OP_SEND_ONLY, 1));
      wait_quiet();
      r = issue(q, OP_READ, 0, 1000);
      wait_quiet();
      r = issue(q, OP_FETCH_ADD);
      wait_quiet();
      void'(issue_at(q, r.psn, OP_FETCH_ADD));
      wait_quiet();
      void'(issue_at(q, next_psn[q] + 24'd2, OP_WRITE_ONLY, 1));
      void'(issue_at(q, next_psn[q], 8'h15, 1));
      void'(issue_at(q, next_psn[q] - 24'd1, OP_WRITE_ONLY, 1));
      wait_quiet();
    end
    check_counters("counters over a known mix", 1);

    // A request of another QP offered at every core cycle of a command's handshake
    for (int k = 0; k < 40; k++) begin
      fork
        add_credits(7, 1);
        begin
          @(cmd_address_taken);
          repeat (k) @(posedge core_clk);
          void'(issue(6, OP_WRITE_ONLY, 1));
        end
      join
      wait_quiet();
    end
    check_context(6, "requests beside commands");
    check_context(7, "credits added beside requests");

    // Configuration reaches headers, read sizes and RNR NAKs
    set_config(1, 0, 17, 16'hC0DE);
    void'(issue(6, OP_READ, 0, 1000));
    void'(issue(7, OP_WRITE_ONLY, 1));
    void'(issue_at(9, next_psn[9], OP_SEND_ONLY, 1));
    wait_quiet();
    for (int m = 1; m <= 7; m++) begin
      set_config(1, m, 17, 16'h0001 << m);
      void'(issue(6, OP_READ, 0, 5000));
      wait_quiet();
    end
    check_contexts(qpns, "after the configuration run");

    // Busy clears once the handshake has closed
    begin
      int polls;
      add_credits(8, 1);
      polls = 0;
      do begin
        reg_read(REG_STATUS, data);
        polls++;
      end while (data[1] && polls < 50);
      if (data[1]) fail("STATUS command busy stays set");
    end
  endtask

  // Write then read in consecutive cycles, the read's address phase inside the write's data phase.
  task automatic ahb_pipelined(logic [7:0] write_address, logic [31:0] wdata, logic [7:0] read_address, output logic [31:0] rdata);
    ahb_align();
    ahb_hsel <= 1'b1;
    ahb_haddr <= write_address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    ahb_hsize <= 3'd2;
    do @(posedge fabric_clk); while (!ahb_hready);
    #(DRIVE_SKEW);
    ahb_hwdata <= wdata;
    ahb_haddr <= read_address;
    ahb_hwrite <= 1'b0;
    do @(posedge fabric_clk); while (!ahb_hready);
    if (ahb_hresp) fail("pipelined write ended with ERROR");
    #(DRIVE_SKEW);
    ahb_idle();
    ahb_hwdata <= $urandom;
    do @(posedge fabric_clk); while (!ahb_hready);
    if (ahb_hresp) fail("pipelined read ended with ERROR");
    rdata = ahb_hrdata;
    ahb_edge_time = $realtime;
  endtask

  // Two CMD writes, the second address phase held on the bus through the first one's wait states,
  // so it is taken at the edge that ends the first while the handshake is still closing.
  task automatic ahb_command_pair(logic [3:0] first_op, int first_index, logic [3:0] second_op, int second_index,
                                  output int first_result, output int second_result);
    int waits;
    ahb_align();
    ahb_hsel <= 1'b1;
    ahb_haddr <= REG_CMD;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    ahb_hsize <= 3'd2;
    do @(posedge fabric_clk); while (!ahb_hready);
    #(DRIVE_SKEW);
    ahb_hwdata <= {6'b0, 10'(first_index), 12'b0, first_op};

    waits = 0;
    do begin
      @(posedge fabric_clk);
      waits++;
      if (waits > AHB_TIMEOUT) begin
        fail("first CMD write of a back-to-back pair never ended");
        $display("BENCH FAIL AHB hang");
        $finish;
      end
    end while (!ahb_hreadyout);
    first_result = ahb_hresp ? AHB_ERROR : AHB_OKAY;
    #(DRIVE_SKEW);
    ahb_hwdata <= {6'b0, 10'(second_index), 12'b0, second_op};
    ahb_idle();

    waits = 0;
    do begin
      @(posedge fabric_clk);
      waits++;
      if (waits > AHB_TIMEOUT) begin
        fail("second CMD write of a back-to-back pair never ended");
        $display("BENCH FAIL AHB hang");
        $finish;
      end
    end while (!ahb_hreadyout);
    second_result = ahb_hresp ? AHB_ERROR : AHB_OKAY;
    ahb_edge_time = $realtime;
  endtask

  // An IDLE transfer with HSEL, a NONSEQ without HSEL, and an address phase dropped while HREADY is low.
  task automatic ahb_ignored_transfers();
    ahb_align();
    ahb_hsel <= 1'b1;
    ahb_haddr <= REG_IRQ_ENABLE;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b1;
    ahb_hsize <= 3'd2;
    @(posedge fabric_clk);
    #(DRIVE_SKEW);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b10;
    ahb_hwdata <= 32'hC;
    @(posedge fabric_clk);
    #(DRIVE_SKEW);
    ahb_idle();
    ahb_hwdata <= 32'hC;
    @(posedge fabric_clk);
    #(DRIVE_SKEW);
    hready_hold = 1'b1;
    ahb_hsel <= 1'b1;
    ahb_haddr <= REG_IRQ_ENABLE;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    repeat (2) @(posedge fabric_clk);
    #(DRIVE_SKEW);
    ahb_idle();
    ahb_hwdata <= 32'hC;
    @(posedge fabric_clk);
    #(DRIVE_SKEW);
    hready_hold = 1'b0;
    repeat (2) @(posedge fabric_clk);
    ahb_edge_time = $realtime;
  endtask

  // RESETS
  task automatic reset_traffic(int qpns[$]);
    foreach (qpns[i]) setup_qp(qpns[i], 24'h00_8000 * 24'(i + 1), 8'd200);
    random_qps = qpns;
    random_duplicate = 4;
    random_ahead = 0;
    random_malformed = 0;
    random_read_max = 900;
    tx_ready_percent = 60;
    dma_delay_min = 2;
    dma_delay_max = 10;
    engine_delay_min = 2;
    engine_delay_max = 8;
    generator_kind = GEN_RANDOM;
    generator_on = 1;
  endtask

  function automatic bit port_busy(int which);
    case (which)
      0: return req_valid && req_ready && tx_tvalid;
      1: return rresp_tvalid && rresp_tready && !rresp_tlast;
      default: return atomic_valid && atomic_ready;
    endcase
  endfunction

  task automatic test_resets();
    int qpns[$] = '{80, 81, 82, 83};
    context_word_t word;
    context_word_t previous_word;
    logic [127:0] got;
    int result;
    int handshake;
    start_test(120000);

    // A core reset while each port is ready with a transfer offered
    for (int which = 0; which < 3; which++) begin
      int waited;
      reset_traffic(qpns);
      cycles(150 + $urandom_range(100));
      waited = 0;
      do begin
        @(posedge core_clk);
        waited++;
      end while (!port_busy(which) && waited < 600);
      generator_on = 0;
      request_queue.delete();
      pulse_core_reset(4);
      wait_core_ready();
      wait_quiet();
      check_context(80, "after a core reset in traffic");
      check_counters("after a core reset in traffic");
    end

    // A fabric reset in traffic leaves the core side running
    reset_traffic(qpns);
    reg_write(REG_IRQ_ENABLE, 32'h5);
    cycles(100);
    pulse_fabric_reset(4);
    wait_fabric_release();
    reg_expect(REG_ID, ID_VALUE, "first access after a fabric reset");
    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a fabric reset");
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a fabric reset");
    for (int i = 0; i < 4; i++) reg_expect(REG_RESULT + 8'(4 * i), 32'h0, "RESULT after a fabric reset");
    for (int i = 0; i < 4; i++) if (cmd_data_known[i]) reg_expect(REG_CMD_DATA + 8'(4 * i), cmd_data_shadow[i], "CMD_DATA keeps its contents");
    cycles(200);
    generator_on = 0;
    wait_quiet();
    check_contexts(qpns, "after a fabric reset in traffic");
    check_counters("after a fabric reset in traffic");

    // A CMD write at the first cycle after a core reset ends finds the sweep running
    word = '0;
    word.state = STATE_READY;
    word.epsn = 24'h86_0000;
    pulse_core_reset(4);
    command(CMD_WRITE_CONTEXT, 86, {8'h0, word}, result);
    if (result != AHB_ERROR) fail($sformatf("CMD right after a core reset ended with %0d", result));
    wait_core_ready();
    check_context(86, "written during the sweep");

    // A core reset at every core cycle of one command handshake
    word.epsn = 24'h85_0000;
    write_context(85, word);
    handshake = int'(cmd_fabric_cycles);
    note($sformatf("command handshake takes %0d fabric cycles", handshake));
    for (int k = 0; k <= 2 * handshake + 6; k++) begin
      word.epsn = 24'h85_0100 + 24'(k);
      fork
        command(CMD_WRITE_CONTEXT, 85, {8'h0, word}, result);
        begin
          @(cmd_address_taken);
          repeat (k) @(posedge core_clk);
          pulse_core_reset(4);
        end
      join
      if (result == AHB_LOST) fail("command lost without a fabric reset");
      word.epsn = 24'h86_0100 + 24'(k);
      command(CMD_WRITE_CONTEXT, 86, {8'h0, word}, result);
      if (result != AHB_ERROR) fail($sformatf("offset %0d: CMD in the sweep ended with %0d", k, result));
      wait_core_ready();
      check_context(85, $sformatf("offset %0d: command cut by a core reset", k));
      check_context(86, $sformatf("offset %0d: command during the sweep", k));
      word.epsn = 24'h85_0200 + 24'(k);
      write_context(85, word);
      check_context(85, $sformatf("offset %0d: next command", k));
    end

    // A core reset that falls up to two fabric cycles before a CMD address phase, in quarter-nanosecond steps.
    // Core ready is then low before the core can answer, so every such write must end with ERROR.
    for (int step = 1; step <= 16; step++) begin
      realtime lead;
      lead = 0.25 * step;
      word.epsn = 24'h89_0000 + 24'(step);
      load_cmd_data({8'h0, word});
      @(posedge fabric_clk);
      ahb_edge_time = $realtime;
      fork
        begin
          logic [31:0] unused;
          @(posedge fabric_clk);
          ahb_edge_time = $realtime;
          ahb_access(1'b1, REG_CMD, {6'b0, 10'd89, 12'b0, CMD_WRITE_CONTEXT}, unused, result);
        end
        begin
          #(4.0 - lead);
          core_rst_n = 1'b0;
          repeat (4) @(posedge core_clk);
          #(core_period * 0.3);
          core_rst_n = 1'b1;
        end
      join
      if (result != AHB_ERROR) fail($sformatf("CMD with a core reset %0.2f ns before its address phase ended with %0d", lead, result));
      wait_core_ready();
      check_context(89, $sformatf("core reset %0.2f ns before the CMD address phase", lead));
    end

    // A fabric reset at every fabric cycle of one command handshake
    for (int k = 0; k <= handshake + 3; k++) begin
      previous_word = board.model.contexts[87];
      word.epsn = 24'h87_0000 + 24'(k);
      reg_write(REG_IRQ_ENABLE, 32'h9);
      fork
        command(CMD_WRITE_CONTEXT, 87, {8'h0, word}, result);
        begin
          @(cmd_address_taken);
          repeat (k) @(posedge fabric_clk);
          pulse_fabric_reset(4);
        end
      join
      wait_fabric_release();
      reg_expect(REG_ID, ID_VALUE, $sformatf("offset %0d: first access after a fabric reset", k));
      reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a fabric reset");
      reg_expect(REG_RESULT, 32'h0, "RESULT0 after a fabric reset");
      for (int i = 0; i < 4; i++) reg_expect(REG_CMD_DATA + 8'(4 * i), cmd_data_shadow[i], "CMD_DATA keeps its contents");
      read_context(87, got);
      if (context_word_t'(got[119:0]) == word) board.model.write_context(10'd87, word);
      else if (result == AHB_OKAY || context_word_t'(got[119:0]) != previous_word) begin
        fail($sformatf("offset %0d: command cut by a fabric reset left epsn %0d", k, got[23:0]));
      end
      check_context(87, $sformatf("offset %0d: after a fabric reset", k));
    end

    // Both resets together, in traffic and in a command
    reset_traffic(qpns);
    cycles(150);
    word.epsn = 24'h88_0000;
    fork
      command(CMD_WRITE_CONTEXT, 88, {8'h0, word}, result);
      begin
        @(cmd_address_taken);
        repeat (3) @(posedge core_clk);
        #(core_period * 0.3);
        core_rst_n = 1'b0;
        fabric_rst_n = 1'b0;
        repeat (4) @(posedge fabric_clk);
        #0.6;
        core_rst_n = 1'b1;
        fabric_rst_n = 1'b1;
      end
    join
    generator_on = 0;
    request_queue.delete();
    wait_fabric_release();
    reg_expect(REG_ID, ID_VALUE, "first access after both resets");
    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after both resets");
    wait_core_ready();
    wait_quiet();
    check_context(88, "after both resets");
    check_context(80, "after both resets");
    check_counters("after both resets");

    // Test mode hands the reset pins straight to the logic, and functional use resumes after it
    test_mode = 1'b1;
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (4) @(posedge fabric_clk);
    test_mode = 1'b0;
    #0.6;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    wait_fabric_release();
    wait_core_ready();
    check_context(80, "after a reset in test mode");

    // Traffic runs clean after all of it
    reset_traffic(qpns);
    cycles(400);
    generator_on = 0;
    wait_quiet();
    check_contexts(qpns, "after the reset run");
    check_counters("after the reset run");
  endtask

  // CONTEXT BANKS
  task automatic test_banks();
    longint start;
    int rotation[4] = '{4, 8, 12, 16};
    int rotation_qpns[$] = '{4, 8, 12, 16};
    int qpns[$] = '{4, 8, 12, 16, 1, 2, 3};
    start_test(40000);
    foreach (qpns[i]) setup_qp(qpns[i], 24'h00_0400 * 24'(qpns[i]), 8'd255);
    engine_delay_min = 1;
    engine_delay_max = 2;
    dma_delay_min = 1;
    dma_delay_max = 3;

    // A hot QP at one request a cycle loses no update
    start = cycle;
    for (int i = 0; i < 64; i++) begin
      case (i % 8)
        0, 3: void'(issue(4, OP_WRITE_ONLY, 1));
        1: void'(issue(4, OP_SEND_ONLY, 0));
        2: void'(issue(4, OP_READ, 0, 64));
        4: void'(issue(4, OP_FETCH_ADD));
        5: void'(issue(4, OP_SEND_FIRST, 0));
        6: void'(issue(4, OP_SEND_LAST, 1));
        default: void'(issue(4, OP_WRITE_MIDDLE, 0));
      endcase
    end
    while (requests_waiting()) @(posedge core_clk);
    if (cycle - start > 80) fail($sformatf("64 requests on one QP took %0d cycles to be accepted", cycle - start));
    wait_quiet();
    check_context(4, "hot QP");

    // A rotation over four QPs of one bank
    for (int i = 0; i < 64; i++) begin
      int q;
      q = rotation[i % 4];
      case (i % 5)
        0: void'(issue(q, OP_READ, 0, 100));
        1: void'(issue(q, OP_CMP_SWAP));
        default: void'(issue(q, OP_SEND_ONLY, i % 2));
      endcase
    end
    wait_quiet();
    check_contexts(rotation_qpns, "rotation over one bank");

    // The hot QP between rotations, and distinct banks at full rate
    start = cycle;
    for (int i = 0; i < 48; i++) begin
      void'(issue(i % 2 ? 4 : rotation[(i / 2) % 4], OP_WRITE_ONLY, i % 3 == 0));
    end
    for (int i = 0; i < 48; i++) void'(issue(1 + i % 3, OP_WRITE_ONLY, i % 4 == 0));
    wait_quiet();

    // Commands to a fifth QP of the bank while the rotation runs at the full rate
    setup_qp(20, 24'h00_5000, 8'd10);
    for (int i = 0; i < 160; i++) void'(issue(rotation[i % 4], i % 7 == 3 ? OP_READ : OP_WRITE_ONLY, i % 2, 64));
    for (int i = 0; i < 6; i++) add_credits(20, 3);
    wait_quiet();
    check_context(20, "credits added during the rotation");
    check_contexts(rotation_qpns, "rotation beside commands");
    check_contexts(qpns, "after the bank run");
  endtask

  // HEADER WAIT UNDER PAYLOAD
  // The atomic request comes ahead of every read of the stream, so its entry is the oldest and
  // leaves as soon as its header is written. One-beat reads over four banks keep rresp_ offered
  // and the read sequencer busy in every cycle, so no header can go beside the payload.
  task automatic header_wait(bit under_payload, output longint delay, output longint refused, output longint offered);
    rrp_request atomic;
    longint beats_before;
    engine_hold = 1;
    atomic = issue(105, OP_FETCH_ADD);
    wait_verdicts();
    if (under_payload) begin
      beats_before = rresp_beats_total;
      for (int i = 0; i < 400; i++) void'(issue(106 + i % 4, OP_READ, 0, 48, 1));
      while (rresp_beats_total < beats_before + 100) @(posedge core_clk);
    end
    completion_cycle = -1;
    stream_refused = 0;
    stream_gap = -1;
    stream_watch = under_payload;
    engine_hold = 0;
    while (completion_cycle < 0) @(posedge core_clk);
    wait_quiet();
    stream_watch = 0;
    delay = atomic.responses[0].sent_cycle - completion_cycle;
    refused = stream_refused;
    offered = stream_gap - completion_cycle;
  endtask

  // PACKET BUFFER
  task automatic test_buffer();
    rrp_request first;
    longint idle_delay;
    longint delay;
    longint refused;
    longint offered;
    int read_qpns[$] = '{60, 61, 62, 63, 70, 71};
    int qpns[$];
    start_test(60000);
    for (int q = 60; q <= 104; q++) begin
      setup_qp(q, 24'h00_1000 + 24'(q), 8'd4);
      qpns.push_back(q);
    end
    board.keep_log = 1;
    dma_delay_min = 1;
    dma_delay_max = 2;

    // Three-beat read responses back to back
    for (int i = 0; i < 40; i++) void'(issue(60 + i % 4, OP_READ, 0, 160));
    wait_quiet();

    // Header records pile up behind a long read stream
    first = issue(60, OP_READ, 0, 65536);
    cycles(60);
    for (int q = 64; q < 104; q++) void'(issue(q, OP_WRITE_ONLY, 1));
    wait_quiet();
    for (int q = 64; q < 104; q++) begin
      if (count_sent(q, OP_ACK) != 1) fail($sformatf("qp %0d got %0d ACKs during the long read", q, count_sent(q, OP_ACK)));
    end

    // Payload out of request order across QPs, each 48-byte read one beat, then three-beat reads
    // read back in another order than the one they were written in
    dma_order = 1;
    dma_delay_min = 10;
    dma_delay_max = 40;
    for (int i = 0; i < 32; i++) void'(issue(60 + i % 8, OP_READ, 0, 48));
    wait_quiet();
    for (int i = 0; i < 32; i++) void'(issue(60 + i % 8, OP_READ, 0, 160));
    wait_quiet();
    dma_order = 0;
    dma_delay_min = 1;
    dma_delay_max = 2;

    // A lost ten-packet read, a new read, then the duplicate of the first
    first = issue(70, OP_READ, 0, 40960);
    void'(issue(70, OP_READ, 0, 8192));
    void'(issue_at(70, first.psn, OP_READ, 0, 40960));
    wait_quiet();

    // A zero-length read
    void'(issue(71, OP_READ, 0, 0));
    void'(issue(71, OP_WRITE_ONLY, 1));
    wait_quiet();

    // With the transmit stream stopped, payload fills the buffer and rresp_tready stays low.
    // One-beat packets come last, so the beats left waiting at the port are first beats.
    set_config(4, 0, 1, 16'hFFFF);
    tx_ready_percent = 0;
    for (int round = 0; round < 2; round++) begin
      longint beats_before;
      longint taken;
      int stalled;
      int waited;
      beats_before = rresp_beats_total;
      for (int q = 80; q < 84; q++) void'(issue(q, OP_READ, 0, 7168 + 256 * round));
      for (int q = 84; q < 100; q++) void'(issue(q, OP_READ, 0, 48 - 16 * round));
      void'(issue(100, OP_WRITE_ONLY, 1));
      stalled = 0;
      waited = 0;
      while (stalled < 200 && waited < 4000) begin
        @(posedge core_clk);
        waited++;
        if (rresp_tvalid && !rresp_tready) stalled++;
        else stalled = 0;
      end
      taken = rresp_beats_total - beats_before;
      if (stalled < 200) fail($sformatf("round %0d: rresp_tready never stayed low with tx_tready held low", round));
      if (taken < 448 || taken >= 512) fail($sformatf("round %0d: %0d payload beats taken with nothing sent, expected 448 to 511", round, taken));
      note($sformatf("buffer full after %0d payload beats", taken));
      tx_ready_percent = 100;
      wait_quiet();
      tx_ready_percent = 0;
    end
    tx_ready_percent = 100;

    // Payload takes every write slot while it is offered in every cycle, so an atomic header
    // waits for the end of the stream
    for (int q = 105; q <= 109; q++) setup_qp(q, 24'h00_3000 + 24'(q), 8'd4);
    header_wait(0, idle_delay, refused, offered);
    header_wait(1, delay, refused, offered);
    note($sformatf("atomic ACK %0d cycles after its completion alone, %0d under payload offered for %0d cycles, %0d beats refused",
                   idle_delay, delay, offered, refused));
    if (offered < 200) fail($sformatf("payload was offered in every cycle for only %0d cycles after the completion", offered));
    if (refused != 0) fail($sformatf("payload lost %0d write slots while offered in every cycle", refused));
    if (delay <= offered) fail($sformatf("atomic header written while payload was offered in every cycle, its ACK %0d cycles after the completion", delay));
    read_qpns = '{60, 61, 62, 63, 70, 71, 80, 81, 82, 83, 84, 99, 105, 106, 107, 108, 109};
    check_contexts(read_qpns, "after the buffer run");
    check_counters("after the buffer run");
  endtask

  // MIXED RANDOM TRAFFIC
  task automatic test_random();
    int qpns[$] = '{8, 12, 13, 14, 31};
    start_test(60000);
    set_config(3, 0, 5, 16'h7F00);
    foreach (qpns[i]) setup_qp(qpns[i], 24'($urandom), 8'd6);
    random_qps = qpns;
    random_duplicate = 12;
    random_ahead = 6;
    random_malformed = 6;
    random_read_max = 700;
    tx_ready_percent = 75;
    request_gap = 20;
    dma_gap = 10;
    dma_delay_min = 2;
    dma_delay_max = 40;
    dma_order = 2;
    engine_delay_min = 2;
    engine_delay_max = 30;
    engine_gap = 10;
    generator_kind = GEN_RANDOM;
    for (int phase = 0; phase < 6; phase++) begin
      generator_on = 1;
      cycles(700);
      generator_on = 0;
      wait_verdicts();
      add_credits(qpns[$urandom_range(qpns.size() - 1)], $urandom_range(6, 1));
    end
    wait_quiet();
    check_contexts(qpns, "after random traffic");
    check_counters("after random traffic");
  endtask

  // TRANSMIT CAPTURE
  typedef struct {
    logic [511:0] data;
    logic [63:0] keep;
    logic last;
    logic [9:0] user;
  } tx_beat_t;

  bit tx_capture = 0;
  tx_beat_t tx_captured[$];

  always @(posedge core_clk) begin
    if (tx_capture && core_rst_n && tx_tvalid && tx_tready) tx_captured.push_back('{tx_tdata, tx_tkeep, tx_tlast, tx_tuser});
  end

  function automatic bit byte_is(ref logic [7:0] bytes[$], input int index, input logic [7:0] value);
    return index < bytes.size() && bytes[index] == value;
  endfunction

  function automatic string byte_text(ref logic [7:0] bytes[$], input int index);
    return index < bytes.size() ? $sformatf("%02h", bytes[index]) : "--";
  endfunction

  // READ PADDING
  // A packet carries whole 4-byte words (InfiniBand Architecture Specification, Volume 1, Base
  // Transport Header): the payload, then PadCnt zero bytes, all under tx_tkeep.
  function automatic void check_read_padding(rrp_request r, int mtu);
    int packets;
    int beat;
    string what;
    packets = r.length == 0 ? 1 : int'((longint'(r.length) + mtu - 1) / mtu);
    what = $sformatf("read of %0d bytes at psn %0d", r.length, r.psn);
    beat = 0;
    for (int k = 0; k < packets; k++) begin
      logic [7:0] opcode;
      logic [7:0] got[$];
      logic [63:0] last_keep;
      logic [63:0] want_keep;
      logic [23:0] psn;
      int header;
      int payload;
      int pad;
      int total;
      int beats;
      int first_beat;
      int wrong_byte;
      bit pad_wrong;
      string problems;

      if (packets == 1) opcode = OP_READ_ONLY;
      else if (k == 0) opcode = OP_READ_FIRST;
      else if (k == packets - 1) opcode = OP_READ_LAST;
      else opcode = OP_READ_MIDDLE;
      header = opcode == OP_READ_MIDDLE ? 12 : 16;
      payload = k < packets - 1 ? mtu : int'(r.length) - (packets - 1) * mtu;
      pad = (4 - payload % 4) % 4;
      total = header + payload + pad;
      beats = (total + 63) / 64;
      want_keep = total % 64 == 0 ? '1 : (64'd1 << (total % 64)) - 64'd1;
      psn = r.psn + 24'(k);

      first_beat = beat;
      last_keep = '0;
      problems = "";
      while (beat < tx_captured.size()) begin
        for (int i = 0; i < 64; i++) if (tx_captured[beat].keep[i]) got.push_back(tx_captured[beat].data[8*i +: 8]);
        if (tx_captured[beat].user !== r.qpn) problems = {problems, $sformatf("; tx_tuser %0d", tx_captured[beat].user)};
        last_keep = tx_captured[beat].keep;
        beat++;
        if (tx_captured[beat - 1].last) break;
      end
      if (beat == first_beat) begin
        fail($sformatf("%s: packet %0d of %0d (opcode %02h) not sent", what, k + 1, packets, opcode));
        return;
      end

      if (beat - first_beat != beats) problems = {problems, $sformatf("; %0d beats, expected %0d", beat - first_beat, beats)};
      if (last_keep !== want_keep) problems = {problems, $sformatf("; last tx_tkeep %h, expected %h", last_keep, want_keep)};
      if (got.size() != total) problems = {problems, $sformatf("; %0d bytes kept, expected %0d", got.size(), total)};
      if (!byte_is(got, 0, opcode)) problems = {problems, $sformatf("; opcode %s", byte_text(got, 0))};
      if (!byte_is(got, 1, {2'b00, 2'(pad), 4'h0})) begin
        problems = {problems, $sformatf("; byte 1 %s, expected %02h (PadCnt %0d)", byte_text(got, 1), {2'b00, 2'(pad), 4'h0}, pad)};
      end
      if (!byte_is(got, 9, psn[23:16]) || !byte_is(got, 10, psn[15:8]) || !byte_is(got, 11, psn[7:0])) begin
        problems = {problems, $sformatf("; psn %s%s%s, expected %06h", byte_text(got, 9), byte_text(got, 10), byte_text(got, 11), psn)};
      end
      wrong_byte = -1;
      for (int i = 0; i < payload; i++) begin
        if (!byte_is(got, header + i, payload_byte(r.serial, psn, i))) begin
          wrong_byte = i;
          break;
        end
      end
      if (wrong_byte >= 0) begin
        problems = {problems, $sformatf("; payload byte %0d (byte %0d) %s, expected %02h", wrong_byte, header + wrong_byte,
                                        byte_text(got, header + wrong_byte), payload_byte(r.serial, psn, wrong_byte))};
      end
      pad_wrong = 0;
      for (int i = 0; i < pad; i++) if (!byte_is(got, header + payload + i, 8'h00)) pad_wrong = 1;
      if (pad_wrong) begin
        string text;
        text = "";
        for (int i = 0; i < pad; i++) text = {text, " ", byte_text(got, header + payload + i)};
        problems = {problems, $sformatf("; pad bytes %0d to %0d read%s, expected zeros", header + payload, total - 1, text)};
      end
      if (problems != "") begin
        fail($sformatf("%s, packet %0d of %0d (opcode %02h): %s", what, k + 1, packets, opcode, problems.substr(2, problems.len() - 1)));
      end
    end
    if (beat < tx_captured.size()) fail($sformatf("%s: %0d more beats after its last packet", what, tx_captured.size() - beat));
  endfunction

  task automatic test_padding();
    int lengths[$] = '{5, 1, 2, 3, 4, 66, 4097, 0};
    int qpns[$] = '{33};
    rrp_request r;
    rrp_request split;
    start_test(40000);
    set_config(4, 4, 1, 16'h9C35);
    setup_qp(33, 24'h00_0C00, 8'd16);
    tx_capture = 1;

    // One read at a time, so the captured beats are its packets
    foreach (lengths[i]) begin
      tx_captured.delete();
      r = issue(33, OP_READ, 1, lengths[i]);
      if (lengths[i] == 4097) split = r;
      wait_quiet();
      check_read_padding(r, 4096);
    end

    // A duplicate is padded as its original
    tx_captured.delete();
    r = issue_at(33, split.psn, OP_READ, 1, 4097);
    wait_quiet();
    check_read_padding(r, 4096);
    tx_capture = 0;
    check_contexts(qpns, "after the padded reads");
    check_counters("after the padded reads", 1);
  endtask

  // FIRST TRANSFER AFTER A FABRIC RESET
  // fabric_rst_n falls 0.6 ns after an edge and stays low for four fabric cycles, so it rises between two edges.
  task automatic fabric_reset_window(string what);
    @(posedge fabric_clk);
    #0.6;
    fabric_rst_n = 1'b0;
    repeat (2) @(posedge fabric_clk);
    #0.6;
    if (ahb_hreadyout !== 1'b1) fail($sformatf("%s: HREADYOUT is %0d in the middle of the fabric reset", what, ahb_hreadyout));
    repeat (2) @(posedge fabric_clk);
    #0.6;
    fabric_rst_n = 1'b1;
  endtask

  // Read lengths are whole words, so this traffic needs no pad bytes.
  function automatic void core_traffic(int qpns[$]);
    foreach (qpns[i]) begin
      void'(issue(qpns[i], OP_WRITE_ONLY, 1));
      void'(issue(qpns[i], OP_READ, 0, 32'd192 + 32'd4 * 32'($urandom_range(63))));
      void'(issue(qpns[i], OP_FETCH_ADD));
      void'(issue(qpns[i], OP_SEND_ONLY, 0));
    end
  endfunction

  // The master shares the reset, so it may drive its first address phase as soon as the reset rises,
  // for the edge named by edge_number. The edge that ends the data phase is counted from the release too.
  task automatic first_transfer(int edge_number, bit write, logic [7:0] address, logic [31:0] wdata, string what,
                                output logic [31:0] rdata, output int result, output int end_edge);
    realtime released;
    fabric_reset_window(what);
    released = $realtime;
    repeat (edge_number - 1) @(posedge fabric_clk);

    // Taking the present time as the master's edge makes ahb_access drive without waiting for one.
    ahb_edge_time = $realtime;
    ahb_access(write, address, wdata, rdata, result);
    end_edge = int'(($realtime - released + 0.6) / 2.0);
    note($sformatf("%s: data phase ended at edge %0d with %0d", what, end_edge, result));
  endtask

  task automatic test_fabric_reset();
    int qpns[$] = '{90, 91, 92, 93};
    logic [31:0] data;
    logic [127:0] got;
    logic [127:0] want;
    context_word_t word;
    int result;
    int end_edge;
    longint released;
    longint rise[3];
    string ports[3] = '{"req_ready", "rresp_tready", "atomic_ready"};
    start_test(60000);
    foreach (qpns[i]) setup_qp(qpns[i], 24'h00_9000 * 24'(i + 1), 8'd200);
    setup_qp(94, 24'h94_0000, 8'd7);
    tx_ready_percent = 60;
    dma_delay_min = 2;
    dma_delay_max = 10;
    engine_delay_min = 2;
    engine_delay_max = 8;

    // IRQ_ENABLE written by the first transfer
    for (int edge_number = 1; edge_number <= 3; edge_number++) begin
      string what;
      what = $sformatf("IRQ_ENABLE write at edge %0d after a fabric reset", edge_number);
      reg_write(REG_IRQ_ENABLE, 32'hA);
      core_traffic(qpns);
      first_transfer(edge_number, 1'b1, REG_IRQ_ENABLE, 32'h5, what, data, result, end_edge);
      if (result != AHB_OKAY) fail($sformatf("%s ended with %0d", what, result));
      reg_expect(REG_IRQ_ENABLE, 32'h5, what);
    end

    // ID read by the first transfer
    for (int edge_number = 1; edge_number <= 3; edge_number++) begin
      string what;
      what = $sformatf("ID read at edge %0d after a fabric reset", edge_number);
      core_traffic(qpns);
      first_transfer(edge_number, 1'b0, REG_ID, 32'h0, what, data, result, end_edge);
      if (result != AHB_OKAY || data !== ID_VALUE) fail($sformatf("%s ended with %0d and %08h, expected OKAY and %08h", what, result, data, ID_VALUE));
    end

    // A read-context command as the first transfer, of a word written just before the reset
    for (int edge_number = 1; edge_number <= 3; edge_number++) begin
      string what;
      what = $sformatf("CMD read context at edge %0d after a fabric reset", edge_number);
      word = '0;
      word.epsn = 24'h94_0000 + 24'(edge_number);
      word.msn = 24'($urandom);
      word.dest_qpn = 24'($urandom);
      word.credits = 8'(edge_number);
      word.state = STATE_READY;
      write_context(94, word);
      core_traffic(qpns);
      first_transfer(edge_number, 1'b1, REG_CMD, {6'b0, 10'd94, 12'b0, CMD_READ_CONTEXT}, what, data, result, end_edge);
      if (result != AHB_OKAY) fail($sformatf("%s ended with %0d", what, result));
      read_result(got);
      want = {check_bits(word, 8'(94 >> 2)), word};
      if (got !== want) fail($sformatf("%s: RESULT reads %032h, expected %032h", what, got, want));
    end

    wait_quiet();
    qpns.push_back(94);
    check_contexts(qpns, "after the fabric resets");
    check_counters("after the fabric resets");

    // Core ports offered a transfer from the first core edge after a core reset. Only a request
    // and a stray read-response packet can be offered there, since the atomic engine takes the
    // same reset and has no completion to give.
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    released = cycle;
    void'(issue_at(95, 24'd0, OP_SEND_ONLY, 1));
    dma_stray(96, 24'h00_0123, 48);
    rise = '{-1, -1, -1};
    for (int i = 0; i < 2000 && (rise[0] < 0 || rise[1] < 0 || rise[2] < 0); i++) begin
      @(posedge core_clk);
      if (i == 1 && !(req_valid && rresp_tvalid)) fail("request and read-response beat not offered from the first edge after the core reset");
      if (req_ready && rise[0] < 0) rise[0] = cycle - released;
      if (rresp_tready && rise[1] < 0) rise[1] = cycle - released;
      if (atomic_ready && rise[2] < 0) rise[2] = cycle - released;
    end
    foreach (rise[p]) begin
      note($sformatf("%s rose %0d cycles after the core reset release", ports[p], rise[p]));
      if (rise[p] < 0) fail($sformatf("%s never rose after a core reset", ports[p]));
      else if (rise[p] <= SWEEP_CYCLES) fail($sformatf("%s rose %0d cycles after the core reset release, inside the sweep", ports[p], rise[p]));
    end
    wait_core_ready();
    wait_quiet();
    check_counters("after transfers offered from the first edge after a core reset", 1);
  endtask

  // FRESH START
  // A later test of a run starts as a run of its own would: both domains go through a full reset,
  // which clears the scoreboard and the model, and the neighbor models return to their first
  // settings. Only the error count and the run's totals carry over.
  task automatic fresh_start();
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;

    // Cleared only in reset, where req_ready is low, so a request dropped here cannot still be taken
    generator_on = 0;
    generator_kind = GEN_WORKLOAD;
    request_queue.delete();
    request_offered = null;
    next_psn = '{default: '0};

    // Neighbor models
    request_gap = 0;
    tx_ready_percent = 100;
    dma_delay_min = 4;
    dma_delay_max = 12;
    dma_gap = 0;
    dma_order = 0;
    engine_delay_min = 1;
    engine_delay_max = 3;
    engine_gap = 0;
    engine_hold = 0;
    engine_bad_tag = 0;
    dma_hold = '{default: 1'b0};
    hready_hold = 1'b0;
    test_mode = 1'b0;

    // Generators and watches
    workload_step = 0;
    random_qps.delete();
    random_duplicate = 0;
    random_ahead = 0;
    random_malformed = 0;
    random_read_max = 700;
    window_open = 0;
    stream_watch = 0;
    tx_capture = 0;
    tx_captured.delete();
    rresp_last_beat.delete();
    completion_cycle = -1;
    board.keep_log = 0;
    cmd_armed = 0;
    cmd_data_known = '{default: 1'b0};

    // Release as after power-on, the fabric first
    repeat (8) @(posedge core_clk);
    @(posedge fabric_clk);
    #0.6;
    fabric_rst_n = 1'b1;
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    wait_fabric_release();
  endtask

  task automatic run_test();
    case (test_name)
      "latency": test_latency();
      "workload": test_workload();
      "ordering": test_ordering();
      "sequence": test_sequence();
      "atomics": test_atomics();
      "checkbits": test_checkbits();
      "backpressure": test_backpressure();
      "config": test_config();
      "resets": test_resets();
      "banks": test_banks();
      "buffer": test_buffer();
      "random": test_random();
      "padding": test_padding();
      "fabric_reset": test_fabric_reset();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
  endtask

  // TEST LIST
  // +test takes one name or several separated by commas, run in that order in one simulation.
  string test_names[$];

  function automatic void parse_tests(string list);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        test_names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // MAIN
  initial begin
    string tests;
    int errors_before;
    longint accepted_before;
    longint slowest;
    tests = "";
    slowest = 0;
    void'($value$plusargs("test=%s", tests));
    parse_tests(tests);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    board.max_errors = 4;
    void'($value$plusargs("max_errors=%d", board.max_errors));

    // Both resets fall just after time 0, so the asynchronous assertion is an event.
    #0.05;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    #0.21;
    fabric_rst_n = 1'b1;
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;

    // Each test's errors count toward the run
    foreach (test_names[i]) begin
      test_name = test_names[i];
      if (i > 0) fresh_start();
      errors_before = board.errors;
      accepted_before = board.accepted;
      board.slowest_verdict = 0;
      if (test_names.size() > 1) note($sformatf("test %s", test_name));
      run_test();
      if (board.errors == errors_before && !traffic_idle()) begin
        fail("traffic left at the end of the test");
        board.report_leftovers();
      end
      if (test_names.size() > 1) begin
        note($sformatf("test %s: %0d requests, slowest verdict %0d cycles after acceptance, %0d errors",
                       test_name, board.accepted - accepted_before, board.slowest_verdict, board.errors - errors_before));
      end
      if (board.slowest_verdict > slowest) slowest = board.slowest_verdict;
    end

    note($sformatf("%0d requests, slowest verdict %0d cycles after acceptance", board.accepted, slowest));
    if (board.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", board.errors);
    $finish;
  end

endmodule
