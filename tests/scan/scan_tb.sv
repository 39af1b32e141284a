// Scan shift through every chain of a netlist written from a placed or routed database
`timescale 1ns/1ps
module scan_tb;

  `include "chains.svh"

  // A known pattern of this many bits must leave each chain after exactly its length
  localparam int PATTERN = 256;

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain]) begin
      if (LENGTH[chain] > result) begin
        result = LENGTH[chain];
      end
    end
    return result;
  endfunction

  localparam int CYCLES = longest() + PATTERN;

  // Shift mode
  logic shift_clock = 1'b1;
  wire clk_servo = shift_clock;
  wire clk_reg = shift_clock;
  logic rst_servo_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs held low
  logic sample_strobe = 1'b0;
  logic met_valid = 1'b0;
  logic met_last = 1'b0;
  logic [31:0] met_data = '0;
  logic trj_valid = 1'b0;
  logic trj_last = 1'b0;
  logic [31:0] trj_data = '0;
  logic act_ready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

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

  cabimas_srv dut (.*);

  // Both clocks at 40 ns
  always #20 shift_clock = ~shift_clock;

  bit stimulus [CHAINS][CYCLES];
  bit response [CHAINS][CYCLES];

  // First shift count at which the response repeats the pattern, or -1
  function automatic int measured_length(int chain);
    for (int delay = 0; delay + PATTERN <= CYCLES; delay++) begin
      automatic bit same = 1'b1;
      for (int bit_index = 0; bit_index < PATTERN && same; bit_index++) begin
        same = response[chain][delay + bit_index] == (stimulus[chain][bit_index] ^ INVERTED[chain]);
      end
      if (same) begin
        return delay;
      end
    end
    return -1;
  endfunction

  int failures = 0;
  int flops = 0;

  initial begin
    // Pattern per chain from a xorshift generator
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic [31:0] state = 32'h1f2e_3d4c ^ (32'h9e37_79b9 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        stimulus[chain][cycle] = state[0];
      end
    end

    // Shift, sampling scan_out ahead of each rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][cycle] = scan_out[chain];
        scan_in[chain] = stimulus[chain][cycle];
      end
    end

    // Every bit after the chain length must follow the pattern
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int measured = measured_length(chain);
      automatic int mismatches = 0;
      for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++) begin
        if (response[chain][cycle] != (stimulus[chain][cycle - LENGTH[chain]] ^ INVERTED[chain])) begin
          mismatches++;
        end
      end
      flops += LENGTH[chain];
      if (measured == LENGTH[chain] && mismatches == 0) begin
        $display("chain %0d  length %0d  measured %0d  ok", chain, LENGTH[chain], measured);
      end else begin
        $display("chain %0d  length %0d  measured %0d  %0d of %0d bits wrong  FAIL", chain, LENGTH[chain], measured,
                 mismatches, CYCLES - LENGTH[chain]);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d flops, %0d shift cycles", CHAINS, flops, CYCLES);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
