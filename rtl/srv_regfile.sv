// Servo side of the register port: the control, status and configuration registers, and the shadow-page
// accesses that the core performs for us. An access starts when the synchronized request level xreq is seen,
// copies the held address and data, and runs once, on a register or as a shadow-page request to the core.
// Its end raises xack with the read data in rsp_rdata, and xack falls again with the request. A clk_reg reset
// drops the acknowledge of an access that has started, but never the access itself.
module srv_regfile #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_rst_n,

  input  logic        xreq,
  input  logic        hold_write,
  input  logic [15:0] hold_addr,
  input  logic [31:0] hold_wdata,
  output logic        xack,
  output logic [31:0] rsp_rdata,
  output logic        servo_resetting,
  input  logic        reg_resetting,

  output logic        ctrl_enable,
  output logic [3:0]  sched_x_head,
  output logic [3:0]  sched_y_head,
  output logic [4:0]  sched_shift,
  output logic [31:0] x_origin,
  output logic [31:0] y_origin,
  output logic        swap_pending,
  input  logic        swap_done,
  output logic        clear_pending,
  input  logic        clear_done,

  input  logic        active_page,
  input  logic        busy,
  input  logic [1:0]  fe_state,
  input  logic [16:0] grid_x,
  input  logic [16:0] grid_y,
  input  logic        ev_overrun,
  input  logic        ev_met_framing,
  input  logic        ev_trj_framing,
  input  logic        ev_sat_error,
  input  logic        ev_sat_acc,
  input  logic        ev_sat_result,
  input  logic        ev_sat_state,
  input  logic        ev_sat_command,
  input  logic        ev_set_good,

  output logic        sh_req,
  output logic        sh_write,
  output logic [2:0]  sh_bank,
  output logic [6:0]  sh_word,
  output logic [31:0] sh_wdata,
  input  logic        sh_done,
  input  logic [31:0] sh_rdata,

  output logic        status_enabled,
  output logic        status_busy,
  output logic        status_overrun,
  output logic        status_framing,
  output logic        status_saturation
);

  localparam logic [31:0] ID_VALUE = 32'hCAB1_0000 + 32'(LANES);

  // Register word addresses (byte address / 4)
  localparam logic [13:0] REG_ID = 14'd0;
  localparam logic [13:0] REG_CTRL = 14'd1;
  localparam logic [13:0] REG_COMMAND = 14'd2;
  localparam logic [13:0] REG_STATUS = 14'd3;
  localparam logic [13:0] REG_FLAGS = 14'd4;
  localparam logic [13:0] REG_SCHED = 14'd5;
  localparam logic [13:0] REG_X_ORIGIN = 14'd6;
  localparam logic [13:0] REG_Y_ORIGIN = 14'd7;
  localparam logic [13:0] REG_GRID_X = 14'd8;
  localparam logic [13:0] REG_GRID_Y = 14'd9;
  localparam logic [13:0] REG_SET_COUNT = 14'd10;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    EXECUTE,
    SHADOW
  } access_state_t;

  access_state_t state;

  logic        xreq_sync;
  logic        reg_resetting_sync;
  logic [2:0]  resetting_count;
  logic        listening;
  logic        start;
  logic        dropped;

  logic        access_write;
  logic [13:0] access_addr;
  logic [31:0] access_wdata;
  logic        write_enable;
  logic        write_ctrl;
  logic        write_command;
  logic        write_flags;
  logic        write_sched;
  logic        write_x_origin;
  logic        write_y_origin;
  logic [31:0] read_data;

  logic        ctrl_halt_on_fault;
  logic        halt;

  logic [7:0]  flags;
  logic [7:0]  flag_events;
  logic [7:0]  flag_clears;
  logic [31:0] set_count;

  // Reset indication for the clk_reg side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      servo_resetting <= 1'b1;
      resetting_count <= '0;
    end else if (servo_resetting) begin
      resetting_count <= resetting_count + 3'd1;
      if (resetting_count == 3'd7) begin
        servo_resetting <= 1'b0;
      end
    end
  end

  // Synchronizers
  srv_sync u_sync_reg_resetting (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (1'b0),
    .d     (reg_resetting),
    .q     (reg_resetting_sync)
  );

  srv_sync u_sync_xreq (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (reg_resetting_sync),
    .d     (xreq),
    .q     (xreq_sync)
  );

  // A request level that was high across our reset belongs to an access that the clk_reg side drops.
  // We start nothing until we have seen the level low after servo_resetting has fallen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      listening <= 1'b0;
    end else if (!servo_resetting && !xreq_sync) begin
      listening <= 1'b1;
    end
  end

  assign start = (state == IDLE) & listening & xreq_sync & ~xack;

  // Access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      xack <= 1'b0;
      dropped <= 1'b0;
      sh_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DECODE;
            dropped <= reg_resetting_sync;
          end else if (xack && (!xreq_sync || reg_resetting_sync)) begin
            xack <= 1'b0;
          end
        end
        DECODE: begin
          if (access_addr[13:10] == 4'h1 && access_addr[9:7] < 3'd6) begin
            state <= SHADOW;
          end else begin
            state <= EXECUTE;
          end
          if (reg_resetting_sync) begin
            dropped <= 1'b1;
          end
        end
        EXECUTE: begin
          state <= IDLE;
          xack <= ~dropped & ~reg_resetting_sync;
        end
        SHADOW: begin
          if (sh_done) begin
            state <= IDLE;
            sh_req <= 1'b0;
            xack <= ~dropped & ~reg_resetting_sync;
          end else if (!swap_pending) begin
            sh_req <= 1'b1;
          end
          if (reg_resetting_sync) begin
            dropped <= 1'b1;
          end
        end
      endcase
    end
  end

  // Access copy, taken from the held registers once the request is seen
  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= hold_write;
      access_addr <= hold_addr[15:2];
      access_wdata <= hold_wdata;
    end
  end

  // Shadow request fields, stable until sh_done
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      sh_write <= access_write;
      sh_bank <= access_addr[9:7];
      sh_word <= access_addr[6:0];
      sh_wdata <= access_wdata;
    end
  end

  // Register writes
  assign write_enable = (state == EXECUTE) & access_write;
  assign write_ctrl = write_enable & (access_addr == REG_CTRL);
  assign write_command = write_enable & (access_addr == REG_COMMAND);
  assign write_flags = write_enable & (access_addr == REG_FLAGS);
  assign write_sched = write_enable & (access_addr == REG_SCHED);
  assign write_x_origin = write_enable & (access_addr == REG_X_ORIGIN);
  assign write_y_origin = write_enable & (access_addr == REG_Y_ORIGIN);

  // Halt on fault. A fault wins over a CTRL write in its cycle, judged with the halt bit from before the write.
  assign halt = ctrl_halt_on_fault & (ev_overrun | ev_met_framing | ev_trj_framing);

  // Configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_halt_on_fault <= 1'b0;
      sched_x_head <= 4'd0;
      sched_y_head <= 4'd1;
      sched_shift <= 5'd0;
      x_origin <= '0;
      y_origin <= '0;
    end else begin
      if (halt) begin
        ctrl_enable <= 1'b0;
      end else if (write_ctrl) begin
        ctrl_enable <= access_wdata[0];
      end
      if (write_ctrl) begin
        ctrl_halt_on_fault <= access_wdata[1];
      end
      if (write_sched) begin
        sched_x_head <= access_wdata[3:0];
        sched_y_head <= access_wdata[7:4];
        sched_shift <= access_wdata[12:8];
      end
      if (write_x_origin) begin
        x_origin <= access_wdata;
      end
      if (write_y_origin) begin
        y_origin <= access_wdata;
      end
    end
  end

  // Commands, a new request wins over the done pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_pending <= 1'b0;
      clear_pending <= 1'b1;
    end else begin
      if (write_command && access_wdata[0]) begin
        swap_pending <= 1'b1;
      end else if (swap_done) begin
        swap_pending <= 1'b0;
      end
      if (write_command && access_wdata[1]) begin
        clear_pending <= 1'b1;
      end else if (clear_done) begin
        clear_pending <= 1'b0;
      end
    end
  end

  // Sticky flags, an event wins over its clear
  assign flag_events = {ev_sat_command, ev_sat_state, ev_sat_result, ev_sat_acc, ev_sat_error, ev_trj_framing,
                        ev_met_framing, ev_overrun};
  assign flag_clears = write_flags ? access_wdata[7:0] : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
    end else begin
      flags <= (flags & ~flag_clears) | flag_events;
    end
  end

  // Good sets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_count <= '0;
    end else if (ev_set_good) begin
      set_count <= set_count + 32'd1;
    end
  end

  // Status pins, cleared only at an edge
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      status_enabled <= 1'b0;
      status_busy <= 1'b0;
      status_overrun <= 1'b0;
      status_framing <= 1'b0;
      status_saturation <= 1'b0;
    end else begin
      status_enabled <= ctrl_enable;
      status_busy <= busy;
      status_overrun <= flags[0];
      status_framing <= flags[1] | flags[2];
      status_saturation <= |flags[7:3];
    end
  end

  // Register reads, writes return 0
  always_comb begin
    case (access_addr)
      REG_ID: read_data = ID_VALUE;
      REG_CTRL: read_data = {30'd0, ctrl_halt_on_fault, ctrl_enable};
      REG_STATUS: read_data = {25'd0, fe_state, status_busy, clear_pending, swap_pending, active_page, ctrl_enable};
      REG_FLAGS: read_data = {24'd0, flags};
      REG_SCHED: read_data = {19'd0, sched_shift, sched_y_head, sched_x_head};
      REG_X_ORIGIN: read_data = x_origin;
      REG_Y_ORIGIN: read_data = y_origin;
      REG_GRID_X: read_data = {15'd0, grid_x};
      REG_GRID_Y: read_data = {15'd0, grid_y};
      REG_SET_COUNT: read_data = set_count;
      default: read_data = '0;
    endcase
  end

  // Response, held without reset
  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      rsp_rdata <= access_write ? 32'd0 : read_data;
    end else if (state == SHADOW && sh_done) begin
      rsp_rdata <= sh_write ? 32'd0 : sh_rdata;
    end
  end

endmodule
