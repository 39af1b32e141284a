// Grid position of the last good set and the four bilinear weights of the next one. The position is shifted and
// clamped into gx and gy when a set is found good, and the weights are then worked out with one sequential
// 15 x 15 multiply of the two fractions, which ends long before the lanes are free for the next strobe.
module srv_gain_scheduler (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        set_good,
  input  logic [32:0] x_offset,
  input  logic [32:0] y_offset,
  input  logic [4:0]  sched_shift,

  output logic [16:0] grid_x_q,
  output logic [16:0] grid_y_q,
  output logic [2:0]  grid_column_q,
  output logic [2:0]  grid_row_q,
  output logic [14:0] weight_q [4]
);

  localparam logic [16:0] GRID_LIMIT = 17'd114688;
  localparam logic [14:0] ONE = 15'd16384;

  // gx = min(max(floor(offset / 2^SHIFT), 0), 7 * 16384)
  function automatic logic [16:0] grid_coordinate(input logic [32:0] offset, input logic [4:0] shift);
    logic signed [32:0] scaled;
    scaled = signed'(offset) >>> shift;
    if (scaled < 0) begin
      return '0;
    end
    if (scaled > signed'({16'd0, GRID_LIMIT})) begin
      return GRID_LIMIT;
    end
    return scaled[16:0];
  endfunction

  // Cell index 0 to 6 and fraction 0 to 16384 of a coordinate
  function automatic logic [2:0] cell_of(input logic [2:0] whole);
    return (whole == 3'd7) ? 3'd6 : whole;
  endfunction

  function automatic logic [14:0] fraction_of(input logic [16:0] coordinate);
    return (coordinate[16:14] == 3'd7) ? ONE : {1'b0, coordinate[13:0]};
  endfunction

  logic        start_q;
  logic        multiplying_q;
  logic [3:0]  step_q;
  logic [14:0] fraction_x_q;
  logic [14:0] fraction_y_q;
  logic [29:0] product_q;
  logic [15:0] partial;

  assign partial = {1'b0, product_q[29:15]} + (product_q[0] ? {1'b0, fraction_x_q} : 16'd0);

  // Weights from p = fx * fy: w11 = floor(p / 2^14), w10 = fx - ceil(p / 2^14), w01 = fy - ceil(p / 2^14),
  // w00 = 2^14 - fx - fy + w11
  logic [14:0] corner;
  logic [14:0] corner_up;

  assign corner = product_q[28:14];
  assign corner_up = corner + 15'(product_q[13:0] != 14'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_x_q <= '0;
      grid_y_q <= '0;
      grid_column_q <= '0;
      grid_row_q <= '0;
      start_q <= 1'b0;
      multiplying_q <= 1'b0;
      step_q <= '0;
      fraction_x_q <= '0;
      fraction_y_q <= '0;
      product_q <= '0;
      weight_q[0] <= ONE;
      weight_q[1] <= '0;
      weight_q[2] <= '0;
      weight_q[3] <= '0;
    end else begin
      start_q <= set_good;
      if (set_good) begin
        grid_x_q <= grid_coordinate(x_offset, sched_shift);
        grid_y_q <= grid_coordinate(y_offset, sched_shift);
      end

      // shift-and-add multiply, one multiplier bit a cycle
      if (start_q) begin
        grid_column_q <= cell_of(grid_x_q[16:14]);
        grid_row_q <= cell_of(grid_y_q[16:14]);
        fraction_x_q <= fraction_of(grid_x_q);
        fraction_y_q <= fraction_of(grid_y_q);
        product_q <= {15'd0, fraction_of(grid_y_q)};
        step_q <= 4'd15;
        multiplying_q <= 1'b1;
      end else if (multiplying_q && step_q != 4'd0) begin
        product_q <= {partial, product_q[14:1]};
        step_q <= step_q - 4'd1;
      end else if (multiplying_q) begin
        weight_q[0] <= ONE - fraction_x_q - fraction_y_q + corner;
        weight_q[1] <= fraction_x_q - corner_up;
        weight_q[2] <= fraction_y_q - corner_up;
        weight_q[3] <= corner;
        multiplying_q <= 1'b0;
      end
    end
  end

endmodule
