// Configuration unit: AHB-Lite registers, command handshake, settings and counters.
module rrp_config
  import lomami_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic fabric_clk,
  input  logic fabric_rst_n,
  input  logic core_clk,
  input  logic core_rst_n,

  // AHB-LITE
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

  // CORE SIDE
  input  logic core_ready,
  output logic cmd_valid,
  output logic [3:0] cmd_op,
  output logic [9:0] cmd_addr,
  output logic [127:0] cmd_data,
  input  logic cmd_ready,
  input  logic cmd_done,
  input  logic [127:0] cmd_result,
  output logic [3:0] coalesce_limit,
  output logic [2:0] pmtu_select,
  output logic [4:0] rnr_timer,
  output logic [15:0] pkey,
  output logic inject_context,
  output logic inject_replay,
  output logic [2:0] inject_bit,
  input  logic inject_context_done,
  input  logic inject_replay_done,
  input  logic [EV_COUNT-1:0] events
);

  // FABRIC TO CORE
  logic request;
  logic request_core;
  logic [3:0] command_op;
  logic [9:0] command_addr;
  logic [127:0] command_data;

  // CORE TO FABRIC
  logic ready;
  logic ready_fabric;
  logic acknowledge;
  logic acknowledge_fabric;
  logic busy;
  logic busy_fabric;
  logic [127:0] result;
  logic [3:0] irq_toggle;
  logic [3:0] irq_toggle_fabric;

  logic [9:0] counter_index;
  logic [31:0] counter_value;

  // FABRIC SIDE
  rrp_ahb_slave u_fabric (
    .clk            (fabric_clk),
    .rst_n          (fabric_rst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .irq            (irq),
    .core_ready     (ready_fabric),
    .acknowledge    (acknowledge_fabric),
    .core_busy      (busy_fabric),
    .request        (request),
    .command_op     (command_op),
    .command_addr   (command_addr),
    .command_data   (command_data),
    .command_result (result),
    .event_toggle   (irq_toggle_fabric)
  );

  // SYNCHRONIZERS
  rrp_sync u_request_sync (
    .clk (core_clk),
    .in  (request),
    .out (request_core)
  );

  rrp_sync u_ready_sync (
    .clk (fabric_clk),
    .in  (ready),
    .out (ready_fabric)
  );

  rrp_sync u_acknowledge_sync (
    .clk (fabric_clk),
    .in  (acknowledge),
    .out (acknowledge_fabric)
  );

  rrp_sync u_busy_sync (
    .clk (fabric_clk),
    .in  (busy),
    .out (busy_fabric)
  );

  rrp_sync #(
    .WIDTH (4)
  ) u_event_sync (
    .clk (fabric_clk),
    .in  (irq_toggle),
    .out (irq_toggle_fabric)
  );

  // CORE SIDE
  rrp_config_core u_core (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .core_ready          (core_ready),
    .ready               (ready),
    .request             (request_core),
    .command_op          (command_op),
    .command_addr        (command_addr),
    .command_data        (command_data),
    .acknowledge         (acknowledge),
    .busy                (busy),
    .result              (result),
    .counter_index       (counter_index),
    .counter_value       (counter_value),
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
    .inject_replay_done  (inject_replay_done)
  );

  rrp_event_counters u_counters (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .events     (events),
    .index      (counter_index),
    .value      (counter_value),
    .irq_toggle (irq_toggle)
  );

endmodule
