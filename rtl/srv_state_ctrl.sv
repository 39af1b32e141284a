// Ports of the two state SRAMs. The sequencer names each access two cycles ahead of the SRAM edge; we register
// address, enable and the lane's state word at the pins, and return read data on two buses, one per port, to
// every lane. After a servo reset and on a clear request we write zero to words 0 to 47 of both SRAMs, two
// words a cycle on each, once no set is open or in flight.
module srv_state_ctrl
  import srv_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sync_rst_n,

  input  state_port_t  s1_port_a,
  input  state_port_t  s1_port_b,
  input  state_port_t  s2_port_a,
  input  state_port_t  s2_port_b,
  input  logic [31:0]  lane_state [LANES],
  output logic [31:0]  state_bus_a,
  output logic [31:0]  state_bus_b,

  input  logic         clear_pending,
  input  logic         clear_allowed,
  output logic         clear_running_q,
  output logic         clear_done_q,

  // SRAM pins
  output logic         s1_a_enable_q,
  output logic         s1_a_write_q,
  output logic [7:0]   s1_a_addr_q,
  output logic [31:0]  s1_a_wdata_q,
  input  logic [31:0]  s1_a_rdata,
  output logic         s1_b_enable_q,
  output logic         s1_b_write_q,
  output logic [7:0]   s1_b_addr_q,
  output logic [31:0]  s1_b_wdata_q,
  input  logic [31:0]  s1_b_rdata,
  output logic         s2_a_enable_q,
  output logic         s2_a_write_q,
  output logic [7:0]   s2_a_addr_q,
  output logic [31:0]  s2_a_wdata_q,
  input  logic [31:0]  s2_a_rdata,
  output logic         s2_b_enable_q,
  output logic         s2_b_write_q,
  output logic [7:0]   s2_b_addr_q,
  output logic [31:0]  s2_b_wdata_q,
  input  logic [31:0]  s2_b_rdata
);

  // State word of the lane named by each write. Port A serves the even lanes and port B the odd ones.
  logic [31:0] s1_a_word;
  logic [31:0] s1_b_word;
  logic [31:0] s2_a_word;
  logic [31:0] s2_b_word;

  always_comb begin
    s1_a_word = '0;
    s1_b_word = '0;
    s2_a_word = '0;
    s2_b_word = '0;
    for (int lane = 0; lane < LANES; lane += 2) begin
      if (s1_port_a.lane == 3'(lane)) begin
        s1_a_word = lane_state[lane];
      end
      if (s2_port_a.lane == 3'(lane)) begin
        s2_a_word = lane_state[lane];
      end
    end
    for (int lane = 1; lane < LANES; lane += 2) begin
      if (s1_port_b.lane == 3'(lane)) begin
        s1_b_word = lane_state[lane];
      end
      if (s2_port_b.lane == 3'(lane)) begin
        s2_b_word = lane_state[lane];
      end
    end
  end

  // Clear of all filter states
  logic [4:0] clear_count_q;
  logic       clear_start;

  assign clear_start = clear_pending && clear_allowed && !clear_running_q && !clear_done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_running_q <= 1'b0;
      clear_done_q <= 1'b0;
      clear_count_q <= '0;
    end else begin
      clear_done_q <= 1'b0;
      if (clear_start) begin
        clear_running_q <= 1'b1;
        clear_count_q <= '0;
      end else if (clear_running_q) begin
        clear_count_q <= clear_count_q + 5'd1;
        if (clear_count_q == 5'd23) begin
          clear_running_q <= 1'b0;
          clear_done_q <= 1'b1;
        end
      end
    end
  end

  // Pin registers, cleared only at an edge
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      s1_a_enable_q <= 1'b0;
      s1_a_write_q <= 1'b0;
      s1_a_addr_q <= '0;
      s1_b_enable_q <= 1'b0;
      s1_b_write_q <= 1'b0;
      s1_b_addr_q <= '0;
      s2_a_enable_q <= 1'b0;
      s2_a_write_q <= 1'b0;
      s2_a_addr_q <= '0;
      s2_b_enable_q <= 1'b0;
      s2_b_write_q <= 1'b0;
      s2_b_addr_q <= '0;
    end else if (clear_running_q) begin
      s1_a_enable_q <= 1'b1;
      s1_a_write_q <= 1'b1;
      s1_a_addr_q <= {2'd0, clear_count_q, 1'b0};
      s1_b_enable_q <= 1'b1;
      s1_b_write_q <= 1'b1;
      s1_b_addr_q <= {2'd0, clear_count_q, 1'b1};
      s2_a_enable_q <= 1'b1;
      s2_a_write_q <= 1'b1;
      s2_a_addr_q <= {2'd0, clear_count_q, 1'b0};
      s2_b_enable_q <= 1'b1;
      s2_b_write_q <= 1'b1;
      s2_b_addr_q <= {2'd0, clear_count_q, 1'b1};
    end else begin
      s1_a_enable_q <= s1_port_a.enable;
      s1_a_write_q <= s1_port_a.write;
      s1_a_addr_q <= {2'd0, s1_port_a.word};
      s1_b_enable_q <= s1_port_b.enable;
      s1_b_write_q <= s1_port_b.write;
      s1_b_addr_q <= {2'd0, s1_port_b.word};
      s2_a_enable_q <= s2_port_a.enable;
      s2_a_write_q <= s2_port_a.write;
      s2_a_addr_q <= {2'd0, s2_port_a.word};
      s2_b_enable_q <= s2_port_b.enable;
      s2_b_write_q <= s2_port_b.write;
      s2_b_addr_q <= {2'd0, s2_port_b.word};
    end
  end

  always_ff @(posedge clk) begin
    s1_a_wdata_q <= clear_running_q ? 32'd0 : s1_a_word;
    s1_b_wdata_q <= clear_running_q ? 32'd0 : s1_b_word;
    s2_a_wdata_q <= clear_running_q ? 32'd0 : s2_a_word;
    s2_b_wdata_q <= clear_running_q ? 32'd0 : s2_b_word;
  end

  // Read buses, selected by the SRAM that each port read
  // The last stage of each select is kept once for every byte of the bus, because the selected words travel to
  // all six lanes and the select should not add a buffer tree in front of them.
  logic [1:0] bus_a_from_s2_q;
  logic [1:0] bus_b_from_s2_q;
  logic       bus_a_select_copy_q [4];
  logic       bus_b_select_copy_q [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_a_from_s2_q <= '0;
      bus_b_from_s2_q <= '0;
      for (int part = 0; part < 4; part++) begin
        bus_a_select_copy_q[part] <= 1'b0;
        bus_b_select_copy_q[part] <= 1'b0;
      end
    end else begin
      bus_a_from_s2_q <= {bus_a_from_s2_q[0], s2_port_a.enable && !s2_port_a.write};
      bus_b_from_s2_q <= {bus_b_from_s2_q[0], s2_port_b.enable && !s2_port_b.write};
      for (int part = 0; part < 4; part++) begin
        bus_a_select_copy_q[part] <= bus_a_from_s2_q[1];
        bus_b_select_copy_q[part] <= bus_b_from_s2_q[1];
      end
    end
  end

  for (genvar part = 0; part < 4; part++) begin : g_bus_part
    assign state_bus_a[8*part +: 8] = bus_a_select_copy_q[part] ? s2_a_rdata[8*part +: 8] : s1_a_rdata[8*part +: 8];
    assign state_bus_b[8*part +: 8] = bus_b_select_copy_q[part] ? s2_b_rdata[8*part +: 8] : s1_b_rdata[8*part +: 8];
  end

endmodule
