// APB configuration registers

module tvsr_apb (
  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,
  output logic         commit,
  output logic         ack,
  input  logic         copy_req,
  output logic [417:0] apb_cfg,
  input  logic [2:0]   err_toggle
);

  localparam logic [31:0] IDENTITY = 32'h5456_5352;
  localparam logic [13:0] Y_WIDTH_RESET = 14'd7680;
  localparam logic [12:0] Y_HEIGHT_RESET = 13'd4320;
  localparam logic [13:0] C_WIDTH_RESET = 14'd3840;
  localparam logic [12:0] C_HEIGHT_RESET = 13'd2160;

  logic        reset_n;
  logic        copy_req_sync;
  logic [2:0]  error_sync;
  logic [2:0]  error_last;
  logic [2:0]  error_rise;

  logic [9:0]  word;
  logic        aligned;
  logic        select_ctrl;
  logic        select_status;
  logic        select_irq_enable;
  logic        select_y_width;
  logic        select_y_height;
  logic        select_c_width;
  logic        select_c_height;
  logic        select_weight_shift;
  logic        select_identity;
  logic [16:0] select_knot;
  logic [7:0]  select_iteration;
  logic        mapped;

  logic        ready;
  logic        ready_next;
  logic        slave_error;
  logic [31:0] read_data;
  logic [31:0] read_value;
  logic        write_busy;
  logic        write_enable;
  logic        ack_rise;
  logic        accept;
  logic        stale;
  logic        refused;

  logic [2:0]  status;
  logic [2:0]  irq_enable;
  logic [13:1] y_width;
  logic [12:1] y_height;
  logic [13:1] c_width;
  logic [12:1] c_height;
  logic [3:0]  weight_shift;
  logic [7:0]  knot [17];
  logic [223:0] iteration;

  // Release reset on pclk
  tvsr_sync2 u_reset_sync (
    .clk     (pclk),
    .clear_n (presetn),
    .d       (1'b1),
    .q       (reset_n)
  );

  // Bring core signals across
  // The raw presetn clears these, so the synchronized reset stays a purely synchronous net.
  tvsr_sync2 u_copy_req_sync (
    .clk     (pclk),
    .clear_n (presetn),
    .d       (copy_req),
    .q       (copy_req_sync)
  );

  for (genvar i = 0; i < 3; i++) begin : g_error_sync
    tvsr_sync2 u_error_sync (
      .clk     (pclk),
      .clear_n (presetn),
      .d       (err_toggle[i]),
      .q       (error_sync[i])
    );
  end

  // Decode the word address
  assign word = paddr[11:2];
  assign aligned = paddr[1:0] == 2'b00;
  assign select_ctrl = aligned && word == 10'd0;
  assign select_status = aligned && word == 10'd1;
  assign select_irq_enable = aligned && word == 10'd2;
  assign select_y_width = aligned && word == 10'd4;
  assign select_y_height = aligned && word == 10'd5;
  assign select_c_width = aligned && word == 10'd6;
  assign select_c_height = aligned && word == 10'd7;
  assign select_weight_shift = aligned && word == 10'd8;
  assign select_identity = aligned && word == 10'd127;

  for (genvar i = 0; i < 17; i++) begin : g_knot_select
    assign select_knot[i] = aligned && word == 10'(16 + i);
  end

  for (genvar k = 0; k < 8; k++) begin : g_iteration_select
    assign select_iteration[k] = aligned && word == 10'(64 + k);
  end

  assign mapped = select_ctrl
                | select_status
                | select_irq_enable
                | select_y_width
                | select_y_height
                | select_c_width
                | select_c_height
                | select_weight_shift
                | select_identity
                | (|select_knot)
                | (|select_iteration);

  // Select the read value
  always_comb begin
    read_value = 32'd0;
    if (select_ctrl)
      read_value[0] = commit;
    if (select_status) begin
      read_value[2:0] = status;
      read_value[8] = ack;
    end
    if (select_irq_enable)
      read_value[2:0] = irq_enable;
    if (select_y_width)
      read_value[13:1] = y_width;
    if (select_y_height)
      read_value[12:1] = y_height;
    if (select_c_width)
      read_value[13:1] = c_width;
    if (select_c_height)
      read_value[12:1] = c_height;
    if (select_weight_shift)
      read_value[3:0] = weight_shift;
    if (select_identity)
      read_value = IDENTITY;
    for (int i = 0; i < 17; i++)
      if (select_knot[i])
        read_value[7:0] = knot[i];
    for (int k = 0; k < 8; k++)
      if (select_iteration[k])
        read_value[27:0] = iteration[28 * k +: 28];
  end

  // Hold writes while the core copies
  assign write_busy = psel && pwrite;
  assign ready_next = psel && !(penable && ready) && !(pwrite && ack);
  assign write_enable = psel && penable && ready && pwrite;

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      ready <= 1'b0;
      slave_error <= 1'b0;
      read_data <= 32'd0;
    end else begin
      ready <= ready_next;
      slave_error <= ready_next && !mapped;
      if (ready_next && !pwrite)
        read_data <= read_value;
    end
  end

  // Drive the APB outputs
  // PREADY and PSLVERR fall with presetn itself, so no transfer completes on the edge where the reset begins.
  assign pready = ready && reset_n;
  assign pslverr = slave_error && reset_n;
  assign prdata = read_data;

  // Answer the copy request
  // Acknowledge waits for any write in progress, so the core copies registers that no longer change.
  // A request that stood across an APB reset asked for values that are gone. It gets an acknowledge of one
  // cycle, which the core sees break and discards, and no other until the request falls.
  assign ack_rise = copy_req_sync && !ack && !write_busy && !refused;
  assign accept = ack_rise && !stale;

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      ack <= 1'b0;
      stale <= 1'b1;
      refused <= 1'b0;
    end else if (!copy_req_sync) begin
      ack <= 1'b0;
      stale <= 1'b0;
      refused <= 1'b0;
    end else if (ack && stale) begin
      ack <= 1'b0;
      refused <= 1'b1;
    end else if (ack_rise)
      ack <= 1'b1;
  end

  // Set and clear COMMIT
  always_ff @(posedge pclk) begin
    if (!reset_n)
      commit <= 1'b0;
    else if (accept)
      commit <= 1'b0;
    else if (write_enable && select_ctrl && pwdata[0])
      commit <= 1'b1;
  end

  // Collect error events
  // Each event arrives as a pulse 16 core cycles long, so only its rising edge counts.
  assign error_rise = error_sync & ~error_last;

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      error_last <= 3'b000;
      status <= 3'b000;
      irq <= 1'b0;
    end else begin
      error_last <= error_sync;
      if (write_enable && select_status)
        status <= (status & ~pwdata[2:0]) | error_rise;
      else
        status <= status | error_rise;
      irq <= |(status & irq_enable);
    end
  end

  // Write the configuration registers
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      irq_enable <= 3'b111;
      y_width <= Y_WIDTH_RESET[13:1];
      y_height <= Y_HEIGHT_RESET[12:1];
      c_width <= C_WIDTH_RESET[13:1];
      c_height <= C_HEIGHT_RESET[12:1];
      weight_shift <= 4'd3;
    end else if (write_enable) begin
      if (select_irq_enable)
        irq_enable <= pwdata[2:0];
      if (select_y_width)
        y_width <= pwdata[13:1];
      if (select_y_height)
        y_height <= pwdata[12:1];
      if (select_c_width)
        c_width <= pwdata[13:1];
      if (select_c_height)
        c_height <= pwdata[12:1];
      if (select_weight_shift)
        weight_shift <= pwdata[3:0];
    end
  end

  for (genvar i = 0; i < 17; i++) begin : g_knot
    always_ff @(posedge pclk) begin
      if (!reset_n)
        knot[i] <= 8'(255 - 15 * i);
      else if (write_enable && select_knot[i])
        knot[i] <= pwdata[7:0];
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_iteration
    always_ff @(posedge pclk) begin
      if (!reset_n)
        iteration[28 * k +: 28] <= {12'd32, 8'd64, 8'd32};
      else if (write_enable && select_iteration[k])
        iteration[28 * k +: 28] <= pwdata[27:0];
    end
  end

  // Pack the bundle for the core
  assign apb_cfg[13:0] = {y_width, 1'b0};
  assign apb_cfg[26:14] = {y_height, 1'b0};
  assign apb_cfg[40:27] = {c_width, 1'b0};
  assign apb_cfg[53:41] = {c_height, 1'b0};
  assign apb_cfg[57:54] = weight_shift;

  for (genvar i = 0; i < 17; i++) begin : g_knot_bundle
    assign apb_cfg[58 + 8 * i +: 8] = knot[i];
  end

  assign apb_cfg[417:194] = iteration;

endmodule
