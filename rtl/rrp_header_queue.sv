// First-in first-out queue of header records.
module rrp_header_queue #(
  parameter int WIDTH = 10,
  parameter int DEPTH = 15
) (
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  logic [WIDTH-1:0] push_record,
  input  logic pop,
  output logic [WIDTH-1:0] head,
  output logic empty
);

  localparam int INDEX_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  function automatic logic [INDEX_W-1:0] step(input logic [INDEX_W-1:0] index);
    return (index == INDEX_W'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  logic [WIDTH-1:0] records [DEPTH];
  logic [INDEX_W-1:0] read_index;
  logic [INDEX_W-1:0] write_index;
  logic [COUNT_W-1:0] count_q;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      write_index <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_index <= step(write_index);
      end
      if (pop) begin
        read_index <= step(read_index);
      end
      if (push & ~pop) begin
        count_q <= count_q + 1'b1;
      end else if (pop & ~push) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      records[write_index] <= push_record;
    end
  end

  assign head = records[read_index];
  assign empty = (count_q == '0);

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!push || pop || count_q != COUNT_W'(DEPTH));
      assert (!pop || !empty);
    end
  end

endmodule
