// Estimate buffer

module tvsr_est_buf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sram_reset_n,
  input  logic        advance,
  input  logic [6:0]  read_address,
  output logic [59:0] read_even,
  output logic [59:0] read_odd,
  input  logic [23:0] write_even,
  input  logic [23:0] write_odd,
  input  logic        write_valid,
  input  logic [6:0]  write_address,
  input  logic [2:0]  write_slot
);

  // Place the row pair in its slots
  // Row 2p goes to the slot given and row 2p + 1 to the next one, modulo 5.
  logic [4:0]       slot_low;
  logic [4:0]       slot_high;
  logic [4:0][11:0] placed_even;
  logic [4:0][11:0] placed_odd;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      slot_low[i] = write_slot == 3'(i);
      slot_high[i] = write_slot == 3'((i + 4) % 5);
      placed_even[i] = slot_low[i] ? write_even[11:0] : write_even[23:12];
      placed_odd[i] = slot_low[i] ? write_odd[11:0] : write_odd[23:12];
    end
  end

  // Register the write
  // The macro pins are driven straight from these registers. The data registers load on every
  // cycle, which is safe because the writer and the schedule change their outputs only on ticks
  // and the enable pulse follows the tick by one cycle.
  logic             write_enable;
  logic [6:0]       write_address_q;
  logic [59:0]      write_even_q;
  logic [59:0]      write_odd_q;
  logic [4:0]       write_slots_q;
  logic [63:0]      write_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= advance && write_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_address_q <= write_address;
    write_even_q <= placed_even;
    write_odd_q <= placed_odd;
    write_slots_q <= slot_low | slot_high;
  end

  always_comb begin
    write_mask = '0;
    for (int i = 0; i < 5; i++) begin
      write_mask[12*i +: 12] = {12{write_slots_q[i]}};
    end
  end

  // Even and odd columns
  logic [63:0] read_even_word;
  logic [63:0] read_odd_word;

  tvsr_sram_128x64 u_even (
    .clk     (clk),
    .scan_en (scan_en),
    .reset_n (sram_reset_n),
    .ren     (advance),
    .raddr   (read_address),
    .rdata   (read_even_word),
    .wen     (write_enable),
    .waddr   (write_address_q),
    .wdata   ({4'b0, write_even_q}),
    .wmask   (write_mask)
  );

  tvsr_sram_128x64 u_odd (
    .clk     (clk),
    .scan_en (scan_en),
    .reset_n (sram_reset_n),
    .ren     (advance),
    .raddr   (read_address),
    .rdata   (read_odd_word),
    .wen     (write_enable),
    .waddr   (write_address_q),
    .wdata   ({4'b0, write_odd_q}),
    .wmask   (write_mask)
  );

  assign read_even = read_even_word[59:0];
  assign read_odd = read_odd_word[59:0];

endmodule
