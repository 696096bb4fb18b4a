// Free map of one buffer bank with its lowest free row ready a cycle ahead.
module rrp_row_alloc (
  input  logic clk,
  input  logic rst_n,
  input  logic alloc,                        // row is written in this cycle
  input  logic read_free_valid,
  input  logic [7:0] read_free_row,
  output logic [7:0] row,
  output logic row_valid,
  output logic [8:0] free_count,
  output logic [8:0] free_count_next
);

  // NEXT MAP
  logic [255:0] free_rows;
  logic [255:0] released;
  logic [255:0] free_rows_next;
  logic [7:0] lowest_row;
  logic lowest_valid;

  always_comb begin
    released = free_rows;
    if (read_free_valid) begin
      released[read_free_row] = 1'b1;
    end
    free_rows_next = released;
    if (alloc) begin
      free_rows_next[row] = 1'b0;
    end
  end

  assign free_count_next = free_count - 9'(alloc) + 9'(read_free_valid);

  // LOWEST FREE ROW
  // Binary tree, so the search is eight levels deep rather than a 256-long chain.
  logic node_valid [256];
  logic [7:0] node_index [256];

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      node_valid[i] = free_rows_next[i];
      node_index[i] = 8'd0;
    end
    for (int level = 0; level < 8; level++) begin
      for (int j = 0; j < (128 >> level); j++) begin
        if (node_valid[2 * j]) begin
          node_index[j] = node_index[2 * j];
        end else begin
          node_index[j] = node_index[2 * j + 1] | (8'd1 << level);
        end
        node_valid[j] = node_valid[2 * j] | node_valid[2 * j + 1];
      end
    end
    lowest_row = node_index[0];
    lowest_valid = node_valid[0];
  end

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_rows <= '1;
      row <= 8'd0;
      row_valid <= 1'b1;
      free_count <= 9'd256;
    end else begin
      free_rows <= free_rows_next;
      row <= lowest_row;
      row_valid <= lowest_valid;
      free_count <= free_count_next;
    end
  end

  // CHECKS
  a_alloc_valid: assert property (@(posedge clk) disable iff (!rst_n) !alloc || row_valid);
  a_read_free_used: assert property (@(posedge clk) disable iff (!rst_n)
    !read_free_valid || !free_rows[read_free_row]);
  a_count_matches: assert property (@(posedge clk) disable iff (!rst_n)
    row_valid == (free_count != 9'd0));

endmodule
