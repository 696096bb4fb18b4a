// Single-port 256x128 memory behind a test-mode chip-enable hold.
module rrp_sram_256x128 (
  input  logic clk,
  input  logic test_mode,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // Scan shift must not disturb the array, so test mode holds the enable low.
  logic ce_gated;

  assign ce_gated = ce & ~test_mode;

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (ce_gated),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
