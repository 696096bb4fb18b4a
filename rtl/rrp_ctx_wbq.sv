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
  logic search_any;                          // registered, some place matches the request in stage 2
  logic choice_any;                          // registered, the rotation has a place to offer

  logic [PLACES-1:0] pick;
  logic [PLACES-1:0] next_turn;
  logic [PLACES-1:0] after_search;
  logic [PLACES-1:0] after_choice;
  logic pop;
  logic [PLACES-1:0] next_insert_hit;
  logic [PLACES-1:0] target;
  logic [PLACES-1:0] kept;
  logic [PLACES-1:0] kept_idle;
  logic [PLACES-1:0] kept_pop;
  logic [PLACES-1:0] open;
  logic hit_valid;
  logic hit_picked;
  logic push;
  logic push_idle;
  logic push_pop;
  logic [PLACES-1:0] enter_row_match;
  logic [PLACES-1:0] next_row_match;
  logic [PLACES-1:0] enter_match;
  logic enter_any;
  logic [3:0] free_idle;
  logic [3:0] free_pop;

  assign search_hit = search_any;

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
  assign pick = search_any ? search_match : choice;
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

  assign drain_valid = search_any | choice_any;
  assign pop = bank_free & drain_valid;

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
  // The pop depends on the bank read decision and arrives late, so every
  // next state is formed for both outcomes and the pop selects at the end.
  assign hit_valid = insert_valid & (|insert_hit);
  assign hit_picked = insert_valid & (search_any ? |(insert_hit & search_match) : |(insert_hit & choice));
  assign push_idle = insert_valid & ~hit_valid;
  assign push_pop = insert_valid & ~(hit_valid & ~hit_picked);
  assign push = pop ? push_pop : push_idle;
  assign target = insert_valid ? (insert_hit | place) : '0;
  assign kept_idle = valid | (push_idle ? place : '0);
  assign kept_pop = (valid & ~pick) | (push_pop ? place : '0);
  assign kept = pop ? kept_pop : kept_idle;
  assign open = ~(valid | target);

  always_comb begin
    for (int i = 0; i < PLACES; i++) begin
      if (target[i]) begin
        next_row_match[i] = (insert_row == next_insert_row);
        enter_row_match[i] = (insert_row == enter_row);
      end else begin
        next_row_match[i] = (rows[i] == next_insert_row);
        enter_row_match[i] = (rows[i] == enter_row);
      end
    end
  end

  assign next_insert_hit = next_insert_valid ? (pop ? (kept_pop & next_row_match) : (kept_idle & next_row_match)) : '0;

  // SEARCH, ONE CYCLE AHEAD
  // The entering row is compared with the places as they will be after this
  // cycle's insert and drain, so stage 2 starts from a registered match.
  // A request that stays in stage 2 is waiting for a read and has no place.
  assign enter_match = enter_valid ? (pop ? (kept_pop & enter_row_match) : (kept_idle & enter_row_match)) : '0;
  assign enter_any = enter_valid & (pop ? |(kept_pop & enter_row_match) : |(kept_idle & enter_row_match));

  // FREE COUNT
  assign free_idle = push_idle ? free - 4'd1 : free;
  assign free_pop = push_pop ? free : free + 4'd1;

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
      search_any <= 1'b0;
      choice <= '0;
      choice_any <= 1'b0;
      insert_hit <= '0;
      place <= PLACES'(1);
    end else begin
      valid <= kept;
      search_match <= enter_match;
      search_any <= enter_any;
      insert_hit <= next_insert_hit;
      place <= open & (~open + 1'b1);
      if (pop) begin
        turn <= next_turn;
        choice <= search_any ? after_search : after_choice;
        choice_any <= search_any ? |(valid & ~search_match) : |(valid & ~choice);
        free <= free_pop;
      end else begin
        choice <= first_from(valid, turn);
        choice_any <= |valid;
        free <= free_idle;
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
      assert (search_any == (|search_match));
      assert (choice_any == (|choice));
      assert ((enter_match & (enter_match - 1'b1)) == '0);
      assert ((insert_hit & (insert_hit - 1'b1)) == '0);
    end
  end

endmodule
