// Metrology and trajectory ports. A strobe opens a set; the trajectory words are buffered, and each head is
// turned into its error against the buffered expected reading and sent to the lanes as it arrives. The front
// end checks the framing of both streams, keeps the X and Y positions of the set for the gain scheduler, and
// drives the broadcast data bus, which also carries the gain weights, the feedforwards and shadow write data.
module srv_frontend
  import srv_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              sync_rst_n,
  input  logic              test_enable,

  // ports
  input  logic              sample_strobe,
  input  logic              met_valid,
  output logic              met_ready,
  input  logic [31:0]       met_data,
  input  logic              met_last,
  input  logic              trj_valid,
  output logic              trj_ready,
  input  logic [31:0]       trj_data,
  input  logic              trj_last,

  // configuration and status
  input  logic              ctrl_enable,
  input  logic [3:0]        sched_x_head,
  input  logic [3:0]        sched_y_head,
  input  logic [4:0]        sched_shift,
  input  logic [31:0]       x_origin,
  input  logic [31:0]       y_origin,
  input  logic              queue_empty,
  input  logic              clear_pending,
  input  logic              running,
  output logic [1:0]        fe_state,
  output logic              busy,

  // sequencer
  input  send_plan_t        send_plan,
  input  logic              heads_allowed,
  output logic              set_open_q,
  output logic              set_good_q,
  output logic              set_drop_q,
  output logic              head_go,
  output logic [3:0]        head_index,
  output logic              head_possible,
  output logic [31:0]       broadcast_data_q,
  output logic              sat_error_q,
  output logic              sat_feedforward_q,

  // weights, shadow data and positions
  input  logic [14:0]       weight [4],
  input  logic [31:0]       sh_wdata,
  output logic [32:0]       x_offset_q,
  output logic [32:0]       y_offset_q,
  output logic [4:0]        set_shift_q,

  // flag events
  output logic              ev_overrun_q,
  output logic              ev_met_framing_q,
  output logic              ev_trj_framing_q
);

  localparam int AXES = 6 / LANES;

  typedef enum logic [1:0] {
    DISCARD = 2'd0,
    IDLE = 2'd1,
    OPEN = 2'd2,
    BUSY = 2'd3
  } front_state_t;

  front_state_t state_q;
  front_state_t state_next;

  logic        strobe_previous_q;
  logic        busy_q;
  logic        overrun_seen_q;
  logic        disable_seen_q;
  logic        met_ready_q;
  logic        trj_ready_q;
  logic [3:0]  met_count_q;
  logic [4:0]  trj_count_q;

  // Lost samples whose words are still to be dropped, one count for each stream, and those lost during a set,
  // whose words come after the set's own and are added to both counts when the set ends
  logic [7:0]  met_lost_q;
  logic [7:0]  trj_lost_q;
  logic [7:0]  behind_q;
  logic        lost_strobe_q;

  logic [31:0] met_data_q;
  logic        met_fire_q;
  logic [3:0]  met_index_q;
  logic [31:0] trj_data_q;
  logic        trj_fire_q;
  logic [4:0]  trj_index_q;

  logic [31:0] expected [18];

  // state_q == OPEN and the framing of the words taken, kept as flops of their own because they start the
  // head path through the sequencer into the broadcast word
  logic        open_q;
  logic        met_misframed_q;
  logic        trj_misframed_q;

  assign met_ready = met_ready_q;
  assign trj_ready = trj_ready_q;
  assign fe_state = state_q;

  // Handshakes and strobe
  logic strobe;
  logic met_take;
  logic trj_take;

  assign strobe = sample_strobe && !strobe_previous_q;
  assign met_take = met_valid && met_ready_q;
  assign trj_take = trj_valid && trj_ready_q;

  // A word taken while its stream still owes lost samples is dropped, so only the others belong to the set
  logic met_dropping;
  logic trj_dropping;
  logic met_set_take;
  logic trj_set_take;

  assign met_dropping = met_lost_q != 8'd0;
  assign trj_dropping = trj_lost_q != 8'd0;
  assign met_set_take = met_take && state_q == OPEN && !met_dropping;
  assign trj_set_take = trj_take && state_q == OPEN && !trj_dropping;

  // Port registers. The strobe detector has no reset either: it follows the input through a servo reset, so the
  // first edge after the release sees a strobe only if the input was low in the cycle before.
  always_ff @(posedge clk) begin
    strobe_previous_q <= sample_strobe;
    met_data_q <= met_data;
    met_index_q <= met_count_q;
    trj_data_q <= trj_data;
    trj_index_q <= trj_count_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      met_fire_q <= 1'b0;
      trj_fire_q <= 1'b0;
      met_misframed_q <= 1'b0;
      trj_misframed_q <= 1'b0;
    end else begin
      met_fire_q <= met_set_take;
      trj_fire_q <= trj_set_take;
      met_misframed_q <= met_set_take && (met_last != (met_count_q == 4'd11));
      trj_misframed_q <= trj_set_take && (trj_last != (trj_count_q == 5'd17));
    end
  end

  // Words taken in the previous cycle
  logic met_framing;
  logic trj_framing;
  logic framing;
  logic head_last;

  assign met_framing = met_misframed_q && open_q;
  assign trj_framing = trj_misframed_q && open_q;
  assign framing = met_framing || trj_framing;
  assign head_go = met_fire_q && open_q && !met_misframed_q && !trj_misframed_q;
  assign head_index = met_index_q;
  assign head_last = head_go && met_index_q == 4'd11;
  assign head_possible = met_ready_q && state_q == OPEN && !met_dropping;

  // Set control
  logic open_now;
  logic overrun;
  logic overrun_seen_next;
  logic disable_seen_next;

  // A set ends in Discard if ENABLE was 0 in any cycle of it, even if it is 1 again by then
  assign disable_seen_next = disable_seen_q || ((state_q == OPEN || state_q == BUSY) && !ctrl_enable);

  always_comb begin
    state_next = state_q;
    open_now = 1'b0;
    overrun = 1'b0;
    overrun_seen_next = overrun_seen_q;
    case (state_q)
      DISCARD, IDLE: begin
        if (strobe && ctrl_enable) begin
          if (busy_q) begin
            overrun = 1'b1;
            state_next = DISCARD;
          end else begin
            open_now = 1'b1;
            overrun_seen_next = 1'b0;
            state_next = OPEN;
          end
        end else if (!ctrl_enable) begin
          state_next = DISCARD;
        end
      end
      OPEN: begin
        if (strobe && ctrl_enable && busy_q) begin
          overrun = 1'b1;
          overrun_seen_next = 1'b1;
        end
        if (framing) begin
          state_next = DISCARD;
        end else if (head_last) begin
          state_next = BUSY;
        end
      end
      default: begin
        if (strobe && ctrl_enable && busy_q) begin
          overrun = 1'b1;
          overrun_seen_next = 1'b1;
        end
        // lanes free and queue drained
        if (!running && queue_empty && (overrun_seen_next || disable_seen_next)) begin
          state_next = DISCARD;
        end else if (!running && queue_empty) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // Lost samples. Every strobe that opens no set adds one, and each dropped word with its last flag takes one off.
  // A set dropped for framing adds nothing, since its source may never send the last flag: Discard drops its words
  // until the next strobe. The strobe is counted a cycle late, which keeps the strobe pin out of the counters; a
  // sample's words cannot end that early, and two strobes are at least two cycles apart.
  logic       in_set;
  logic       set_ends;
  logic       met_lost_done;
  logic       trj_lost_done;
  logic [7:0] lost_added;
  logic [8:0] behind_sum;
  logic [7:0] behind_next;
  logic [8:0] met_lost_sum;
  logic [8:0] trj_lost_sum;
  logic [7:0] met_lost_kept;
  logic [7:0] trj_lost_kept;
  logic [7:0] met_lost_less;
  logic [7:0] trj_lost_less;
  logic [7:0] met_lost_next;
  logic [7:0] trj_lost_next;
  logic       met_dropping_next;
  logic       trj_dropping_next;

  assign in_set = state_q == OPEN || state_q == BUSY;
  assign set_ends = (state_q == OPEN && framing) || (state_q == BUSY && !running && queue_empty);
  assign met_lost_done = met_take && met_last && met_dropping;
  assign trj_lost_done = trj_take && trj_last && trj_dropping;

  // During a set a lost strobe waits in behind_q. Outside a set, or as the set ends, it goes to both counts.
  assign behind_sum = {1'b0, behind_q} + 9'(lost_strobe_q);
  assign behind_next = behind_sum[8] ? 8'd255 : behind_sum[7:0];
  assign lost_added = !in_set ? 8'(lost_strobe_q) : set_ends ? behind_next : 8'd0;

  // Both outcomes from registers, selected by the handshake
  assign met_lost_sum = {1'b0, met_lost_q} + {1'b0, lost_added};
  assign trj_lost_sum = {1'b0, trj_lost_q} + {1'b0, lost_added};
  assign met_lost_kept = met_lost_sum[8] ? 8'd255 : met_lost_sum[7:0];
  assign trj_lost_kept = trj_lost_sum[8] ? 8'd255 : trj_lost_sum[7:0];
  assign met_lost_less = met_lost_sum[8] ? 8'd255 : met_lost_sum[7:0] - 8'd1;
  assign trj_lost_less = trj_lost_sum[8] ? 8'd255 : trj_lost_sum[7:0] - 8'd1;
  assign met_lost_next = met_lost_done ? met_lost_less : met_lost_kept;
  assign trj_lost_next = trj_lost_done ? trj_lost_less : trj_lost_kept;

  assign met_dropping_next = (met_lost_q > 8'd1) || (met_dropping && !met_lost_done) || lost_added != 8'd0;
  assign trj_dropping_next = (trj_lost_q > 8'd1) || (trj_dropping && !trj_lost_done) || lost_added != 8'd0;

  // Ready for the next cycle. Both outcomes of our own handshake are worked out from registers, and the
  // handshake only selects one. Heads are gated by the registered trajectory count, so a head always finds its
  // expected reading in the buffer.
  function automatic logic head_ready(input logic [3:0] heads, input logic [4:0] words);
    return heads < 4'd12 && {1'b0, heads} < words && (heads != 4'd11 || words == 5'd18);
  endfunction

  logic met_ready_taken;
  logic met_ready_waiting;
  logic met_ready_next;
  logic trj_ready_next;

  assign met_ready_taken = heads_allowed && head_ready(met_count_q + 4'd1, trj_count_q) && AXES == 1;
  assign met_ready_waiting = heads_allowed && head_ready(met_count_q, trj_count_q);

  always_comb begin
    met_ready_next = met_dropping_next;
    trj_ready_next = trj_dropping_next;
    if (state_next == DISCARD) begin
      met_ready_next = 1'b1;
      trj_ready_next = 1'b1;
    end else if (state_next == OPEN && open_now) begin
      trj_ready_next = 1'b1;
    end else if (state_next == OPEN) begin
      if (!trj_dropping_next) begin
        trj_ready_next = trj_set_take ? trj_count_q < 5'd17 : trj_count_q < 5'd18;
      end
      if (!met_dropping_next) begin
        met_ready_next = met_set_take ? met_ready_taken : met_ready_waiting;
      end
    end
  end

  // Port registers, cleared at a clock edge so that a reset never changes the pins between edges
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      met_ready_q <= 1'b0;
      trj_ready_q <= 1'b0;
    end else begin
      met_ready_q <= met_ready_next;
      trj_ready_q <= trj_ready_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= DISCARD;
      open_q <= 1'b0;
      busy_q <= 1'b0;
      overrun_seen_q <= 1'b0;
      disable_seen_q <= 1'b0;
      met_lost_q <= '0;
      trj_lost_q <= '0;
      behind_q <= '0;
      lost_strobe_q <= 1'b0;
      met_count_q <= '0;
      trj_count_q <= '0;
      set_open_q <= 1'b0;
      set_good_q <= 1'b0;
      set_drop_q <= 1'b0;
      ev_overrun_q <= 1'b0;
      ev_met_framing_q <= 1'b0;
      ev_trj_framing_q <= 1'b0;
    end else begin
      state_q <= state_next;
      open_q <= state_next == OPEN;
      busy_q <= busy;
      overrun_seen_q <= overrun_seen_next;
      disable_seen_q <= open_now ? 1'b0 : disable_seen_next;
      met_lost_q <= met_lost_next;
      trj_lost_q <= trj_lost_next;
      behind_q <= (in_set && !set_ends) ? behind_next : 8'd0;
      lost_strobe_q <= strobe && !open_now;
      if (open_now) begin
        met_count_q <= '0;
        trj_count_q <= '0;
      end else begin
        met_count_q <= met_set_take ? met_count_q + 4'd1 : met_count_q;
        trj_count_q <= trj_set_take ? trj_count_q + 5'd1 : trj_count_q;
      end
      set_open_q <= open_now;
      set_good_q <= head_last;
      set_drop_q <= framing;
      ev_overrun_q <= overrun;
      ev_met_framing_q <= met_framing;
      ev_trj_framing_q <= trj_framing;
    end
  end

  // The pin is a register of this same signal, so strobes are judged against what the pin shows
  assign busy = state_q == OPEN || state_q == BUSY || !queue_empty || clear_pending;

  // Trajectory buffer, one clock gate per word
  for (genvar word = 0; word < 18; word++) begin : g_expected
    logic        word_clk;
    logic [31:0] word_q;

    srv_clock_gate u_cg_expected (
      .clk         (clk),
      .enable      (trj_fire_q && state_q == OPEN && trj_index_q == 5'(word)),
      .test_enable (test_enable),
      .gclk        (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= trj_data_q;
    end

    assign expected[word] = word_q;
  end

  // Head error e_h = sat_24(r_h - m_h). We fetch the expected reading of the next head while we wait for it,
  // which keeps the buffer's read mux out of the subtract path. It is always in the buffer a cycle early.
  logic [31:0] expected_head_q;
  logic [32:0] difference;
  logic        error_clamp;
  logic [23:0] error;

  always_ff @(posedge clk) begin
    expected_head_q <= expected[0];
    for (int head = 1; head < 12; head++) begin
      if (met_count_q == 4'(head)) begin
        expected_head_q <= expected[head];
      end
    end
  end

  srv_adder #(
    .WIDTH (33)
  ) u_error_subtract (
    .a        ({expected_head_q[31], expected_head_q}),
    .b        (~{met_data_q[31], met_data_q}),
    .carry_in (1'b1),
    .sum      (difference)
  );

  assign error_clamp = difference[32:23] != {10{difference[23]}};
  assign error = error_clamp ? {difference[32], {23{~difference[32]}}} : difference[23:0];

  // Feedforward sat_24(f_i)
  logic [31:0] feedforward;
  logic        feedforward_clamp;
  logic [23:0] feedforward_word;

  always_comb begin
    feedforward = expected[12];
    for (int axis = 1; axis < 6; axis++) begin
      if (send_plan.index == 3'(axis)) begin
        feedforward = expected[12 + axis];
      end
    end
  end

  assign feedforward_clamp = feedforward[31:23] != {9{feedforward[23]}};
  assign feedforward_word = feedforward_clamp ? {feedforward[31], {23{~feedforward[31]}}} : feedforward[23:0];

  // Broadcast data bus, head errors first
  always_ff @(posedge clk) begin
    if (head_go) begin
      broadcast_data_q <= {{8{error[23]}}, error};
    end else begin
      case (send_plan.kind)
        SEND_WEIGHT: broadcast_data_q <= {17'd0, weight[send_plan.index[1:0]]};
        SEND_FEEDFORWARD: broadcast_data_q <= {{8{feedforward_word[23]}}, feedforward_word};
        SEND_SHADOW: broadcast_data_q <= sh_wdata;
        default: broadcast_data_q <= broadcast_data_q;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_error_q <= 1'b0;
      sat_feedforward_q <= 1'b0;
    end else begin
      sat_error_q <= head_go && error_clamp;
      sat_feedforward_q <= !head_go && send_plan.kind == SEND_FEEDFORWARD && feedforward_clamp;
    end
  end

  // Position settings of the set, all five taken in the cycle after its strobe. Head numbers above 11 select
  // head 11.
  logic [3:0]  x_head_q;
  logic [3:0]  y_head_q;
  logic [31:0] x_origin_q;
  logic [31:0] y_origin_q;

  always_ff @(posedge clk) begin
    if (set_open_q) begin
      x_head_q <= (sched_x_head > 4'd11) ? 4'd11 : sched_x_head;
      y_head_q <= (sched_y_head > 4'd11) ? 4'd11 : sched_y_head;
      x_origin_q <= x_origin;
      y_origin_q <= y_origin;
      set_shift_q <= sched_shift;
    end
  end

  // Positions of the set less the origins, 33 bits
  logic [32:0] x_offset;
  logic [32:0] y_offset;

  srv_adder #(
    .WIDTH (33)
  ) u_x_subtract (
    .a        ({met_data_q[31], met_data_q}),
    .b        (~{x_origin_q[31], x_origin_q}),
    .carry_in (1'b1),
    .sum      (x_offset)
  );

  srv_adder #(
    .WIDTH (33)
  ) u_y_subtract (
    .a        ({met_data_q[31], met_data_q}),
    .b        (~{y_origin_q[31], y_origin_q}),
    .carry_in (1'b1),
    .sum      (y_offset)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_offset_q <= '0;
      y_offset_q <= '0;
    end else begin
      if (head_go && met_index_q == x_head_q) begin
        x_offset_q <= x_offset;
      end
      if (head_go && met_index_q == y_head_q) begin
        y_offset_q <= y_offset;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) open_q == (state_q == OPEN));

endmodule
