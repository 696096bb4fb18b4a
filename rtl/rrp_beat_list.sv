// Per-entry lists of payload beats in arrival order, linked beat to beat.
module rrp_beat_list
  import lomami_pkg::*;
#(
  parameter int ENTRIES = 52
) (
  input  logic clk,
  input  logic rst_n,

  // APPEND
  input  logic append_valid,
  input  logic [5:0] append_entry,
  input  logic [PTR_W-1:0] append_ptr,
  input  logic append_last,

  // LINK LOOKUP AND PACKET POP
  input  logic [PTR_W-1:0] lookup_ptr,
  output logic [PTR_W-1:0] link_ptr,
  output logic link_last,
  input  logic pop_valid,                    // lookup_ptr is the last beat of the packet read from pop_entry
  input  logic [5:0] pop_entry,

  // HEAD LOOKUP
  input  logic [5:0] head_entry,
  output logic [PTR_W-1:0] head_ptr,
  output logic head_last,
  output logic head_valid
);

  // STORAGE
  // A link holds the last-of-packet bit of the beat it points to, so one lookup gives both.
  logic [PTR_W-1:0] links [512];
  logic link_ends [512];
  logic [PTR_W-1:0] heads [ENTRIES];
  logic head_ends [ENTRIES];
  logic [PTR_W-1:0] tails [ENTRIES];
  logic [ENTRIES-1:0] occupied;

  assign link_ptr = links[lookup_ptr];
  assign link_last = link_ends[lookup_ptr];
  assign head_ptr = heads[head_entry];
  assign head_last = head_ends[head_entry];
  assign head_valid = occupied[head_entry];

  // LIST UPDATE
  logic pop_empties;
  logic append_to_tail;
  logic append_to_head;

  assign pop_empties = pop_valid & (tails[pop_entry] == lookup_ptr);
  assign append_to_tail = append_valid & occupied[append_entry];
  assign append_to_head = append_valid & (~occupied[append_entry] | (pop_empties & (pop_entry == append_entry)));

  always_ff @(posedge clk) begin
    if (append_to_tail) begin
      links[tails[append_entry]] <= append_ptr;
      link_ends[tails[append_entry]] <= append_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (pop_valid & ~pop_empties & (pop_entry == 6'(e))) begin
        heads[e] <= link_ptr;
        head_ends[e] <= link_last;
      end
      if (append_to_head & (append_entry == 6'(e))) begin
        heads[e] <= append_ptr;
        head_ends[e] <= append_last;
      end
      if (append_valid & (append_entry == 6'(e))) begin
        tails[e] <= append_ptr;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (!rst_n) begin
        occupied[e] <= 1'b0;
      end else if (append_valid & (append_entry == 6'(e))) begin
        occupied[e] <= 1'b1;
      end else if (pop_empties & (pop_entry == 6'(e))) begin
        occupied[e] <= 1'b0;
      end
    end
  end

  // CHECKS
  a_pop_occupied: assert property (@(posedge clk) disable iff (!rst_n) !pop_valid || occupied[pop_entry]);

endmodule
