// One multiply-accumulate lane with the coefficient bank of its axis (two axes and two banks when LANES = 3).
// A control word from the sequencer is copied into the lane, addresses the bank a cycle later, and selects the
// operands when the bank data lands in the read register, which is the coefficient operand itself. The product
// is registered, then shifted, added to an accumulator, a preload word or zero, and saturated. Results are
// rounded straight back into the data operand, and the history of one set feeds the state products.
module srv_lane
  import srv_pkg::*;
#(
  parameter int LANES = 6,
  parameter int LANE = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              sync_rst_n,
  input  logic              test_enable,

  input  broadcast_t        broadcast,
  input  logic [31:0]       broadcast_data,
  input  logic [31:0]       state_bus_a,
  input  logic [31:0]       state_bus_b,

  output logic signed [39:0] lane_product_q,
  output logic [31:0]       state_out_q,
  output logic [31:0]       shadow_rdata_q,
  output logic              sat_acc_q,
  output logic              sat_result_q,
  output logic              sat_state_q
);

  localparam int AXES = 6 / LANES;
  localparam logic [2:0] FIRST_BANK = 3'(LANE * AXES);
  localparam logic [1:0] GROUP = 2'(LANE / 2);

  // State bus and pair of each local axis in the preload schedule
  function automatic logic [1:0] preload_pair_of(input int axis);
    return 2'((axis * LANES + LANE) / 2);
  endfunction

  function automatic logic preload_bus_of(input int axis);
    return 1'((axis * LANES + LANE) % 2);
  endfunction

  // Lane copy of the control word
  logic [AXES-1:0]  bank_enable_q;
  logic             bank_write_q;
  logic [7:0]       bank_address_q;
  logic [31:0]      arrive_data_q;
  logic             arrive_shadow_read_q;
  logic             arrive_shadow_bank_q;
  data_source_t     arrive_data_source_q;
  logic             arrive_result_from_y_q;
  logic             arrive_result_axis_q;
  logic [3:0]       arrive_history_read_q;
  logic             arrive_axis_q;
  logic             arrive_use_gain_q;
  logic             arrive_accumulate_q;
  target_t          arrive_target_q;
  base_t            arrive_base_q;
  logic             arrive_history_write_q;
  logic [3:0]       arrive_history_index_q;
  logic             arrive_gain_write_q;
  logic [AXES-1:0]  arrive_feedforward_q;
  logic [AXES-1:0]  arrive_preload_q;
  logic             arrive_preload_from_s2_q;
  logic [2:0]       arrive_preload_biquad_q;
  logic             arrive_state_out_q;
  logic             arrive_state_second_q;
  logic             arrive_state_axis_q;

  // Control during the bank read
  logic [23:0]      read_data_q;
  logic             read_shadow_read_q;
  logic             read_shadow_bank_q;
  data_source_t     read_data_source_q;
  logic             read_result_axis_q;
  logic [3:0]       read_history_read_q;
  logic             read_axis_q;
  logic             read_use_gain_q;
  logic             read_accumulate_q;
  target_t          read_target_q;
  base_t            read_base_q;
  logic             read_history_write_q;
  logic [3:0]       read_history_index_q;
  logic             read_gain_write_q;
  logic [AXES-1:0]  read_feedforward_q;
  logic [AXES-1:0]  read_preload_q;
  logic             read_preload_from_s2_q;
  logic [2:0]       read_preload_biquad_q;
  logic             read_state_out_q;
  logic             read_state_second_q;
  logic             read_state_axis_q;

  // Control beside the operands and beside the product
  logic             operand_shadow_read_q;
  logic             operand_shadow_bank_q;
  logic             operand_axis_q;
  logic             operand_use_gain_q;
  logic             operand_accumulate_q;
  target_t          operand_target_q;
  base_t            operand_base_q;

  // Select copies
  // The selects of the result and accumulate paths each steer 40 bits of multiplexers. We keep one copy for every
  // eight bits, so that no select starts its path through a buffer tree.
  localparam int SLICES = 5;

  logic             result_from_y_copy_q [SLICES];
  logic             result_axis_copy_q [SLICES];
  logic             product_axis_copy_q [SLICES];
  logic             product_accumulate_copy_q [SLICES];
  target_t          product_target_copy_q [SLICES];
  base_t            product_base_copy_q [SLICES];
  logic             product_accumulate_q;

  // Datapath registers
  logic signed [23:0] data_q;
  logic signed [41:0] product_q;
  logic [4:0]         shift_q;
  logic signed [39:0] acc_x [AXES];
  logic signed [39:0] acc_y [AXES];
  logic signed [39:0] acc_s1 [AXES];
  logic signed [39:0] acc_s2 [AXES];
  logic signed [39:0] preload_q [AXES];
  logic signed [17:0] gain_q [AXES];
  logic signed [23:0] feedforward_q [AXES];
  logic signed [23:0] history_x [AXES][9];
  logic signed [15:0] history_phi [AXES][8];
  logic [31:0]        bank_rdata [AXES];

  // With one axis per lane every axis field reads as 0
  function automatic logic local_axis(input logic field);
    return (AXES > 1) & field;
  endfunction

  function automatic logic axis_is(input logic field, input logic axis);
    return local_axis(field) == axis;
  endfunction

  // Lane copy, decoded for this lane on the way in
  logic [AXES-1:0] bank_enable_next;
  logic [AXES-1:0] feedforward_next;
  logic [AXES-1:0] preload_next;
  logic            shadow_here;
  logic            s1_here;
  logic            s2_here;

  assign shadow_here = broadcast.shadow && ((broadcast.shadow_bank >> (AXES - 1)) == 3'(LANE));
  assign s1_here = broadcast.s1_out && (broadcast.s1_group == GROUP);
  assign s2_here = broadcast.s2_out && (broadcast.s2_group == GROUP);

  for (genvar axis = 0; axis < AXES; axis++) begin : g_decode
    assign bank_enable_next[axis] = (broadcast.bank_read && axis_is(broadcast.axis, 1'(axis)))
                                  || (broadcast.shadow && broadcast.shadow_bank == FIRST_BANK + 3'(axis));
    assign feedforward_next[axis] = broadcast.feedforward_write
                                  && (broadcast.feedforward_axis == FIRST_BANK + 3'(axis));
    assign preload_next[axis] = broadcast.preload && (broadcast.preload_pair == preload_pair_of(axis));
  end

  // Bank pins, cleared only at an edge
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      bank_enable_q <= '0;
      bank_write_q <= 1'b0;
      bank_address_q <= '0;
    end else begin
      bank_enable_q <= bank_enable_next;
      bank_write_q <= broadcast.shadow && broadcast.shadow_write;
      bank_address_q <= broadcast.bank_address;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_shadow_read_q <= 1'b0;
      arrive_shadow_bank_q <= 1'b0;
      arrive_data_source_q <= DATA_HOLD;
      arrive_result_from_y_q <= 1'b0;
      arrive_result_axis_q <= 1'b0;
      arrive_history_read_q <= '0;
      arrive_axis_q <= 1'b0;
      arrive_use_gain_q <= 1'b0;
      arrive_accumulate_q <= 1'b0;
      arrive_target_q <= TARGET_X;
      arrive_base_q <= BASE_SELF;
      arrive_history_write_q <= 1'b0;
      arrive_history_index_q <= '0;
      arrive_gain_write_q <= 1'b0;
      arrive_feedforward_q <= '0;
      arrive_preload_q <= '0;
      arrive_preload_from_s2_q <= 1'b0;
      arrive_preload_biquad_q <= '0;
      arrive_state_out_q <= 1'b0;
      arrive_state_second_q <= 1'b0;
      arrive_state_axis_q <= 1'b0;
    end else begin
      arrive_shadow_read_q <= shadow_here && !broadcast.shadow_write;
      arrive_shadow_bank_q <= local_axis(broadcast.shadow_bank[0]);
      arrive_data_source_q <= broadcast.data_source;
      arrive_result_from_y_q <= broadcast.result_from_y;
      arrive_result_axis_q <= local_axis(broadcast.result_axis);
      arrive_history_read_q <= broadcast.history_read;
      arrive_axis_q <= local_axis(broadcast.axis);
      arrive_use_gain_q <= broadcast.use_gain;
      arrive_accumulate_q <= broadcast.accumulate;
      arrive_target_q <= broadcast.target;
      arrive_base_q <= broadcast.base;
      arrive_history_write_q <= broadcast.history_write;
      arrive_history_index_q <= broadcast.history_index;
      arrive_gain_write_q <= broadcast.gain_write;
      arrive_feedforward_q <= feedforward_next;
      arrive_preload_q <= preload_next;
      arrive_preload_from_s2_q <= broadcast.preload_from_s2;
      arrive_preload_biquad_q <= broadcast.preload_biquad;
      arrive_state_out_q <= s1_here || s2_here;
      arrive_state_second_q <= s2_here;
      arrive_state_axis_q <= local_axis(s2_here ? broadcast.s2_axis : broadcast.s1_axis);
    end
  end

  // Broadcast data, also the write data of a shadow access
  always_ff @(posedge clk) begin
    arrive_data_q <= broadcast_data;
    read_data_q <= arrive_data_q[23:0];
  end

  // Coefficient banks
  for (genvar bank = 0; bank < AXES; bank++) begin : g_bank
    srv_sram_sp u_bank (
      .clk     (clk),
      .enable  (bank_enable_q[bank]),
      .write   (bank_write_q),
      .addr    (bank_address_q),
      .wdata   (arrive_data_q),
      .rdata_q (bank_rdata[bank])
    );
  end

  // Control during the bank read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_shadow_read_q <= 1'b0;
      read_shadow_bank_q <= 1'b0;
      read_data_source_q <= DATA_HOLD;
      read_result_axis_q <= 1'b0;
      for (int slice = 0; slice < SLICES; slice++) begin
        result_from_y_copy_q[slice] <= 1'b0;
        result_axis_copy_q[slice] <= 1'b0;
      end
      read_history_read_q <= '0;
      read_axis_q <= 1'b0;
      read_use_gain_q <= 1'b0;
      read_accumulate_q <= 1'b0;
      read_target_q <= TARGET_X;
      read_base_q <= BASE_SELF;
      read_history_write_q <= 1'b0;
      read_history_index_q <= '0;
      read_gain_write_q <= 1'b0;
      read_feedforward_q <= '0;
      read_preload_q <= '0;
      read_preload_from_s2_q <= 1'b0;
      read_preload_biquad_q <= '0;
      read_state_out_q <= 1'b0;
      read_state_second_q <= 1'b0;
      read_state_axis_q <= 1'b0;
    end else begin
      read_shadow_read_q <= arrive_shadow_read_q;
      read_shadow_bank_q <= arrive_shadow_bank_q;
      read_data_source_q <= arrive_data_source_q;
      read_result_axis_q <= arrive_result_axis_q;
      for (int slice = 0; slice < SLICES; slice++) begin
        result_from_y_copy_q[slice] <= arrive_result_from_y_q;
        result_axis_copy_q[slice] <= arrive_result_axis_q;
      end
      read_history_read_q <= arrive_history_read_q;
      read_axis_q <= arrive_axis_q;
      read_use_gain_q <= arrive_use_gain_q;
      read_accumulate_q <= arrive_accumulate_q;
      read_target_q <= arrive_target_q;
      read_base_q <= arrive_base_q;
      read_history_write_q <= arrive_history_write_q;
      read_history_index_q <= arrive_history_index_q;
      read_gain_write_q <= arrive_gain_write_q;
      read_feedforward_q <= arrive_feedforward_q;
      read_preload_q <= arrive_preload_q;
      read_preload_from_s2_q <= arrive_preload_from_s2_q;
      read_preload_biquad_q <= arrive_preload_biquad_q;
      read_state_out_q <= arrive_state_out_q;
      read_state_second_q <= arrive_state_second_q;
      read_state_axis_q <= arrive_state_axis_q;
    end
  end

  // Result path, R() and F() of acc_x or acc_y
  logic signed [39:0] result_source;
  logic signed [24:0] rounded;
  logic               result_clamp;
  logic signed [23:0] result_value;
  logic signed [15:0] result_fraction;
  logic               gain_clamp;
  logic signed [17:0] gain_value;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_result_source
    logic [7:0] source_slice;

    always_comb begin
      source_slice = acc_x[0][8*slice +: 8];
      for (int axis = 0; axis < AXES; axis++) begin
        if (axis_is(result_axis_copy_q[slice], 1'(axis))) begin
          source_slice = result_from_y_copy_q[slice] ? acc_y[axis][8*slice +: 8] : acc_x[axis][8*slice +: 8];
        end
      end
    end

    assign result_source[8*slice +: 8] = source_slice;
  end

  // floor((a + 2^15) / 2^16) is floor(a / 2^16) plus bit 15
  srv_adder #(
    .WIDTH (25)
  ) u_result_round (
    .a        ({result_source[39], result_source[39:16]}),
    .b        ('0),
    .carry_in (result_source[15]),
    .sum      (rounded)
  );

  assign result_clamp = rounded[24] != rounded[23];
  assign result_value = result_clamp ? {rounded[24], {23{~rounded[24]}}} : rounded[23:0];
  assign result_fraction = result_clamp ? 16'sd0 : result_source[15:0];

  // Gain mantissa, 18 bits
  assign gain_clamp = (result_value[23:17] != {7{result_value[17]}});
  assign gain_value = gain_clamp ? {result_value[23], {17{~result_value[23]}}} : result_value[17:0];

  // Axis output u
  logic signed [23:0] output_value [AXES];
  logic [AXES-1:0]    output_clamp;

  for (genvar axis = 0; axis < AXES; axis++) begin : g_output
    logic signed [24:0] output_sum;

    srv_adder #(
      .WIDTH (25)
    ) u_output_add (
      .a        (25'(history_x[axis][8])),
      .b        (25'(feedforward_q[axis])),
      .carry_in (1'b0),
      .sum      (output_sum)
    );

    assign output_clamp[axis] = output_sum[24] != output_sum[23];
    assign output_value[axis] = output_clamp[axis] ? {output_sum[24], {23{~output_sum[24]}}} : output_sum[23:0];
  end

  // Data operand
  logic signed [23:0] history_value;
  logic signed [23:0] axis_output;
  logic               axis_output_clamp;

  always_comb begin
    history_value = history_x[0][0];
    axis_output = output_value[0];
    axis_output_clamp = output_clamp[0];
    for (int axis = 0; axis < AXES; axis++) begin
      if (axis_is(read_axis_q, 1'(axis))) begin
        history_value = history_x[axis][0];
        for (int entry = 1; entry < 9; entry++) begin
          if (read_history_read_q == 4'(entry)) begin
            history_value = history_x[axis][entry];
          end
        end
        axis_output = output_value[axis];
        axis_output_clamp = output_clamp[axis];
      end
    end
  end

  always_ff @(posedge clk) begin
    case (read_data_source_q)
      DATA_BUS: data_q <= read_data_q;
      DATA_RESULT: data_q <= result_value;
      DATA_HISTORY: data_q <= history_value;
      DATA_OUTPUT: data_q <= axis_output;
      default: data_q <= data_q;
    endcase
  end

  // History, one clock gate per entry (x_k with phi_(k-1))
  for (genvar axis = 0; axis < AXES; axis++) begin : g_history
    for (genvar entry = 0; entry < 9; entry++) begin : g_entry
      logic               entry_clk;
      logic signed [23:0] x_q;

      srv_clock_gate u_cg_history (
        .clk         (clk),
        .enable      (read_history_write_q && read_history_index_q == 4'(entry)
                      && axis_is(read_result_axis_q, 1'(axis))),
        .test_enable (test_enable),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        x_q <= result_value;
      end

      assign history_x[axis][entry] = x_q;

      if (entry > 0) begin : g_fraction
        logic signed [15:0] phi_q;

        always_ff @(posedge entry_clk) begin
          phi_q <= result_fraction;
        end

        assign history_phi[axis][entry-1] = phi_q;
      end
    end
  end

  // Gain and feedforward
  for (genvar axis = 0; axis < AXES; axis++) begin : g_axis_words
    logic signed [17:0] gain_word_q;
    logic signed [23:0] feedforward_word_q;

    always_ff @(posedge clk) begin
      if (read_gain_write_q && axis_is(read_result_axis_q, 1'(axis))) begin
        gain_word_q <= gain_value;
      end
      if (read_feedforward_q[axis]) begin
        feedforward_word_q <= read_data_q;
      end
    end

    assign gain_q[axis] = gain_word_q;
    assign feedforward_q[axis] = feedforward_word_q;
  end

  // Preload P(s1) or sat_40(P(s2) + phi) from the state buses
  logic [31:0]        capture_word;
  logic signed [15:0] capture_phi;
  logic signed [40:0] preload_sum;
  logic               preload_overflow;
  logic               preload_clamp;
  logic signed [39:0] preload_value;

  always_comb begin
    capture_word = preload_bus_of(0) ? state_bus_b : state_bus_a;
    capture_phi = history_phi[0][0];
    for (int axis = 0; axis < AXES; axis++) begin
      if (read_preload_q[axis]) begin
        capture_word = preload_bus_of(axis) ? state_bus_b : state_bus_a;
        capture_phi = history_phi[axis][0];
        for (int entry = 1; entry < 8; entry++) begin
          if (read_preload_biquad_q == 3'(entry)) begin
            capture_phi = history_phi[axis][entry];
          end
        end
      end
    end
  end

  // The low byte of P(s2) is zero, so only the upper 33 bits need an adder
  logic [32:0] preload_upper;

  srv_adder #(
    .WIDTH (33)
  ) u_preload_add (
    .a        ({capture_word[31], capture_word}),
    .b        (33'(signed'(capture_phi[15:8]))),
    .carry_in (1'b0),
    .sum      (preload_upper)
  );

  assign preload_sum = {preload_upper, capture_phi[7:0]};
  assign preload_overflow = preload_sum[40] != preload_sum[39];
  assign preload_clamp = (|read_preload_q) && read_preload_from_s2_q && preload_overflow;

  always_comb begin
    if (!read_preload_from_s2_q) begin
      preload_value = signed'({capture_word, 8'd0});
    end else if (preload_overflow) begin
      preload_value = {preload_sum[40], {39{~preload_sum[40]}}};
    end else begin
      preload_value = preload_sum[39:0];
    end
  end

  for (genvar axis = 0; axis < AXES; axis++) begin : g_preload
    logic signed [39:0] preload_word_q;

    always_ff @(posedge clk) begin
      if (read_preload_q[axis]) begin
        preload_word_q <= preload_value;
      end
    end

    assign preload_q[axis] = preload_word_q;
  end

  // State word S() of acc_s1 or acc_s2
  logic signed [39:7] state_source;
  logic signed [32:0] state_rounded;
  logic               state_clamp;

  always_comb begin
    state_source = acc_s1[0][39:7];
    for (int axis = 0; axis < AXES; axis++) begin
      if (axis_is(read_state_axis_q, 1'(axis))) begin
        state_source = read_state_second_q ? acc_s2[axis][39:7] : acc_s1[axis][39:7];
      end
    end
  end

  // floor((a + 2^7) / 2^8) is floor(a / 2^8) plus bit 7
  srv_adder #(
    .WIDTH (33)
  ) u_state_round (
    .a        ({state_source[39], state_source[39:8]}),
    .b        ('0),
    .carry_in (state_source[7]),
    .sum      (state_rounded)
  );

  assign state_clamp = state_rounded[32] != state_rounded[31];

  always_ff @(posedge clk) begin
    if (read_state_out_q) begin
      state_out_q <= state_clamp ? {state_rounded[32], {31{~state_rounded[32]}}} : state_rounded[31:0];
    end
  end

  // Control beside the operands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_shadow_read_q <= 1'b0;
      operand_shadow_bank_q <= 1'b0;
      operand_axis_q <= 1'b0;
      operand_use_gain_q <= 1'b0;
      operand_accumulate_q <= 1'b0;
      operand_target_q <= TARGET_X;
      operand_base_q <= BASE_SELF;
      sat_result_q <= 1'b0;
      sat_state_q <= 1'b0;
    end else begin
      operand_shadow_read_q <= read_shadow_read_q;
      operand_shadow_bank_q <= read_shadow_bank_q;
      operand_axis_q <= read_axis_q;
      operand_use_gain_q <= read_use_gain_q;
      operand_accumulate_q <= read_accumulate_q;
      operand_target_q <= read_target_q;
      operand_base_q <= read_base_q;
      sat_result_q <= (result_clamp && (read_data_source_q == DATA_RESULT || read_history_write_q
                                        || read_gain_write_q))
                   || (read_gain_write_q && gain_clamp)
                   || (read_data_source_q == DATA_OUTPUT && axis_output_clamp);
      sat_state_q <= read_state_out_q && state_clamp;
    end
  end

  // Multiplier step, coefficient from the bank read register or from the gain register
  logic [22:0]        bank_word;
  logic signed [17:0] coefficient;
  logic [4:0]         coefficient_shift;
  logic signed [41:0] product;

  always_comb begin
    bank_word = bank_rdata[0][22:0];
    coefficient = gain_q[0];
    for (int axis = 0; axis < AXES; axis++) begin
      if (axis_is(operand_axis_q, 1'(axis))) begin
        bank_word = bank_rdata[axis][22:0];
        coefficient = gain_q[axis];
      end
    end
    if (!operand_use_gain_q) begin
      coefficient = bank_word[17:0];
    end
  end

  // The gain has the fixed shift 6
  assign coefficient_shift = operand_use_gain_q ? 5'd6 : bank_word[22:18];

  srv_multiplier u_multiplier (
    .data        (data_q),
    .coefficient (coefficient),
    .product     (product)
  );

  always_ff @(posedge clk) begin
    product_q <= product;
    shift_q <= coefficient_shift;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_accumulate_q <= 1'b0;
      for (int slice = 0; slice < SLICES; slice++) begin
        product_axis_copy_q[slice] <= 1'b0;
        product_accumulate_copy_q[slice] <= 1'b0;
        product_target_copy_q[slice] <= TARGET_X;
        product_base_copy_q[slice] <= BASE_SELF;
      end
    end else begin
      product_accumulate_q <= operand_accumulate_q;
      for (int slice = 0; slice < SLICES; slice++) begin
        product_axis_copy_q[slice] <= operand_axis_q;
        product_accumulate_copy_q[slice] <= operand_accumulate_q;
        product_target_copy_q[slice] <= operand_target_q;
        product_base_copy_q[slice] <= operand_base_q;
      end
    end
  end

  // Shadow read data back to the register file
  always_ff @(posedge clk) begin
    if (operand_shadow_read_q) begin
      shadow_rdata_q <= (AXES > 1 && operand_shadow_bank_q) ? bank_rdata[AXES-1] : bank_rdata[0];
    end
  end

  // Accumulate step, floor(product * 2^8 / 2^s) plus base, saturated to 40 bits
  logic signed [49:0] scaled;
  logic signed [39:0] base_value;
  logic signed [50:0] total;
  logic               total_clamp;
  logic signed [39:0] accumulated;

  assign scaled = signed'({product_q, 8'd0}) >>> shift_q;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_base_value
    logic [7:0] base_slice;

    always_comb begin
      base_slice = '0;
      for (int axis = 0; axis < AXES; axis++) begin
        if (axis_is(product_axis_copy_q[slice], 1'(axis))) begin
          if (product_base_copy_q[slice] == BASE_PRELOAD) begin
            base_slice = preload_q[axis][8*slice +: 8];
          end else if (product_base_copy_q[slice] == BASE_SELF) begin
            case (product_target_copy_q[slice])
              TARGET_X: base_slice = acc_x[axis][8*slice +: 8];
              TARGET_Y: base_slice = acc_y[axis][8*slice +: 8];
              TARGET_S1: base_slice = acc_s1[axis][8*slice +: 8];
              TARGET_S2: base_slice = acc_s2[axis][8*slice +: 8];
              default: base_slice = '0;
            endcase
          end
        end
      end
    end

    assign base_value[8*slice +: 8] = base_slice;
  end

  srv_adder #(
    .WIDTH (51)
  ) u_accumulate_add (
    .a        (51'(base_value)),
    .b        (51'(scaled)),
    .carry_in (1'b0),
    .sum      (total)
  );

  assign total_clamp = total[50:39] != {12{total[39]}};
  assign accumulated = total_clamp ? {total[50], {39{~total[50]}}} : total[39:0];

  for (genvar axis = 0; axis < AXES; axis++) begin : g_accumulators
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      logic       write_here;
      logic [7:0] x_q;
      logic [7:0] y_q;
      logic [7:0] s1_q;
      logic [7:0] s2_q;

      assign write_here = product_accumulate_copy_q[slice] && axis_is(product_axis_copy_q[slice], 1'(axis));

      always_ff @(posedge clk) begin
        if (write_here && product_target_copy_q[slice] == TARGET_X) begin
          x_q <= accumulated[8*slice +: 8];
        end
        if (write_here && product_target_copy_q[slice] == TARGET_Y) begin
          y_q <= accumulated[8*slice +: 8];
        end
        if (write_here && product_target_copy_q[slice] == TARGET_S1) begin
          s1_q <= accumulated[8*slice +: 8];
        end
        if (write_here && product_target_copy_q[slice] == TARGET_S2) begin
          s2_q <= accumulated[8*slice +: 8];
        end
      end

      assign acc_x[axis][8*slice +: 8] = x_q;
      assign acc_y[axis][8*slice +: 8] = y_q;
      assign acc_s1[axis][8*slice +: 8] = s1_q;
      assign acc_s2[axis][8*slice +: 8] = s2_q;
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_lane_product
    always_ff @(posedge clk) begin
      if (product_accumulate_copy_q[slice] && product_target_copy_q[slice] == TARGET_PRODUCT) begin
        lane_product_q[8*slice +: 8] <= accumulated[8*slice +: 8];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_acc_q <= 1'b0;
    end else begin
      sat_acc_q <= (product_accumulate_q && total_clamp) || preload_clamp;
    end
  end

endmodule
