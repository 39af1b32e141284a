// Signed 24 x 18 multiplier, radix-4 Booth on the coefficient. The nine partial products are reduced by a
// carry-save tree of full-adder rows and added by a parallel-prefix adder, all in one cycle. Each partial
// product has its sign bit inverted so that no row needs sign extension, and the constant that corrects for
// this is folded into the free upper columns of the first row.
module srv_multiplier (
  input  logic signed [23:0] data,
  input  logic signed [17:0] coefficient,
  output logic signed [41:0] product
);

  localparam int DIGITS = 9;
  localparam int WIDTH = 42;

  // Correction for the inverted signs, bits 27 to 41 of the first row
  localparam logic [14:0] SIGN_CORRECTION = 15'b101010101010101;

  logic [24:0] multiplicand;
  logic [18:0] recode;
  logic [DIGITS-1:0] negate;
  logic [WIDTH-1:0] row [DIGITS+1];

  assign multiplicand = {data[23], data};
  assign recode = {coefficient, 1'b0};

  // Booth digits and partial products
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic        single;
    logic        double;
    logic [24:0] partial;
    logic [24:0] shifted;

    assign single = recode[2*digit+1] ^ recode[2*digit];
    assign double = (recode[2*digit+2] & ~recode[2*digit+1] & ~recode[2*digit])
                  | (~recode[2*digit+2] & recode[2*digit+1] & recode[2*digit]);
    assign negate[digit] = recode[2*digit+2];
    assign shifted = {multiplicand[23:0], 1'b0};

    for (genvar bit_index = 0; bit_index < 25; bit_index++) begin : g_bit
      assign partial[bit_index] = ((single & multiplicand[bit_index]) | (double & shifted[bit_index]))
                                ^ negate[digit];
    end

    // The negate bit of the digit below sits in the free column under this row
    if (digit == 0) begin : g_first
      assign row[0] = {SIGN_CORRECTION, ~partial[24], partial[24], partial[24], partial[23:0]};
    end else begin : g_other
      logic [WIDTH-1:0] placed;
      always_comb begin
        placed = '0;
        placed[2*digit +: 25] = {~partial[24], partial[23:0]};
        placed[2*digit-2] = negate[digit-1];
      end
      assign row[digit] = placed;
    end
  end

  // The last negate bit has no free column and takes a row of its own
  assign row[DIGITS] = {{(WIDTH-2*DIGITS+1){1'b0}}, negate[DIGITS-1], {(2*DIGITS-2){1'b0}}};

  // Carry-save tree, ten rows to two
  logic [WIDTH-1:0] sum1 [3];
  logic [WIDTH-1:0] carry1 [3];
  logic [WIDTH-1:0] sum2 [2];
  logic [WIDTH-1:0] carry2 [2];
  logic [WIDTH-1:0] sum3;
  logic [WIDTH-1:0] carry3;
  logic [WIDTH-1:0] sum4;
  logic [WIDTH-1:0] carry4;
  logic [WIDTH-1:0] sum5;
  logic [WIDTH-1:0] carry5;

  for (genvar group = 0; group < 3; group++) begin : g_level1
    assign sum1[group] = row[3*group] ^ row[3*group+1] ^ row[3*group+2];
    assign carry1[group] = ((row[3*group] & row[3*group+1]) | (row[3*group] & row[3*group+2])
                         | (row[3*group+1] & row[3*group+2])) << 1;
  end

  assign sum2[0] = sum1[0] ^ carry1[0] ^ sum1[1];
  assign carry2[0] = ((sum1[0] & carry1[0]) | (sum1[0] & sum1[1]) | (carry1[0] & sum1[1])) << 1;
  assign sum2[1] = carry1[1] ^ sum1[2] ^ carry1[2];
  assign carry2[1] = ((carry1[1] & sum1[2]) | (carry1[1] & carry1[2]) | (sum1[2] & carry1[2])) << 1;

  assign sum3 = sum2[0] ^ carry2[0] ^ sum2[1];
  assign carry3 = ((sum2[0] & carry2[0]) | (sum2[0] & sum2[1]) | (carry2[0] & sum2[1])) << 1;

  assign sum4 = sum3 ^ carry3 ^ carry2[1];
  assign carry4 = ((sum3 & carry3) | (sum3 & carry2[1]) | (carry3 & carry2[1])) << 1;

  assign sum5 = sum4 ^ carry4 ^ row[DIGITS];
  assign carry5 = ((sum4 & carry4) | (sum4 & row[DIGITS]) | (carry4 & row[DIGITS])) << 1;

  // Final adder
  srv_adder #(
    .WIDTH (WIDTH)
  ) u_adder (
    .a        (sum5),
    .b        (carry5),
    .carry_in (1'b0),
    .sum      (product)
  );

endmodule
