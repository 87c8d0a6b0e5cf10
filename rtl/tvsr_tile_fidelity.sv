// Tile fidelity term

module tvsr_tile_fidelity (
    input  logic               clk,
    input  logic [3:0][11:0]   center,
    input  logic [9:0]         sample,
    input  logic [7:0]         step_fidelity,
    output logic signed [22:0] fidelity_term
);

    // Sum the quad in pairs
    logic [12:0] pair_top;
    logic [12:0] pair_bottom;
    logic [9:0]  sample_held;

    always_ff @(posedge clk) begin
        pair_top <= center[0] + center[1];
        pair_bottom <= center[2] + center[3];
        sample_held <= sample;
    end

    // Sum the quad
    logic [13:0] quad_sum;
    logic [9:0]  sample_delay;

    always_ff @(posedge clk) begin
        quad_sum <= pair_top + pair_bottom;
        sample_delay <= sample_held;
    end

    // Compare the quad with 16 times its sample
    logic signed [14:0] mismatch;

    always_ff @(posedge clk) begin
        mismatch <= $signed({1'b0, sample_delay, 4'd0}) - $signed({1'b0, quad_sum});
    end

    // Wait for the pixels' smoothing terms
    // The product is formed late, so that 15-bit values wait here and not 23-bit ones.
    logic [1:0][14:0] mismatch_delay;

    always_ff @(posedge clk) begin
        mismatch_delay <= {mismatch_delay[0], mismatch};
    end

    // Scale by the fidelity step
    logic signed [22:0] fidelity_product;

    tvsr_tile_multiplier #(
        .WIDTH (15)
    ) u_fidelity (
        .clk          (clk),
        .multiplicand ($signed(mismatch_delay[1])),
        .multiplier   (step_fidelity),
        .product      (fidelity_product)
    );

    // Add the rounding half
    // The pixels add this term shifted left by 5, so 512 here is the half of 2^15 that
    // rounds their sum, and their last sum keeps two operands.
    always_ff @(posedge clk) begin
        fidelity_term <= fidelity_product + 23'sd512;
    end

endmodule
