// Register file wrapper

module tvsr_sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset_n,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  // Hold both ports idle in scan shift, where the address registers carry chain data.
  // Hold them idle in core reset too, since the registers that drive them are random until its first edge.
  logic read_enable;
  logic write_enable;

  assign read_enable = ren & ~scan_en & reset_n;
  assign write_enable = wen & ~scan_en & reset_n;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

endmodule
