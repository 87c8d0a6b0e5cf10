// Copy window properties

module copy_window (
  input logic         clk,
  input logic         rst_n,
  input logic         ack,
  input logic         commit,
  input logic [417:0] registers,
  input logic [417:0] skew,
  input logic         plane_start_req,
  input logic         plane_is_luma,
  input logic         err_tlast,
  input logic         err_tuser,
  input logic         err_drop
);

  logic         copy_req;
  logic         plane_start_grant;
  logic         cfg_valid;
  logic [13:0]  y_width;
  logic [12:0]  y_height;
  logic [13:0]  c_width;
  logic [12:0]  c_height;
  logic [7:0]   tile_cfg_we;
  logic [5:0]   tile_cfg_addr;
  logic [15:0]  tile_cfg_wdata;
  logic [2:0]   err_toggle;
  logic [417:0] registers_last;
  logic [417:0] apb_cfg;
  logic         started = 1'b0;
  logic         ack_last;
  logic         changed_last;
  logic [1:0]   ack_delay;
  logic [3:0]   ack_run;
  logic [3:0]   ack_run_last;
  logic         rst_n_last;
  logic [7:0]   we_last;
  logic [13:0]  width_history [14];
  logic [7:0]   smooth_history [14];
  logic         load_started;

  // Skew every bit by up to a cycle
  // Each bit of the bundle reaches the core either in the cycle it changes or one cycle later.
  assign apb_cfg = (registers & skew) | (registers_last & ~skew);

  tvsr_cfg dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .copy_req          (copy_req),
    .ack               (ack),
    .commit            (commit),
    .apb_cfg           (apb_cfg),
    .plane_start_req   (plane_start_req),
    .plane_is_luma     (plane_is_luma),
    .plane_start_grant (plane_start_grant),
    .cfg_valid         (cfg_valid),
    .y_width           (y_width),
    .y_height          (y_height),
    .c_width           (c_width),
    .c_height          (c_height),
    .tile_cfg_we       (tile_cfg_we),
    .tile_cfg_addr     (tile_cfg_addr),
    .tile_cfg_wdata    (tile_cfg_wdata),
    .err_tlast         (err_tlast),
    .err_tuser         (err_tuser),
    .err_drop          (err_drop),
    .err_toggle        (err_toggle)
  );

  // Start in reset
  always_comb begin
    if (!started)
      assume (!rst_n);
  end

  // Change registers only with the acknowledge low
  // The acknowledge may reach the core one cycle after the registers change.
  always_ff @(posedge clk) begin
    started <= 1'b1;
    registers_last <= registers;
    ack_last <= ack;
    changed_last <= registers != registers_last;
  end

  always_comb begin
    if (started && changed_last)
      assume (!ack_last || !ack);
  end

  // Count cycles of a standing synchronized acknowledge
  always_ff @(posedge clk) begin
    ack_delay <= {ack_delay[0], ack};
    if (!started || !ack_delay[1])
      ack_run <= 4'd0;
    else if (ack_run != 4'd15)
      ack_run <= ack_run + 4'd1;
    ack_run_last <= ack_run;
  end

  // Keep the bundle fields the checks use
  always_ff @(posedge clk) begin
    width_history[0] <= registers[13:0];
    smooth_history[0] <= registers[194 +: 8];
    for (int i = 1; i < 14; i++) begin
      width_history[i] <= width_history[i - 1];
      smooth_history[i] <= smooth_history[i - 1];
    end
  end

  // Check the start of every tile load
  // The first write of a load leaves the core 14 cycles after the capture.
  always_ff @(posedge clk) begin
    rst_n_last <= rst_n;
    we_last <= tile_cfg_we;
  end

  assign load_started = started && rst_n && rst_n_last && tile_cfg_we != 8'd0 && we_last == 8'd0;

  always_ff @(posedge clk) begin
    if (load_started) begin
      assert (ack_run_last >= 4'd13);
      assert (y_width == width_history[13]);
      assert (tile_cfg_wdata == {8'd0, smooth_history[13]});
      assert (tile_cfg_we == 8'd1);
      assert (tile_cfg_addr == 6'd0);
    end
  end

  // Reach a load, also one after a late change
  always_ff @(posedge clk) begin
    cover (load_started);
    cover (load_started && width_history[2] != width_history[3]);
  end

endmodule
