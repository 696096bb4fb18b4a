// Two-place skid buffer whose input ready is taken from a register.
module rrp_skid #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,

  // INPUT SIDE
  input  logic in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic in_ready,

  // OUTPUT SIDE
  output logic out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic out_ready
);

  logic spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic load_output;
  logic load_spare;

  // The spare place catches the one transfer that a registered ready lets through.
  assign in_ready = ~spare_valid;

  assign load_output = ~out_valid | out_ready;
  assign load_spare = ~spare_valid & ~load_output & in_valid;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (spare_valid) begin
      if (out_ready) begin
        spare_valid <= 1'b0;
      end
    end else if (load_output) begin
      out_valid <= in_valid;
    end else if (in_valid) begin
      spare_valid <= 1'b1;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (spare_valid) begin
      if (out_ready) begin
        out_data <= spare_data;
      end
    end else if (load_output && in_valid) begin
      out_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (load_spare) begin
      spare_data <= in_data;
    end
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!spare_valid || out_valid);
    end
  end

endmodule
