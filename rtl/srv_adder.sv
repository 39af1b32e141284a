// Parallel-prefix adder (Sklansky), for the adds that sit on a one-cycle path.
module srv_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] generate_bit [LEVELS+1];
  logic [WIDTH-1:0] propagate_bit [LEVELS+1];

  // Carry-in enters as the generate of bit 0
  assign half_sum = a ^ b;
  assign generate_bit[0] = (a & b) | {{(WIDTH-1){1'b0}}, half_sum[0] & carry_in};
  assign propagate_bit[0] = half_sum;

  // Each bit in the upper half of a block takes the carry of the lower half's top bit
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar column = 0; column < WIDTH; column++) begin : g_column
      localparam int BLOCK = 1 << (level + 1);
      localparam int HALF = 1 << level;
      localparam int SOURCE = (column / BLOCK) * BLOCK + HALF - 1;

      if ((column % BLOCK) >= HALF) begin : g_combine
        assign generate_bit[level+1][column] = generate_bit[level][column]
                                             | (propagate_bit[level][column] & generate_bit[level][SOURCE]);
        assign propagate_bit[level+1][column] = propagate_bit[level][column] & propagate_bit[level][SOURCE];
      end else begin : g_pass
        assign generate_bit[level+1][column] = generate_bit[level][column];
        assign propagate_bit[level+1][column] = propagate_bit[level][column];
      end
    end
  end

  if (WIDTH > 1) begin : g_sum
    assign sum = half_sum ^ {generate_bit[LEVELS][WIDTH-2:0], carry_in};
  end else begin : g_single
    assign sum = half_sum ^ carry_in;
  end

endmodule
