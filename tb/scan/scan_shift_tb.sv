// Shifts patterns through every scan chain of the gate-level netlist and compares scan_out.
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real HALF_PERIOD_NS = 5.0;

  logic shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  lomami_rrp dut (
    .core_clk(shift_clk),
    .core_rst_n(1'b1),
    .fabric_clk(shift_clk),
    .fabric_rst_n(1'b1),
    .req_valid(1'b0),
    .req_data('0),
    .atomic_valid(1'b0),
    .atomic_data('0),
    .atomic_tag('0),
    .rresp_tvalid(1'b0),
    .rresp_tdata('0),
    .rresp_tkeep('0),
    .rresp_tlast(1'b0),
    .rresp_tuser('0),
    .tx_tready(1'b0),
    .ahb_hsel(1'b0),
    .ahb_haddr('0),
    .ahb_htrans('0),
    .ahb_hwrite(1'b0),
    .ahb_hsize('0),
    .ahb_hwdata('0),
    .ahb_hready(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .test_mode(1'b1)
  );

  // PATTERN
  // Alternating bits, then a walking one and a walking zero placed differently on every chain,
  // so that two crossed chains differ, then hashed bits for the rest.
  function automatic logic pattern_bit(int chain, int index);
    logic [31:0] hash;
    if (index < 16) begin
      return logic'((index + chain) % 2);
    end else if (index < 80) begin
      return logic'((index - 16) % 32 == chain);
    end else if (index < 144) begin
      return logic'((index - 80) % 32 != chain + 8);
    end
    hash = index * 32'h9e3779b1 + chain * 32'h7f4a7c15;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2c1b3c6d;
    hash = hash ^ (hash >> 12);
    return hash[7];
  endfunction

  // CHAIN FILE
  int length [CHAINS];
  logic parity [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  int longest;
  int flops;
  string file_name;
  bit file_ok;

  task automatic read_chains();
    int file;
    int line_number;
    int chain;
    int position;
    int inverting;
    string line;
    string flop_name;
    file_ok = 1'b1;
    foreach (length[chain_index]) begin
      length[chain_index] = 0;
      parity[chain_index] = 1'b0;
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: cannot open chain file %s", file_name);
      file_ok = 1'b0;
      return;
    end
    line_number = 0;
    while ($fgets(line, file)) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line == "\n") continue;
      if ($sscanf(line, "%d %d %s %d", chain, position, flop_name, inverting) != 4
          || chain < 0 || chain >= CHAINS || !(inverting inside {0, 1})) begin
        $display("SCAN SHIFT FAIL: %s line %0d cannot be read: %s", file_name, line_number, line);
        file_ok = 1'b0;
        continue;
      end
      if (position != length[chain]) begin
        $display("SCAN SHIFT FAIL: %s line %0d puts %s at position %0d of chain %0d, expected %0d",
                 file_name, line_number, flop_name, position, chain, length[chain]);
        file_ok = 1'b0;
      end
      length[chain]++;
      parity[chain] ^= logic'(inverting);
    end
    $fclose(file);
    longest = 0;
    flops = 0;
    foreach (length[chain_index]) begin
      if (length[chain_index] == 0) begin
        $display("SCAN SHIFT FAIL: chain %0d has no flop in %s", chain_index, file_name);
        file_ok = 1'b0;
      end
      longest = (length[chain_index] > longest) ? length[chain_index] : longest;
      flops += length[chain_index];
    end
  endtask

  // SHIFT
  // Each bit is applied after a falling edge, and scan_out is compared just before the next
  // rising edge: the bit applied at cycle t appears at cycle t + length.
  always #(HALF_PERIOD_NS * 1ns) shift_clk = ~shift_clk;

  initial begin
    int cycles;
    int failed;
    logic expected;
    if (!$value$plusargs("chains=%s", file_name)) begin
      $display("SCAN SHIFT FAIL: no +chains=<file>");
      $fatal(1);
    end
    read_chains();
    if (!file_ok) $fatal(1);

    cycles = 2 * longest + 16;
    foreach (errors[chain]) begin
      errors[chain] = 0;
      first_error[chain] = -1;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = pattern_bit(chain, cycle - length[chain]) ^ parity[chain];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) first_error[chain] = cycle;
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern_bit(chain, cycle);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %5d flops, %s, %0d mismatches%s", chain, length[chain],
               parity[chain] ? "inverting" : "non-inverting", errors[chain],
               errors[chain] ? $sformatf(", first at cycle %0d", first_error[chain]) : "");
      if (errors[chain]) failed++;
    end
    if (failed) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains mismatch after %0d cycles (%s)", failed, CHAINS,
               cycles, file_name);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d cycles (%s)", CHAINS, flops, cycles,
             file_name);
    $finish;
  end

endmodule
