// Input skid buffers of the request, atomic completion and read-response ports.
module rrp_ingress
  import lomami_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,                   // the synchronizer's output, for the ready gating
  input  logic accept,
  input  logic req_admit,                    // registered, room behind the pipeline

  // PORTS
  input  logic req_valid,
  input  logic [127:0] req_data,
  output logic req_ready,

  input  logic atomic_valid,
  input  logic [63:0] atomic_data,
  input  logic [TAG_W-1:0] atomic_tag,
  output logic atomic_ready,

  input  logic rresp_tvalid,
  input  logic [511:0] rresp_tdata,
  input  logic [63:0] rresp_tkeep,
  input  logic rresp_tlast,
  input  logic [33:0] rresp_tuser,
  output logic rresp_tready,

  // CORE SIDE
  output logic req_in_valid,
  output logic [127:0] req_in_data,
  input  logic req_in_ready,

  output logic atomic_in_valid,
  output logic [63:0] atomic_in_data,
  output logic [TAG_W-1:0] atomic_in_tag,
  input  logic atomic_in_ready,

  output logic rresp_in_valid,
  output logic [511:0] rresp_in_data,
  output logic [63:0] rresp_in_keep,
  output logic rresp_in_last,
  output logic [33:0] rresp_in_user,
  input  logic rresp_in_ready
);

  localparam int ATOMIC_W = 64 + TAG_W;
  localparam int RRESP_W = 512 + 64 + 1 + 34;

  logic req_skid_ready;
  logic rresp_skid_ready;
  logic port_open;                           // registered copy of accept beside the ports
  logic atomic_room;

  // READY GATING
  // The synchronized reset asserts without a clock, so the readies drop in the
  // cycle the reset pin falls and are defined before the first edge. Accept
  // rises once after the sweep and falls only with the reset, so a copy one
  // cycle late is enough and keeps the sweep flags' fanout off the ports.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_open <= 1'b0;
    end else begin
      port_open <= accept;
    end
  end

  assign req_ready = req_skid_ready & req_admit & port_open & port_rst_n;
  assign atomic_ready = atomic_room & port_open & port_rst_n;
  assign rresp_tready = rresp_skid_ready & port_open & port_rst_n;

  // REQUESTS
  rrp_skid #(
    .WIDTH (128)
  ) u_req_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (req_valid & req_ready),
    .in_data   (req_data),
    .in_ready  (req_skid_ready),
    .out_valid (req_in_valid),
    .out_data  (req_in_data),
    .out_ready (req_in_ready)
  );

  // ATOMIC COMPLETIONS
  // The atomic unit sits by the replay banks, far from the west pins, so a
  // completion is first registered beside the pins and then queued. The
  // ready stays up while the queue keeps a place for the registered transfer
  // and one more, and it ignores this cycle's pop to stay a local register.
  localparam int ATOMIC_PLACES = 4;

  logic atomic_stage_valid;
  logic [ATOMIC_W-1:0] atomic_stage_data;
  logic [2:0] atomic_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      atomic_stage_valid <= 1'b0;
      atomic_room <= 1'b0;
    end else begin
      atomic_stage_valid <= atomic_valid & atomic_ready;
      atomic_room <= atomic_free - 3'(atomic_stage_valid) >= 3'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (atomic_valid && atomic_ready) begin
      atomic_stage_data <= {atomic_tag, atomic_data};
    end
  end

  rrp_fifo #(
    .WIDTH (ATOMIC_W),
    .DEPTH (ATOMIC_PLACES)
  ) u_atomic_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (atomic_stage_valid),
    .push_data  (atomic_stage_data),
    .pop        (atomic_in_ready),
    .head       ({atomic_in_tag, atomic_in_data}),
    .head_valid (atomic_in_valid),
    .free       (atomic_free)
  );

  // READ-RESPONSE STREAM
  rrp_skid #(
    .WIDTH (RRESP_W)
  ) u_rresp_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rresp_tvalid & rresp_tready),
    .in_data   ({rresp_tuser, rresp_tlast, rresp_tkeep, rresp_tdata}),
    .in_ready  (rresp_skid_ready),
    .out_valid (rresp_in_valid),
    .out_data  ({rresp_in_user, rresp_in_last, rresp_in_keep, rresp_in_data}),
    .out_ready (rresp_in_ready)
  );

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!atomic_stage_valid || atomic_free != '0);
    end
  end

endmodule
