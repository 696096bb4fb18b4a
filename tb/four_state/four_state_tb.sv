// Checks that no control output of lomami_rrp is X or Z after both resets are released.
`timescale 1ps/1ps

module four_state_tb;

  localparam int CORE_PERIOD_PS = 1000;
  localparam int FABRIC_PERIOD_PS = 2000;
  localparam int FABRIC_PHASE_PS = 250;      // keeps the two clocks' edges apart
  localparam int RESET_CYCLES = 4;           // minimum reset length in each domain
  localparam int SWEEP_LIMIT = 400;          // core cycles from release to the raised readies
  localparam int CYCLES_AFTER_SWEEP = 600;
  localparam int CYCLE_LIMIT = 3000;

  localparam logic [9:0] READY_QPN = 10'd5;
  localparam logic [9:0] IDLE_QPN = 10'd7;

  // CLOCKS
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  always #(CORE_PERIOD_PS / 2) core_clk = ~core_clk;
  initial begin
    #(FABRIC_PHASE_PS);
    forever #(FABRIC_PERIOD_PS / 2) fabric_clk = ~fabric_clk;
  end

  // DESIGN
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  logic req_valid;
  logic [127:0] req_data;
  logic req_ready;
  logic req_verdict_valid;
  logic [7:0] req_verdict_tag;
  logic [1:0] req_verdict_class;
  logic atomic_valid;
  logic [63:0] atomic_data;
  logic [7:0] atomic_tag;
  logic atomic_ready;
  logic rresp_tvalid;
  logic [511:0] rresp_tdata;
  logic [63:0] rresp_tkeep;
  logic rresp_tlast;
  logic [33:0] rresp_tuser;
  logic rresp_tready;
  logic tx_tvalid;
  logic [511:0] tx_tdata;
  logic [63:0] tx_tkeep;
  logic tx_tlast;
  logic [9:0] tx_tuser;
  logic tx_tready;
  logic ahb_hsel;
  logic [7:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic irq;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic test_mode;

  lomami_rrp dut (.*);

  // One slave on the bus, so HREADY follows HREADYOUT. It is held known while the slave is unknown.
  assign ahb_hready = ahb_hreadyout !== 1'b0;

  // IDLE INPUTS
  // Data that a valid or a select qualifies stays X while it is not qualified.
  initial begin
    req_valid = 1'b0;
    req_data = 'x;
    atomic_valid = 1'b0;
    atomic_data = 'x;
    atomic_tag = 'x;
    rresp_tvalid = 1'b0;
    rresp_tdata = 'x;
    rresp_tkeep = 'x;
    rresp_tlast = 1'bx;
    rresp_tuser = 'x;
    tx_tready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_hwdata = 'x;
    scan_en = 1'b0;
    scan_in = 'x;
    test_mode = 1'b0;
  end

  // RESETS
  // Both are low from power-up and each is released after its minimum length, between edges.
  bit core_released = 0;
  bit fabric_released = 0;

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_released = 1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge fabric_clk);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    fabric_released = 1;
  end

  // CONTROL OUTPUTS
  localparam int CORE_OUTPUTS = 6;
  localparam int FABRIC_OUTPUTS = 3;
  localparam int OUTPUTS = CORE_OUTPUTS + FABRIC_OUTPUTS;

  logic [OUTPUTS-1:0] control;
  string names [OUTPUTS] = '{"req_ready", "req_verdict_valid", "atomic_ready", "rresp_tready",
                             "tx_tvalid", "tx_tlast", "ahb_hreadyout", "ahb_hresp", "irq"};
  assign control = {irq, ahb_hresp, ahb_hreadyout,
                    tx_tlast, tx_tvalid, rresp_tready, atomic_ready, req_verdict_valid, req_ready};

  int unknown_count [OUTPUTS];
  int first_unknown [OUTPUTS];
  int samples [OUTPUTS];
  int core_cycle = 0;
  int fabric_cycle = 0;

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_count[i] = 0;
      first_unknown[i] = -1;
      samples[i] = 0;
    end
  end

  task automatic sample(input int first, input int last, input int cycle, input string domain);
    for (int i = first; i <= last; i++) begin
      samples[i]++;
      if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
        if (unknown_count[i] == 0) begin
          first_unknown[i] = cycle;
          $display("X %s is %b at %s cycle %0d after release", names[i], control[i], domain, cycle);
        end
        unknown_count[i]++;
      end
    end
  endtask

  // Outputs are sampled at the falling edge, half a cycle after the edge that moved them.
  always @(negedge core_clk) if (core_released) begin
    sample(0, CORE_OUTPUTS - 1, core_cycle, "core");
    core_cycle++;
  end

  always @(negedge fabric_clk) if (fabric_released) begin
    sample(CORE_OUTPUTS, OUTPUTS - 1, fabric_cycle, "fabric");
    fabric_cycle++;
  end

  // QUALIFIED DATA
  // Verdict fields and the transmit side-band must be known whenever their valid is high.
  int verdicts = 0;
  int new_verdicts = 0;
  int rejected_verdicts = 0;
  int tx_beats = 0;
  int tx_packets = 0;
  int data_unknown = 0;

  always @(negedge core_clk) if (core_released) begin
    if (req_verdict_valid === 1'b1) begin
      verdicts++;
      if ((^{req_verdict_tag, req_verdict_class}) === 1'bx) begin
        data_unknown++;
        $display("X verdict tag %h class %b at core cycle %0d", req_verdict_tag, req_verdict_class, core_cycle);
      end
      if (req_verdict_class === 2'd0) new_verdicts++;
      if (req_verdict_class === 2'd3) rejected_verdicts++;
    end
    if (tx_tvalid === 1'b1 && tx_tready === 1'b1) begin
      tx_beats++;
      if (tx_tlast === 1'b1) tx_packets++;
      if ((^{tx_tkeep, tx_tuser}) === 1'bx) begin
        data_unknown++;
        $display("X transmit keep %h user %h at core cycle %0d", tx_tkeep, tx_tuser, core_cycle);
      end
    end
  end

  // AHB TRANSFERS
  // Inputs change at the falling edge of their own clock.
  logic [31:0] read_data;
  logic read_error;

  task automatic ahb_transfer(input logic write, input logic [7:0] address, input logic [2:0] size,
                              input logic [31:0] data);
    @(negedge fabric_clk);
    while (ahb_hreadyout !== 1'b1) @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_hwdata = write ? data : 'x;
    read_error = 1'b0;
    // Data phase: it ends at the first rising edge with HREADYOUT high.
    forever begin
      @(posedge fabric_clk);
      read_data = ahb_hrdata;
      if (ahb_hresp === 1'b1) read_error = 1'b1;
      if (ahb_hreadyout === 1'b1) break;
    end
    @(negedge fabric_clk);
    ahb_hwdata = 'x;
  endtask

  // REQUESTS
  task automatic request(input logic [9:0] qpn, input logic [23:0] psn, input logic [7:0] opcode,
                         input logic [7:0] tag);
    @(negedge core_clk);
    req_valid = 1'b1;
    req_data = '0;
    req_data[9:0] = qpn;
    req_data[39:16] = psn;
    req_data[47:40] = opcode;
    req_data[48] = 1'b1;
    req_data[103:96] = tag;
    @(posedge core_clk);
    while (req_ready !== 1'b1) @(posedge core_clk);
    @(negedge core_clk);
    req_valid = 1'b0;
    req_data = 'x;
  endtask

  // SEQUENCE
  int sweep_cycle = -1;
  int failures = 0;
  logic [119:0] context_word;

  task automatic fail(input string message);
    $display("FAIL %s", message);
    failures++;
  endtask

  initial begin
    wait (core_released && fabric_released);

    // Sweep: the readies rise once every context and replay row is written.
    while (!(req_ready === 1'b1 && atomic_ready === 1'b1 && rresp_tready === 1'b1)
           && core_cycle < SWEEP_LIMIT)
      @(negedge core_clk);
    if (core_cycle >= SWEEP_LIMIT) begin
      fail($sformatf("readies not raised %0d core cycles after release", SWEEP_LIMIT));
    end else begin
      sweep_cycle = core_cycle;
      $display("sweep: readies raised at core cycle %0d after release", sweep_cycle);
    end

    // Registers: ID, STATUS and an access of the wrong size.
    ahb_transfer(1'b0, 8'h00, 3'd2, 'x);
    if (read_data !== 32'h4C52_5250 || read_error) fail($sformatf("ID read %h", read_data));
    ahb_transfer(1'b0, 8'h04, 3'd2, 'x);
    if (read_data[0] !== 1'b1 || read_error) fail($sformatf("STATUS read %h, core not ready", read_data));
    ahb_transfer(1'b0, 8'h00, 3'd0, 'x);
    if (!read_error) fail("byte read of ID ended without ERROR");

    // One QP made ready with credits, so its request is answered with an ACK.
    context_word = '0;
    context_word[71:48] = 24'h00_0123;       // requester's QP number
    context_word[103:96] = 8'd8;             // credits
    context_word[109:108] = 2'd1;            // ready
    for (int i = 0; i < 4; i++) begin
      ahb_transfer(1'b1, 8'h20 + 8'(4 * i), 3'd2, 32'(context_word >> (32 * i)));
    end
    ahb_transfer(1'b1, 8'h10, 3'd2, {6'd0, READY_QPN, 12'd0, 4'd2});
    if (read_error) fail("write-context command ended with ERROR");

    // Requests: two to a QP still in reset, which are rejected, and one SEND Only in sequence.
    request(IDLE_QPN, 24'd0, 8'h04, 8'h11);
    request(IDLE_QPN, 24'd1, 8'h04, 8'h12);
    request(READY_QPN, 24'd0, 8'h04, 8'h13);

    while (core_cycle < sweep_cycle + CYCLES_AFTER_SWEEP && core_cycle < CYCLE_LIMIT) @(negedge core_clk);
    finish();
  end

  initial begin
    #(CYCLE_LIMIT * CORE_PERIOD_PS + 100 * CORE_PERIOD_PS);
    fail("time limit reached");
    finish();
  end

  // RESULT
  task automatic finish();
    int unknown_outputs;
    unknown_outputs = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_count[i]) begin
        unknown_outputs++;
        fail($sformatf("%s unknown in %0d of %0d samples, first at cycle %0d", names[i],
                       unknown_count[i], samples[i], first_unknown[i]));
      end else begin
        $display("ok %s known in %0d samples", names[i], samples[i]);
      end
    end
    if (data_unknown) fail($sformatf("%0d qualified data samples unknown", data_unknown));
    if (verdicts != 3 || new_verdicts != 1 || rejected_verdicts != 2)
      fail($sformatf("%0d verdicts (%0d new, %0d rejected), expected 3 (1 new, 2 rejected)",
                     verdicts, new_verdicts, rejected_verdicts));
    if (tx_packets != 1) fail($sformatf("%0d transmit packets, expected 1 ACK", tx_packets));
    $display("run: %0d core and %0d fabric cycles after release, sweep ended at core cycle %0d",
             core_cycle, fabric_cycle, sweep_cycle);
    $display("run: %0d verdicts, %0d transmit beats in %0d packets", verdicts, tx_beats, tx_packets);
    if (failures) begin
      $display("FOUR-STATE FAIL: %0d problems, %0d of %0d control outputs unknown after release",
               failures, unknown_outputs, OUTPUTS);
      $fatal(1);
    end
    $display("FOUR-STATE PASS: %0d control outputs known in every cycle after release", OUTPUTS);
    $finish;
  endtask

endmodule
