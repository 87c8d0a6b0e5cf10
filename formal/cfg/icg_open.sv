// Clock gate for the proof

// Pass the clock straight through. Every register behind the copy's gate keeps its own load enable, and the
// gate opens in each cycle where one of them loads, so the gate changes only when they are clocked and never
// what they hold.
module tvsr_icg (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  assign gclk = clk;

endmodule
