// Write-back queue of one context bank, holding at most one place per row.
module rrp_ctx_wbq
  import lomami_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // UPDATE FROM STAGE 6, ANNOUNCED IN STAGE 5
  input  logic next_insert_valid,            // the stage 5 occupant has a word of this bank
  input  logic [ROW_W-1:0] next_insert_row,
  input  logic insert_valid,
  input  logic [ROW_W-1:0] insert_row,
  input  logic [127:0] insert_word,          // with its check bits

  // SEARCH FOR THE REQUEST ENTERING STAGE 2
  input  logic enter_valid,
  input  logic [ROW_W-1:0] enter_row,
  output logic search_hit,                   // the request in stage 2 has a place here

  // DRAIN
  input  logic bank_free,                    // the bank is not read in this cycle
  output logic drain_valid,
  output logic [ROW_W-1:0] drain_row,
  output logic [127:0] drain_word,           // the searched word on a hit

  output logic [3:0] free
);

  localparam int PLACES = WBQ_DEPTH;

  logic [PLACES-1:0] valid;
  logic [ROW_W-1:0] rows [PLACES];
  logic [127:0] words [PLACES];
  logic [PLACES-1:0] turn;                   // one-hot, first place of the drain rotation
  logic [PLACES-1:0] choice;                 // one-hot, next place of the rotation
  logic [PLACES-1:0] search_match;           // registered, for the request in stage 2
  logic [PLACES-1:0] insert_hit;             // registered, the place of the stage 6 row
  logic [PLACES-1:0] place;                  // registered, a free place for a push

  logic [PLACES-1:0] pick;
  logic [PLACES-1:0] next_turn;
  logic [PLACES-1:0] after_search;
  logic [PLACES-1:0] after_choice;
  logic pop;
  logic [PLACES-1:0] popped;
  logic [PLACES-1:0] next_insert_hit;
  logic [PLACES-1:0] target;
  logic [PLACES-1:0] kept;
  logic [PLACES-1:0] open;
  logic hit_valid;
  logic hit_picked;
  logic merge;
  logic push;
  logic [PLACES-1:0] enter_match;

  assign search_hit = |search_match;

  // First place of a set at or after a one-hot start, wrapping around.
  function automatic logic [PLACES-1:0] first_from(input logic [PLACES-1:0] set, input logic [PLACES-1:0] start);
    logic [PLACES-1:0] later;
    later = set & ~(start - 1'b1);
    return (|later) ? (later & (~later + 1'b1)) : (set & (~set + 1'b1));
  endfunction

  // DRAIN CHOICE
  // A searched row drains in the same cycle, because its request skips the
  // read and leaves the bank free, and one multiplexer then serves both.
  // Otherwise places drain in rotation. The rotation choice is made a cycle
  // ahead from registered state, which keeps the priority logic off the bank
  // address and write data, so a word pushed in the last cycle waits one more.
  assign pick = search_hit ? search_match : choice;
  assign next_turn = {pick[PLACES-2:0], pick[PLACES-1]};

  // The place after each candidate is found from registers, so the search hit
  // only selects between them and stays off the priority chains.
  assign after_search = first_from(valid & ~search_match, {search_match[PLACES-2:0], search_match[PLACES-1]});
  assign after_choice = first_from(valid & ~choice, {choice[PLACES-2:0], choice[PLACES-1]});

  always_comb begin
    drain_row = '0;
    drain_word = '0;
    for (int i = 0; i < PLACES; i++) begin
      if (pick[i]) begin
        drain_row = drain_row | rows[i];
        drain_word = drain_word | words[i];
      end
    end
  end

  assign drain_valid = |pick;
  assign pop = bank_free & drain_valid;
  assign popped = pop ? pick : '0;

  // MERGE OR PUSH
  // Both the merge target and the free place are found a cycle ahead, while
  // the update is still in stage 5. An update whose row drains in the same
  // cycle takes a new place, so the rotation moves past a hot row instead of
  // draining it again while older places wait. The word is written into both
  // places and only the valid bits wait for the drain, which keeps the bank
  // read decision off the place and word registers. The next free place is
  // chosen from those neither in use nor offered to this update, and the
  // stage 2 hold keeps one more place open than the updates in flight, so
  // such a place always exists.
  assign hit_valid = insert_valid & (|insert_hit);
  assign hit_picked = insert_valid & (|(insert_hit & pick));
  assign merge = hit_valid & ~(pop & hit_picked);
  assign push = insert_valid & ~merge;
  assign target = insert_valid ? (insert_hit | place) : '0;
  assign kept = (valid & ~popped) | (push ? place : '0);
  assign open = ~(valid | target);

  always_comb begin
    for (int i = 0; i < PLACES; i++) begin
      if (target[i]) begin
        next_insert_hit[i] = next_insert_valid & kept[i] & (insert_row == next_insert_row);
      end else begin
        next_insert_hit[i] = next_insert_valid & kept[i] & (rows[i] == next_insert_row);
      end
    end
  end

  // SEARCH, ONE CYCLE AHEAD
  // The entering row is compared with the places as they will be after this
  // cycle's insert and drain, so stage 2 starts from a registered match.
  // A request that stays in stage 2 is waiting for a read and has no place.
  always_comb begin
    for (int i = 0; i < PLACES; i++) begin
      if (target[i]) begin
        enter_match[i] = enter_valid & kept[i] & (insert_row == enter_row);
      end else begin
        enter_match[i] = enter_valid & kept[i] & (rows[i] == enter_row);
      end
    end
  end

  // PLACES
  always_ff @(posedge clk) begin
    for (int i = 0; i < PLACES; i++) begin
      if (target[i]) begin
        rows[i] <= insert_row;
        words[i] <= insert_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      turn <= PLACES'(1);
      free <= 4'(PLACES);
      search_match <= '0;
      choice <= '0;
      insert_hit <= '0;
      place <= PLACES'(1);
    end else begin
      valid <= kept;
      search_match <= enter_match;
      insert_hit <= next_insert_hit;
      place <= open & (~open + 1'b1);
      if (pop) begin
        turn <= next_turn;
        choice <= search_hit ? after_search : after_choice;
      end else begin
        choice <= first_from(valid, turn);
      end
      if (push && !pop) begin
        free <= free - 4'd1;
      end else if (pop && !push) begin
        free <= free + 4'd1;
      end
    end
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && place == '0));
      assert ((place & valid) == '0);
      assert ((search_match & ~valid) == '0);
      assert ((choice & ~valid) == '0);
      assert ((enter_match & (enter_match - 1'b1)) == '0);
      assert ((insert_hit & (insert_hit - 1'b1)) == '0);
    end
  end

endmodule
