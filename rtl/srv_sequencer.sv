// Fixed schedule of the lanes. One control word a cycle goes to every lane: head products as the front end takes
// heads, the gain interpolation after the strobe that opens a set, and from head 11 on a timed run of gain,
// biquad chain, decoupling and state products, with the state SRAM ports and the feedforward words in step.
// Shadow-page accesses fill cycles in which no lane reads its bank. The page select, the page swap and the
// saturation flags of a set are kept here, and flags of the open phase wait until head 11 shows the set good.
module srv_sequencer
  import srv_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic              clk,
  input  logic              rst_n,

  // front end
  input  logic [1:0]        fe_state,
  input  logic              set_open,
  input  logic              set_good,
  input  logic              set_drop,
  input  logic              head_go,
  input  logic [3:0]        head_index,
  input  logic              head_possible,
  input  logic              sat_error,
  input  logic              sat_feedforward,
  output send_plan_t        send_plan_q,
  output logic              heads_allowed_q,
  output logic              running_q,

  // gain scheduler
  input  logic [2:0]        grid_column,
  input  logic [2:0]        grid_row,

  // lanes
  output broadcast_t        broadcast_q,
  input  logic [LANES-1:0]  lane_sat_acc,
  input  logic [LANES-1:0]  lane_sat_result,
  input  logic [LANES-1:0]  lane_sat_state,
  input  logic [31:0]       lane_shadow_rdata [LANES],

  // state SRAM ports and decoupling
  output state_port_t       s1_port_a_q,
  output state_port_t       s1_port_b_q,
  output state_port_t       s2_port_a_q,
  output state_port_t       s2_port_b_q,
  output logic              product_valid_q,
  input  logic              clear_running,

  // register file
  input  logic              swap_pending,
  output logic              swap_done_q,
  output logic              active_page_q,
  input  logic              sh_req,
  input  logic              sh_write,
  input  logic [2:0]        sh_bank,
  input  logic [6:0]        sh_word,
  output logic              sh_done_q,
  output logic [31:0]       sh_rdata,
  output logic              ev_sat_error_q,
  output logic              ev_sat_acc_q,
  output logic              ev_sat_result_q,
  output logic              ev_sat_state_q
);

  localparam int AXES = 6 / LANES;
  localparam int SLOT = 4 + 2 * AXES;
  localparam int STATE_BASE = 36 + 12 * AXES;
  localparam int GAIN_LOAD = 6 + 3 * AXES;
  localparam int GAIN_LAST = GAIN_LOAD + AXES - 1;
  localparam int HEADS_OPEN = 4 * AXES;

  localparam logic [1:0] FRONT_OPEN = 2'd2;

  // Bank words
  localparam int WORD_GRID = 12;
  localparam int WORD_BIQUAD = 76;
  localparam int WORD_DECOUPLE = 116;

  // Run edges are counted from the edge that registers head 11, and gain edges from the opening strobe
  logic [7:0] run_count;
  logic [4:0] gain_count;
  logic       gain_running;
  logic [7:0] run_edge;
  logic [7:0] run_next_edge;
  logic [4:0] gain_edge;
  logic [4:0] gain_next_edge;

  assign run_edge = run_count + 8'd1;
  assign run_next_edge = run_count + 8'd2;
  assign gain_edge = gain_count + 5'd1;
  assign gain_next_edge = gain_count + 5'd2;

  // Broadcast edge of the s2 preload of a pair of lanes for one biquad. With six lanes the s2 ports are busy
  // with state writes in the middle three cycles of each slot, so the third pair reads at the end of it.
  function automatic int state_capture(input int biquad, input int pair);
    int offset;
    if (AXES == 1) begin
      offset = (pair == 2) ? 5 : pair;
      return 41 + 6 * biquad + offset;
    end
    return 51 + 8 * biquad + pair;
  endfunction

  // Broadcast edge at which a group of lanes loads S() of acc_s1 or acc_s2 into its state word. The new state
  // stays in its accumulator until then, and the state SRAM is written three edges later.
  function automatic int state_out_edge(input int biquad, input int group, input int axis, input logic second);
    if (AXES == 1) begin
      return STATE_BASE + 6 * biquad + 2 + group + (second ? 1 : 0);
    end
    return STATE_BASE + 8 * biquad + 4 + axis + 2 * group + (second ? 2 : 0);
  endfunction

  // The run ends with the command for the last s2 write
  localparam int RUN_LAST = state_out_edge(7, (LANES + 1) / 2 - 1, AXES - 1, 1'b1) + 3;

  // One state SRAM access
  function automatic state_port_t port_access(input logic write, input logic [5:0] word, input logic [2:0] lane);
    state_port_t access;
    access.enable = 1'b1;
    access.write = write;
    access.word = word;
    access.lane = lane;
    return access;
  endfunction

  // Axis of a preload unit (units are numbered axis-major over the lanes)
  function automatic int unit_axis(input int unit_index);
    return AXES * (unit_index % LANES) + unit_index / LANES;
  endfunction

  // Control word of the timed run
  function automatic broadcast_t run_word(input logic [7:0] edge_index, input logic page);
    broadcast_t word;
    word = '0;
    for (int axis = 0; axis < AXES; axis++) begin
      // gain product v * g
      if (edge_index == 8'(4 + axis)) begin
        word.data_source = DATA_RESULT;
        word.result_axis = 1'(axis);
        word.axis = 1'(axis);
        word.use_gain = 1'b1;
        word.accumulate = 1'b1;
        word.target = TARGET_X;
        word.base = BASE_ZERO;
      end
      // b0 chain, x_k into the history as it enters the operand
      for (int biquad = 0; biquad < 8; biquad++) begin
        if (edge_index == 8'(7 + 3 * biquad + axis)) begin
          word.bank_read = 1'b1;
          word.bank_address = {page, 7'(WORD_BIQUAD + 5 * biquad)};
          word.data_source = DATA_RESULT;
          word.result_from_y = (biquad != 0);
          word.result_axis = 1'(axis);
          word.axis = 1'(axis);
          word.accumulate = 1'b1;
          word.target = TARGET_Y;
          word.base = BASE_PRELOAD;
          word.history_write = 1'b1;
          word.history_index = 4'(biquad);
        end
      end
      // x_8 into the history
      if (edge_index == 8'(31 + axis)) begin
        word.result_from_y = 1'b1;
        word.result_axis = 1'(axis);
        word.history_write = 1'b1;
        word.history_index = 4'd8;
      end
      // decoupling products u * D_j
      for (int actuator = 0; actuator < 12; actuator++) begin
        if (edge_index == 8'(33 + AXES * actuator + axis)) begin
          word.bank_read = 1'b1;
          word.bank_address = {page, 7'(WORD_DECOUPLE + actuator)};
          word.data_source = DATA_OUTPUT;
          word.axis = 1'(axis);
          word.accumulate = 1'b1;
          word.target = TARGET_PRODUCT;
          word.base = BASE_ZERO;
        end
      end
      // state products b1 x_k, b2 x_k, na1 x_(k+1), na2 x_(k+1)
      for (int biquad = 0; biquad < 8; biquad++) begin
        for (int step = 0; step < 4; step++) begin
          if (edge_index == 8'(STATE_BASE - 3 + SLOT * biquad + AXES * step + axis)) begin
            word.bank_read = 1'b1;
            word.bank_address = {page, 7'(WORD_BIQUAD + 5 * biquad + 1 + step)};
            word.data_source = DATA_HISTORY;
            word.history_read = 4'(biquad + step / 2);
            word.axis = 1'(axis);
            word.accumulate = 1'b1;
            if (step % 2 == 0) begin
              word.target = TARGET_S1;
            end else begin
              word.target = TARGET_S2;
            end
            if (step == 0) begin
              word.base = BASE_PRELOAD;
            end else if (step == 1) begin
              word.base = BASE_ZERO;
            end else begin
              word.base = BASE_SELF;
            end
          end
        end
      end
    end
    // feedforward words from the front end
    for (int target_axis = 0; target_axis < 6; target_axis++) begin
      if (edge_index == 8'(3 + target_axis)) begin
        word.feedforward_write = 1'b1;
        word.feedforward_axis = 3'(target_axis);
      end
    end
    // preload captures, s1 for the chain and s2 with phi for the states
    for (int biquad = 0; biquad < 8; biquad++) begin
      for (int pair = 0; pair < 3; pair++) begin
        if (edge_index == 8'(6 + 3 * biquad + pair)) begin
          word.preload = 1'b1;
          word.preload_pair = 2'(pair);
        end
        if (edge_index == 8'(state_capture(biquad, pair))) begin
          word.preload = 1'b1;
          word.preload_pair = 2'(pair);
          word.preload_from_s2 = 1'b1;
          word.preload_biquad = 3'(biquad);
        end
      end
    end
    // state words out of the accumulators
    for (int biquad = 0; biquad < 8; biquad++) begin
      for (int group = 0; group < (LANES + 1) / 2; group++) begin
        for (int axis = 0; axis < AXES; axis++) begin
          if (edge_index == 8'(state_out_edge(biquad, group, axis, 1'b0))) begin
            word.s1_out = 1'b1;
            word.s1_group = 2'(group);
            word.s1_axis = 1'(axis);
          end
          if (edge_index == 8'(state_out_edge(biquad, group, axis, 1'b1))) begin
            word.s2_out = 1'b1;
            word.s2_group = 2'(group);
            word.s2_axis = 1'(axis);
          end
        end
      end
    end
    return word;
  endfunction

  // Control word of the gain interpolation
  function automatic broadcast_t gain_word(input logic [4:0] edge_index, input logic page,
                                           input logic [2:0] column, input logic [2:0] row);
    broadcast_t word;
    logic [6:0] corner;
    word = '0;
    corner = 7'(WORD_GRID) + {row, 3'd0} + 7'(column);
    for (int pair = 0; pair < 4; pair++) begin
      for (int axis = 0; axis < AXES; axis++) begin
        if (edge_index == 5'(3 + AXES * pair + axis)) begin
          word.bank_read = 1'b1;
          word.bank_address = {page, corner + 7'((pair / 2) * 8 + pair % 2)};
          if (axis == 0) begin
            word.data_source = DATA_BUS;
          end else begin
            word.data_source = DATA_HOLD;
          end
          word.axis = 1'(axis);
          word.accumulate = 1'b1;
          word.target = TARGET_X;
          if (pair == 0) begin
            word.base = BASE_ZERO;
          end else begin
            word.base = BASE_SELF;
          end
        end
      end
    end
    for (int axis = 0; axis < AXES; axis++) begin
      if (edge_index == 5'(GAIN_LOAD + axis)) begin
        word.result_axis = 1'(axis);
        word.gain_write = 1'b1;
      end
    end
    return word;
  endfunction

  // Cycles in which the bank or the data bus is taken
  function automatic logic run_busy(input logic [7:0] edge_index);
    logic busy;
    busy = 1'b0;
    for (int axis = 0; axis < AXES; axis++) begin
      for (int biquad = 0; biquad < 8; biquad++) begin
        busy |= edge_index == 8'(7 + 3 * biquad + axis);
        for (int step = 0; step < 4; step++) begin
          busy |= edge_index == 8'(STATE_BASE - 3 + SLOT * biquad + AXES * step + axis);
        end
      end
      for (int actuator = 0; actuator < 12; actuator++) begin
        busy |= edge_index == 8'(33 + AXES * actuator + axis);
      end
    end
    for (int target_axis = 0; target_axis < 6; target_axis++) begin
      busy |= edge_index == 8'(3 + target_axis);
    end
    return busy;
  endfunction

  function automatic logic gain_busy(input logic [4:0] edge_index);
    logic busy;
    busy = 1'b0;
    for (int operation = 0; operation < 4 * AXES; operation++) begin
      if (edge_index == 5'(3 + operation)) begin
        busy = 1'b1;
      end
    end
    return busy;
  endfunction

  // Run and gain counters
  logic run_start;

  assign run_start = head_go && head_index == 4'd11;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_count <= '0;
      running_q <= 1'b0;
      gain_count <= '0;
      gain_running <= 1'b0;
      heads_allowed_q <= 1'b0;
    end else begin
      if (run_start) begin
        run_count <= 8'd1;
        running_q <= 1'b1;
      end else if (running_q) begin
        run_count <= run_edge;
        if (run_edge == 8'(RUN_LAST)) begin
          running_q <= 1'b0;
        end
      end
      if (set_open) begin
        gain_count <= 5'd1;
        gain_running <= 1'b1;
      end else if (gain_running) begin
        gain_count <= gain_edge;
        if (gain_edge == 5'(GAIN_LAST)) begin
          gain_running <= 1'b0;
        end
      end
      // heads follow the gain products of their own set only
      if (set_open || run_start || set_drop) begin
        heads_allowed_q <= 1'b0;
      end else if (gain_running && gain_edge == 5'(HEADS_OPEN)) begin
        heads_allowed_q <= 1'b1;
      end
    end
  end

  // Second product of a head with two axes per lane
  logic       second_head_q;
  logic [3:0] second_index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_head_q <= 1'b0;
      second_index_q <= '0;
    end else begin
      second_head_q <= (AXES > 1) && head_go;
      second_index_q <= head_index;
    end
  end

  // Page swap when no set is open or in flight, or at the strobe that opens one
  logic swap_now;

  assign swap_now = swap_pending && !swap_done_q
                 && (set_open || (fe_state != FRONT_OPEN && !running_q && !clear_running));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_page_q <= 1'b0;
      swap_done_q <= 1'b0;
    end else begin
      swap_done_q <= swap_now;
      if (swap_now) begin
        active_page_q <= ~active_page_q;
      end
    end
  end

  // Shadow accesses take a cycle in which no head, run or gain product uses the bank or the data bus
  logic       shadow_busy_q;
  logic       shadow_plan_q;
  logic       shadow_free;
  logic [3:0] shadow_delay_q;
  logic [2:0] shadow_lane_q;

  assign shadow_free = !head_possible && !((AXES > 1) && head_go)
                    && !(running_q && run_busy(run_next_edge))
                    && !(gain_running && gain_busy(gain_next_edge));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_busy_q <= 1'b0;
      shadow_plan_q <= 1'b0;
      shadow_delay_q <= '0;
      shadow_lane_q <= '0;
      sh_done_q <= 1'b0;
    end else begin
      shadow_plan_q <= sh_req && !shadow_busy_q && shadow_free;
      if (sh_req && !shadow_busy_q && shadow_free) begin
        shadow_busy_q <= 1'b1;
      end else if (!sh_req) begin
        shadow_busy_q <= 1'b0;
      end
      shadow_delay_q <= {shadow_delay_q[2:0], shadow_plan_q};
      sh_done_q <= shadow_delay_q[3];
      shadow_lane_q <= 3'(sh_bank / 3'(AXES));
    end
  end

  always_comb begin
    sh_rdata = lane_shadow_rdata[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (shadow_lane_q == 3'(lane)) begin
        sh_rdata = lane_shadow_rdata[lane];
      end
    end
  end

  // Control word
  broadcast_t next_word;
  logic       head_word;

  always_comb begin
    next_word = '0;
    if (running_q) begin
      next_word = run_word(run_edge, active_page_q);
    end
    if (gain_running) begin
      next_word = next_word | gain_word(gain_edge, active_page_q, grid_column, grid_row);
    end
    if (head_go) begin
      next_word.bank_read = 1'b1;
      next_word.bank_address = {active_page_q, 3'd0, head_index};
      next_word.data_source = DATA_BUS;
      next_word.axis = 1'b0;
      next_word.accumulate = 1'b1;
      next_word.target = TARGET_X;
      if (head_index == 4'd0) begin
        next_word.base = BASE_ZERO;
      end else begin
        next_word.base = BASE_SELF;
      end
    end
    if (second_head_q) begin
      next_word.bank_read = 1'b1;
      next_word.bank_address = {active_page_q, 3'd0, second_index_q};
      next_word.data_source = DATA_HOLD;
      next_word.axis = 1'b1;
      next_word.accumulate = 1'b1;
      next_word.target = TARGET_X;
      if (second_index_q == 4'd0) begin
        next_word.base = BASE_ZERO;
      end else begin
        next_word.base = BASE_SELF;
      end
    end
    if (shadow_plan_q) begin
      next_word.shadow = 1'b1;
      next_word.shadow_write = sh_write;
      next_word.shadow_bank = sh_bank;
      next_word.bank_address = {~active_page_q, sh_word};
    end
  end

  assign head_word = head_go || second_head_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast_q <= '0;
    end else begin
      broadcast_q <= next_word;
    end
  end

  // What the front end sends with the next control word
  send_plan_t next_plan;

  always_comb begin
    next_plan = '0;
    if (running_q) begin
      for (int target_axis = 0; target_axis < 6; target_axis++) begin
        if (run_next_edge == 8'(3 + target_axis)) begin
          next_plan.kind = SEND_FEEDFORWARD;
          next_plan.index = 3'(target_axis);
        end
      end
    end
    if (gain_running) begin
      for (int pair = 0; pair < 4; pair++) begin
        if (gain_next_edge == 5'(3 + AXES * pair)) begin
          next_plan.kind = SEND_WEIGHT;
          next_plan.index = 3'(pair);
        end
      end
    end
    if (sh_req && !shadow_busy_q && shadow_free) begin
      next_plan.kind = SEND_SHADOW;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_plan_q <= '0;
    end else begin
      send_plan_q <= next_plan;
    end
  end

  // State SRAM ports, two cycles ahead of the SRAM edge
  state_port_t next_s1_a;
  state_port_t next_s1_b;
  state_port_t next_s2_a;
  state_port_t next_s2_b;
  logic        next_product_valid;

  always_comb begin
    next_s1_a = '0;
    next_s1_b = '0;
    next_s2_a = '0;
    next_s2_b = '0;
    next_product_valid = 1'b0;
    if (running_q) begin
      for (int biquad = 0; biquad < 8; biquad++) begin
        for (int pair = 0; pair < 3; pair++) begin
          // s1 for the chain, s2 for the state phase
          if (run_edge == 8'(5 + 3 * biquad + pair)) begin
            next_s1_a = port_access(1'b0, 6'(8 * unit_axis(2 * pair) + biquad), 3'd0);
            next_s1_b = port_access(1'b0, 6'(8 * unit_axis(2 * pair + 1) + biquad), 3'd0);
          end
          if (run_edge == 8'(state_capture(biquad, pair) - 1)) begin
            next_s2_a = port_access(1'b0, 6'(8 * unit_axis(2 * pair) + biquad), 3'd0);
            next_s2_b = port_access(1'b0, 6'(8 * unit_axis(2 * pair + 1) + biquad), 3'd0);
          end
        end
        // new states, from the state words that the lanes load at the same edge
        for (int group = 0; group < (LANES + 1) / 2; group++) begin
          for (int axis = 0; axis < AXES; axis++) begin
            if (run_edge == 8'(state_out_edge(biquad, group, axis, 1'b0) + 3)) begin
              next_s1_a = port_access(1'b1, 6'(8 * (AXES * 2 * group + axis) + biquad), 3'(2 * group));
              if (2 * group + 1 < LANES) begin
                next_s1_b = port_access(1'b1, 6'(8 * (AXES * (2 * group + 1) + axis) + biquad), 3'(2 * group + 1));
              end
            end
            if (run_edge == 8'(state_out_edge(biquad, group, axis, 1'b1) + 3)) begin
              next_s2_a = port_access(1'b1, 6'(8 * (AXES * 2 * group + axis) + biquad), 3'(2 * group));
              if (2 * group + 1 < LANES) begin
                next_s2_b = port_access(1'b1, 6'(8 * (AXES * (2 * group + 1) + axis) + biquad), 3'(2 * group + 1));
              end
            end
          end
        end
      end
      // the lane product of the last axis of an actuator is registered
      for (int actuator = 0; actuator < 12; actuator++) begin
        if (run_edge == 8'(38 + AXES * actuator + AXES - 1)) begin
          next_product_valid = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_port_a_q <= '0;
      s1_port_b_q <= '0;
      s2_port_a_q <= '0;
      s2_port_b_q <= '0;
      product_valid_q <= 1'b0;
    end else begin
      s1_port_a_q <= next_s1_a;
      s1_port_b_q <= next_s1_b;
      s2_port_a_q <= next_s2_a;
      s2_port_b_q <= next_s2_b;
      product_valid_q <= next_product_valid;
    end
  end

  // Saturation flags. Every event is traced back to the control word that caused it. Products of the open
  // phase belong to their set and wait in pending until head 11 shows the set good, and the rest count at once.
  typedef enum logic [1:0] {
    SET_UNDECIDED = 2'd0,
    SET_COMMITTED = 2'd1,
    SET_DROPPED = 2'd2
  } set_status_t;

  set_status_t set_status_q;
  logic        set_id_q;
  logic [2:0]  pending_q;
  logic [5:0]  tag_open_q;
  logic [5:0]  tag_id_q;
  logic        word_open;

  assign word_open = head_word || gain_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_open_q <= '0;
      tag_id_q <= '0;
    end else begin
      tag_open_q <= {tag_open_q[4:0], word_open};
      tag_id_q <= {tag_id_q[4:0], set_id_q};
    end
  end

  // SAT_ERROR comes from the front end with the word, SAT_RESULT three cycles later and SAT_ACC five
  logic [2:0] raw_event;
  logic [2:0] event_open;
  logic [2:0] event_own;
  logic [2:0] event_direct;
  logic [2:0] event_held;
  logic [2:0] event_out;

  assign raw_event = {|lane_sat_acc, |lane_sat_result, sat_error};
  assign event_open = {tag_open_q[5], tag_open_q[3], tag_open_q[0]};
  assign event_own = {tag_id_q[5], tag_id_q[3], tag_id_q[0]} ~^ {3{set_id_q}};

  always_comb begin
    event_direct = raw_event & ~event_open;
    event_held = '0;
    for (int flag = 0; flag < 3; flag++) begin
      if (raw_event[flag] && event_open[flag] && event_own[flag]) begin
        if (set_status_q == SET_COMMITTED) begin
          event_direct[flag] = 1'b1;
        end else if (set_status_q == SET_UNDECIDED) begin
          event_held[flag] = 1'b1;
        end
      end
    end
    event_out = event_direct;
    if (set_good && set_status_q == SET_UNDECIDED) begin
      event_out = event_direct | event_held | pending_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_status_q <= SET_DROPPED;
      set_id_q <= 1'b0;
      pending_q <= '0;
      ev_sat_error_q <= 1'b0;
      ev_sat_acc_q <= 1'b0;
      ev_sat_result_q <= 1'b0;
      ev_sat_state_q <= 1'b0;
    end else begin
      if (set_open) begin
        set_status_q <= SET_UNDECIDED;
        set_id_q <= ~set_id_q;
        pending_q <= '0;
      end else if (set_good) begin
        set_status_q <= SET_COMMITTED;
        pending_q <= '0;
      end else if (set_drop) begin
        set_status_q <= SET_DROPPED;
        pending_q <= '0;
      end else begin
        pending_q <= pending_q | event_held;
      end
      ev_sat_error_q <= event_out[0];
      ev_sat_result_q <= event_out[1] || sat_feedforward;
      ev_sat_acc_q <= event_out[2];
      ev_sat_state_q <= |lane_sat_state;
    end
  end

endmodule
