// Tile edge weight

module tvsr_tile_weight (
    input  logic             clk,
    input  logic [12:0]      gradient,
    input  logic [3:0]       weight_align,
    input  logic [16:0][7:0] knot,
    output logic [7:0]       weight
);

    // Split the gradient into segment and fraction
    // Shifting left by 8 - shift puts the segment in bits 20:8 and the fraction,
    // scaled to 1/256, in bits 7:0, so the interpolation ends in a fixed shift.
    logic [20:0] aligned;
    logic        beyond_table;

    assign aligned = {8'd0, gradient} << weight_align;
    assign beyond_table = |aligned[20:12];

    logic       segment_saturated;
    logic [3:0] segment;
    logic [7:0] fraction;

    always_ff @(posedge clk) begin
        segment_saturated <= beyond_table;
        segment <= aligned[11:8];
        fraction <= beyond_table ? 8'd0 : aligned[7:0];
    end

    // Look up both ends of the segment
    // Beyond the table both ends are the last knot, and the fraction is 0.
    logic [7:0] base;
    logic [7:0] top;
    logic [7:0] fraction_table;

    always_ff @(posedge clk) begin
        base <= segment_saturated ? knot[16] : knot[segment];
        top <= segment_saturated ? knot[16] : knot[segment + 1];
        fraction_table <= fraction;
    end

    // Form the slope and its odd multiple
    logic signed [8:0]  rise;
    logic signed [10:0] rise_triple;
    logic [7:0]         base_held;
    logic [7:0]         fraction_held;

    always_ff @(posedge clk) begin
        rise <= $signed({1'b0, top}) - $signed({1'b0, base});
        rise_triple <= $signed({2'b00, top, 1'b0}) + $signed({3'b000, top})
                       - $signed({2'b00, base, 1'b0}) - $signed({3'b000, base});
        base_held <= base;
        fraction_held <= fraction_table;
    end

    // Select one multiple per fraction digit
    logic [3:0][10:0] row;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            case (fraction_held[2*i +: 2])
                2'd0: row[i] = '0;
                2'd1: row[i] = {{2{rise[8]}}, rise};
                2'd2: row[i] = {rise[8], rise, 1'b0};
                default: row[i] = rise_triple;
            endcase
        end
    end

    // Add the rows in pairs, with the base in the low pair
    logic signed [17:0] interpolation_low;
    logic signed [12:0] interpolation_high;

    always_ff @(posedge clk) begin
        interpolation_low <= $signed({2'b00, base_held, 8'd0}) + $signed(row[0]) + ($signed(row[1]) <<< 2);
        interpolation_high <= $signed(row[2]) + ($signed(row[3]) <<< 2);
    end

    // Drop the fraction
    logic signed [17:0] interpolated;

    assign interpolated = interpolation_low + (interpolation_high <<< 4);

    always_ff @(posedge clk) begin
        weight <= interpolated[15:8];
    end

endmodule
