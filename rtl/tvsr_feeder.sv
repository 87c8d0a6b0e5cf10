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
  logic [49:0]        input_column;
  logic [8:0]         valid_delay;
  logic [3:0]         first_delay;
  logic [4:0]         last_delay;
  logic [18:0]        vertical_sum [2];
  logic [18:0]        vertical_carry [2];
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

  // Register the input column
  always_ff @(posedge pipeline_clk) begin
    input_column <= col_rows;
    first_delay <= {first_delay[2:0], ctl_first_col};
    last_delay <= {last_delay[3:0], ctl_last_col};
  end

  // Filter vertically
  tvsr_feeder_filter #(
    .INPUT_WIDTH (11),
    .SUM_WIDTH   (19),
    .BIAS        (0)
  ) u_vertical (
    .far_before  ({1'b0, input_column[9:0]}),
    .near_before ({1'b0, input_column[19:10]}),
    .centre      ({1'b0, input_column[29:20]}),
    .near_after  ({1'b0, input_column[39:30]}),
    .far_after   ({1'b0, input_column[49:40]}),
    .even_sum    (vertical_sum_next[0]),
    .even_carry  (vertical_carry_next[0]),
    .odd_sum     (vertical_sum_next[1]),
    .odd_carry   (vertical_carry_next[1])
  );

  // Register the vertical pairs
  always_ff @(posedge pipeline_clk) begin
    vertical_sum <= vertical_sum_next;
    vertical_carry <= vertical_carry_next;
  end

  // Add the vertical pairs
  always_ff @(posedge pipeline_clk) begin
    vertical[0] <= vertical_sum[0] + vertical_carry[0];
    vertical[1] <= vertical_sum[1] + vertical_carry[1];
  end

  for (genvar row_phase = 0; row_phase < 2; row_phase++) begin : g_row
    logic signed [18:0] near_after;
    logic signed [18:0] centre;
    logic signed [18:0] near_before;
    logic signed [18:0] far_before;
    logic signed [18:0] near_after_tap;
    logic signed [18:0] far_after_tap;
    logic [25:0]        sum_next [2];
    logic [25:0]        carry_next [2];

    // Shift the column window
    // Column 0 is copied into both left taps as it enters the centre. The previous
    // row's columns are never needed again, so the left edge needs no read select.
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
    // The right taps may already hold the next row's columns, which must still
    // shift through, so column 127 is selected at the read side.
    assign near_after_tap = last_delay[4] ? centre : near_after;
    assign far_after_tap = last_delay[4] ? centre : last_delay[3] ? near_after : vertical[row_phase];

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

    for (genvar column_phase = 0; column_phase < 2; column_phase++) begin : g_column
      logic [25:0]        sum;
      logic [25:0]        carry;
      logic               lower_carry_next;
      logic [13:0]        upper;
      logic               lower_carry;
      logic signed [13:0] rounded;

      // Register the carry-save pair
      always_ff @(posedge pipeline_clk) begin
        sum <= sum_next[column_phase];
        carry <= carry_next[column_phase];
      end

      // Add the upper halves
      // A 26-bit carry chain does not fit one cycle, so the lower half only passes on its
      // carry (set where sum exceeds ~carry), which is added a cycle later.
      assign lower_carry_next = sum[11:0] > ~carry[11:0];

      always_ff @(posedge pipeline_clk) begin
        upper <= sum[25:12] + carry[25:12];
        lower_carry <= lower_carry_next;
      end

      // Add the lower carry
      always_ff @(posedge pipeline_clk) begin
        rounded <= upper + 14'(lower_carry);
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
