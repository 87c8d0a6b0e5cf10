// Tile radix-4 multiplier

module tvsr_tile_multiplier #(
    parameter int WIDTH = 15
) (
    input  logic                    clk,
    input  logic signed [WIDTH-1:0] multiplicand,
    input  logic [7:0]              multiplier,
    output logic signed [WIDTH+7:0] product
);

    // Form the odd multiple a stage ahead
    logic signed [WIDTH-1:0] single;
    logic signed [WIDTH+1:0] triple;

    always_ff @(posedge clk) begin
        single <= multiplicand;
        triple <= multiplicand + (multiplicand <<< 1);
    end

    // Select one multiple per digit
    // The multiplier is used one stage after the multiplicand, which lets a weight
    // that is formed a cycle late meet its multiplicand here.
    logic [3:0][WIDTH+1:0] row;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            case (multiplier[2*i +: 2])
                2'd0: row[i] = '0;
                2'd1: row[i] = {{2{single[WIDTH-1]}}, single};
                2'd2: row[i] = {single[WIDTH-1], single, 1'b0};
                default: row[i] = triple;
            endcase
        end
    end

    // Add the rows in pairs
    logic [1:0][WIDTH+3:0] pair;

    always_ff @(posedge clk) begin
        for (int i = 0; i < 2; i++)
            pair[i] <= $signed(row[2*i]) + ($signed(row[2*i+1]) <<< 2);
    end

    // Add the pairs
    always_ff @(posedge clk) begin
        product <= $signed(pair[0]) + ($signed(pair[1]) <<< 4);
    end

endmodule
