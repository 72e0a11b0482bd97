// Register port, register-clock half

module tsn_reg_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_reset,
  input  logic        scan_mode,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  output logic        xfer_req,
  output logic        xfer_write,
  output logic [11:0] xfer_addr,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_ACKED,
    PORT_DRAIN
  } port_state_e;

  port_state_e state;
  logic        req_q;
  logic        armed;
  logic        reset_q;
  logic        ack_sync;
  logic        hold_clk;

  // Sample the request pin, in reset too
  always_ff @(posedge clk) begin
    req_q <= reg_req;
    reset_q <= reset;
  end

  // Address, direction and data pin registers, frozen for the whole access
  tsn_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (state == PORT_IDLE || reset),
    .test_enable (scan_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    xfer_write <= reg_write;
    xfer_addr <= reg_addr;
    xfer_wdata <= reg_wdata;
  end

  tsn_sync_bit u_ack_sync (
    .clk      (clk),
    .async_in (xfer_ack),
    .sync_out (ack_sync)
  );

  // Arm the port once the pin is seen low after a port reset begins. A master that lowers the
  // request during the reset may raise it again in the first cycle after, while the synchronized
  // reset still holds the port, and that request must not be lost.
  always_ff @(posedge clk) begin
    if (reset && !reset_q) begin
      armed <= !req_q;
    end else if (!req_q) begin
      armed <= 1'b1;
    end
  end

  // Four-phase handshake, mirrored to the core half
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= PORT_IDLE;
      xfer_req <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (armed && req_q && !core_reset) begin
            xfer_req <= 1'b1;
            state <= PORT_WAIT;
          end
        end

        // A core reset drops the access, which starts again once the core is back
        PORT_WAIT: begin
          if (core_reset) begin
            xfer_req <= 1'b0;
            state <= PORT_IDLE;
          end else if (ack_sync) begin
            xfer_req <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= xfer_rdata;
            state <= PORT_ACKED;
          end
        end

        PORT_ACKED: begin
          if (!req_q) begin
            reg_ack <= 1'b0;
            state <= PORT_DRAIN;
          end
        end

        PORT_DRAIN: begin
          if (!ack_sync) begin
            state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

endmodule
