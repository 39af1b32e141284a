// Four-state check: no control output of cabimas_srv is unknown once both resets have acted
`timescale 1ns/1ps
module xprop_tb;

  logic clk_servo = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_servo_n = 1'b0;
  logic rst_reg_n = 1'b0;

  logic met_valid = 1'b0;
  logic met_last = 1'b0;
  logic [31:0] met_data = '0;
  logic trj_valid = 1'b0;
  logic trj_last = 1'b0;
  logic [31:0] trj_data = '0;
  logic act_ready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic sample_strobe = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;

  wire met_ready;
  wire trj_ready;
  wire act_valid;
  wire [19:0] act_data;
  wire [3:0] act_index;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire status_enabled;
  wire status_busy;
  wire status_overrun;
  wire status_framing;
  wire status_saturation;
  wire [8:0] scan_out;

  cabimas_srv dut (.*);

  always #3.5714 clk_servo = ~clk_servo;
  always #10.3 clk_reg = ~clk_reg;

  wire [14:0] control = {met_ready, trj_ready, act_valid, reg_ack, status_enabled, status_busy, status_overrun,
                         status_framing, status_saturation, act_index[0], scan_out[4:0]};

  integer errors = 0;
  integer cycle;

  initial begin
    #40;
    rst_servo_n = 1'b1;
    rst_reg_n = 1'b1;

    // Three servo cycles for the synchronizer, then every cycle is judged
    repeat (3) @(posedge clk_servo);
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(negedge clk_servo);
      if ($isunknown({met_ready, trj_ready, act_valid, reg_ack, status_enabled, status_busy, status_overrun,
                      status_framing, status_saturation, scan_out})) begin
        errors = errors + 1;
        if (errors < 10) begin
          $display("XPROP FAIL cycle %0d: control outputs %b", cycle, control);
        end
      end
      if (act_valid === 1'b1 && $isunknown({act_data, act_index})) begin
        errors = errors + 1;
        $display("XPROP FAIL cycle %0d: act_data or act_index unknown while valid", cycle);
      end
    end
    if (errors == 0) begin
      $display("XPROP PASS: 400 servo cycles after reset, no control output unknown");
    end else begin
      $display("XPROP FAIL: %0d cycles with unknown control outputs", errors);
    end
    $finish;
  end

endmodule
