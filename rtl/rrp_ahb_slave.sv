// AHB-Lite register slave and the fabric side of the command handshake.
module rrp_ahb_slave (
  input  logic clk,
  input  logic rst_n,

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

  // COMMAND HANDSHAKE
  input  logic core_ready,                   // synchronized
  input  logic acknowledge,                  // synchronized
  input  logic core_busy,                    // synchronized
  output logic request,
  output logic [3:0] command_op,
  output logic [9:0] command_addr,
  output logic [127:0] command_data,
  input  logic [127:0] command_result,       // stable while acknowledge is high

  // INTERRUPT EVENTS
  input  logic [3:0] event_toggle            // synchronized
);

  localparam logic [31:0] ID_VALUE = 32'h4C52_5250;

  // Word addresses, haddr[7:2]
  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_STATUS = 6'h01;
  localparam logic [5:0] REG_IRQ_STATUS = 6'h02;
  localparam logic [5:0] REG_IRQ_ENABLE = 6'h03;
  localparam logic [5:0] REG_CMD = 6'h04;
  localparam logic [5:0] REG_CMD_DATA = 6'h08;   // to 0x0B
  localparam logic [5:0] REG_RESULT = 6'h0C;     // to 0x0F

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_CMD_CHECK,
    PHASE_CMD_CLOSE,
    PHASE_CMD_WAIT,
    PHASE_ERROR_FIRST,
    PHASE_ERROR_SECOND
  } phase_t;

  phase_t phase;
  logic access_valid;
  logic access_write;
  logic [5:0] access_index;
  logic access_size_ok;
  logic [1:0] held_edges;                    // address phase taken in reset, by edges since
  logic held;
  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic [127:0] result;

  // ADDRESS PHASE
  logic address_phase;
  logic open_phase;
  logic start;
  logic start_write;
  logic [5:0] start_index;
  logic start_size_ok;

  assign open_phase = phase == PHASE_IDLE || phase == PHASE_ERROR_SECOND;
  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready && open_phase && !held;
  assign ahb_hreadyout = open_phase && !held;

  // A master on the same reset pin can start a transfer on the first edge after the pin rises,
  // while the synchronizer still holds this slave in reset for two edges. That address phase is
  // held, and its data phase waits until the slave has left reset. Masters drive IDLE while the
  // pin is low, so a hold still waiting after two edges in reset means the pin fell again, and
  // the transfer is dropped. The hold is a shift of the address phase, not a loop, so that it
  // starts known in reset.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      held_edges <= '0;
    end else begin
      held_edges <= {held_edges[0], address_phase};
    end
  end

  assign held = |held_edges;

  assign start = held || address_phase;
  assign start_write = held ? access_write : ahb_hwrite;
  assign start_index = held ? access_index : ahb_haddr[7:2];
  assign start_size_ok = held ? access_size_ok : ahb_hsize == 3'd2;
  assign ahb_hresp = phase == PHASE_ERROR_FIRST || phase == PHASE_ERROR_SECOND;

  // TRANSFER AND HANDSHAKE CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      access_valid <= 1'b0;
      request <= 1'b0;
    end else begin
      access_valid <= 1'b0;

      case (phase)
        PHASE_IDLE, PHASE_ERROR_SECOND: begin
          phase <= PHASE_IDLE;
          if (start && !start_size_ok) begin
            phase <= PHASE_ERROR_FIRST;
          end else if (start && start_write && start_index == REG_CMD) begin
            phase <= PHASE_CMD_CHECK;
          end else if (start) begin
            access_valid <= 1'b1;
          end
        end
        PHASE_CMD_CHECK: begin
          if (core_ready) begin
            phase <= PHASE_CMD_CLOSE;
          end else begin
            phase <= PHASE_ERROR_FIRST;
          end
        end
        PHASE_CMD_CLOSE: begin
          if (!core_ready) begin
            phase <= PHASE_ERROR_FIRST;
          end else if (!acknowledge && !core_busy) begin
            phase <= PHASE_CMD_WAIT;
            request <= 1'b1;
          end
        end
        PHASE_CMD_WAIT: begin
          if (acknowledge) begin
            phase <= PHASE_IDLE;
            request <= 1'b0;
          end else if (!core_ready) begin
            phase <= PHASE_ERROR_FIRST;
            request <= 1'b0;
          end
        end
        PHASE_ERROR_FIRST: begin
          phase <= PHASE_ERROR_SECOND;
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (address_phase) begin
      access_write <= ahb_hwrite;
      access_index <= ahb_haddr[7:2];
      access_size_ok <= ahb_hsize == 3'd2;
    end
  end

  // COMMAND REGISTERS
  // Not reset, so a command that the core has already taken runs as written after a fabric reset.
  always_ff @(posedge clk) begin
    if (phase == PHASE_CMD_CHECK && core_ready) begin
      command_op <= ahb_hwdata[3:0];
      command_addr <= ahb_hwdata[25:16];
    end
    for (int i = 0; i < 4; i++) begin
      if (access_valid && access_write && access_index == REG_CMD_DATA + 6'(i)) begin
        command_data[32*i +: 32] <= ahb_hwdata;
      end
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result <= '0;
    end else if (phase == PHASE_CMD_WAIT && acknowledge) begin
      result <= command_result;
    end
  end

  // INTERRUPT
  // The extra delay stage lets core_ready fall first after a core reset, so the toggles that
  // the reset clears set no status bit.
  logic [3:0] event_delayed;
  logic [3:0] event_seen;
  logic [3:0] irq_set;
  logic [3:0] irq_clear;

  assign irq_set = (event_delayed ^ event_seen) & {4{core_ready}};
  assign irq_clear = (access_valid && access_write && access_index == REG_IRQ_STATUS) ? ahb_hwdata[3:0] : '0;

  always_ff @(posedge clk) begin
    event_delayed <= event_toggle;
    event_seen <= event_delayed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      if (access_valid && access_write && access_index == REG_IRQ_ENABLE) begin
        irq_enable <= ahb_hwdata[3:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // READ DATA
  always_comb begin
    ahb_hrdata = '0;
    if (access_valid && !access_write) begin
      case (access_index)
        REG_ID: ahb_hrdata = ID_VALUE;
        REG_STATUS: ahb_hrdata = {30'd0, request || acknowledge || core_busy, core_ready};
        REG_IRQ_STATUS: ahb_hrdata = {28'd0, irq_status};
        REG_IRQ_ENABLE: ahb_hrdata = {28'd0, irq_enable};
        REG_CMD_DATA: ahb_hrdata = command_data[31:0];
        REG_CMD_DATA + 6'd1: ahb_hrdata = command_data[63:32];
        REG_CMD_DATA + 6'd2: ahb_hrdata = command_data[95:64];
        REG_CMD_DATA + 6'd3: ahb_hrdata = command_data[127:96];
        REG_RESULT: ahb_hrdata = result[31:0];
        REG_RESULT + 6'd1: ahb_hrdata = result[63:32];
        REG_RESULT + 6'd2: ahb_hrdata = result[95:64];
        REG_RESULT + 6'd3: ahb_hrdata = result[127:96];
        default: ahb_hrdata = '0;
      endcase
    end
  end

endmodule
