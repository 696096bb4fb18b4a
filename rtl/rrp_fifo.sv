// Flop-based first-in first-out queue with a registered free count.
module rrp_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  localparam int INDEX_W = (DEPTH > 1) ? $clog2(DEPTH) : 1,
  localparam int FREE_W = $clog2(DEPTH + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,                          // ignored while head_valid is low
  output logic [WIDTH-1:0] head,
  output logic head_valid,
  output logic [FREE_W-1:0] free
);

  logic [WIDTH-1:0] store [DEPTH];
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic take;
  logic [FREE_W-1:0] free_next;

  assign take = pop && head_valid;
  assign free_next = free + FREE_W'(take) - FREE_W'(push);
  assign head = store[read_index];

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      free <= FREE_W'(DEPTH);
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_index <= (write_index == INDEX_W'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (take) begin
        read_index <= (read_index == INDEX_W'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      free <= free_next;
      head_valid <= free_next != FREE_W'(DEPTH);
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      store[write_index] <= push_data;
    end
  end

endmodule
