// First-in first-out queue of framed transmit beats.
module rrp_out_queue #(
  parameter int WIDTH = 530,
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] head_data,
  output logic empty
);

  localparam int INDEX_W = $clog2(DEPTH);

  logic [WIDTH-1:0] places [DEPTH];
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic [INDEX_W:0] fill;

  assign head_data = places[read_index];
  assign empty = fill == '0;

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      places[write_index] <= push_data;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      fill <= fill + (INDEX_W + 1)'(push) - (INDEX_W + 1)'(pop);
    end
  end

  // CHECKS
  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !push || ((fill < (INDEX_W + 1)'(DEPTH)) | pop));
  a_no_underflow: assert property (@(posedge clk) disable iff (!rst_n) !pop || !empty);

endmodule
