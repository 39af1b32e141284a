// Top-level testbench of cabimas_srv, driven by a test program from tests/cases
`timescale 1ns / 1ps

module cabimas_tb;

  // Program opcodes
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_STROBE = 8'h03;
  localparam logic [7:0] OP_MET = 8'h04;
  localparam logic [7:0] OP_TRJ = 8'h05;
  localparam logic [7:0] OP_EXPECT = 8'h06;
  localparam logic [7:0] OP_WAIT = 8'h07;
  localparam logic [7:0] OP_DRAIN = 8'h08;
  localparam logic [7:0] OP_IDLE = 8'h09;
  localparam logic [7:0] OP_ACT_READY = 8'h0A;
  localparam logic [7:0] OP_RESET_SERVO = 8'h0B;
  localparam logic [7:0] OP_RESET_REG = 8'h0C;
  localparam logic [7:0] OP_FLUSH = 8'h0D;
  localparam logic [7:0] OP_STATUS = 8'h0E;
  localparam logic [7:0] OP_LATENCY = 8'h0F;
  localparam logic [7:0] OP_STROBE_WHEN_FREE = 8'h10;
  localparam logic [7:0] OP_STROBE_PERIODIC = 8'h11;
  localparam logic [7:0] OP_WRITE_NOACK = 8'h12;
  localparam logic [7:0] OP_READ_AT_RESET_END = 8'h13;
  localparam logic [7:0] OP_RESET_AFTER = 8'h14;
  localparam logic [7:0] OP_MEET = 8'h15;
  localparam logic [7:0] OP_WAIT_WORDS = 8'h16;
  localparam logic [7:0] OP_WAIT_FREE = 8'h17;
  localparam logic [7:0] OP_SOURCE_WORDS = 8'h18;
  localparam logic [7:0] OP_STROBE_LEVEL = 8'h19;

  // The program array is filled with this word first, so a program without END stops on it.
  localparam logic [31:0] PAST_END = 32'hFF00_0000;

  localparam int PROGRAM_WORDS = 1 << 20;
  localparam longint unsigned WATCHDOG_CYCLES = 20000;
  localparam int END_QUIET_CYCLES = 256;
  localparam int MAX_ERRORS = 20;
  localparam int MAX_PROGRAMS = 8;
  localparam int MET = 0;
  localparam int TRJ = 1;
  localparam int EVENT_OVERRUN = 0;
  localparam int EVENT_TRJ_FRAMING = 2;

  // Clocks and drive points
  localparam real REG_PERIOD_NS = 20.0;
  localparam real REG_PHASE_NS = 3.217;
  localparam real REG_DRIVE_NS = 5.0;
  localparam real REG_FILL_NS = 2.5;
  localparam real REG_RESET_ASSERT_NS = 9.0;
  localparam real REG_RESET_RELEASE_NS = 11.0;
  localparam real SERVO_DRIVE = 0.2;
  localparam real SERVO_PROGRAM = 0.4;
  localparam real SERVO_RESET_ASSERT = 0.55;
  localparam real SERVO_RESET_RELEASE = 0.65;

  // A write is timed only from a quiet port and a clk_reg edge this far from every clk_servo edge
  localparam int QUIET_REG_CYCLES = 12;
  localparam real EDGE_MARGIN_NS = 1.0;

  // Register map and stated latencies
  localparam logic [15:0] ID_HIGH = 16'hCAB1;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_FLAGS = 16'h0010;
  localparam int LATENCY_SIX_LANES = 53;
  localparam int LATENCY_THREE_LANES = 65;
  localparam int CLEAR_BUSY_CYCLES = 26;

  // Ports
  logic clk_servo = 1'b0;
  logic rst_servo_n = 1'b1;
  logic sample_strobe = 1'b0;
  logic status_enabled;
  logic status_busy;
  logic status_overrun;
  logic status_framing;
  logic status_saturation;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;
  logic met_valid;
  logic met_last;
  logic [31:0] met_data;
  logic met_ready;
  logic trj_valid;
  logic trj_last;
  logic [31:0] trj_data;
  logic trj_ready;
  logic act_valid;
  logic [19:0] act_data;
  logic [3:0] act_index;
  logic act_ready = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_reg_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  cabimas_srv dut (
    .clk_servo(clk_servo),
    .rst_servo_n(rst_servo_n),
    .sample_strobe(sample_strobe),
    .status_enabled(status_enabled),
    .status_busy(status_busy),
    .status_overrun(status_overrun),
    .status_framing(status_framing),
    .status_saturation(status_saturation),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .met_valid(met_valid),
    .met_last(met_last),
    .met_data(met_data),
    .met_ready(met_ready),
    .trj_valid(trj_valid),
    .trj_last(trj_last),
    .trj_data(trj_data),
    .trj_ready(trj_ready),
    .act_valid(act_valid),
    .act_data(act_data),
    .act_index(act_index),
    .act_ready(act_ready),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // Run state
  real servo_period_ns = 7.1428;
  logic [31:0] program_words [PROGRAM_WORDS];
  string case_name = "";
  string case_names [$];
  int program_index = 0;
  int unsigned error_count = 0;
  longint unsigned servo_cycle = 0;
  longint unsigned reg_cycle = 0;
  longint unsigned max_cycles = 64'd4000000;
  logic [31:0] random_state = 32'h1;

  // Stream drivers
  // A word belongs to the last strobe driven before it was queued, or to the strobe of a meeting that holds it
  typedef struct packed {
    logic [23:0] gap;
    logic [31:0] data;
    logic last;
    logic [31:0] strobe;
  } stream_word_t;

  stream_word_t stream_queue [2][$];
  logic stream_offering [2] = '{1'b0, 1'b0};
  logic stream_front_loaded [2] = '{1'b0, 1'b0};
  logic [23:0] stream_gap_left [2] = '{24'd0, 24'd0};
  logic stream_valid [2] = '{1'b0, 1'b0};
  logic [31:0] stream_data [2] = '{32'd0, 32'd0};
  logic stream_last [2] = '{1'b0, 1'b0};
  longint unsigned stream_taken [2] = '{64'd0, 64'd0};

  assign met_valid = stream_valid[MET];
  assign met_data = stream_data[MET];
  assign met_last = stream_last[MET];
  assign trj_valid = stream_valid[TRJ];
  assign trj_data = stream_data[TRJ];
  assign trj_last = stream_last[TRJ];

  // Strobes
  logic program_strobe_pending = 1'b0;
  logic free_strobe_pending = 1'b0;
  int unsigned periodic_strobe_pending = 0;
  int unsigned periodic_runs_active = 0;
  logic strobe_previous = 1'b0;
  longint unsigned strobe_cycle = 0;
  int unsigned strobe_count = 0;
  logic strobe_opened [$];
  logic busy_settled_low = 1'b0;

  // A level strobe holds sample_strobe high for a number of edges. The ready outputs are judged at the first edge
  // after its rise.
  logic level_strobe_pending = 1'b0;
  int unsigned level_high_cycles = 0;
  int unsigned strobe_hold_left = 0;
  logic ready_check_pending = 1'b0;
  longint unsigned ready_check_cycle = 0;
  logic [1:0] ready_check_value = '0;
  logic [1:0] ready_check_mask = '0;

  // Actuator monitor
  logic [23:0] expect_queue [$];
  logic [1:0] act_mode = 2'd0;
  logic [8:0] act_probability = 9'd0;
  logic [3:0] act_index_due = 4'd0;
  logic act_waiting = 1'b0;
  logic [19:0] act_waiting_data = '0;
  logic [3:0] act_waiting_index = '0;
  longint unsigned act_commands = 0;

  // Reset tracking. Each reset reaches the ports at the third edge of its clock after the pin changes, so the
  // ports show the block's last cycles for three samples after the pin falls. The start-up reset falls before the
  // first edge.
  int unsigned servo_reset_serial = 0;
  int unsigned servo_reset_serial_seen = 0;
  int unsigned servo_edges_after_fall = 0;
  int unsigned servo_edges_after_release = 0;
  logic servo_ports_reset;
  int unsigned reg_edges_after_fall = 0;
  int unsigned reg_edges_after_release = 0;
  logic reg_pin_previous = 1'b1;
  logic reg_ports_reset;
  int unsigned background_resets = 0;

  // The state clear that a servo reset starts. status_busy takes it at the fourth edge after the pin rises, and the
  // testbench sees it from its sample at the fifth.
  logic clear_watch = 1'b0;
  int unsigned clear_busy_cycles = 0;

  // Loop latency and sample interval
  logic measuring = 1'b0;
  logic head11_seen = 1'b0;
  longint unsigned head11_cycle = 0;
  logic cmd11_due = 1'b0;
  logic latency_usable = 1'b0;
  longint unsigned last_met_ready_cycle = 0;
  longint unsigned last_trj_ready_cycle = 0;
  int latency_log [$];
  int measured_latency_max = -1;
  logic opening_seen = 1'b0;
  longint unsigned opening_cycle = 0;
  longint unsigned measured_interval_max = 0;
  logic interval_measured = 1'b0;

  // Register port
  logic reg_waiting = 1'b0;
  logic reg_acked = 1'b0;
  logic reg_abandoned = 1'b0;
  logic reg_unacked_outstanding = 1'b0;
  logic [31:0] reg_ack_rdata = '0;
  logic reg_ack_previous = 1'b0;
  logic reg_req_previous = 1'b0;
  logic [31:0] reg_rdata_previous = '0;
  logic reset_read_pending = 1'b0;
  logic reset_read_which = 1'b0;
  logic [15:0] reset_read_addr = '0;
  logic [31:0] reset_read_expect = '0;
  logic [31:0] reset_read_mask = '0;

  // CTRL.ENABLE and HALT_ON_FAULT as the acknowledged writes, the servo resets and the halts leave them, unknown
  // while a write to CTRL is under way and after one that lost its acknowledge
  logic enable_known = 1'b1;
  logic enable_value = 1'b0;
  logic halt_known = 1'b1;
  logic halt_value = 1'b0;
  logic enabled_previous = 1'b0;
  logic overrun_previous = 1'b0;
  logic framing_previous = 1'b0;

  // Measured timing: servo cycles from a write's first clk_reg edge to its effect on the pins, and from a strobe
  // to the rise of its overrun or framing flag; -1 until seen
  int ctrl_write_delay = -1;
  int flags_write_delay = -1;
  int overrun_delay = -1;
  int framing_delay = -1;
  int unsigned reg_quiet_cycles = 0;
  logic timed_write = 1'b0;
  logic [15:0] timed_addr = '0;
  logic [31:0] timed_wdata = '0;
  longint unsigned timed_launch = 0;

  // Meetings of a write and an event
  int unsigned meets_active = 0;
  logic meet_launch_pending = 1'b0;
  logic meet_checking = 1'b0;
  int meet_event = 0;
  int meet_write_delay = 0;
  int meet_event_delay = 0;
  logic meet_strobe_armed = 1'b0;
  longint unsigned meet_launch_cycle = 0;
  logic meet_flag_low = 1'b0;
  logic meet_flag_rose = 1'b0;
  longint unsigned meet_strobe_cycle = 0;
  logic streams_held = 1'b0;

  // Reporting. A run of several programs names the program in each failure.
  function automatic string program_named();
    return case_names.size() > 1 ? {case_name, ", "} : "";
  endfunction

  function automatic void fail(input string reason);
    error_count++;
    $display("BENCH FAIL %s (%s%0.3f ns, servo cycle %0d)", reason, program_named(), $realtime, servo_cycle);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  // $finish takes effect at the end of the time step, so the caller is held here until then.
  task automatic fail_now(input string reason);
    error_count++;
    $display("BENCH FAIL %s (%s%0.3f ns, servo cycle %0d)", reason, program_named(), $realtime, servo_cycle);
    $display("BENCH FAIL %0d errors", error_count);
    $finish;
    forever @(posedge clk_servo);
  endtask

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic drivers_empty();
    return stream_queue[MET].size() == 0 && stream_queue[TRJ].size() == 0;
  endfunction

  function automatic logic strobes_done();
    return !program_strobe_pending && !free_strobe_pending && periodic_strobe_pending == 0
           && periodic_runs_active == 0 && !sample_strobe;
  endfunction

  function automatic logic stream_ready(input int stream);
    return (stream == MET) ? met_ready : trj_ready;
  endfunction

  function automatic string stream_name(input int stream);
    if (stream == MET)
      return "metrology";
    return "trajectory";
  endfunction

  function automatic logic word_lost(input stream_word_t word);
    return word.strobe != 0 && word.strobe <= strobe_opened.size() && !strobe_opened[word.strobe - 1];
  endfunction

  function automatic logic edge_clear(input real edge_ns);
    real since;
    since = edge_ns - servo_period_ns / 2.0;
    since = since - servo_period_ns * $floor(since / servo_period_ns);
    return since > EDGE_MARGIN_NS && servo_period_ns - since > EDGE_MARGIN_NS;
  endfunction

  function automatic logic is_ctrl(input logic [15:0] addr);
    return (addr & 16'hFFFC) == ADDR_CTRL;
  endfunction

  function automatic logic is_flags(input logic [15:0] addr);
    return (addr & 16'hFFFC) == ADDR_FLAGS;
  endfunction

  // Clocks
  task automatic run_servo_clock();
    real half_period;
    longint unsigned edge_count;
    half_period = servo_period_ns / 2.0;
    edge_count = 0;
    forever begin
      edge_count++;
      #(half_period * real'(edge_count) - $realtime);
      clk_servo = ~clk_servo;
    end
  endtask

  task automatic run_reg_clock();
    #(REG_PHASE_NS);
    forever begin
      clk_reg = ~clk_reg;
      #(REG_PERIOD_NS / 2.0);
    end
  endtask

  // Servo side: sample at the edge, drive a fraction of a cycle later
  function automatic void sample_servo();
    logic reset_seen;
    logic strobe_edge;
    logic act_taken;
    logic [23:0] expected;
    stream_word_t word;

    // Flops come up random in gate-level runs, so the three edges before the start-up reset has acted are not
    // judged.
    servo_cycle++;
    if (servo_reset_serial != servo_reset_serial_seen)
      servo_edges_after_fall = 1;
    else if (servo_edges_after_fall < 1000)
      servo_edges_after_fall++;
    servo_reset_serial_seen = servo_reset_serial;
    if (!rst_servo_n)
      servo_edges_after_release = 0;
    else if (servo_edges_after_release < 1000)
      servo_edges_after_release++;
    if (servo_cycle < 4)
      return;
    servo_ports_reset = servo_edges_after_fall > 3 && (!rst_servo_n || servo_edges_after_release <= 3);
    reset_seen = servo_ports_reset;

    // no transfer and every status pin low while the servo side is in reset
    if (servo_ports_reset) begin
      if (met_ready)
        fail("met_ready high during servo reset or within two cycles of its release");
      if (trj_ready)
        fail("trj_ready high during servo reset or within two cycles of its release");
      if (act_valid)
        fail("act_valid high during servo reset or within two cycles of its release");
      if ({status_enabled, status_busy, status_overrun, status_framing, status_saturation} != 5'b0)
        fail($sformatf("status pins %05b (enabled, busy, overrun, framing, saturation) not low during servo reset %s",
                       {status_enabled, status_busy, status_overrun, status_framing, status_saturation},
                       "or within two cycles of its release"));
    end

    if (reset_seen) begin
      act_index_due = 4'd0;
      act_waiting = 1'b0;
      head11_seen = 1'b0;
      cmd11_due = 1'b0;
      opening_seen = 1'b0;
    end

    check_halt();
    time_flags();
    time_write();
    if (enable_known && status_enabled != enable_value && servo_edges_after_fall > 3)
      fail($sformatf("status_enabled %0d while CTRL.ENABLE was last written or halted to %0d", status_enabled,
                     enable_value));
    enabled_previous = status_enabled;
    overrun_previous = status_overrun;
    framing_previous = status_framing;
    if (act_valid && !status_busy)
      fail("act_valid high with status_busy low");

    // Strobes, and whether each opened a set. The strobe is judged before the words of this edge, which may
    // belong to it.
    strobe_edge = sample_strobe && !strobe_previous;
    strobe_previous = sample_strobe;
    if (strobe_edge) begin
      strobe_cycle = servo_cycle;
      strobe_count++;
      strobe_opened.push_back(status_enabled && !status_busy && rst_servo_n);
    end
    check_reset_clear(strobe_edge);

    // ready outputs after a level strobe
    if (ready_check_cycle != 0 && servo_cycle == ready_check_cycle) begin
      ready_check_cycle = 0;
      if (({trj_ready, met_ready} & ready_check_mask) != (ready_check_value & ready_check_mask))
        fail($sformatf("{trj_ready, met_ready} %02b at the first edge after the strobe, expected %02b, mask %02b",
                       {trj_ready, met_ready}, ready_check_value, ready_check_mask));
    end
    if (strobe_edge && ready_check_pending) begin
      ready_check_pending = 1'b0;
      ready_check_cycle = servo_cycle + 1;
    end

    // stream handshakes. A head 11 counts for the latency and for the set in flight only if its sample's strobe
    // opened a set, since the words of a lost sample are dropped in any state.
    for (int stream = 0; stream < 2; stream++) begin
      if (stream_valid[stream] && stream_ready(stream)) begin
        word = stream_queue[stream].pop_front();
        stream_offering[stream] = 1'b0;
        stream_front_loaded[stream] = 1'b0;
        stream_taken[stream]++;
        if (stream == MET && word.last && !word_lost(word)) begin
          head11_seen = 1'b1;
          head11_cycle = servo_cycle;
          cmd11_due = 1'b1;
          latency_usable = act_mode == 2'd0;
        end
      end
    end
    if (met_ready)
      last_met_ready_cycle = servo_cycle;
    if (trj_ready)
      last_trj_ready_cycle = servo_cycle;

    // set-opening strobes
    // status_busy may follow a strobe one cycle late, so the edge right after a strobe does not count as free
    busy_settled_low = !status_busy && servo_cycle > strobe_cycle + 1;
    if (strobe_edge && status_enabled && !status_busy && rst_servo_n) begin
      if (measuring && opening_seen) begin
        interval_measured = 1'b1;
        if (servo_cycle - opening_cycle > measured_interval_max)
          measured_interval_max = servo_cycle - opening_cycle;
      end
      opening_seen = 1'b1;
      opening_cycle = servo_cycle;
    end

    // actuator stream
    if (act_valid) begin
      if (act_index != act_index_due)
        fail($sformatf("act_index %0d offered where command %0d of the set is due", act_index, act_index_due));
      if (act_waiting && (act_data != act_waiting_data || act_index != act_waiting_index))
        fail($sformatf("act command changed while waiting for act_ready: index %0d data 0x%05h became %0d 0x%05h",
                       act_waiting_index, act_waiting_data, act_index, act_data));
      if (act_index == 4'd11 && cmd11_due) begin
        cmd11_due = 1'b0;
        if (head11_seen && latency_usable) begin
          latency_log.push_back(int'(servo_cycle - 1 - head11_cycle));
          if (measuring && int'(servo_cycle - 1 - head11_cycle) > measured_latency_max)
            measured_latency_max = int'(servo_cycle - 1 - head11_cycle);
        end
      end
    end else if (act_waiting) begin
      fail($sformatf("act_valid fell before command index %0d data 0x%05h was taken", act_waiting_index,
                     act_waiting_data));
    end

    act_taken = act_valid && act_ready;
    act_waiting = act_valid && !act_ready;
    act_waiting_data = act_data;
    act_waiting_index = act_index;
    if (act_taken) begin
      act_commands++;
      act_index_due = (act_index_due == 4'd11) ? 4'd0 : act_index_due + 4'd1;
      if (expect_queue.size() == 0) begin
        fail($sformatf("unexpected act command %0d: index %0d data 0x%05h", act_commands, act_index, act_data));
      end else begin
        expected = expect_queue.pop_front();
        if (act_index != expected[23:20] || act_data != expected[19:0])
          fail($sformatf("act command %0d: expected index %0d data 0x%05h, got index %0d data 0x%05h",
                         act_commands, expected[23:20], expected[19:0], act_index, act_data));
      end

      // Both streams stay closed from head 11 until the set's last command leaves, even with lost samples'
      // words waiting, since those are counted only when the set ends.
      if (act_index == 4'd11 && head11_seen) begin
        if (last_met_ready_cycle > head11_cycle)
          fail($sformatf("met_ready high %0d cycles after head 11 while the set was in flight",
                         last_met_ready_cycle - head11_cycle));
        if (last_trj_ready_cycle >= head11_cycle)
          fail("trj_ready high at or after head 11 of a set in flight");
        head11_seen = 1'b0;
      end
    end
  endfunction

  // The first status_busy pulse after a servo reset is its state clear alone and must last 26 cycles. A strobe
  // before the pulse, or another reset during it, leaves that pulse unjudged.
  function automatic void check_reset_clear(input logic strobe_edge);
    if (!rst_servo_n) begin
      clear_watch = 1'b0;
      return;
    end
    if (servo_edges_after_release == 1) begin
      clear_watch = 1'b1;
      clear_busy_cycles = 0;
    end
    if (!clear_watch)
      return;
    if (strobe_edge && servo_edges_after_release <= 4)
      clear_watch = 1'b0;
    else if (servo_edges_after_release < 5)
      return;
    else if (status_busy)
      clear_busy_cycles++;
    else begin
      if (clear_busy_cycles != CLEAR_BUSY_CYCLES)
        fail($sformatf("status_busy high for %0d cycles from the fourth edge after rst_servo_n rose, %0d for the clear",
                       clear_busy_cycles, CLEAR_BUSY_CYCLES));
      clear_watch = 1'b0;
    end
  endfunction

  // With HALT_ON_FAULT set, an overrun or framing flag that rises takes status_enabled down in the same cycle.
  // An event on a flag that is already set shows on no pin, so a fall is also taken while either pin is high.
  function automatic void check_halt();
    logic fault_rise;
    fault_rise = (status_overrun && !overrun_previous) || (status_framing && !framing_previous);
    if (!(enable_known && enable_value && halt_known && halt_value))
      return;
    if (fault_rise && status_enabled)
      fail("overrun or framing flag rose with HALT_ON_FAULT set while status_enabled stayed high");
    else if (!status_enabled && !fault_rise && !overrun_previous && !framing_previous)
      fail("status_enabled fell with HALT_ON_FAULT set and no overrun or framing flag");
    else if (!status_enabled)
      enable_value = 1'b0;
  endfunction

  // flag rise after the last strobe
  function automatic void time_flags();
    int delay;
    delay = int'(servo_cycle - strobe_cycle);
    if (status_overrun && !overrun_previous) begin
      if (meet_checking && meet_event == EVENT_OVERRUN && delay != meet_event_delay)
        fail($sformatf("MEET: OVERRUN rose %0d cycles after the strobe, %0d measured before", delay,
                       meet_event_delay));
      if (meet_checking && meet_event == EVENT_OVERRUN)
        meet_flag_rose = 1'b1;
      overrun_delay = delay;
    end
    if (status_framing && !framing_previous) begin
      if (meet_checking && meet_event != EVENT_OVERRUN && delay != meet_event_delay)
        fail($sformatf("MEET: framing flag rose %0d cycles after the strobe, %0d measured before", delay,
                       meet_event_delay));
      if (meet_checking && meet_event != EVENT_OVERRUN)
        meet_flag_rose = 1'b1;
      framing_delay = delay;
    end
  endfunction

  // A timed write to CTRL shows when status_enabled takes the written ENABLE, one to FLAGS when a pin that it
  // clears falls.
  function automatic void time_write();
    logic seen;
    int delay;
    if (!timed_write)
      return;
    if (is_ctrl(timed_addr))
      seen = status_enabled == timed_wdata[0] && enabled_previous != timed_wdata[0];
    else
      seen = (timed_wdata[0] && overrun_previous && !status_overrun)
             || (timed_wdata[2:1] != 2'b00 && framing_previous && !status_framing);
    if (!seen)
      return;
    timed_write = 1'b0;
    delay = int'(servo_cycle - timed_launch);
    if (meet_checking && delay != meet_write_delay)
      fail($sformatf("MEET: write to 0x%04h took effect %0d cycles after its launch, %0d measured before",
                     timed_addr, delay, meet_write_delay));
    if (is_ctrl(timed_addr))
      ctrl_write_delay = delay;
    else
      flags_write_delay = delay;
  endfunction

  function automatic void drive_stream(input int stream);
    logic [31:0] noise;

    if (!stream_offering[stream] && stream_queue[stream].size() > 0 && !streams_held) begin
      if (!stream_front_loaded[stream]) begin
        stream_gap_left[stream] = stream_queue[stream][0].gap;
        stream_front_loaded[stream] = 1'b1;
      end
      if (stream_gap_left[stream] == 24'd0) begin
        stream_offering[stream] = 1'b1;
        stream_valid[stream] = 1'b1;
        stream_data[stream] = stream_queue[stream][0].data;
        stream_last[stream] = stream_queue[stream][0].last;
      end else begin
        stream_gap_left[stream]--;
      end
    end

    // idle cycles carry noise, so data taken without valid shows up
    if (!stream_offering[stream]) begin
      noise = next_random();
      stream_valid[stream] = 1'b0;
      stream_data[stream] = noise;
      stream_last[stream] = noise[31];
    end
  endfunction

  function automatic void drive_servo();
    logic [31:0] noise;

    if (strobe_hold_left != 0) begin
      strobe_hold_left--;
    end else if (sample_strobe) begin
      sample_strobe = 1'b0;
    end else if (meet_strobe_armed && servo_cycle + 1 >= meet_strobe_cycle) begin
      if (servo_cycle + 1 != meet_strobe_cycle)
        fail($sformatf("MEET: strobe due at servo cycle %0d could not be driven", meet_strobe_cycle));
      sample_strobe = 1'b1;
      meet_strobe_armed = 1'b0;
      meet_flag_low = meet_event == EVENT_OVERRUN ? !status_overrun : !status_framing;
      meet_flag_rose = 1'b0;
    end else if (program_strobe_pending) begin
      sample_strobe = 1'b1;
      program_strobe_pending = 1'b0;
    end else if (level_strobe_pending) begin
      sample_strobe = 1'b1;
      level_strobe_pending = 1'b0;
      strobe_hold_left = level_high_cycles - 1;
    end else if (free_strobe_pending && busy_settled_low) begin
      sample_strobe = 1'b1;
      free_strobe_pending = 1'b0;
    end else if (periodic_strobe_pending != 0) begin
      sample_strobe = 1'b1;
      periodic_strobe_pending--;
    end

    // A meeting's words follow its strobe as those of STROBE do, first seen at the second edge after it.
    if (streams_held && !meet_strobe_armed && meet_strobe_cycle != 0 && servo_cycle > meet_strobe_cycle)
      streams_held = 1'b0;
    drive_stream(MET);
    drive_stream(TRJ);

    case (act_mode)
      2'd0: act_ready = 1'b1;
      2'd1: act_ready = 1'b0;
      default: begin
        noise = next_random();
        act_ready = {1'b0, noise[7:0]} < act_probability;
      end
    endcase
  endfunction

  task automatic run_servo_side();
    forever begin
      @(posedge clk_servo);
      sample_servo();
      #(servo_period_ns * SERVO_DRIVE);
      drive_servo();
    end
  endtask

  // Register side
  // reg_ack seen at this edge was raised at the last one, against the reg_req sampled there. An acknowledge
  // that was raised while the request was still high but arrives after the BFM gave the access up is ignored.
  // The three edges after the reset pin falls come before the reset reaches the port and are not judged.
  function automatic void sample_reg();
    reg_cycle++;
    if (!rst_reg_n && reg_pin_previous)
      reg_edges_after_fall = 1;
    else if (reg_edges_after_fall < 1000)
      reg_edges_after_fall++;
    reg_pin_previous = rst_reg_n;
    if (!rst_reg_n)
      reg_edges_after_release = 0;
    else if (reg_edges_after_release < 1000)
      reg_edges_after_release++;
    reg_ports_reset = reg_edges_after_fall > 3 && (!rst_reg_n || reg_edges_after_release <= 3);
    if (reg_edges_after_fall > 3) begin
      if (reg_ports_reset) begin
        if (reg_ack)
          fail("reg_ack high during register-port reset");
        if (reg_rdata != 32'd0)
          fail($sformatf("reg_rdata 0x%08h during register-port reset", reg_rdata));
      end else if (reg_ack) begin
        if (reg_ack_previous)
          fail("reg_ack high for more than one clk_reg cycle");
        else if (!reg_req_previous)
          fail("reg_ack for a request that was already low");
        else if (reg_waiting && !reg_acked) begin
          reg_acked = 1'b1;
          reg_ack_rdata = reg_rdata;
          reg_unacked_outstanding = 1'b0;
        end
      end else if (reg_rdata != reg_rdata_previous && !reg_unacked_outstanding) begin
        fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h without an acknowledge", reg_rdata_previous,
                       reg_rdata));
      end
    end
    if (reg_req && !reg_req_previous)
      launch_reg();
    reg_quiet_cycles = reg_req ? 0 : reg_quiet_cycles + 1;
    reg_ack_previous = reg_ack;
    reg_req_previous = reg_req;
    reg_rdata_previous = reg_rdata;
  endfunction

  // First clk_reg edge of a request. A write to CTRL or FLAGS from a quiet port at a clear edge is timed, and a
  // meeting's strobe is placed from here.
  function automatic void launch_reg();
    logic clear;
    clear = reg_quiet_cycles >= QUIET_REG_CYCLES && edge_clear($realtime) && rst_reg_n && rst_servo_n;
    timed_write = clear && reg_waiting && reg_write && (is_ctrl(reg_addr) || is_flags(reg_addr));
    timed_addr = reg_addr;
    timed_wdata = reg_wdata;
    timed_launch = servo_cycle;
    if (!meet_launch_pending)
      return;
    meet_launch_pending = 1'b0;
    if (!timed_write || servo_cycle != meet_launch_cycle)
      fail($sformatf("MEET: the write started in servo cycle %0d, planned for %0d from a quiet port at a clear edge",
                     servo_cycle, meet_launch_cycle));
  endfunction

  // clk_servo rising edges up to a time, as servo_cycle counts them
  function automatic longint servo_edges_until(input real edge_ns);
    return longint'($floor((edge_ns - servo_period_ns / 2.0) / servo_period_ns)) + 1;
  endfunction

  task automatic run_reg_side();
    logic [31:0] noise;
    forever begin
      @(posedge clk_reg);
      sample_reg();
      #(REG_FILL_NS);
      if (!reg_req) begin
        noise = next_random();
        reg_write = noise[0];
        reg_addr = noise[31:16];
        reg_wdata = next_random();
      end
    end
  endtask

  task automatic reg_align();
    @(posedge clk_reg);
    #(REG_DRIVE_NS);
  endtask

  // Four-phase access. With keep set the request stays high after the acknowledge, so the next access follows
  // directly; start_now raises the request at once instead of at the next drive point. A reset that asserts
  // meanwhile abandons the access, and completed then comes back low.
  task automatic reg_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                            input logic keep, input logic start_now, output logic [31:0] rdata,
                            output logic completed);
    longint unsigned start;
    if (!reg_req && !start_now)
      reg_align();
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    if (write && is_ctrl(addr)) begin
      enable_known = 1'b0;
      halt_known = 1'b0;
    end
    reg_acked = 1'b0;
    reg_abandoned = 1'b0;
    reg_waiting = 1'b1;
    start = servo_cycle;
    while (!reg_acked && !reg_abandoned) begin
      reg_align();
      if (servo_cycle - start > WATCHDOG_CYCLES)
        fail_now($sformatf("watchdog: no reg_ack for the %s of 0x%04h", write ? "write" : "read", addr));
    end
    reg_waiting = 1'b0;
    timed_write = 1'b0;
    completed = reg_acked;
    rdata = reg_ack_rdata;
    if (write && completed && is_ctrl(addr)) begin
      enable_known = 1'b1;
      enable_value = wdata[0];
      halt_known = 1'b1;
      halt_value = wdata[1];
    end
    if (!keep || !completed)
      reg_req = 1'b0;
  endtask

  task automatic reg_check_read(input logic [15:0] addr, input logic [31:0] expect_data, input logic [31:0] mask,
                                input logic keep, input logic start_now);
    logic [31:0] rdata;
    logic completed;
    reg_access(1'b0, addr, 32'd0, keep, start_now, rdata, completed);
    if (completed && (rdata & mask) != (expect_data & mask))
      fail($sformatf("read of 0x%04h returned 0x%08h, expected 0x%08h under mask 0x%08h", addr, rdata, expect_data,
                     mask));
  endtask

  function automatic void abandon_access();
    if (reg_req && reg_write && is_ctrl(reg_addr)) begin
      enable_known = 1'b0;
      halt_known = 1'b0;
    end
    timed_write = 1'b0;
    if (reg_req) begin
      reg_req = 1'b0;
      reg_unacked_outstanding = 1'b1;
    end
    if (reg_waiting)
      reg_abandoned = 1'b1;
  endfunction

  // Program access
  task automatic servo_align();
    @(posedge clk_servo);
    #(servo_period_ns * SERVO_PROGRAM);
  endtask

  task automatic check_watchdog(input longint unsigned start, input string what);
    if (servo_cycle - start > WATCHDOG_CYCLES)
      fail_now($sformatf("watchdog: %s waited %0d cycles (queued %0d met %0d trj, commands due %0d, status_busy %0d)",
                         what, WATCHDOG_CYCLES, stream_queue[MET].size(), stream_queue[TRJ].size(), expect_queue.size(),
                         status_busy));
  endtask

  task automatic program_error(input int unsigned pc, input string reason);
    fail_now($sformatf("program word %0d: %s", pc, reason));
  endtask

  task automatic push_stream_word(input int stream, input int unsigned pc, input logic [23:0] gap,
                                  input logic [31:0] data, input logic [31:0] last);
    stream_word_t word;
    if (last > 32'd1)
      program_error(pc, "stream word with last neither 0 nor 1");
    word.gap = gap;
    word.data = data;
    word.last = last[0];
    word.strobe = streams_held ? strobe_count + 1 : strobe_count;
    stream_queue[stream].push_back(word);
  endtask

  function automatic void flush_streams();
    for (int stream = 0; stream < 2; stream++) begin
      stream_queue[stream].delete();
      stream_offering[stream] = 1'b0;
      stream_front_loaded[stream] = 1'b0;
      stream_valid[stream] = 1'b0;
    end
    expect_queue.delete();
  endfunction

  task automatic strobe_periodic(input int unsigned period, input int unsigned count);
    for (int unsigned strobe = 0; strobe < count; strobe++) begin
      if (strobe != 0) begin
        repeat (period) @(posedge clk_servo);
        #(servo_period_ns * SERVO_PROGRAM);
      end
      periodic_strobe_pending++;
    end
    periodic_runs_active--;
  endtask

  // Both resets assert and release in mid-cycle. A pending READ_AT_RESET_END follows a reset of its own domain
  // when the reset comes from the program itself, not from RESET_AFTER.
  task automatic reset_servo(input int unsigned cycles, input logic foreground);
    @(posedge clk_servo);
    #(servo_period_ns * SERVO_RESET_ASSERT);
    rst_servo_n = 1'b0;
    servo_reset_serial++;
    enable_known = 1'b1;
    enable_value = 1'b0;
    halt_known = 1'b1;
    halt_value = 1'b0;
    abandon_access();
    repeat (cycles == 0 ? 1 : cycles) @(posedge clk_servo);
    #(servo_period_ns * SERVO_RESET_RELEASE);
    rst_servo_n = 1'b1;
    if (foreground && reset_read_pending && reset_read_which == 1'b0) begin
      reset_read_pending = 1'b0;
      reg_check_read(reset_read_addr, reset_read_expect, reset_read_mask, 1'b0, 1'b0);
    end
  endtask

  task automatic reset_reg(input int unsigned cycles, input logic foreground);
    @(posedge clk_reg);
    #(REG_RESET_ASSERT_NS);
    rst_reg_n = 1'b0;
    abandon_access();
    repeat (cycles == 0 ? 1 : cycles) @(posedge clk_reg);
    #(REG_RESET_RELEASE_NS);
    rst_reg_n = 1'b1;
    if (foreground && reset_read_pending && reset_read_which == 1'b1) begin
      reset_read_pending = 1'b0;
      reg_check_read(reset_read_addr, reset_read_expect, reset_read_mask, 1'b0, 1'b1);
    end
  endtask

  task automatic reset_after(input logic which, input int unsigned delay, input int unsigned cycles);
    if (delay > 1)
      repeat (delay - 1) @(posedge clk_servo);
    if (which == 1'b0)
      reset_servo(cycles, 1'b0);
    else
      reset_reg(cycles, 1'b0);
    background_resets--;
  endtask

  // A write launched so that its servo cycle and an event's are offset cycles apart (0 is the same cycle), from
  // delays measured earlier in the run. The bench drives the strobe of the event: an overrun strobe, or the strobe
  // of a set whose queued words show the framing error, held until after it.
  task automatic meet(input int event_kind, input logic [15:0] addr, input logic [31:0] wdata, input int offset);
    logic [31:0] rdata;
    logic completed;
    longint unsigned start;
    int edges_ahead;
    real launch_ns;
    longint strobe_cycle_due;

    start = servo_cycle;
    do begin
      reg_align();
      check_watchdog(start, "MEET");
    end while (reg_quiet_cycles < QUIET_REG_CYCLES);
    meet_event = event_kind;
    meet_write_delay = is_ctrl(addr) ? ctrl_write_delay : flags_write_delay;
    meet_event_delay = event_kind == EVENT_OVERRUN ? overrun_delay : framing_delay;

    // The first clear clk_reg edge from which the strobe is still ahead, since a framing error can follow its
    // strobe by more cycles than a write takes
    edges_ahead = 0;
    do begin
      edges_ahead++;
      launch_ns = $realtime - REG_DRIVE_NS + REG_PERIOD_NS * real'(edges_ahead);
      meet_launch_cycle = servo_edges_until(launch_ns);
      strobe_cycle_due = longint'(meet_launch_cycle) + longint'(meet_write_delay + offset - meet_event_delay);
    end while (!edge_clear(launch_ns) || strobe_cycle_due < longint'(servo_cycle) + 2);
    meet_strobe_cycle = strobe_cycle_due;
    meet_strobe_armed = 1'b1;
    meet_checking = 1'b1;
    repeat (edges_ahead - 1) reg_align();
    meet_launch_pending = 1'b1;
    reg_access(1'b1, addr, wdata, 1'b0, 1'b1, rdata, completed);
    if (!completed)
      fail("MEET: the write was not acknowledged");

    // The fault may have won over ENABLE, so only the program's reads tell it from here.
    if (is_ctrl(addr))
      enable_known = 1'b0;

    while (meet_strobe_armed || streams_held || servo_cycle < meet_strobe_cycle + longint'(meet_event_delay) + 2)
      servo_align();
    if (meet_flag_low && !meet_flag_rose)
      fail("MEET: the event's flag was clear at the strobe and did not rise");
    $display("MEET write to 0x%04h due in servo cycle %0d, event %0d due in cycle %0d", addr,
             meet_launch_cycle + longint'(meet_write_delay), event_kind,
             meet_strobe_cycle + longint'(meet_event_delay));
    meet_checking = 1'b0;
    meets_active--;
  endtask

  task automatic wait_for_meets();
    while (meets_active != 0)
      servo_align();
  endtask

  // Interpreter
  task automatic run_program();
    int unsigned pc;
    logic [31:0] word;
    logic [7:0] op;
    logic [23:0] arg;
    logic [31:0] operand0;
    logic [31:0] operand1;
    logic [31:0] operand2;
    logic [31:0] rdata;
    logic completed;
    logic [7:0] next_op;
    longint unsigned start;
    longint unsigned due;

    pc = 0;
    forever begin
      word = program_words[pc];
      op = word[31:24];
      arg = word[23:0];
      operand0 = program_words[(pc + 1) % PROGRAM_WORDS];
      operand1 = program_words[(pc + 2) % PROGRAM_WORDS];
      operand2 = program_words[(pc + 3) % PROGRAM_WORDS];

      case (op)
        OP_END: begin
          start = servo_cycle;
          while (!(drivers_empty() && expect_queue.size() == 0 && strobes_done() && background_resets == 0
                   && meets_active == 0)) begin
            servo_align();
            check_watchdog(start, "END");
          end
          repeat (END_QUIET_CYCLES) servo_align();
          if (act_valid)
            fail($sformatf("act command index %0d data 0x%05h pending after the last expected command", act_index,
                           act_data));
          if (reset_read_pending)
            fail("READ_AT_RESET_END never met a reset");
          if (case_names.size() > program_index + 1) begin
            next_program();
            pc = 0;
          end else begin
            finish_run();
          end
        end

        OP_WRITE: begin
          wait_for_meets();
          next_op = program_words[(pc + 3) % PROGRAM_WORDS][31:24];
          reg_access(1'b1, operand0[15:0], operand1, next_op == OP_WRITE || next_op == OP_READ, 1'b0, rdata, completed);
          pc += 3;
        end

        OP_READ: begin
          wait_for_meets();
          next_op = program_words[(pc + 4) % PROGRAM_WORDS][31:24];
          reg_check_read(operand0[15:0], operand1, operand2, next_op == OP_WRITE || next_op == OP_READ, 1'b0);
          pc += 4;
        end

        OP_STROBE: begin
          start = servo_cycle;
          program_strobe_pending = 1'b1;
          do begin
            servo_align();
            check_watchdog(start, "STROBE");
          end while (program_strobe_pending || sample_strobe);
          pc += 1;
        end

        OP_MET: begin
          push_stream_word(MET, pc, arg, operand0, operand1);
          pc += 3;
        end

        OP_TRJ: begin
          push_stream_word(TRJ, pc, arg, operand0, operand1);
          pc += 3;
        end

        OP_EXPECT: begin
          if (arg > 24'd11)
            program_error(pc, "EXPECT index above 11");
          if (operand0[31:20] != {12{operand0[19]}})
            program_error(pc, "EXPECT data not sign-extended from 20 bits");
          expect_queue.push_back({arg[3:0], operand0[19:0]});
          pc += 2;
        end

        OP_WAIT: begin
          repeat (int'(arg)) servo_align();
          pc += 1;
        end

        OP_DRAIN: begin
          start = servo_cycle;
          while (!drivers_empty()) begin
            servo_align();
            check_watchdog(start, "DRAIN");
          end
          pc += 1;
        end

        OP_IDLE: begin
          start = servo_cycle;
          while (!(drivers_empty() && expect_queue.size() == 0 && busy_settled_low && meets_active == 0)) begin
            servo_align();
            check_watchdog(start, "IDLE");
          end
          pc += 1;
        end

        OP_ACT_READY: begin
          if (arg > 24'd2)
            program_error(pc, "ACT_READY mode above 2");
          if (arg == 24'd2 && operand0 > 32'd256)
            program_error(pc, "ACT_READY probability above 256");
          act_mode = arg[1:0];
          act_probability = operand0[8:0];
          if (arg != 24'd0)
            latency_usable = 1'b0;
          if (arg == 24'd0)
            act_ready = 1'b1;
          else if (arg == 24'd1)
            act_ready = 1'b0;
          pc += 2;
        end

        OP_RESET_SERVO: begin
          reset_servo(int'(arg), 1'b1);
          pc += 1;
        end

        OP_RESET_REG: begin
          reset_reg(int'(arg), 1'b1);
          pc += 1;
        end

        OP_FLUSH: begin
          flush_streams();
          pc += 1;
        end

        OP_STATUS: begin
          if (({status_saturation, status_framing, status_overrun, status_busy, status_enabled} & operand1[4:0])
              != (operand0[4:0] & operand1[4:0]))
            fail($sformatf("status pins {saturation, framing, overrun, busy, enabled} %05b, expected %05b, mask %05b",
                           {status_saturation, status_framing, status_overrun, status_busy, status_enabled},
                           operand0[4:0], operand1[4:0]));
          pc += 3;
        end

        OP_LATENCY: begin
          measuring = 1'b1;
          opening_seen = 1'b0;
          pc += 1;
        end

        OP_STROBE_WHEN_FREE: begin
          start = servo_cycle;
          free_strobe_pending = 1'b1;
          do begin
            servo_align();
            check_watchdog(start, "STROBE_WHEN_FREE");
          end while (free_strobe_pending || sample_strobe);
          pc += 1;
        end

        OP_STROBE_PERIODIC: begin
          if (arg == 24'd0)
            program_error(pc, "STROBE_PERIODIC with period 0");
          periodic_runs_active++;
          fork
            automatic int unsigned period = int'(arg);
            automatic int unsigned count = operand0;
            strobe_periodic(period, count);
          join_none
          pc += 2;
        end

        OP_WRITE_NOACK: begin
          wait_for_meets();
          reg_align();
          reg_req = 1'b1;
          reg_write = 1'b1;
          reg_addr = operand0[15:0];
          reg_wdata = operand1;
          if (is_ctrl(operand0[15:0])) begin
            enable_known = 1'b0;
            halt_known = 1'b0;
          end
          repeat (2) reg_align();
          reg_req = 1'b0;
          reg_unacked_outstanding = 1'b1;
          pc += 3;
        end

        OP_READ_AT_RESET_END: begin
          if (arg > 24'd1)
            program_error(pc, "READ_AT_RESET_END with which above 1");
          reset_read_pending = 1'b1;
          reset_read_which = arg[0];
          reset_read_addr = operand0[15:0];
          reset_read_expect = operand1;
          reset_read_mask = operand2;
          pc += 4;
        end

        OP_RESET_AFTER: begin
          if (arg > 24'd1)
            program_error(pc, "RESET_AFTER with which above 1");
          background_resets++;
          fork
            automatic logic which = arg[0];
            automatic int unsigned delay = operand0;
            automatic int unsigned cycles = operand1;
            reset_after(which, delay, cycles);
          join_none
          pc += 3;
        end

        OP_MEET: begin
          if (arg > 24'(EVENT_TRJ_FRAMING))
            program_error(pc, "MEET with event above 2");
          if (meets_active != 0)
            program_error(pc, "MEET while another is under way");
          if ((is_ctrl(operand0[15:0]) ? ctrl_write_delay : flags_write_delay) < 0)
            program_error(pc, "MEET before a timed write to the same register took effect");
          if ((arg == 24'(EVENT_OVERRUN) ? overrun_delay : framing_delay) < 0)
            program_error(pc, "MEET before a strobe's flag of the same kind rose");
          if (!is_ctrl(operand0[15:0]) && !is_flags(operand0[15:0]))
            program_error(pc, "MEET with a write to neither CTRL nor FLAGS");
          meets_active++;
          streams_held = 1'b1;
          meet_strobe_cycle = 0;
          fork
            automatic int event_kind = int'(arg);
            automatic logic [15:0] addr = operand0[15:0];
            automatic logic [31:0] wdata = operand1;
            automatic int offset = int'(operand2);
            meet(event_kind, addr, wdata, offset);
          join_none
          pc += 4;
        end

        OP_WAIT_WORDS: begin
          if (arg > 24'd1)
            program_error(pc, "WAIT_WORDS with a stream above 1");
          start = servo_cycle;
          while (stream_queue[arg[0]].size() > operand0) begin
            servo_align();
            check_watchdog(start, "WAIT_WORDS");
          end
          pc += 2;
        end

        OP_SOURCE_WORDS: begin
          if (arg > 24'd1)
            program_error(pc, "SOURCE_WORDS with a stream above 1");
          if (stream_queue[arg[0]].size() != operand0)
            fail($sformatf("%s source holds %0d words, %0d expected", stream_name(arg[0]),
                           stream_queue[arg[0]].size(), operand0));
          pc += 2;
        end

        // The rise comes at the second edge from here, or operand0 edges after the last strobe. The op returns
        // once the rise has been sampled, so the words that follow belong to it.
        OP_STROBE_LEVEL: begin
          if (arg == 24'd0)
            program_error(pc, "STROBE_LEVEL high for 0 cycles");
          start = servo_cycle;
          while (operand0 != 0 && servo_cycle + 2 < strobe_cycle + operand0) begin
            servo_align();
            check_watchdog(start, "STROBE_LEVEL");
          end
          due = servo_cycle + 2;
          if (operand0 != 0 && due != strobe_cycle + operand0)
            fail($sformatf("STROBE_LEVEL: rise due at servo cycle %0d could not be driven", strobe_cycle + operand0));
          level_high_cycles = int'(arg);
          ready_check_value = operand1[1:0];
          ready_check_mask = operand2[1:0];
          ready_check_pending = operand2[1:0] != 2'b00;
          level_strobe_pending = 1'b1;
          do begin
            servo_align();
          end while (servo_cycle < due);
          if (strobe_cycle != due) begin
            fail($sformatf("STROBE_LEVEL: no strobe at servo cycle %0d, sample_strobe was still high", due));
            level_strobe_pending = 1'b0;
            ready_check_pending = 1'b0;
          end
          pc += 4;
        end

        // As IDLE, but whatever the sources still hold
        OP_WAIT_FREE: begin
          start = servo_cycle;
          while (!(expect_queue.size() == 0 && busy_settled_low && meets_active == 0)) begin
            servo_align();
            check_watchdog(start, "WAIT_FREE");
          end
          pc += 1;
        end

        default: begin
          if (word == PAST_END)
            program_error(pc, "program ran past its last word without END");
          else
            program_error(pc, $sformatf("unknown opcode 0x%02h", op));
        end
      endcase
    end
  endtask

  // Figures and verdict
  task automatic finish_run();
    logic [31:0] id;
    logic completed;
    int lanes;
    int stated;

    if (latency_log.size() != 0) begin
      reg_access(1'b0, 16'h0000, 32'd0, 1'b0, 1'b0, id, completed);
      lanes = int'(id[15:0]);
      stated = lanes == 6 ? LATENCY_SIX_LANES : lanes == 3 ? LATENCY_THREE_LANES : -1;
      if (id[31:16] != ID_HIGH || stated < 0)
        fail($sformatf("ID reads 0x%08h, which names no supported lane count", id));
      foreach (latency_log[set])
        if (stated >= 0 && latency_log[set] != stated)
          fail($sformatf("loop latency %0d cycles in set %0d with act_ready high, stated %0d for %0d lanes",
                         latency_log[set], set, stated, lanes));
    end

    if (measuring) begin
      if (measured_latency_max < 0)
        fail("LATENCY given but no set was measured with act_ready high");
      else
        $display("FIGURE loop_latency_cycles %0d", measured_latency_max);
      if (!interval_measured)
        fail("LATENCY given but fewer than two set-opening strobes followed");
      else
        $display("FIGURE sample_interval_cycles %0d", measured_interval_max);
    end
    $display("FIGURE cycles %0d", servo_cycle);
    $display("Commands taken %0d, metrology words %0d, trajectory words %0d", act_commands, stream_taken[MET],
             stream_taken[TRJ]);

    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  task automatic run_watchdog();
    forever begin
      @(posedge clk_servo);
      if (servo_cycle > max_cycles)
        fail_now($sformatf("watchdog: run longer than %0d servo cycles", max_cycles));
    end
  endtask

  task automatic load_program(input string name);
    int file;
    file = $fopen(name, "r");
    if (file == 0)
      fail_now($sformatf("cannot open program %s", name));
    $fclose(file);
    for (int index = 0; index < PROGRAM_WORDS; index++)
      program_words[index] = PAST_END;
    $readmemh(name, program_words);
    $display("Program %s, clk_servo period %0.4f ns", name, servo_period_ns);
  endtask

  // A run may hold several programs (+case=, +case2= and on). Each after the first starts as the first did, from
  // both resets with act_ready high.
  task automatic next_program();
    program_index++;
    case_name = case_names[program_index];
    load_program(case_name);
    act_mode = 2'd0;
    reset_reg(4, 1'b0);
    reset_servo(8, 1'b0);
    repeat (4) servo_align();
  endtask

  // Start-up: load the program, hold both resets for a few cycles, then run
  initial begin
    logic [31:0] seed;
    string name;

    void'($value$plusargs("period_ns=%f", servo_period_ns));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    seed = 32'd1;
    void'($value$plusargs("seed=%d", seed));
    random_state = (seed == 32'd0) ? 32'h1 : seed ^ 32'h9E37_79B9;

    fork
      run_servo_clock();
      run_reg_clock();
      run_servo_side();
      run_reg_side();
      run_watchdog();
    join_none

    if (!$value$plusargs("case=%s", case_name))
      fail_now("no +case=<program> given");
    case_names.push_back(case_name);
    for (int number = 2; number <= MAX_PROGRAMS; number++) begin
      if (!$value$plusargs($sformatf("case%0d=%%s", number), name))
        break;
      case_names.push_back(name);
    end
    load_program(case_name);

    // Both resets fall just after time zero, so every flop with an asynchronous reset sees an edge
    #1;
    rst_servo_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (8) @(posedge clk_servo);
    #(servo_period_ns * SERVO_RESET_RELEASE);
    rst_servo_n = 1'b1;
    @(posedge clk_reg);
    #(REG_RESET_RELEASE_NS);
    rst_reg_n = 1'b1;
    repeat (4) servo_align();

    run_program();
  end

endmodule
