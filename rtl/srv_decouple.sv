// Actuator commands from the lane products. Each lane's product for one actuator is registered on the east side,
// added over the lanes in a two-level tree with the rounding constant, and the sum is scaled and saturated to 20
// bits on its way into the output queue. With three lanes the two axes of a lane arrive on consecutive cycles and
// the second level adds the two partial sums.
module srv_decouple #(
  parameter int LANES = 6
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic signed [39:0] lane_product [LANES],
  input  logic              product_valid,

  output logic              command_valid,
  output logic [19:0]       command_data,
  output logic [3:0]        command_index,
  output logic              ev_sat_command_q
);

  logic signed [39:0] arrived_q [LANES];
  logic [2:0]         valid_q;
  logic [3:0]         index_q;
  logic [42:16]       total_q;

  // Transport from the lanes
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      arrived_q[lane] <= lane_product[lane];
    end
  end

  // Carry-save step of three rows
  function automatic logic [85:0] save_carry(input logic [42:0] first, input logic [42:0] second,
                                             input logic [42:0] third);
    logic [42:0] sum;
    logic [42:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {sum, carry};
  endfunction

  // Carry out of the sixteen fraction bits, which the command drops
  function automatic logic fraction_carry(input logic [15:0] first, input logic [15:0] second);
    logic carry;
    carry = 1'b0;
    for (int index = 0; index < 16; index++) begin
      carry = (first[index] & second[index]) | ((first[index] | second[index]) & carry);
    end
    return carry;
  endfunction

  localparam logic [42:0] ROUNDING = 43'd32768;

  // Adder tree over the lanes, with 2^15 for rounding half up
  if (LANES == 6) begin : g_six
    logic [40:0] pair_sum [3];
    logic [40:0] pair_q [3];
    logic [85:0] first_level;
    logic [85:0] second_level;
    logic [42:16] total;

    for (genvar pair = 0; pair < 3; pair++) begin : g_pair
      srv_adder #(
        .WIDTH (41)
      ) u_pair_add (
        .a        (41'(arrived_q[2*pair])),
        .b        (41'(arrived_q[2*pair+1])),
        .carry_in (1'b0),
        .sum      (pair_sum[pair])
      );

      always_ff @(posedge clk) begin
        pair_q[pair] <= pair_sum[pair];
      end
    end

    assign first_level = save_carry(43'(signed'(pair_q[0])), 43'(signed'(pair_q[1])), 43'(signed'(pair_q[2])));
    assign second_level = save_carry(first_level[85:43], first_level[42:0], ROUNDING);

    srv_adder #(
      .WIDTH (27)
    ) u_total_add (
      .a        (second_level[85:59]),
      .b        (second_level[42:16]),
      .carry_in (fraction_carry(second_level[58:43], second_level[15:0])),
      .sum      (total)
    );

    always_ff @(posedge clk) begin
      total_q <= total;
    end
  end else begin : g_three
    logic [85:0] lane_level;
    logic [42:0] lane_sum;
    logic [42:0] lane_q;
    logic [42:0] axis_q;
    logic [85:0] axis_level;
    logic [42:16] total;

    assign lane_level = save_carry(43'(arrived_q[0]), 43'(arrived_q[1]), 43'(arrived_q[LANES-1]));

    srv_adder #(
      .WIDTH (43)
    ) u_lane_add (
      .a        (lane_level[85:43]),
      .b        (lane_level[42:0]),
      .carry_in (1'b0),
      .sum      (lane_sum)
    );

    // The first axis of the actuator waits one cycle for the second
    always_ff @(posedge clk) begin
      lane_q <= lane_sum;
      axis_q <= lane_q;
    end

    assign axis_level = save_carry(lane_q, axis_q, ROUNDING);

    srv_adder #(
      .WIDTH (27)
    ) u_total_add (
      .a        (axis_level[85:59]),
      .b        (axis_level[42:16]),
      .carry_in (fraction_carry(axis_level[58:43], axis_level[15:0])),
      .sum      (total)
    );

    always_ff @(posedge clk) begin
      total_q <= total;
    end
  end

  // Valid follows the tree, and the index counts the twelve actuators of a set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      index_q <= '0;
    end else begin
      valid_q <= {valid_q[1:0], product_valid};
      if (valid_q[2]) begin
        index_q <= (index_q == 4'd11) ? 4'd0 : index_q + 4'd1;
      end
    end
  end

  // Symmetric command range: the amplifier link reserves 0x80000, so -524,288 also clamps, to 0x80001
  logic clamp;

  assign clamp = total_q[42:35] != {8{total_q[35]}} || total_q[35:16] == 20'h80000;
  assign command_valid = valid_q[2];
  assign command_data = clamp ? {total_q[42], {18{~total_q[42]}}, 1'b1} : total_q[35:16];
  assign command_index = index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_sat_command_q <= 1'b0;
    end else begin
      ev_sat_command_q <= valid_q[2] && clamp;
    end
  end

endmodule
