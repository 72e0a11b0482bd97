// Register port, core-clock half

module tsn_reg_core
  import tsn_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             reg_reset,
  input  logic             traffic_enable,

  input  logic             xfer_req,
  input  logic             xfer_write,
  input  logic [11:0]      xfer_addr,
  input  logic [31:0]      xfer_wdata,
  output logic             xfer_ack,
  output logic [31:0]      xfer_rdata,

  output logic             policy_request,
  output logic             policy_write,
  output logic [7:0]       policy_index,
  output logic [31:0]      policy_wdata,
  input  logic             policy_grant,
  input  logic [31:0]      policy_word,

  output logic             fence_arm,
  input  logic             fence_done,

  output logic             command_valid,
  output logic [1:0]       command_kind,
  output logic [9:0]       command_slot,
  output logic [31:0]      command_seq,

  input  logic [31:0]      segments_count,
  input  logic [31:0]      framing_count,
  input  logic [31:0]      verdicts_count,

  output logic [3:0]       rb_read,
  output logic [9:0]       rb_addr,
  input  logic [3:0]       rb_rvalid,
  input  logic [3:0][31:0] rb_rdata,
  input  logic [3:0]       rb_cmd_done
);

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_FENCE,
    ACCESS_POLICY,
    ACCESS_POLICY_DATA,
    ACCESS_COMMAND,
    ACCESS_SIDEBAND,
    ACCESS_ACK
  } access_state_e;

  access_state_e state;
  logic          req_sync;
  logic          start;
  logic          command_start;
  logic          is_policy;
  logic          is_bank;
  logic          is_context;
  logic [1:0]    opcode;
  logic [31:0]   cmd_seq;
  logic [31:0]   cmd_word;
  logic          command_outstanding;
  logic          read_outstanding;
  logic [1:0]    sideband_bank;
  logic [1:0]    request_bank;
  logic [31:0]   register_value;

  tsn_sync_bit u_req_sync (
    .clk      (clk),
    .async_in (xfer_req),
    .sync_out (req_sync)
  );

  // Decode the held address
  assign is_policy = (xfer_addr[11:8] == 4'h0);
  assign is_bank = (xfer_addr[11:5] == REG_BANK_BASE[11:5]);
  assign is_context = xfer_addr[11];
  assign opcode = xfer_wdata[17:16];
  assign request_bank = is_context ? xfer_addr[10:9] : xfer_addr[4:3];

  always_comb begin
    case (xfer_addr)
      REG_STATUS:       register_value = {31'd0, traffic_enable};
      REG_CMD_SEQ:      register_value = cmd_seq;
      REG_CMD:          register_value = cmd_word;
      REG_SEGMENTS:     register_value = segments_count;
      REG_FRAMING_ERRS: register_value = framing_count;
      REG_VERDICTS:     register_value = verdicts_count;
      default:          register_value = 32'd0;
    endcase
  end

  // Start only after the sweeps, with no command or sideband read still in a bank or its readback stage
  assign start = (state == ACCESS_IDLE) && req_sync && traffic_enable && !command_outstanding && !read_outstanding
                 && !reg_reset;

  assign command_start = start && xfer_write && (xfer_addr == REG_CMD)
                         && (opcode == CMD_OPEN || opcode == CMD_CLOSE);

  assign policy_request = (state == ACCESS_POLICY);
  assign policy_write = xfer_write;
  assign policy_index = xfer_addr[7:0];
  assign policy_wdata = xfer_wdata;

  always_ff @(posedge clk) begin
    if (reset || reg_reset) begin
      state <= ACCESS_IDLE;
      xfer_ack <= 1'b0;
      fence_arm <= 1'b0;
      command_valid <= 1'b0;
      rb_read <= 4'd0;
    end else begin
      fence_arm <= 1'b0;
      command_valid <= 1'b0;
      rb_read <= 4'd0;

      case (state)
        ACCESS_IDLE: begin
          if (start) begin
            if (is_policy && xfer_write) begin
              fence_arm <= 1'b1;
              state <= ACCESS_FENCE;
            end else if (is_policy) begin
              state <= ACCESS_POLICY;
            end else if ((is_bank || is_context) && !xfer_write) begin
              rb_read[request_bank] <= 1'b1;
              state <= ACCESS_SIDEBAND;
            end else if (command_start) begin
              fence_arm <= 1'b1;
              command_valid <= 1'b1;
              state <= ACCESS_COMMAND;
            end else begin
              xfer_ack <= 1'b1;
              state <= ACCESS_ACK;
            end
          end
        end

        // Wait until the segments accepted before the write have read the table. The input stage
        // takes the arm pulse in this state's first cycle, so fence_done is valid from the second.
        ACCESS_FENCE: begin
          if (fence_done && !fence_arm) begin
            state <= ACCESS_POLICY;
          end
        end

        ACCESS_POLICY: begin
          if (policy_grant) begin
            if (xfer_write) begin
              xfer_ack <= 1'b1;
              state <= ACCESS_ACK;
            end else begin
              state <= ACCESS_POLICY_DATA;
            end
          end
        end

        ACCESS_POLICY_DATA: begin
          xfer_ack <= 1'b1;
          state <= ACCESS_ACK;
        end

        ACCESS_COMMAND: begin
          if (!command_outstanding) begin
            xfer_ack <= 1'b1;
            state <= ACCESS_ACK;
          end
        end

        ACCESS_SIDEBAND: begin
          if (|rb_rvalid) begin
            xfer_ack <= 1'b1;
            state <= ACCESS_ACK;
          end
        end

        // Acknowledge, also taken by unused codes
        default: begin
          if (!req_sync) begin
            xfer_ack <= 1'b0;
            state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // Read data keeps its value through a reset, because the register half may still be taking it
  always_ff @(posedge clk) begin
    if (start) begin
      xfer_rdata <= xfer_write ? 32'd0 : register_value;
    end else if (state == ACCESS_POLICY_DATA) begin
      xfer_rdata <= policy_word;
    end else if (state == ACCESS_SIDEBAND && |rb_rvalid) begin
      xfer_rdata <= rb_rdata[sideband_bank];
    end
  end

  // Sideband address, one read outstanding at a time
  always_ff @(posedge clk) begin
    if (start) begin
      sideband_bank <= request_bank;
      rb_addr <= is_context ? {1'b0, xfer_addr[8:0]} : {1'b1, 6'd0, xfer_addr[2:0]};
    end
  end

  // Outstanding work in the banks survives a register-port reset, so that a late done or read
  // pulse is never taken for a later access
  always_ff @(posedge clk) begin
    if (reset) begin
      command_outstanding <= 1'b0;
      read_outstanding <= 1'b0;
    end else begin
      if (command_start) begin
        command_outstanding <= 1'b1;
      end else if (|rb_cmd_done) begin
        command_outstanding <= 1'b0;
      end
      if (|rb_read) begin
        read_outstanding <= 1'b1;
      end else if (|rb_rvalid) begin
        read_outstanding <= 1'b0;
      end
    end
  end

  // Command registers
  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_seq <= 32'd0;
      cmd_word <= 32'd0;
    end else if (start && xfer_write) begin
      if (xfer_addr == REG_CMD_SEQ) begin
        cmd_seq <= xfer_wdata;
      end
      if (xfer_addr == REG_CMD) begin
        cmd_word <= xfer_wdata;
      end
    end
  end

  assign command_kind = cmd_word[17:16];
  assign command_slot = cmd_word[9:0];
  assign command_seq = cmd_seq;

endmodule
