// RoCEv2 responder acknowledgment and atomic-response pipeline, one port.
module lomami_rrp
  import lomami_pkg::*;
#(
  parameter int ORDER_ENTRIES = 32
) (
  // CLOCKS AND RESETS
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic fabric_clk,
  input  logic fabric_rst_n,

  // REQUEST DESCRIPTORS
  input  logic req_valid,
  input  logic [127:0] req_data,
  output logic req_ready,

  // REQUEST VERDICTS
  output logic req_verdict_valid,
  output logic [TAG_W-1:0] req_verdict_tag,
  output logic [1:0] req_verdict_class,

  // ATOMIC COMPLETIONS
  input  logic atomic_valid,
  input  logic [63:0] atomic_data,
  input  logic [TAG_W-1:0] atomic_tag,
  output logic atomic_ready,

  // READ-RESPONSE STREAM
  input  logic rresp_tvalid,
  input  logic [511:0] rresp_tdata,
  input  logic [63:0] rresp_tkeep,
  input  logic rresp_tlast,
  input  logic [33:0] rresp_tuser,           // {psn, qpn} on the first beat
  output logic rresp_tready,

  // TRANSMIT STREAM
  output logic tx_tvalid,
  output logic [511:0] tx_tdata,
  output logic [63:0] tx_tkeep,
  output logic tx_tlast,
  output logic [QPN_W-1:0] tx_tuser,
  input  logic tx_tready,

  // CONFIGURATION
  input  logic ahb_hsel,
  input  logic [7:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hresp,
  output logic irq,

  // SCAN
  input  logic scan_en,                      // stitched after placement
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic test_mode
);

  // RESET SYNCHRONIZERS
  logic core_rst_sync_n;
  logic fabric_rst_sync_n;

  rrp_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  // PORT RESET SYNCHRONIZERS
  // The readies on the west edge and tx_tvalid on the east edge close through synchronizers of
  // their own, placed by their pins, since one synchronizer in the middle of the die missed the
  // output budget of atomic_ready by 179 ps (trial 8). They close in the cycle core_rst_n falls.
  // Their release may differ from the core synchronizer's by a cycle, which is harmless, because
  // each port also waits for a register of the unit behind it that is cleared by the unit's reset.
  logic west_rst_sync_n;
  logic east_rst_sync_n;

  rrp_reset_sync u_west_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (west_rst_sync_n)
  );

  rrp_reset_sync u_east_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (east_rst_sync_n)
  );

  // RESET COPIES
  // Each large unit takes its synchronous reset from a register of its own, placed beside it, so
  // the synchronizer drives only these copies and the configuration unit. The copies assert and
  // release one cycle after the synchronizer. The keep attribute stops synthesis from merging the
  // equal registers back into one.
  logic ingress_rst_n;
  logic pipe_rst_n;
  logic table_rst_n;
  logic atomic_rst_n;
  logic buffer_rst_n;
  logic framer_rst_n;

  (* keep *) always_ff @(posedge core_clk) ingress_rst_n <= core_rst_sync_n;
  (* keep *) always_ff @(posedge core_clk) pipe_rst_n <= core_rst_sync_n;
  (* keep *) always_ff @(posedge core_clk) table_rst_n <= core_rst_sync_n;
  (* keep *) always_ff @(posedge core_clk) atomic_rst_n <= core_rst_sync_n;
  (* keep *) always_ff @(posedge core_clk) buffer_rst_n <= core_rst_sync_n;
  (* keep *) always_ff @(posedge core_clk) framer_rst_n <= core_rst_sync_n;

  rrp_reset_sync u_fabric_reset (
    .clk       (fabric_clk),
    .rst_in_n  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fabric_rst_sync_n)
  );

  // Chains are stitched in the layout, so the RTL only reserves the ports.
  assign scan_out = '0;

  // INTERNAL STREAMS
  logic core_ready;
  logic ctx_sweep_done;
  logic replay_sweep_done;

  logic req_in_valid;
  logic [127:0] req_in_data;
  logic req_in_ready;
  logic req_admit;

  logic atomic_in_valid;
  logic [63:0] atomic_in_data;
  logic [TAG_W-1:0] atomic_in_tag;
  logic atomic_in_ready;

  logic rresp_in_valid;
  logic [511:0] rresp_in_data;
  logic [63:0] rresp_in_keep;
  logic rresp_in_last;
  logic [33:0] rresp_in_user;
  logic rresp_in_ready;

  logic resp_valid;
  response_t resp;
  logic [5:0] insert_entry;
  logic [6:0] table_free;
  logic [4:0] ack_queue_free;
  logic [3:0] lookup_free;
  logic [SLOT_W-1:0] alloc_slot;
  logic alloc_take;

  logic atomic_result_valid;
  atomic_result_t atomic_result;
  logic atomic_result_ready;

  logic ack_hdr_valid;
  logic [5:0] ack_hdr_entry;
  logic [GEN_W-1:0] ack_hdr_gen;
  logic ack_hdr_grant;
  logic atomic_hdr_valid;
  logic [5:0] atomic_hdr_entry;
  logic [191:0] atomic_hdr_data;
  logic atomic_hdr_grant;
  logic hdr_done_valid;
  logic [5:0] hdr_done_entry;
  logic [GEN_W-1:0] hdr_done_gen;

  logic claim_valid;
  logic [QPN_W-1:0] claim_qpn;
  logic [PSN_W-1:0] claim_psn;
  logic claim_hit;
  logic [5:0] claim_entry;
  logic packet_done_valid;
  logic [5:0] packet_done_entry;

  logic sel_valid;
  logic [5:0] sel_entry;
  logic [1:0] sel_kind;
  logic sel_retire;
  logic sel_final;
  logic [127:0] sel_header;
  logic [4:0] sel_hdr_bytes;
  logic [QPN_W-1:0] sel_qpn;
  logic sel_take;

  logic beat_valid;
  logic [511:0] beat_data;
  logic beat_first;
  logic beat_last;
  logic beat_is_header;
  logic [6:0] beat_bytes;
  logic [127:0] beat_header;
  logic [4:0] beat_hdr_bytes;
  logic [QPN_W-1:0] beat_qpn;
  logic credit_return;

  logic cmd_valid;
  logic [3:0] cmd_op;
  logic [9:0] cmd_addr;
  logic [127:0] cmd_data;
  logic cmd_ready;
  logic cmd_done;
  logic [127:0] cmd_result;

  logic [3:0] coalesce_limit;
  logic [2:0] pmtu_select;
  logic [4:0] rnr_timer;
  logic [15:0] pkey;
  logic inject_context;
  logic inject_replay;
  logic [2:0] inject_bit;
  logic inject_context_done;
  logic inject_replay_done;

  logic [EV_COUNT-1:0] ctx_events;
  logic [EV_COUNT-1:0] atomic_events;
  logic [EV_COUNT-1:0] buffer_events;

  assign core_ready = ctx_sweep_done & replay_sweep_done;

  // INGRESS
  rrp_ingress u_ingress (
    .clk             (core_clk),
    .rst_n           (ingress_rst_n),
    .port_rst_n      (west_rst_sync_n),
    .accept          (core_ready),
    .req_valid       (req_valid),
    .req_data        (req_data),
    .req_ready       (req_ready),
    .req_admit       (req_admit),
    .atomic_valid    (atomic_valid),
    .atomic_data     (atomic_data),
    .atomic_tag      (atomic_tag),
    .atomic_ready    (atomic_ready),
    .rresp_tvalid    (rresp_tvalid),
    .rresp_tdata     (rresp_tdata),
    .rresp_tkeep     (rresp_tkeep),
    .rresp_tlast     (rresp_tlast),
    .rresp_tuser     (rresp_tuser),
    .rresp_tready    (rresp_tready),
    .req_in_valid    (req_in_valid),
    .req_in_data     (req_in_data),
    .req_in_ready    (req_in_ready),
    .atomic_in_valid (atomic_in_valid),
    .atomic_in_data  (atomic_in_data),
    .atomic_in_tag   (atomic_in_tag),
    .atomic_in_ready (atomic_in_ready),
    .rresp_in_valid  (rresp_in_valid),
    .rresp_in_data   (rresp_in_data),
    .rresp_in_keep   (rresp_in_keep),
    .rresp_in_last   (rresp_in_last),
    .rresp_in_user   (rresp_in_user),
    .rresp_in_ready  (rresp_in_ready)
  );

  // CONTEXT PIPELINE AND ACK COALESCER
  rrp_ctx_pipe u_ctx_pipe (
    .clk                 (core_clk),
    .rst_n               (pipe_rst_n),
    .test_mode           (test_mode),
    .req_in_valid        (req_in_valid),
    .req_in_data         (req_in_data),
    .req_in_ready        (req_in_ready),
    .req_admit           (req_admit),
    .req_verdict_valid   (req_verdict_valid),
    .req_verdict_tag     (req_verdict_tag),
    .req_verdict_class   (req_verdict_class),
    .resp_valid          (resp_valid),
    .resp                (resp),
    .table_free          (table_free),
    .ack_queue_free      (ack_queue_free),
    .lookup_free         (lookup_free),
    .alloc_slot          (alloc_slot),
    .alloc_take          (alloc_take),
    .cmd_valid           (cmd_valid),
    .cmd_op              (cmd_op),
    .cmd_addr            (cmd_addr),
    .cmd_data            (cmd_data),
    .cmd_ready           (cmd_ready),
    .cmd_done            (cmd_done),
    .cmd_result          (cmd_result),
    .coalesce_limit      (coalesce_limit),
    .pmtu_select         (pmtu_select),
    .rnr_timer           (rnr_timer),
    .inject_context      (inject_context),
    .inject_bit          (inject_bit),
    .inject_context_done (inject_context_done),
    .sweep_done          (ctx_sweep_done),
    .events              (ctx_events)
  );

  // ORDERING TABLE AND MERGE
  rrp_order_table #(
    .ENTRIES (ORDER_ENTRIES)
  ) u_order_table (
    .clk                 (core_clk),
    .rst_n               (table_rst_n),
    .pkey                (pkey),
    .resp_valid          (resp_valid),
    .resp                (resp),
    .insert_entry        (insert_entry),
    .table_free          (table_free),
    .ack_queue_free      (ack_queue_free),
    .atomic_result_valid (atomic_result_valid),
    .atomic_result       (atomic_result),
    .atomic_result_ready (atomic_result_ready),
    .ack_hdr_valid       (ack_hdr_valid),
    .ack_hdr_entry       (ack_hdr_entry),
    .ack_hdr_gen         (ack_hdr_gen),
    .ack_hdr_grant       (ack_hdr_grant),
    .atomic_hdr_valid    (atomic_hdr_valid),
    .atomic_hdr_entry    (atomic_hdr_entry),
    .atomic_hdr_data     (atomic_hdr_data),
    .atomic_hdr_grant    (atomic_hdr_grant),
    .hdr_done_valid      (hdr_done_valid),
    .hdr_done_entry      (hdr_done_entry),
    .hdr_done_gen        (hdr_done_gen),
    .claim_valid         (claim_valid),
    .claim_qpn           (claim_qpn),
    .claim_psn           (claim_psn),
    .claim_hit           (claim_hit),
    .claim_entry         (claim_entry),
    .packet_done_valid   (packet_done_valid),
    .packet_done_entry   (packet_done_entry),
    .sel_valid           (sel_valid),
    .sel_entry           (sel_entry),
    .sel_kind            (sel_kind),
    .sel_retire          (sel_retire),
    .sel_final           (sel_final),
    .sel_header          (sel_header),
    .sel_hdr_bytes       (sel_hdr_bytes),
    .sel_qpn             (sel_qpn),
    .sel_take            (sel_take)
  );

  // ATOMIC UNIT AND REPLAY LOG
  rrp_atomic_unit #(
    .ENTRIES (ORDER_ENTRIES)
  ) u_atomic (
    .clk                 (core_clk),
    .rst_n               (atomic_rst_n),
    .test_mode           (test_mode),
    .resp_valid          (resp_valid),
    .resp                (resp),
    .insert_entry        (insert_entry),
    .alloc_slot          (alloc_slot),
    .alloc_take          (alloc_take),
    .lookup_free         (lookup_free),
    .atomic_in_valid     (atomic_in_valid),
    .atomic_in_data      (atomic_in_data),
    .atomic_in_tag       (atomic_in_tag),
    .atomic_in_ready     (atomic_in_ready),
    .atomic_result_valid (atomic_result_valid),
    .atomic_result       (atomic_result),
    .atomic_result_ready (atomic_result_ready),
    .inject_replay       (inject_replay),
    .inject_bit          (inject_bit),
    .inject_replay_done  (inject_replay_done),
    .sweep_done          (replay_sweep_done),
    .events              (atomic_events)
  );

  // PACKET BUFFER, WRITE ARBITER AND READ SEQUENCER
  rrp_buffer_manager u_buffer (
    .clk               (core_clk),
    .rst_n             (buffer_rst_n),
    .test_mode         (test_mode),
    .rresp_in_valid    (rresp_in_valid),
    .rresp_in_data     (rresp_in_data),
    .rresp_in_keep     (rresp_in_keep),
    .rresp_in_last     (rresp_in_last),
    .rresp_in_user     (rresp_in_user),
    .rresp_in_ready    (rresp_in_ready),
    .claim_valid       (claim_valid),
    .claim_qpn         (claim_qpn),
    .claim_psn         (claim_psn),
    .claim_hit         (claim_hit),
    .claim_entry       (claim_entry),
    .packet_done_valid (packet_done_valid),
    .packet_done_entry (packet_done_entry),
    .ack_hdr_valid     (ack_hdr_valid),
    .ack_hdr_entry     (ack_hdr_entry),
    .ack_hdr_gen       (ack_hdr_gen),
    .ack_hdr_grant     (ack_hdr_grant),
    .atomic_hdr_valid  (atomic_hdr_valid),
    .atomic_hdr_entry  (atomic_hdr_entry),
    .atomic_hdr_data   (atomic_hdr_data),
    .atomic_hdr_grant  (atomic_hdr_grant),
    .hdr_done_valid    (hdr_done_valid),
    .hdr_done_entry    (hdr_done_entry),
    .hdr_done_gen      (hdr_done_gen),
    .sel_valid         (sel_valid),
    .sel_entry         (sel_entry),
    .sel_kind          (sel_kind),
    .sel_retire        (sel_retire),
    .sel_final         (sel_final),
    .sel_header        (sel_header),
    .sel_hdr_bytes     (sel_hdr_bytes),
    .sel_qpn           (sel_qpn),
    .sel_take          (sel_take),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_first        (beat_first),
    .beat_last         (beat_last),
    .beat_is_header    (beat_is_header),
    .beat_bytes        (beat_bytes),
    .beat_header       (beat_header),
    .beat_hdr_bytes    (beat_hdr_bytes),
    .beat_qpn          (beat_qpn),
    .credit_return     (credit_return),
    .events            (buffer_events)
  );

  // EGRESS FRAMER
  rrp_egress_framer u_framer (
    .clk            (core_clk),
    .rst_n          (framer_rst_n),
    .port_rst_n     (east_rst_sync_n),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_first     (beat_first),
    .beat_last      (beat_last),
    .beat_is_header (beat_is_header),
    .beat_bytes     (beat_bytes),
    .beat_header    (beat_header),
    .beat_hdr_bytes (beat_hdr_bytes),
    .beat_qpn       (beat_qpn),
    .credit_return  (credit_return),
    .tx_tvalid      (tx_tvalid),
    .tx_tdata       (tx_tdata),
    .tx_tkeep       (tx_tkeep),
    .tx_tlast       (tx_tlast),
    .tx_tuser       (tx_tuser),
    .tx_tready      (tx_tready)
  );

  // CONFIGURATION
  rrp_config u_config (
    .fabric_clk          (fabric_clk),
    .fabric_rst_n        (fabric_rst_sync_n),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_sync_n),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hresp           (ahb_hresp),
    .irq                 (irq),
    .core_ready          (core_ready),
    .cmd_valid           (cmd_valid),
    .cmd_op              (cmd_op),
    .cmd_addr            (cmd_addr),
    .cmd_data            (cmd_data),
    .cmd_ready           (cmd_ready),
    .cmd_done            (cmd_done),
    .cmd_result          (cmd_result),
    .coalesce_limit      (coalesce_limit),
    .pmtu_select         (pmtu_select),
    .rnr_timer           (rnr_timer),
    .pkey                (pkey),
    .inject_context      (inject_context),
    .inject_replay       (inject_replay),
    .inject_bit          (inject_bit),
    .inject_context_done (inject_context_done),
    .inject_replay_done  (inject_replay_done),
    .events              (ctx_events | atomic_events | buffer_events)
  );

endmodule
