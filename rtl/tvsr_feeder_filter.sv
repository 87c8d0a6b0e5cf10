// Bicubic carry-save filter

module tvsr_feeder_filter #(
  parameter int INPUT_WIDTH = 11,
  parameter int SUM_WIDTH = 19,
  parameter int BIAS = 0
) (
  input  logic signed [INPUT_WIDTH-1:0] far_before,
  input  logic signed [INPUT_WIDTH-1:0] near_before,
  input  logic signed [INPUT_WIDTH-1:0] centre,
  input  logic signed [INPUT_WIDTH-1:0] near_after,
  input  logic signed [INPUT_WIDTH-1:0] far_after,
  output logic [SUM_WIDTH-1:0]          even_sum,
  output logic [SUM_WIDTH-1:0]          even_carry,
  output logic [SUM_WIDTH-1:0]          odd_sum,
  output logic [SUM_WIDTH-1:0]          odd_carry
);

  // Each subtracted term x << k enters as ~x << k, which is short by 1 << k. The
  // shortfalls of either phase come to 32, so one constant restores them.
  localparam logic [SUM_WIDTH-1:0] CORRECTION = SUM_WIDTH'(32 + BIAS);

  logic [SUM_WIDTH-1:0] far_before_wide;
  logic [SUM_WIDTH-1:0] near_before_wide;
  logic [SUM_WIDTH-1:0] centre_wide;
  logic [SUM_WIDTH-1:0] near_after_wide;
  logic [SUM_WIDTH-1:0] far_after_wide;
  logic [SUM_WIDTH-1:0] centre_sum;
  logic [SUM_WIDTH-1:0] centre_carry;
  logic [SUM_WIDTH-1:0] even_sum_1 [2];
  logic [SUM_WIDTH-1:0] even_carry_1 [2];
  logic [SUM_WIDTH-1:0] even_sum_2 [2];
  logic [SUM_WIDTH-1:0] even_carry_2 [2];
  logic [SUM_WIDTH-1:0] even_sum_3 [2];
  logic [SUM_WIDTH-1:0] even_carry_3 [2];
  logic [SUM_WIDTH-1:0] even_sum_4;
  logic [SUM_WIDTH-1:0] even_carry_4;
  logic [SUM_WIDTH-1:0] odd_sum_1 [2];
  logic [SUM_WIDTH-1:0] odd_carry_1 [2];
  logic [SUM_WIDTH-1:0] odd_sum_2 [2];
  logic [SUM_WIDTH-1:0] odd_carry_2 [2];
  logic [SUM_WIDTH-1:0] odd_sum_3 [2];
  logic [SUM_WIDTH-1:0] odd_carry_3 [2];
  logic [SUM_WIDTH-1:0] odd_sum_4;
  logic [SUM_WIDTH-1:0] odd_carry_4;

  function automatic logic [2*SUM_WIDTH-1:0] compress(
    input logic [SUM_WIDTH-1:0] first,
    input logic [SUM_WIDTH-1:0] second,
    input logic [SUM_WIDTH-1:0] third
  );
    logic [SUM_WIDTH-1:0] sum;
    logic [SUM_WIDTH-1:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  // Sign-extend the taps
  assign far_before_wide = SUM_WIDTH'(far_before);
  assign near_before_wide = SUM_WIDTH'(near_before);
  assign centre_wide = SUM_WIDTH'(centre);
  assign near_after_wide = SUM_WIDTH'(near_after);
  assign far_after_wide = SUM_WIDTH'(far_after);

  // Compress the shared centre
  assign {centre_carry, centre_sum} = compress(centre_wide << 7, ~centre_wide << 4, ~centre_wide);

  // Compress the even phase
  assign {even_carry_1[0], even_sum_1[0]} = compress(near_before_wide << 5, ~near_before_wide << 1, ~near_before_wide);
  assign {even_carry_1[1], even_sum_1[1]} = compress(~far_before_wide << 1, ~far_before_wide, ~near_after_wide << 3);
  assign {even_carry_2[0], even_sum_2[0]} = compress(centre_sum, centre_carry, ~near_after_wide);
  assign {even_carry_2[1], even_sum_2[1]} = compress(even_sum_1[0], even_carry_1[0], even_sum_1[1]);
  assign {even_carry_3[0], even_sum_3[0]} = compress(even_sum_2[0], even_carry_2[0], even_sum_2[1]);
  assign {even_carry_3[1], even_sum_3[1]} = compress(even_carry_2[1], even_carry_1[1], CORRECTION);
  assign {even_carry_4, even_sum_4} = compress(even_sum_3[0], even_carry_3[0], even_sum_3[1]);
  assign {even_carry, even_sum} = compress(even_sum_4, even_carry_4, even_carry_3[1]);

  // Compress the odd phase
  assign {odd_carry_1[0], odd_sum_1[0]} = compress(near_after_wide << 5, ~near_after_wide << 1, ~near_after_wide);
  assign {odd_carry_1[1], odd_sum_1[1]} = compress(~far_after_wide << 1, ~far_after_wide, ~near_before_wide << 3);
  assign {odd_carry_2[0], odd_sum_2[0]} = compress(centre_sum, centre_carry, ~near_before_wide);
  assign {odd_carry_2[1], odd_sum_2[1]} = compress(odd_sum_1[0], odd_carry_1[0], odd_sum_1[1]);
  assign {odd_carry_3[0], odd_sum_3[0]} = compress(odd_sum_2[0], odd_carry_2[0], odd_sum_2[1]);
  assign {odd_carry_3[1], odd_sum_3[1]} = compress(odd_carry_2[1], odd_carry_1[1], CORRECTION);
  assign {odd_carry_4, odd_sum_4} = compress(odd_sum_3[0], odd_carry_3[0], odd_sum_3[1]);
  assign {odd_carry, odd_sum} = compress(odd_sum_4, odd_carry_4, odd_carry_3[1]);

endmodule
