// Tile estimate window

module tvsr_tile_window (
    input  logic             clk,
    input  logic [59:0]      word_even,
    input  logic [59:0]      word_odd,
    input  logic [2:0]       slot,
    input  logic             first_row,
    input  logic             last_row,
    input  logic             first_col,
    input  logic             last_col,
    input  logic [9:0]       sample,
    input  logic [11:0]      clip,
    output logic [3:0][11:0] center,
    output logic [3:0][12:0] upper_bound,
    output logic [3:0][12:0] lower_bound,
    output logic [3:0][11:0] up,
    output logic [3:0][11:0] down,
    output logic [3:0][11:0] left,
    output logic [3:0][11:0] right,
    output logic [9:0]       center_sample
);

    // Rows of a column, 2p-1 to 2p+2
    localparam int ABOVE = 0;
    localparam int TOP = 1;
    localparam int BOTTOM = 2;
    localparam int BELOW = 3;

    // Move row 2p down to bits 11:0
    function automatic logic [59:0] rotate_slots(input logic [59:0] column_word, input logic [2:0] row_slot);
        case (row_slot)
            3'd0: rotate_slots = column_word;
            3'd1: rotate_slots = {column_word[11:0], column_word[59:12]};
            3'd2: rotate_slots = {column_word[23:0], column_word[59:24]};
            3'd3: rotate_slots = {column_word[35:0], column_word[59:36]};
            default: rotate_slots = {column_word[47:0], column_word[59:48]};
        endcase
    endfunction

    // Pick four rows and replicate at the plane's edges
    function automatic logic [3:0][11:0] pick_rows(input logic [59:0] column_word, input logic [2:0] row_slot,
                                                   input logic top_edge, input logic bottom_edge);
        logic [59:0] rotated;

        rotated = rotate_slots(column_word, row_slot);
        pick_rows[ABOVE] = top_edge ? rotated[11:0] : rotated[59:48];
        pick_rows[TOP] = rotated[11:0];
        pick_rows[BOTTOM] = rotated[23:12];
        pick_rows[BELOW] = bottom_edge ? rotated[23:12] : rotated[35:24];
    endfunction

    // Pick the rows of the newest pair
    // The newest pair is used straight from the input registers, without a register
    // of its own, to leave eleven stages for the arithmetic.
    logic [3:0][11:0] next_even;
    logic [3:0][11:0] next_odd;

    assign next_even = pick_rows(word_even, slot, first_row, last_row);
    assign next_odd = pick_rows(word_odd, slot, first_row, last_row);

    // Shift the window by one column pair
    logic [3:0][11:0] center_even;
    logic [3:0][11:0] center_odd;
    logic             center_last_col;

    always_ff @(posedge clk) begin
        center_even <= next_even;
        center_odd <= next_odd;
        center_sample <= sample;
        center_last_col <= last_col;
    end

    // Replicate the stripe's edge columns
    // The left column is replicated as the pair is loaded, to keep a select off stage 1.
    logic [1:0][11:0] outer_left;
    logic [1:0][11:0] outer_right;

    always_ff @(posedge clk) begin
        outer_left <= first_col ? next_even[BOTTOM:TOP] : center_odd[BOTTOM:TOP];
    end

    assign outer_right = center_last_col ? center_odd[BOTTOM:TOP] : next_even[BOTTOM:TOP];

    // Bound each estimate by the clip limit
    // The bounds are formed as the pair is loaded, so that stage 1 clips with plain
    // compares and no stage needs a four-input adder.
    logic [3:0][11:0] next_center;

    assign next_center = {next_odd[BOTTOM], next_even[BOTTOM], next_odd[TOP], next_even[TOP]};

    always_ff @(posedge clk) begin
        for (int i = 0; i < 4; i++) begin
            upper_bound[i] <= {1'b0, next_center[i]} + {1'b0, clip};
            lower_bound[i] <= {1'b0, next_center[i]} - {1'b0, clip};
        end
    end

    // Gather each pixel's neighbors
    // Pixels are ordered (2p,2q), (2p,2q+1), (2p+1,2q), (2p+1,2q+1).
    assign center = {center_odd[BOTTOM], center_even[BOTTOM], center_odd[TOP], center_even[TOP]};
    assign up = {center_odd[TOP], center_even[TOP], center_odd[ABOVE], center_even[ABOVE]};
    assign down = {center_odd[BELOW], center_even[BELOW], center_odd[BOTTOM], center_even[BOTTOM]};
    assign left = {center_even[BOTTOM], outer_left[1], center_even[TOP], outer_left[0]};
    assign right = {outer_right[1], center_odd[BOTTOM], outer_right[0], center_odd[TOP]};

endmodule
