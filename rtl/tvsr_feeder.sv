// Bicubic feeder

module tvsr_feeder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ctl_advance,
  input  logic [49:0] col_rows,
  input  logic        ctl_valid,
  input  logic        ctl_first_col,
  input  logic        ctl_last_col,
  output logic [23:0] wr_even,
  output logic [23:0] wr_odd,
  output logic        wr_valid
);

  logic               pipeline_clk;
  logic [8:0]         valid_delay;
  logic [3:0]         first_delay;
  logic [3:0]         last_delay;
  logic [18:0]        vertical_sum_next [2];
  logic [18:0]        vertical_carry_next [2];
  logic signed [18:0] vertical [2];
  logic [11:0]        estimate [2][2];

  // Gate the pipeline clock
  // Reset holds the gate open so that the valid bits clear without ticks.
  tvsr_icg u_icg (
    .clk         (clk),
    .enable      (ctl_advance | ~rst_n),
    .test_enable (scan_en),
    .gclk        (pipeline_clk)
  );

  // Delay the valid bits
  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[7:0], ctl_valid};
    end
  end

  // Delay the edge flags
  always_ff @(posedge pipeline_clk) begin
    first_delay <= {first_delay[2:0], ctl_first_col};
    last_delay <= {last_delay[2:0], ctl_last_col};
  end

  // Filter vertically
  // col_rows leaves a register in the network, so the compression starts at the port.
  tvsr_feeder_filter #(
    .INPUT_WIDTH (11),
    .SUM_WIDTH   (19),
    .BIAS        (0)
  ) u_vertical (
    .far_before  ({1'b0, col_rows[9:0]}),
    .near_before ({1'b0, col_rows[19:10]}),
    .centre      ({1'b0, col_rows[29:20]}),
    .near_after  ({1'b0, col_rows[39:30]}),
    .far_after   ({1'b0, col_rows[49:40]}),
    .even_sum    (vertical_sum_next[0]),
    .even_carry  (vertical_carry_next[0]),
    .odd_sum     (vertical_sum_next[1]),
    .odd_carry   (vertical_carry_next[1])
  );

  for (genvar row_phase = 0; row_phase < 2; row_phase++) begin : gen_row
    logic [18:0]        vertical_sum;
    logic [18:0]        vertical_carry;
    logic [10:0]        vertical_lower;
    logic [8:0]         vertical_upper;
    logic [18:0]        vertical_next;
    logic signed [18:0] near_after;
    logic signed [18:0] centre;
    logic signed [18:0] near_before;
    logic signed [18:0] far_before;
    logic signed [18:0] near_after_tap;
    logic signed [18:0] far_after_tap;
    logic [25:0]        sum_next [2];
    logic [25:0]        carry_next [2];

    // Register the vertical pair
    always_ff @(posedge pipeline_clk) begin
      vertical_sum <= vertical_sum_next[row_phase];
      vertical_carry <= vertical_carry_next[row_phase];
    end

    // Add the vertical halves
    always_ff @(posedge pipeline_clk) begin
      vertical_lower <= {1'b0, vertical_sum[9:0]} + {1'b0, vertical_carry[9:0]};
      vertical_upper <= vertical_sum[18:10] + vertical_carry[18:10];
    end

    // Add the lower carry
    assign vertical_next = {vertical_upper + 9'(vertical_lower[10]), vertical_lower[9:0]};

    always_ff @(posedge pipeline_clk) begin
      vertical[row_phase] <= vertical_next;
    end

    // Shift the column window
    // Column 0 is copied into both left taps as it enters the centre, which is free
    // because the previous row's columns are never needed again.
    always_ff @(posedge pipeline_clk) begin
      near_after <= vertical[row_phase];
      centre <= near_after;
      if (first_delay[3]) begin
        near_before <= near_after;
        far_before <= near_after;
      end else begin
        near_before <= centre;
        far_before <= near_before;
      end
    end

    // Replicate the right edge
    // The right taps may already hold the next row's columns, which must still shift
    // through, so column 127 goes into copies of the right taps as the window shifts.
    always_ff @(posedge pipeline_clk) begin
      near_after_tap <= last_delay[3] ? near_after : vertical[row_phase];
      far_after_tap <= last_delay[3] ? near_after : last_delay[2] ? vertical[row_phase] : vertical_next;
    end

    // Filter horizontally
    // The rounding constant 2048 goes into the carry-save tree.
    tvsr_feeder_filter #(
      .INPUT_WIDTH (19),
      .SUM_WIDTH   (26),
      .BIAS        (2048)
    ) u_horizontal (
      .far_before  (far_before),
      .near_before (near_before),
      .centre      (centre),
      .near_after  (near_after_tap),
      .far_after   (far_after_tap),
      .even_sum    (sum_next[0]),
      .even_carry  (carry_next[0]),
      .odd_sum     (sum_next[1]),
      .odd_carry   (carry_next[1])
    );

    for (genvar column_phase = 0; column_phase < 2; column_phase++) begin : gen_column
      logic [25:0]        sum;
      logic [25:0]        carry;
      logic [1:0]         lower;
      logic [12:0]        upper;
      logic signed [13:0] rounded;

      // Register the carry-save pair
      always_ff @(posedge pipeline_clk) begin
        sum <= sum_next[column_phase];
        carry <= carry_next[column_phase];
      end

      // Add the halves
      // A 26-bit carry chain does not fit one cycle, so the lower half passes on its carry
      // and bit 12, the last one kept, and the carry reaches the upper half a cycle later.
      always_ff @(posedge pipeline_clk) begin
        upper <= sum[25:13] + carry[25:13];
        lower <= 2'(({1'b0, sum[12:0]} + {1'b0, carry[12:0]}) >> 12);
      end

      // Add the lower carry
      always_ff @(posedge pipeline_clk) begin
        rounded <= {upper + 13'(lower[1]), lower[0]};
      end

      // Saturate to twelve bits
      always_ff @(posedge pipeline_clk) begin
        if (rounded < 0) begin
          estimate[row_phase][column_phase] <= '0;
        end else if (rounded > 14'sd4095) begin
          estimate[row_phase][column_phase] <= '1;
        end else begin
          estimate[row_phase][column_phase] <= rounded[11:0];
        end
      end
    end
  end

  // Pack the write words
  assign wr_even = {estimate[1][0], estimate[0][0]};
  assign wr_odd = {estimate[1][1], estimate[0][1]};
  assign wr_valid = valid_delay[8];

endmodule
