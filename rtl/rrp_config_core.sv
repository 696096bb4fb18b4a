// Core side of the configuration unit: command execution and settings.
module rrp_config_core
  import lomami_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // COMMAND HANDSHAKE
  input  logic core_ready,
  output logic ready,                        // to the fabric synchronizer
  input  logic request,                      // synchronized
  input  logic [3:0] command_op,             // fabric registers, stable while request is high
  input  logic [9:0] command_addr,
  input  logic [127:0] command_data,
  output logic acknowledge,
  output logic busy,
  output logic [127:0] result,

  // COUNTERS
  output logic [9:0] counter_index,
  input  logic [31:0] counter_value,

  // CONTEXT COMMANDS
  output logic cmd_valid,
  output logic [3:0] cmd_op,
  output logic [9:0] cmd_addr,
  output logic [127:0] cmd_data,
  input  logic cmd_ready,
  input  logic cmd_done,
  input  logic [127:0] cmd_result,

  // SETTINGS
  output logic [3:0] coalesce_limit,
  output logic [2:0] pmtu_select,
  output logic [4:0] rnr_timer,
  output logic [15:0] pkey,
  output logic inject_context,
  output logic inject_replay,
  output logic [2:0] inject_bit,
  input  logic inject_context_done,
  input  logic inject_replay_done
);

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_DECODE,
    CORE_ISSUE,
    CORE_WAIT,
    CORE_ANSWER,
    CORE_CLOSE
  } core_state_t;

  core_state_t state;
  logic armed;                               // request seen low since reset
  logic take;
  logic context_command;

  // After a reset the request may still be high from a command that ran before it, so a
  // command is taken only on a request that has been seen low first.
  assign take = state == CORE_IDLE && armed && request && ready;
  assign context_command = cmd_op == CMD_READ_CONTEXT || cmd_op == CMD_WRITE_CONTEXT
                           || cmd_op == CMD_ADD_CREDITS;
  assign counter_index = cmd_addr;

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CORE_IDLE;
      ready <= 1'b0;
      armed <= 1'b0;
      acknowledge <= 1'b0;
      busy <= 1'b0;
      cmd_valid <= 1'b0;
    end else begin
      ready <= core_ready;
      if (!request) begin
        armed <= 1'b1;
      end

      case (state)
        CORE_IDLE: begin
          if (take) begin
            state <= CORE_DECODE;
            busy <= 1'b1;
          end
        end
        CORE_DECODE: begin
          if (context_command) begin
            state <= CORE_ISSUE;
            cmd_valid <= 1'b1;
          end else begin
            state <= CORE_ANSWER;
          end
        end
        CORE_ISSUE: begin
          if (cmd_ready) begin
            state <= CORE_WAIT;
            cmd_valid <= 1'b0;
          end
        end
        CORE_WAIT: begin
          if (cmd_done) begin
            state <= CORE_ANSWER;
          end
        end
        CORE_ANSWER: begin
          state <= CORE_CLOSE;
          acknowledge <= 1'b1;
        end
        CORE_CLOSE: begin
          if (!request) begin
            state <= CORE_IDLE;
            acknowledge <= 1'b0;
            busy <= 1'b0;
          end
        end
        default: begin
          state <= CORE_IDLE;
        end
      endcase
    end
  end

  // COMMAND COPY
  always_ff @(posedge clk) begin
    if (take) begin
      cmd_op <= command_op;
      cmd_addr <= command_addr;
      cmd_data <= command_data;
    end
  end

  // RESULT
  // Not reset, so a core reset cannot change it under an acknowledge that the fabric still sees.
  always_ff @(posedge clk) begin
    if (state == CORE_DECODE && cmd_op == CMD_READ_COUNTER) begin
      result <= {96'd0, counter_value};
    end else if (state == CORE_DECODE) begin
      result <= '0;
    end else if (state == CORE_WAIT && cmd_done) begin
      result <= cmd_result;
    end
  end

  // SETTINGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coalesce_limit <= 4'd4;
      pmtu_select <= 3'd4;
      rnr_timer <= 5'd1;
      pkey <= 16'hFFFF;
    end else if (state == CORE_DECODE && cmd_op == CMD_SET_CONFIG) begin
      coalesce_limit <= cmd_data[3:0];
      pmtu_select <= (cmd_data[6:4] > 3'd4) ? 3'd4 : cmd_data[6:4];
      rnr_timer <= cmd_data[12:8];
      pkey <= cmd_data[31:16];
    end
  end

  // INJECT REQUESTS
  logic inject_command;

  assign inject_command = state == CORE_DECODE && cmd_op == CMD_INJECT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_context <= 1'b0;
      inject_replay <= 1'b0;
      inject_bit <= '0;
    end else begin
      if (inject_command && cmd_data[0]) begin
        inject_context <= 1'b1;
      end else if (inject_context_done) begin
        inject_context <= 1'b0;
      end
      if (inject_command && cmd_data[1]) begin
        inject_replay <= 1'b1;
      end else if (inject_replay_done) begin
        inject_replay <= 1'b0;
      end
      if (inject_command) begin
        inject_bit <= cmd_data[10:8];
      end
    end
  end

endmodule
