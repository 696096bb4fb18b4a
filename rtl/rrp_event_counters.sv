// Event counters and interrupt toggles of the core domain.
module rrp_event_counters
  import lomami_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [EV_COUNT-1:0] events,
  input  logic [9:0] index,
  output logic [31:0] value,
  output logic [3:0] irq_toggle              // to the fabric synchronizers
);

  localparam int IRQ_COUNT = 4;
  localparam int HOLDOFF = 7;                // core cycles between two toggles of one bit

  logic [EV_COUNT-1:0] events_seen;
  logic [31:0] counts [EV_COUNT];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_seen <= '0;
    end else begin
      events_seen <= events;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < EV_COUNT; i++) begin
        counts[i] <= '0;
      end
    end else begin
      for (int i = 0; i < EV_COUNT; i++) begin
        if (events_seen[i]) begin
          counts[i] <= counts[i] + 1'b1;
        end
      end
    end
  end

  assign value = (index < 10'(EV_COUNT)) ? counts[index[3:0]] : '0;

  // INTERRUPT TOGGLES
  // The fabric clock is slower than ours, so events that come closer together than the
  // hold-off are merged into one toggle rather than lost in a double toggle.
  logic [IRQ_COUNT-1:0] irq_events;
  logic [IRQ_COUNT-1:0] pending;
  logic [2:0] holdoff [IRQ_COUNT];

  assign irq_events[0] = events_seen[EV_CONTEXT_ERROR];
  assign irq_events[1] = events_seen[EV_REPLAY_ERROR];
  assign irq_events[2] = events_seen[EV_RRESP_DROP];
  assign irq_events[3] = events_seen[EV_ATOMIC_TAG_ERROR];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_toggle <= '0;
      pending <= '0;
      for (int i = 0; i < IRQ_COUNT; i++) begin
        holdoff[i] <= '0;
      end
    end else begin
      for (int i = 0; i < IRQ_COUNT; i++) begin
        if ((pending[i] || irq_events[i]) && holdoff[i] == '0) begin
          irq_toggle[i] <= !irq_toggle[i];
          pending[i] <= 1'b0;
          holdoff[i] <= 3'(HOLDOFF);
        end else begin
          pending[i] <= pending[i] || irq_events[i];
          if (holdoff[i] != '0) begin
            holdoff[i] <= holdoff[i] - 1'b1;
          end
        end
      end
    end
  end

endmodule
