// Cabimas-SRV top: servo core, state SRAMs and register port.
module cabimas_srv
  import srv_pkg::*;
#(
  parameter int LANES = 6
) (
  // north
  input  logic        clk_servo,
  input  logic        rst_servo_n,
  input  logic        sample_strobe,
  output logic        status_enabled,
  output logic        status_busy,
  output logic        status_overrun,
  output logic        status_framing,
  output logic        status_saturation,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out,

  // west
  input  logic        met_valid,
  output logic        met_ready,
  input  logic [31:0] met_data,
  input  logic        met_last,
  input  logic        trj_valid,
  output logic        trj_ready,
  input  logic [31:0] trj_data,
  input  logic        trj_last,

  // east
  output logic        act_valid,
  output logic [19:0] act_data,
  output logic [3:0]  act_index,
  input  logic        act_ready,

  // south
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  // The chains are stitched in the layout
  assign scan_out = '0;

  // Resets, with a synchronous clear for the flops at ports and SRAM pins
  logic servo_rst_n;
  logic servo_sync_rst_n;
  logic reg_rst_n;
  logic reg_sync_rst_n;

  srv_reset_sync u_rst_sync_servo (
    .clk            (clk_servo),
    .rst_n_in       (rst_servo_n),
    .test_mode      (test_mode),
    .rst_n_out      (servo_rst_n),
    .sync_rst_n_out (servo_sync_rst_n)
  );

  srv_reset_sync u_rst_sync_reg (
    .clk            (clk_reg),
    .rst_n_in       (rst_reg_n),
    .test_mode      (test_mode),
    .rst_n_out      (reg_rst_n),
    .sync_rst_n_out (reg_sync_rst_n)
  );

  // Register port crossing
  logic        xreq;
  logic        hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        xack;
  logic [31:0] rsp_rdata;
  logic        servo_resetting;
  logic        reg_resetting;

  srv_regport u_regport (
    .clk             (clk_reg),
    .rst_n           (reg_rst_n),
    .sync_rst_n      (reg_sync_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .xreq            (xreq),
    .hold_write      (hold_write),
    .hold_addr       (hold_addr),
    .hold_wdata      (hold_wdata),
    .xack            (xack),
    .rsp_rdata       (rsp_rdata),
    .servo_resetting (servo_resetting),
    .reg_resetting   (reg_resetting)
  );

  // Registers
  logic        ctrl_enable;
  logic [3:0]  sched_x_head;
  logic [3:0]  sched_y_head;
  logic [4:0]  sched_shift;
  logic [31:0] x_origin;
  logic [31:0] y_origin;
  logic        swap_pending;
  logic        swap_done;
  logic        clear_pending;
  logic        clear_done;
  logic        active_page;
  logic        busy;
  logic [1:0]  fe_state;
  logic [16:0] grid_x;
  logic [16:0] grid_y;
  logic        ev_overrun;
  logic        ev_met_framing;
  logic        ev_trj_framing;
  logic        ev_sat_error;
  logic        ev_sat_acc;
  logic        ev_sat_result;
  logic        ev_sat_state;
  logic        ev_sat_command;
  logic        set_good;
  logic        sh_req;
  logic        sh_write;
  logic [2:0]  sh_bank;
  logic [6:0]  sh_word;
  logic [31:0] sh_wdata;
  logic        sh_done;
  logic [31:0] sh_rdata;

  srv_regfile #(
    .LANES (LANES)
  ) u_regfile (
    .clk               (clk_servo),
    .rst_n             (servo_rst_n),
    .sync_rst_n        (servo_sync_rst_n),
    .xreq              (xreq),
    .hold_write        (hold_write),
    .hold_addr         (hold_addr),
    .hold_wdata        (hold_wdata),
    .xack              (xack),
    .rsp_rdata         (rsp_rdata),
    .servo_resetting   (servo_resetting),
    .reg_resetting     (reg_resetting),
    .ctrl_enable       (ctrl_enable),
    .sched_x_head      (sched_x_head),
    .sched_y_head      (sched_y_head),
    .sched_shift       (sched_shift),
    .x_origin          (x_origin),
    .y_origin          (y_origin),
    .swap_pending      (swap_pending),
    .swap_done         (swap_done),
    .clear_pending     (clear_pending),
    .clear_done        (clear_done),
    .active_page       (active_page),
    .busy              (busy),
    .fe_state          (fe_state),
    .grid_x            (grid_x),
    .grid_y            (grid_y),
    .ev_overrun        (ev_overrun),
    .ev_met_framing    (ev_met_framing),
    .ev_trj_framing    (ev_trj_framing),
    .ev_sat_error      (ev_sat_error),
    .ev_sat_acc        (ev_sat_acc),
    .ev_sat_result     (ev_sat_result),
    .ev_sat_state      (ev_sat_state),
    .ev_sat_command    (ev_sat_command),
    .ev_set_good       (set_good),
    .sh_req            (sh_req),
    .sh_write          (sh_write),
    .sh_bank           (sh_bank),
    .sh_word           (sh_word),
    .sh_wdata          (sh_wdata),
    .sh_done           (sh_done),
    .sh_rdata          (sh_rdata),
    .status_enabled    (status_enabled),
    .status_busy       (status_busy),
    .status_overrun    (status_overrun),
    .status_framing    (status_framing),
    .status_saturation (status_saturation)
  );

  // Front end
  logic        queue_empty;
  logic        running;
  send_plan_t  send_plan;
  logic        heads_allowed;
  logic        set_open;
  logic        set_drop;
  logic        head_go;
  logic [3:0]  head_index;
  logic        head_possible;
  logic [31:0] broadcast_data;
  logic        sat_error;
  logic        sat_feedforward;
  logic [14:0] weight [4];
  logic [32:0] x_offset;
  logic [32:0] y_offset;
  logic [4:0]  set_shift;

  srv_frontend #(
    .LANES (LANES)
  ) u_frontend (
    .clk               (clk_servo),
    .rst_n             (servo_rst_n),
    .sync_rst_n        (servo_sync_rst_n),
    .test_enable       (scan_en),
    .sample_strobe     (sample_strobe),
    .met_valid         (met_valid),
    .met_ready         (met_ready),
    .met_data          (met_data),
    .met_last          (met_last),
    .trj_valid         (trj_valid),
    .trj_ready         (trj_ready),
    .trj_data          (trj_data),
    .trj_last          (trj_last),
    .ctrl_enable       (ctrl_enable),
    .sched_x_head      (sched_x_head),
    .sched_y_head      (sched_y_head),
    .sched_shift       (sched_shift),
    .x_origin          (x_origin),
    .y_origin          (y_origin),
    .queue_empty       (queue_empty),
    .clear_pending     (clear_pending),
    .running           (running),
    .fe_state          (fe_state),
    .busy              (busy),
    .send_plan         (send_plan),
    .heads_allowed     (heads_allowed),
    .set_open_q        (set_open),
    .set_good_q        (set_good),
    .set_drop_q        (set_drop),
    .head_go           (head_go),
    .head_index        (head_index),
    .head_possible     (head_possible),
    .broadcast_data_q  (broadcast_data),
    .sat_error_q       (sat_error),
    .sat_feedforward_q (sat_feedforward),
    .weight            (weight),
    .sh_wdata          (sh_wdata),
    .x_offset_q        (x_offset),
    .y_offset_q        (y_offset),
    .set_shift_q       (set_shift),
    .ev_overrun_q      (ev_overrun),
    .ev_met_framing_q  (ev_met_framing),
    .ev_trj_framing_q  (ev_trj_framing)
  );

  // Gain scheduler
  logic [2:0] grid_column;
  logic [2:0] grid_row;

  srv_gain_scheduler u_gain_scheduler (
    .clk           (clk_servo),
    .rst_n         (servo_rst_n),
    .set_good      (set_good),
    .x_offset      (x_offset),
    .y_offset      (y_offset),
    .sched_shift   (set_shift),
    .grid_x_q      (grid_x),
    .grid_y_q      (grid_y),
    .grid_column_q (grid_column),
    .grid_row_q    (grid_row),
    .weight_q      (weight)
  );

  // Sequencer
  broadcast_t         broadcast;
  logic [LANES-1:0]   lane_sat_acc;
  logic [LANES-1:0]   lane_sat_result;
  logic [LANES-1:0]   lane_sat_state;
  logic [31:0]        lane_shadow_rdata [LANES];
  logic [31:0]        lane_state [LANES];
  logic signed [39:0] lane_product [LANES];
  state_port_t        s1_port_a;
  state_port_t        s1_port_b;
  state_port_t        s2_port_a;
  state_port_t        s2_port_b;
  logic               product_valid;
  logic               clear_running;

  srv_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk               (clk_servo),
    .rst_n             (servo_rst_n),
    .fe_state          (fe_state),
    .set_open          (set_open),
    .set_good          (set_good),
    .set_drop          (set_drop),
    .head_go           (head_go),
    .head_index        (head_index),
    .head_possible     (head_possible),
    .sat_error         (sat_error),
    .sat_feedforward   (sat_feedforward),
    .send_plan_q       (send_plan),
    .heads_allowed_q   (heads_allowed),
    .running_q         (running),
    .grid_column       (grid_column),
    .grid_row          (grid_row),
    .broadcast_q       (broadcast),
    .lane_sat_acc      (lane_sat_acc),
    .lane_sat_result   (lane_sat_result),
    .lane_sat_state    (lane_sat_state),
    .lane_shadow_rdata (lane_shadow_rdata),
    .s1_port_a_q       (s1_port_a),
    .s1_port_b_q       (s1_port_b),
    .s2_port_a_q       (s2_port_a),
    .s2_port_b_q       (s2_port_b),
    .product_valid_q   (product_valid),
    .clear_running     (clear_running),
    .swap_pending      (swap_pending),
    .swap_done_q       (swap_done),
    .active_page_q     (active_page),
    .sh_req            (sh_req),
    .sh_write          (sh_write),
    .sh_bank           (sh_bank),
    .sh_word           (sh_word),
    .sh_done_q         (sh_done),
    .sh_rdata          (sh_rdata),
    .ev_sat_error_q    (ev_sat_error),
    .ev_sat_acc_q      (ev_sat_acc),
    .ev_sat_result_q   (ev_sat_result),
    .ev_sat_state_q    (ev_sat_state)
  );

  // Lanes
  logic [31:0] state_bus_a;
  logic [31:0] state_bus_b;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    srv_lane #(
      .LANES (LANES),
      .LANE  (lane)
    ) u_lane (
      .clk            (clk_servo),
      .rst_n          (servo_rst_n),
      .sync_rst_n     (servo_sync_rst_n),
      .test_enable    (scan_en),
      .broadcast      (broadcast),
      .broadcast_data (broadcast_data),
      .state_bus_a    (state_bus_a),
      .state_bus_b    (state_bus_b),
      .lane_product_q (lane_product[lane]),
      .state_out_q    (lane_state[lane]),
      .shadow_rdata_q (lane_shadow_rdata[lane]),
      .sat_acc_q      (lane_sat_acc[lane]),
      .sat_result_q   (lane_sat_result[lane]),
      .sat_state_q    (lane_sat_state[lane])
    );
  end

  // State SRAMs
  logic        s1_a_enable;
  logic        s1_a_write;
  logic [7:0]  s1_a_addr;
  logic [31:0] s1_a_wdata;
  logic [31:0] s1_a_rdata;
  logic        s1_b_enable;
  logic        s1_b_write;
  logic [7:0]  s1_b_addr;
  logic [31:0] s1_b_wdata;
  logic [31:0] s1_b_rdata;
  logic        s2_a_enable;
  logic        s2_a_write;
  logic [7:0]  s2_a_addr;
  logic [31:0] s2_a_wdata;
  logic [31:0] s2_a_rdata;
  logic        s2_b_enable;
  logic        s2_b_write;
  logic [7:0]  s2_b_addr;
  logic [31:0] s2_b_wdata;
  logic [31:0] s2_b_rdata;

  srv_state_ctrl #(
    .LANES (LANES)
  ) u_state_ctrl (
    .clk             (clk_servo),
    .rst_n           (servo_rst_n),
    .sync_rst_n      (servo_sync_rst_n),
    .s1_port_a       (s1_port_a),
    .s1_port_b       (s1_port_b),
    .s2_port_a       (s2_port_a),
    .s2_port_b       (s2_port_b),
    .lane_state      (lane_state),
    .state_bus_a     (state_bus_a),
    .state_bus_b     (state_bus_b),
    .clear_pending   (clear_pending),
    .clear_allowed   (fe_state != 2'd2 && !running),
    .clear_running_q (clear_running),
    .clear_done_q    (clear_done),
    .s1_a_enable_q   (s1_a_enable),
    .s1_a_write_q    (s1_a_write),
    .s1_a_addr_q     (s1_a_addr),
    .s1_a_wdata_q    (s1_a_wdata),
    .s1_a_rdata      (s1_a_rdata),
    .s1_b_enable_q   (s1_b_enable),
    .s1_b_write_q    (s1_b_write),
    .s1_b_addr_q     (s1_b_addr),
    .s1_b_wdata_q    (s1_b_wdata),
    .s1_b_rdata      (s1_b_rdata),
    .s2_a_enable_q   (s2_a_enable),
    .s2_a_write_q    (s2_a_write),
    .s2_a_addr_q     (s2_a_addr),
    .s2_a_wdata_q    (s2_a_wdata),
    .s2_a_rdata      (s2_a_rdata),
    .s2_b_enable_q   (s2_b_enable),
    .s2_b_write_q    (s2_b_write),
    .s2_b_addr_q     (s2_b_addr),
    .s2_b_wdata_q    (s2_b_wdata),
    .s2_b_rdata      (s2_b_rdata)
  );

  srv_sram_tp u_s1_ram (
    .clk       (clk_servo),
    .a_enable  (s1_a_enable),
    .a_write   (s1_a_write),
    .a_addr    (s1_a_addr),
    .a_wdata   (s1_a_wdata),
    .a_rdata_q (s1_a_rdata),
    .b_enable  (s1_b_enable),
    .b_write   (s1_b_write),
    .b_addr    (s1_b_addr),
    .b_wdata   (s1_b_wdata),
    .b_rdata_q (s1_b_rdata)
  );

  srv_sram_tp u_s2_ram (
    .clk       (clk_servo),
    .a_enable  (s2_a_enable),
    .a_write   (s2_a_write),
    .a_addr    (s2_a_addr),
    .a_wdata   (s2_a_wdata),
    .a_rdata_q (s2_a_rdata),
    .b_enable  (s2_b_enable),
    .b_write   (s2_b_write),
    .b_addr    (s2_b_addr),
    .b_wdata   (s2_b_wdata),
    .b_rdata_q (s2_b_rdata)
  );

  // Actuator commands
  logic        command_valid;
  logic [19:0] command_data;
  logic [3:0]  command_index;

  srv_decouple #(
    .LANES (LANES)
  ) u_decouple (
    .clk              (clk_servo),
    .rst_n            (servo_rst_n),
    .lane_product     (lane_product),
    .product_valid    (product_valid),
    .command_valid    (command_valid),
    .command_data     (command_data),
    .command_index    (command_index),
    .ev_sat_command_q (ev_sat_command)
  );

  srv_output_queue u_output_queue (
    .clk         (clk_servo),
    .rst_n       (servo_rst_n),
    .sync_rst_n  (servo_sync_rst_n),
    .test_enable (scan_en),
    .in_valid    (command_valid),
    .in_data     (command_data),
    .in_index    (command_index),
    .act_valid   (act_valid),
    .act_data    (act_data),
    .act_index   (act_index),
    .act_ready   (act_ready),
    .empty       (queue_empty)
  );

endmodule
