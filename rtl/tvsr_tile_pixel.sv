// Tile pixel update

module tvsr_tile_pixel (
    input  logic               clk,
    input  logic [11:0]        center,
    input  logic [11:0]        up,
    input  logic [11:0]        down,
    input  logic [11:0]        left,
    input  logic [11:0]        right,
    input  logic [12:0]        upper_bound,
    input  logic signed [12:0] lower_bound,
    input  logic [7:0]         step_smooth,
    input  logic [11:0]        clip,
    input  logic signed [12:0] clip_negative,
    input  logic [3:0]         weight_align,
    input  logic [16:0][7:0]   knot,
    input  logic signed [22:0] fidelity_term,
    output logic [11:0]        estimate
);

    // Stages from the window to the output register
    localparam int STAGES = 11;

    // Subtract two estimates
    function automatic logic signed [12:0] difference(input logic [11:0] minuend, input logic [11:0] subtrahend);
        difference = $signed({1'b0, minuend}) - $signed({1'b0, subtrahend});
    endfunction

    // Clip to the Huber limit
    function automatic logic signed [12:0] huber(input logic signed [12:0] value, input logic over,
                                                 input logic under, input logic [11:0] limit,
                                                 input logic signed [12:0] limit_negative);
        if (over)
            huber = $signed({1'b0, limit});
        else if (under)
            huber = limit_negative;
        else
            huber = value;
    endfunction

    // Carry the estimate to the final sum
    logic [STAGES-2:0][11:0] center_delay;

    always_ff @(posedge clk) begin
        center_delay <= {center_delay[STAGES-3:0], center};
    end

    // Take differences to the neighbors and compare them with the clip bounds
    logic signed [12:0] difference_up;
    logic signed [12:0] difference_down;
    logic signed [12:0] difference_left;
    logic signed [12:0] difference_right;
    logic [3:0]         above;
    logic [3:0]         below;
    logic signed [12:0] gradient_horizontal;
    logic signed [12:0] gradient_vertical;

    always_ff @(posedge clk) begin
        difference_up <= difference(up, center);
        difference_down <= difference(down, center);
        difference_left <= difference(left, center);
        difference_right <= difference(right, center);
        above <= {{1'b0, right} > upper_bound, {1'b0, left} > upper_bound, {1'b0, down} > upper_bound,
                  {1'b0, up} > upper_bound};
        below <= {$signed({1'b0, right}) < lower_bound, $signed({1'b0, left}) < lower_bound,
                  $signed({1'b0, down}) < lower_bound, $signed({1'b0, up}) < lower_bound};
        gradient_horizontal <= difference(right, left);
        gradient_vertical <= difference(down, up);
    end

    // Clip and sum the differences in pairs
    logic signed [13:0] smooth_vertical;
    logic signed [13:0] smooth_horizontal;

    always_ff @(posedge clk) begin
        smooth_vertical <= huber(difference_up, above[0], below[0], clip, clip_negative)
                           + huber(difference_down, above[1], below[1], clip, clip_negative);
        smooth_horizontal <= huber(difference_left, above[2], below[2], clip, clip_negative)
                             + huber(difference_right, above[3], below[3], clip, clip_negative);
    end

    // Sum the gradient magnitudes
    // A negative gradient is inverted and its missing 1 goes in as a carry, so both
    // magnitudes and their sum take one adder.
    logic [12:0] inverted_horizontal;
    logic [12:0] inverted_vertical;
    logic [12:0] gradient;

    assign inverted_horizontal = gradient_horizontal ^ {13{gradient_horizontal[12]}};
    assign inverted_vertical = gradient_vertical ^ {13{gradient_vertical[12]}};

    always_ff @(posedge clk) begin
        gradient <= inverted_horizontal + inverted_vertical
                    + 13'(gradient_horizontal[12]) + 13'(gradient_vertical[12]);
    end

    // Sum the pairs
    logic signed [14:0] smoothness;

    always_ff @(posedge clk) begin
        smoothness <= smooth_vertical + smooth_horizontal;
    end

    // Look up the edge weight
    logic [7:0] weight;

    tvsr_tile_weight u_weight (
        .clk          (clk),
        .gradient     (gradient),
        .weight_align (weight_align),
        .knot         (knot),
        .weight       (weight)
    );

    // Scale by the smoothing step
    logic signed [22:0] smooth_step;

    tvsr_tile_multiplier #(
        .WIDTH (15)
    ) u_smooth (
        .clk          (clk),
        .multiplicand (smoothness),
        .multiplier   (step_smooth),
        .product      (smooth_step)
    );

    // Apply the edge weight
    logic signed [30:0] weighted;

    tvsr_tile_multiplier #(
        .WIDTH (23)
    ) u_weighted (
        .clk          (clk),
        .multiplicand (smooth_step),
        .multiplier   (weight),
        .product      (weighted)
    );

    // Add the fidelity term and round
    // The sum is split at bit 15, where the rounding shift drops it. Stage 10 adds the
    // upper parts and keeps only the carry out of the lower parts, and the last stage
    // adds that carry with the estimate.
    logic [15:0]        rounding_sum;
    logic               rounding_carry;
    logic signed [16:0] correction;

    assign rounding_sum = {1'b0, weighted[14:0]} + {1'b0, fidelity_term[9:0], 5'd0};

    always_ff @(posedge clk) begin
        rounding_carry <= rounding_sum[15];
        correction <= $signed(weighted[30:15]) + $signed(fidelity_term[22:10]);
    end

    // Apply the correction and saturate
    logic signed [17:0] updated;

    assign updated = $signed({1'b0, center_delay[STAGES-2]}) + correction + $signed({1'b0, rounding_carry});

    always_ff @(posedge clk) begin
        if (updated < 0)
            estimate <= 12'd0;
        else if (updated > 18'sd4095)
            estimate <= 12'd4095;
        else
            estimate <= updated[11:0];
    end

endmodule
