// Input row network

module tvsr_network #(
  parameter int ITERATIONS = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       advance,
  input  logic [59:0]                read_lo,
  input  logic [59:0]                read_hi,
  input  logic [3:0]                 slot,
  input  logic                       first_row,
  input  logic                       second_row,
  input  logic                       last_row,
  input  logic                       second_last_row,
  output logic [49:0]                col_rows,
  output logic [ITERATIONS-1:0][9:0] y_sample
);

  localparam int TRAIL_COLUMNS = 24;
  localparam int SLOTS = 8;

  // Open the gates during reset as well as on ticks
  logic gate_enable;

  assign gate_enable = advance | ~rst_n;

  // Split the word into its twelve row slots
  logic [11:0][9:0] rows;

  assign rows = {read_hi, read_lo};

  // Replicate at the top and bottom rows
  // Feeder row i is row p - 2 + i, clamped into the plane, and tile k takes row p - k - 1.
  // The selections are registered on the tick that reads the word, so they meet it at the
  // macro output one tick later.
  logic                       select_clk;
  logic [4:0][3:0]            feeder_slot;
  logic [ITERATIONS-1:0][3:0] tile_slot;

  tvsr_icg u_select_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (select_clk)
  );

  always_ff @(posedge select_clk) begin
    feeder_slot[0] <= first_row ? slot : second_row ? wrap(slot, 4'd11) : wrap(slot, 4'd10);
    feeder_slot[1] <= first_row ? slot : wrap(slot, 4'd11);
    feeder_slot[2] <= slot;
    feeder_slot[3] <= last_row ? slot : wrap(slot, 4'd1);
    feeder_slot[4] <= last_row ? slot : second_last_row ? wrap(slot, 4'd1) : wrap(slot, 4'd2);
    for (int k = 0; k < ITERATIONS; k++) begin
      tile_slot[k] <= wrap(slot, 4'(11 - k));
    end
  end

  // Select the feeder's rows
  always_ff @(posedge select_clk) begin
    for (int i = 0; i < 5; i++) begin
      col_rows[10*i +: 10] <= rows[feeder_slot[i]];
    end
  end

  // Count ticks within a word
  // One bit for each slot of a word, rotated on every tick. Slot SLOTS-1 is the tick on which
  // the words move.
  logic [SLOTS-1:0] phase;

  always_ff @(posedge select_clk) begin
    if (!rst_n)
      phase <= SLOTS'(1);
    else
      phase <= {phase[SLOTS-2:0], phase[SLOTS-1]};
  end

  // Take each tile's sample
  logic [ITERATIONS-1:0][9:0] entry;

  always_ff @(posedge select_clk) begin
    for (int k = 0; k < ITERATIONS; k++) begin
      entry[k] <= rows[tile_slot[k]];
    end
  end

  // Collect a word's first samples
  // Slot j of every line is written on the tick of phase j alone, through a gate shared by the
  // lines. The last slot goes straight into the word.
  logic [SLOTS-2:0][ITERATIONS-1:0][9:0] collect;

  for (genvar j = 0; j < SLOTS - 1; j++) begin : gen_slot
    logic slot_clk;

    tvsr_icg u_gate (
      .clk         (clk),
      .enable      (advance & phase[j]),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      collect[j] <= ~entry;
    end
  end

  // Delay each tile's sample
  // Tile k is k + 1 rows above the feeder and 24(k + 1) positions after it. Its sample spends
  // one tick in the entry register and 24(k + 1) in words of SLOTS samples, which move once a
  // word along a line that also carries them toward the tile.
  for (genvar k = 0; k < ITERATIONS; k++) begin : gen_line
    localparam int WORDS = TRAIL_COLUMNS * (k + 1) / SLOTS;
    localparam logic TAP_INVERTED = (WORDS - 1) % 2 == 0;

    logic                              line_clk;
    logic [WORDS-1:0][SLOTS-1:0][9:0]  word;
    logic [SLOTS-1:0][9:0]             first_word;

    tvsr_icg u_gate (
      .clk         (clk),
      .enable      (advance & phase[SLOTS-1]),
      .test_enable (scan_en),
      .gclk        (line_clk)
    );

    // Gather the collected samples
    for (genvar j = 0; j < SLOTS - 1; j++) begin : gen_gather
      assign first_word[j] = collect[j][k];
    end

    assign first_word[SLOTS-1] = ~entry[k];

    // Shift with alternating polarity
    // Every word stores the inverse of the one before it, because the kit's flops have only an
    // inverted output. Each flop's output then drives the next one's input with no inverter.
    always_ff @(posedge line_clk) begin
      word[0] <= first_word;
      for (int i = 1; i < WORDS; i++) begin
        word[i] <= ~word[i-1];
      end
    end

    // Read the slot of the present tick
    // The last word is held for a whole word of ticks, and slot j leaves on the tick of phase j.
    logic [9:0] tap;

    always_comb begin
      tap = '0;
      for (int j = 0; j < SLOTS; j++) begin
        tap = tap | (word[WORDS-1][j] & {10{phase[j]}});
      end
    end

    // Restore the polarity at the tap
    assign y_sample[k] = TAP_INVERTED ? ~tap : tap;
  end

  // Add an offset to a row slot
  function automatic logic [3:0] wrap(input logic [3:0] base, input logic [3:0] offset);
    logic [4:0] sum;
    sum = 5'(base) + 5'(offset);
    return sum >= 5'd12 ? 4'(sum - 5'd12) : sum[3:0];
  endfunction

endmodule
