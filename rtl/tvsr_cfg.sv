// Configuration copy and tile loader

module tvsr_cfg (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         copy_req,
  input  logic         ack,
  input  logic         commit,
  input  logic [417:0] apb_cfg,
  input  logic         plane_start_req,
  input  logic         plane_is_luma,
  output logic         plane_start_grant,
  output logic         cfg_valid,
  output logic [13:0]  y_width,
  output logic [12:0]  y_height,
  output logic [13:0]  c_width,
  output logic [12:0]  c_height,
  output logic [7:0]   tile_cfg_we,
  output logic [5:0]   tile_cfg_addr,
  output logic [15:0]  tile_cfg_wdata,
  input  logic         err_tlast,
  input  logic         err_tuser,
  input  logic         err_drop,
  output logic [2:0]   err_toggle
);

  // The APB side must see copy_req low before a new request, and a core reset can leave its acknowledge standing
  // for a few pclk cycles, so a new request waits for the acknowledge to read low this many cycles in a row.
  localparam int QUIET_CYCLES = 8;

  // A copy is used only if the acknowledge stands this many cycles after the capture, which covers an APB reset
  // that changed the registers just before it (one pclk cycle and the synchronizer).
  localparam int WINDOW_CYCLES = 12;

  localparam logic [5:0] ADDRESS_CLIP = 6'd2;
  localparam logic [5:0] ADDRESS_WEIGHT_SHIFT = 6'd3;
  localparam logic [5:0] ADDRESS_FIRST_KNOT = 6'd16;
  localparam logic [5:0] ADDRESS_LAST_KNOT = 6'd32;

  typedef enum logic [2:0] {
    CLOSE,
    IDLE,
    REQUEST,
    CAPTURE,
    CHECK,
    LOAD_ITERATION,
    LOAD_SHARED
  } state_t;

  state_t      state;
  logic        ack_sync;
  logic        commit_sync;
  logic [3:0]  count;
  logic        grant_pending;
  logic [7:0]  tile_select;
  logic [5:0]  load_address;

  logic [13:0] stage_y_width;
  logic [12:0] stage_y_height;
  logic [13:0] stage_c_width;
  logic [12:0] stage_c_height;
  logic [3:0]  stage_weight_shift;
  logic [7:0]  stage_knot [17];
  logic [223:0] stage_iteration;
  logic        shift_iteration;
  logic        shift_knot;

  logic [2:0]  error_pulse;
  logic [4:0]  error_count [3];
  logic [2:0]  error_pending;

  // Bring APB signals across
  // These synchronizers are never cleared, so the true acknowledge is known as soon as a core reset ends.
  tvsr_sync2 u_ack_sync (
    .clk     (clk),
    .clear_n (1'b1),
    .d       (ack),
    .q       (ack_sync)
  );

  tvsr_sync2 u_commit_sync (
    .clk     (clk),
    .clear_n (1'b1),
    .d       (commit),
    .q       (commit_sync)
  );

  // Step the copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLOSE;
      count <= 4'd0;
      copy_req <= 1'b0;
      grant_pending <= 1'b0;
      plane_start_grant <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      plane_start_grant <= 1'b0;
      case (state)
        CLOSE: begin
          if (ack_sync)
            count <= 4'd0;
          else if (count == 4'(QUIET_CYCLES - 1)) begin
            state <= IDLE;
            plane_start_grant <= grant_pending;
            grant_pending <= 1'b0;
          end else
            count <= count + 4'd1;
        end

        // A plane start request still stands in the cycle of its grant, so that cycle is skipped.
        IDLE: begin
          if (!cfg_valid) begin
            state <= REQUEST;
            copy_req <= 1'b1;
          end else if (plane_start_req && !plane_start_grant) begin
            if (plane_is_luma && commit_sync) begin
              state <= REQUEST;
              copy_req <= 1'b1;
              grant_pending <= 1'b1;
            end else
              plane_start_grant <= 1'b1;
          end
        end

        REQUEST: begin
          if (ack_sync)
            state <= CAPTURE;
        end

        CAPTURE: begin
          if (ack_sync) begin
            state <= CHECK;
            count <= 4'd1;
          end else begin
            state <= CLOSE;
            copy_req <= 1'b0;
          end
        end

        CHECK: begin
          count <= count + 4'd1;
          if (!ack_sync) begin
            state <= CLOSE;
            count <= 4'd0;
            copy_req <= 1'b0;
          end else if (count == 4'(WINDOW_CYCLES))
            state <= LOAD_ITERATION;
        end

        LOAD_ITERATION: begin
          if (load_address == ADDRESS_CLIP && tile_select[7])
            state <= LOAD_SHARED;
        end

        LOAD_SHARED: begin
          if (load_address == ADDRESS_LAST_KNOT) begin
            state <= CLOSE;
            count <= 4'd0;
            copy_req <= 1'b0;
            cfg_valid <= 1'b1;
          end
        end

        default: begin
          state <= CLOSE;
          count <= 4'd0;
          copy_req <= 1'b0;
        end
      endcase
    end
  end

  // Step through the tile registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_select <= 8'd1;
      load_address <= 6'd0;
    end else if (state == LOAD_ITERATION) begin
      if (load_address != ADDRESS_CLIP)
        load_address <= load_address + 6'd1;
      else if (tile_select[7]) begin
        tile_select <= 8'd1;
        load_address <= ADDRESS_WEIGHT_SHIFT;
      end else begin
        tile_select <= tile_select << 1;
        load_address <= 6'd0;
      end
    end else if (state == LOAD_SHARED) begin
      if (load_address == ADDRESS_WEIGHT_SHIFT)
        load_address <= ADDRESS_FIRST_KNOT;
      else if (load_address == ADDRESS_LAST_KNOT)
        load_address <= 6'd0;
      else
        load_address <= load_address + 6'd1;
    end
  end

  assign shift_iteration = state == LOAD_ITERATION && load_address == ADDRESS_CLIP;
  assign shift_knot = state == LOAD_SHARED && load_address != ADDRESS_WEIGHT_SHIFT;

  // Clock the copy only while it changes
  // The staging and geometry registers change only in a copy, a few hundred cycles a plane at most.
  logic apply;
  logic copy_enable;
  logic copy_clk;

  assign apply = state == CHECK && ack_sync && count == 4'(WINDOW_CYCLES);
  assign copy_enable = state == CAPTURE || shift_knot || shift_iteration || apply;

  tvsr_icg u_copy_gate (
    .clk         (clk),
    .enable      (copy_enable),
    .test_enable (scan_en),
    .gclk        (copy_clk)
  );

  // Capture the bundle, then shift it out
  // The bundle is taken one cycle after the acknowledge is seen and is held stable by the APB side from then on.
  always_ff @(posedge copy_clk) begin
    if (state == CAPTURE) begin
      stage_y_width <= apb_cfg[13:0];
      stage_y_height <= apb_cfg[26:14];
      stage_c_width <= apb_cfg[40:27];
      stage_c_height <= apb_cfg[53:41];
      stage_weight_shift <= apb_cfg[57:54];
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_stage_knot
    always_ff @(posedge copy_clk) begin
      if (state == CAPTURE)
        stage_knot[i] <= apb_cfg[58 + 8 * i +: 8];
      else if (shift_knot)
        stage_knot[i] <= stage_knot[i + 1];
    end
  end

  always_ff @(posedge copy_clk) begin
    if (state == CAPTURE)
      stage_knot[16] <= apb_cfg[186 +: 8];
  end

  for (genvar k = 0; k < 7; k++) begin : g_stage_iteration
    always_ff @(posedge copy_clk) begin
      if (state == CAPTURE)
        stage_iteration[28 * k +: 28] <= apb_cfg[194 + 28 * k +: 28];
      else if (shift_iteration)
        stage_iteration[28 * k +: 28] <= stage_iteration[28 * (k + 1) +: 28];
    end
  end

  always_ff @(posedge copy_clk) begin
    if (state == CAPTURE)
      stage_iteration[196 +: 28] <= apb_cfg[390 +: 28];
  end

  // Apply the geometry
  always_ff @(posedge copy_clk) begin
    if (apply) begin
      y_width <= stage_y_width;
      y_height <= stage_y_height;
      c_width <= stage_c_width;
      c_height <= stage_c_height;
    end
  end

  // Drive the configuration bus
  always_ff @(posedge clk) begin
    if (!rst_n)
      tile_cfg_we <= 8'd0;
    else if (state == LOAD_ITERATION)
      tile_cfg_we <= tile_select;
    else if (state == LOAD_SHARED)
      tile_cfg_we <= 8'hff;
    else
      tile_cfg_we <= 8'd0;
  end

  always_ff @(posedge clk) begin
    tile_cfg_addr <= load_address;
    tile_cfg_wdata <= 16'd0;
    if (state == LOAD_ITERATION) begin
      if (load_address == 6'd0)
        tile_cfg_wdata[7:0] <= stage_iteration[7:0];
      else if (load_address == 6'd1)
        tile_cfg_wdata[7:0] <= stage_iteration[15:8];
      else
        tile_cfg_wdata[11:0] <= stage_iteration[27:16];
    end else if (load_address == ADDRESS_WEIGHT_SHIFT)
      tile_cfg_wdata[3:0] <= stage_weight_shift;
    else
      tile_cfg_wdata[7:0] <= stage_knot[0];
  end

  // Stretch error pulses for pclk
  // Each error raises its line for 16 cycles and then keeps it low for at least 16, so the APB side counts rising
  // edges. A plain toggle would make a core reset, which clears these lines, look like an error.
  assign error_pulse = {err_drop, err_tuser, err_tlast};

  for (genvar i = 0; i < 3; i++) begin : g_error
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        error_count[i] <= 5'd0;
        error_pending[i] <= 1'b0;
      end else if (error_count[i] != 5'd0) begin
        error_count[i] <= error_count[i] - 5'd1;
        error_pending[i] <= error_pending[i] | error_pulse[i];
      end else if (error_pulse[i] || error_pending[i]) begin
        error_count[i] <= 5'd31;
        error_pending[i] <= 1'b0;
      end
    end

    assign err_toggle[i] = error_count[i][4];
  end

endmodule
