// Types used by the sequencer, the lanes, the front end and the state controller.
package srv_pkg;

  // Data operand sources
  typedef enum logic [2:0] {
    DATA_HOLD = 3'd0,
    DATA_BUS = 3'd1,
    DATA_RESULT = 3'd2,
    DATA_HISTORY = 3'd3,
    DATA_OUTPUT = 3'd4
  } data_source_t;

  // Accumulate targets
  typedef enum logic [2:0] {
    TARGET_X = 3'd0,
    TARGET_Y = 3'd1,
    TARGET_S1 = 3'd2,
    TARGET_S2 = 3'd3,
    TARGET_PRODUCT = 3'd4
  } target_t;

  // Accumulate base
  typedef enum logic [1:0] {
    BASE_SELF = 2'd0,
    BASE_PRELOAD = 2'd1,
    BASE_ZERO = 2'd2
  } base_t;

  // Control word sent to every lane each cycle. The first group acts on the bank one cycle after the lane
  // takes its copy, the rest at the operand step two cycles after that, and the accumulate fields two
  // cycles later still.
  typedef struct packed {
    // bank
    logic         bank_read;
    logic         shadow;
    logic         shadow_write;
    logic [2:0]   shadow_bank;
    logic [7:0]   bank_address;
    // operands
    data_source_t data_source;
    logic         result_from_y;
    logic         result_axis;
    logic [3:0]   history_read;
    logic         axis;
    logic         use_gain;
    // accumulate
    logic         accumulate;
    target_t      target;
    base_t        base;
    // side writes at the operand step
    logic         history_write;
    logic [3:0]   history_index;
    logic         gain_write;
    logic         feedforward_write;
    logic [2:0]   feedforward_axis;
    logic         preload;
    logic [1:0]   preload_pair;
    logic         preload_from_s2;
    logic [2:0]   preload_biquad;
    logic         s1_out;
    logic [1:0]   s1_group;
    logic         s1_axis;
    logic         s2_out;
    logic [1:0]   s2_group;
    logic         s2_axis;
  } broadcast_t;

  // What the front end places on the data bus besides head errors
  typedef enum logic [1:0] {
    SEND_NONE = 2'd0,
    SEND_WEIGHT = 2'd1,
    SEND_FEEDFORWARD = 2'd2,
    SEND_SHADOW = 2'd3
  } send_t;

  typedef struct packed {
    send_t      kind;
    logic [2:0] index;
  } send_plan_t;

  // One port of a state SRAM, word 8 axis + biquad
  typedef struct packed {
    logic       enable;
    logic       write;
    logic [5:0] word;
    logic [2:0] lane;
  } state_port_t;

endpackage
