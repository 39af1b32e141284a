// Register-port side of the clk_reg to clk_servo crossing. An access is captured into held registers and
// announced by the request level xreq. The servo side answers with the level xack, and we return its read data
// and pulse reg_ack, unless the processor withdrew the request in the meantime. A new access is captured only
// once xack has fallen again, the servo side is out of reset and our own reset has settled.
module srv_regport (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        xreq,
  output logic        hold_write,
  output logic [15:0] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        xack,
  input  logic [31:0] rsp_rdata,

  input  logic        servo_resetting,
  output logic        reg_resetting
);

  logic       xack_sync;
  logic       servo_resetting_sync;
  logic [1:0] resetting_q;
  logic       withdrawn;
  logic       capture;
  logic       complete;

  // Reset indication for the servo side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resetting_q <= 2'b11;
    end else begin
      resetting_q <= {resetting_q[0], 1'b0};
    end
  end

  assign reg_resetting = resetting_q[1];

  // Synchronizers
  srv_sync u_sync_servo_resetting (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (1'b0),
    .d     (servo_resetting),
    .q     (servo_resetting_sync)
  );

  srv_sync u_sync_xack (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (servo_resetting_sync),
    .d     (xack),
    .q     (xack_sync)
  );

  // Handshake
  // Capture waits for reg_resetting to fall because both synchronizers hold their reset value, not the
  // servo side's, in the first two cycles after our reset.
  assign capture = reg_req & ~xreq & ~xack_sync & ~servo_resetting_sync & ~reg_resetting;
  assign complete = xreq & xack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xreq <= 1'b0;
      withdrawn <= 1'b0;
    end else if (servo_resetting_sync) begin
      xreq <= 1'b0;
      withdrawn <= 1'b0;
    end else begin
      if (capture) begin
        xreq <= 1'b1;
        withdrawn <= 1'b0;
      end else if (complete) begin
        xreq <= 1'b0;
      end else if (xreq & ~reg_req) begin
        withdrawn <= 1'b1;
      end
    end
  end

  // Port flops, cleared only at an edge
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= complete & reg_req & ~withdrawn & ~servo_resetting_sync;
      if (complete & ~servo_resetting_sync) begin
        reg_rdata <= rsp_rdata;
      end
    end
  end

  // Held access, no reset
  always_ff @(posedge clk) begin
    if (capture) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

endmodule
