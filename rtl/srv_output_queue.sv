// Twelve-entry command queue in front of the actuator port. The head of the queue is the output register itself,
// and the other eleven entries form a ring behind it. Every command is written into the ring, and one that finds
// the ring empty and the output register free goes straight to the output as well, with its ring slot released
// at once. Each ring entry has its own clock gate, so an entry is clocked only when it is written.
module srv_output_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_rst_n,
  input  logic        test_enable,

  input  logic        in_valid,
  input  logic [19:0] in_data,
  input  logic [3:0]  in_index,

  output logic        act_valid,
  output logic [19:0] act_data,
  output logic [3:0]  act_index,
  input  logic        act_ready,

  output logic        empty
);

  localparam int RING = 11;
  localparam logic [3:0] LAST_SLOT = 4'(RING - 1);

  logic [3:0]  write_slot;
  logic [3:0]  read_slot;
  logic [3:0]  stored;
  logic        output_free;
  logic        ring_holds;
  logic        advance;
  logic        next_valid;
  logic [23:0] ring_head;
  logic [23:0] entry [RING];

  // Ring storage
  for (genvar slot = 0; slot < RING; slot++) begin : g_entry
    logic        entry_clk;
    logic [23:0] word;

    srv_clock_gate u_cg_entry (
      .clk         (clk),
      .enable      (in_valid & (write_slot == 4'(slot))),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {in_index, in_data};
    end

    assign entry[slot] = word;
  end

  assign ring_head = entry[read_slot];

  // Ring control
  assign output_free = ~act_valid | act_ready;
  assign ring_holds = (stored != 4'd0);
  assign advance = output_free & (ring_holds | in_valid);
  assign next_valid = ~output_free | ring_holds | in_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      stored <= '0;
    end else begin
      if (in_valid) begin
        write_slot <= (write_slot == LAST_SLOT) ? 4'd0 : write_slot + 4'd1;
      end
      if (advance) begin
        read_slot <= (read_slot == LAST_SLOT) ? 4'd0 : read_slot + 4'd1;
      end
      if (in_valid && !advance) begin
        stored <= stored + 4'd1;
      end else if (!in_valid && advance) begin
        stored <= stored - 4'd1;
      end
    end
  end

  // Output register, cleared only at an edge
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      act_valid <= 1'b0;
      act_data <= '0;
      act_index <= '0;
    end else begin
      act_valid <= next_valid;
      if (output_free && ring_holds) begin
        {act_index, act_data} <= ring_head;
      end else if (output_free && in_valid) begin
        act_index <= in_index;
        act_data <= in_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      empty <= 1'b1;
    end else begin
      empty <= ~next_valid;
    end
  end

  // Twelve commands always fit because a set opens only when the queue is empty.
  assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && stored == 4'(RING)));

endmodule
