// TV refinement tile

module tvsr_tile (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [59:0] rd_even,
    input  logic [59:0] rd_odd,
    input  logic [9:0]  y_sample,
    input  logic        ctl_advance,
    input  logic        ctl_valid,
    input  logic [2:0]  ctl_slot,
    input  logic        ctl_first_col,
    input  logic        ctl_last_col,
    input  logic        ctl_first_row,
    input  logic        ctl_last_row,
    input  logic        cfg_we,
    input  logic [5:0]  cfg_addr,
    input  logic [15:0] cfg_wdata,
    output logic [23:0] wr_even,
    output logic [23:0] wr_odd,
    output logic        wr_valid,
    input  logic        scan_en,
    input  logic [1:0]  scan_in,
    output logic [1:0]  scan_out
);

    localparam int DEPTH = 12;

    // Register the gate enable
    // The gate is clocked near the root, well before the registers that the port budget counts
    // from, so its enable comes from a register here and ctl_advance arrives a cycle ahead of its
    // tick. The reset is registered with it, which holds the gate open from the second cycle of a
    // reset to the first cycle after it, so the valid bits clear without ticks.
    logic pipe_enable;
    logic pipe_clk;

    always_ff @(posedge clk) begin
        pipe_enable <= ctl_advance | ~rst_n;
    end

    tvsr_icg u_pipe_gate (
        .clk         (clk),
        .enable      (pipe_enable),
        .test_enable (scan_en),
        .gclk        (pipe_clk)
    );

    // Register the configuration port
    logic        cfg_write;
    logic [5:0]  cfg_index;
    logic [11:0] cfg_data;

    always_ff @(posedge clk) begin
        if (!rst_n)
            cfg_write <= 1'b0;
        else
            cfg_write <= cfg_we;
    end

    always_ff @(posedge clk) begin
        if (cfg_we) begin
            cfg_index <= cfg_addr;
            cfg_data <= cfg_wdata[11:0];
        end
    end

    // Clock the configuration registers only on a write
    // They change a few dozen cycles a plane at most, and clocked on every cycle they drew 0.61 mW of the
    // tile's 11.23 mW (record 038). Each keeps its load enable behind the gate.
    logic config_clk;

    tvsr_icg u_config_gate (
        .clk         (clk),
        .enable      (cfg_write),
        .test_enable (scan_en),
        .gclk        (config_clk)
    );

    // Load configuration registers
    // The negated clip limit is stored at the write, to keep a negation off the clipping path.
    logic [7:0]         step_smooth;
    logic [7:0]         step_fidelity;
    logic [11:0]        clip;
    logic signed [12:0] clip_negative;
    logic [3:0]         weight_shift;
    logic [16:0][7:0]   knot;

    always_ff @(posedge config_clk) begin
        if (cfg_write) begin
            case (cfg_index)
                6'd0: step_smooth <= cfg_data[7:0];
                6'd1: step_fidelity <= cfg_data[7:0];
                6'd2: begin
                    clip <= cfg_data[11:0];
                    clip_negative <= -$signed({1'b0, cfg_data[11:0]});
                end
                6'd3: weight_shift <= cfg_data[3:0];
                default: ;
            endcase
        end
    end

    // Load the knot table
    always_ff @(posedge config_clk) begin
        for (int i = 0; i <= 16; i++) begin
            if (cfg_write && cfg_index == 6'(16 + i))
                knot[i] <= cfg_data[7:0];
        end
    end

    // History of the checks below
    // A simulation with random starting values gives the sampled history of $past random values too, so a check
    // that reads it at the first clock edges of a run would judge values that no edge sampled. Each check waits
    // until its clock has given it one edge more than it reads back: three clk edges for the configuration
    // checks and DEPTH + 2 pipe_clk edges for the valid-bit checks. Only the checks read these counters, so
    // synthesis removes them.
    logic [1:0] config_edges = '0;
    logic [3:0] valid_edges = '0;
    logic config_history, valid_history;

    always_ff @(posedge clk) begin
        if (!config_history)
            config_edges <= config_edges + 2'd1;
    end

    always_ff @(posedge pipe_clk) begin
        if (!valid_history)
            valid_edges <= valid_edges + 4'd1;
    end

    assign config_history = config_edges == 2'd3;
    assign valid_history = valid_edges == 4'(DEPTH + 2);

    // Check that a register changes only on a write to its address out of reset
    // The registers have no reset, so a write that arrives while rst_n is low must be dropped.
    assert property (@(posedge clk) !config_history || step_smooth == $past(step_smooth) || $past(rst_n && cfg_we && cfg_addr == 6'd0, 2));
    assert property (@(posedge clk) !config_history || step_fidelity == $past(step_fidelity) || $past(rst_n && cfg_we && cfg_addr == 6'd1, 2));
    assert property (@(posedge clk) !config_history || clip == $past(clip) || $past(rst_n && cfg_we && cfg_addr == 6'd2, 2));
    assert property (@(posedge clk) !config_history || weight_shift == $past(weight_shift) || $past(rst_n && cfg_we && cfg_addr == 6'd3, 2));

    for (genvar i = 0; i <= 16; i++) begin : g_knot_check
        assert property (@(posedge clk) !config_history || knot[i] == $past(knot[i]) || $past(rst_n && cfg_we && cfg_addr == 6'(16 + i), 2));
    end

    // Align fractions to 8 bits
    logic [3:0] weight_align;

    assign weight_align = (weight_shift >= 4'd8) ? 4'd0 : 4'd8 - weight_shift;

    // Register the inputs
    logic [59:0] input_even;
    logic [59:0] input_odd;
    logic [9:0]  input_sample;
    logic [2:0]  input_slot;
    logic        input_first_col;
    logic        input_last_col;
    logic        input_first_row;
    logic        input_last_row;

    always_ff @(posedge pipe_clk) begin
        input_even <= rd_even;
        input_odd <= rd_odd;
        input_sample <= y_sample;
        input_slot <= ctl_slot;
        input_first_col <= ctl_first_col;
        input_last_col <= ctl_last_col;
        input_first_row <= ctl_first_row;
        input_last_row <= ctl_last_row;
    end

    // Carry the valid bits
    logic [DEPTH:0] valid_delay;

    always_ff @(posedge pipe_clk) begin
        if (!rst_n)
            valid_delay <= '0;
        else
            valid_delay <= {valid_delay[DEPTH-1:0], ctl_valid};
    end

    assign wr_valid = valid_delay[DEPTH];

    // Check that a result repeats a position taken out of reset
    // The reset clears the valid bits, so no result may leave in the DEPTH + 1 ticks after a reset tick.
    assert property (@(posedge pipe_clk) !valid_history || !wr_valid || $past(ctl_valid, DEPTH + 1));

    for (genvar t = 1; t <= DEPTH + 1; t++) begin : g_valid_check
        assert property (@(posedge pipe_clk) !valid_history || !wr_valid || $past(rst_n, t));
    end

    // Hold three column pairs
    logic [3:0][11:0] center;
    logic [3:0][11:0] up;
    logic [3:0][11:0] down;
    logic [3:0][11:0] left;
    logic [3:0][11:0] right;
    logic [3:0][12:0] upper_bound;
    logic [3:0][12:0] lower_bound;
    logic [9:0]       center_sample;

    tvsr_tile_window u_window (
        .clk           (pipe_clk),
        .word_even     (input_even),
        .word_odd      (input_odd),
        .slot          (input_slot),
        .first_row     (input_first_row),
        .last_row      (input_last_row),
        .first_col     (input_first_col),
        .last_col      (input_last_col),
        .sample        (input_sample),
        .clip          (clip),
        .center        (center),
        .upper_bound   (upper_bound),
        .lower_bound   (lower_bound),
        .up            (up),
        .down          (down),
        .left          (left),
        .right         (right),
        .center_sample (center_sample)
    );

    // Compare the quad with its sample
    logic signed [22:0] fidelity_term;

    tvsr_tile_fidelity u_fidelity (
        .clk           (pipe_clk),
        .center        (center),
        .sample        (center_sample),
        .step_fidelity (step_fidelity),
        .fidelity_term (fidelity_term)
    );

    // Update four pixels
    logic [3:0][11:0] estimate;

    for (genvar i = 0; i < 4; i++) begin : g_pixel
        tvsr_tile_pixel u_pixel (
            .clk           (pipe_clk),
            .center        (center[i]),
            .up            (up[i]),
            .down          (down[i]),
            .left          (left[i]),
            .right         (right[i]),
            .upper_bound   (upper_bound[i]),
            .lower_bound   (lower_bound[i]),
            .step_smooth   (step_smooth),
            .clip          (clip),
            .clip_negative (clip_negative),
            .weight_align  (weight_align),
            .knot          (knot),
            .fidelity_term (fidelity_term),
            .estimate      (estimate[i])
        );
    end

    // Pack the write words
    assign wr_even = {estimate[2], estimate[0]};
    assign wr_odd = {estimate[3], estimate[1]};

    // Leave scan to the flow
    assign scan_out = 2'b00;

endmodule
