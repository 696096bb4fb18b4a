// Age matrix that grants the oldest requesting entry of each request vector.
module rrp_age_matrix #(
  parameter int ENTRIES = 48,
  parameter int REQUESTS = 1
) (
  input  logic clk,
  input  logic [ENTRIES-1:0] insert,                        // one-hot, the entry becomes the youngest
  input  logic [REQUESTS-1:0][ENTRIES-1:0] request,
  output logic [REQUESTS-1:0][ENTRIES-1:0] grant
);

  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // Pair (a, b) with a below b keeps one bit, set while entry a is older than entry b.
  function automatic int pair_index(input int a, input int b);
    return a * ENTRIES - a * (a + 1) / 2 + b - a - 1;
  endfunction

  // PAIR BITS
  // No reset is needed because every pair of valid entries was written when the younger one came in.
  logic [PAIRS-1:0] older_q;

  always_ff @(posedge clk) begin
    for (int a = 0; a < ENTRIES; a++) begin
      for (int b = a + 1; b < ENTRIES; b++) begin
        if (insert[b]) begin
          older_q[pair_index(a, b)] <= 1'b1;
        end else if (insert[a]) begin
          older_q[pair_index(a, b)] <= 1'b0;
        end
      end
    end
  end

  // OLDEST REQUEST
  for (genvar r = 0; r < REQUESTS; r++) begin : g_request
    logic [ENTRIES-1:0] oldest;

    always_comb begin
      for (int b = 0; b < ENTRIES; b++) begin
        logic blocked;
        blocked = 1'b0;
        for (int a = 0; a < ENTRIES; a++) begin
          if (a < b) begin
            blocked = blocked | (request[r][a] & older_q[pair_index(a, b)]);
          end else if (a > b) begin
            blocked = blocked | (request[r][a] & ~older_q[pair_index(b, a)]);
          end
        end
        oldest[b] = request[r][b] & ~blocked;
      end
    end

    assign grant[r] = oldest;
  end

endmodule
