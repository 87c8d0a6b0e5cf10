// Super-resolution upscaler top

module tvsr_top #(
  parameter int ITERATIONS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  input  logic [39:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,

  output logic [39:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,

  input  logic        scan_en,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  // Synchronize the core reset
  logic reset_sync_n;
  logic core_reset_n;
  logic [ITERATIONS-1:0] tile_reset_n;

  tvsr_sync2 u_reset_sync (
    .clk     (clk),
    .clear_n (rst_n),
    .d       (1'b1),
    .q       (reset_sync_n)
  );

  // Fan the reset out through registers
  // Each tile gets its own copy so that the net into the partition is short, and keep
  // stops synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge clk) begin
    core_reset_n <= reset_sync_n;
  end

  for (genvar k = 0; k < ITERATIONS; k++) begin : gen_reset
    (* keep *)
    always_ff @(posedge clk) begin
      tile_reset_n[k] <= reset_sync_n;
    end
  end

  // Configuration registers
  logic         commit;
  logic         ack;
  logic         copy_req;
  logic [417:0] apb_cfg;
  logic [2:0]   err_toggle;

  tvsr_apb u_apb (
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .irq        (irq),
    .commit     (commit),
    .ack        (ack),
    .copy_req   (copy_req),
    .apb_cfg    (apb_cfg),
    .err_toggle (err_toggle)
  );

  // Core copy of the configuration
  logic        plane_start_req;
  logic        plane_is_luma;
  logic        plane_start_grant;
  logic        cfg_valid;
  logic [13:0] y_width;
  logic [12:0] y_height;
  logic [13:0] c_width;
  logic [12:0] c_height;
  logic [7:0]  tile_cfg_we;
  logic [5:0]  tile_cfg_addr;
  logic [15:0] tile_cfg_wdata;
  logic        err_tlast;
  logic        err_tuser;
  logic        err_drop;

  tvsr_cfg u_cfg (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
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

  // Schedule
  logic                        plane_start;
  logic [11:0]                 rows_last;
  logic [6:0]                  stripes_last;
  logic [6:0]                  last_quad;
  logic                        unpack_first_pending;
  logic                        unpack_load;
  logic                        unpack_plane_written;
  logic                        unpack_room;
  logic                        advance_early;
  logic [6:0]                  input_read_address_next;
  logic                        advance_input;
  logic [6:0]                  input_read_address;
  logic                        advance_network;
  logic [3:0]                  network_slot;
  logic                        network_first_row;
  logic                        network_second_row;
  logic                        network_last_row;
  logic                        network_second_last_row;
  logic                        advance_feeder;
  logic                        feeder_valid;
  logic                        feeder_first_col;
  logic                        feeder_last_col;
  logic [ITERATIONS-1:0]       advance_tile_early;
  logic [ITERATIONS-1:0]       tile_valid;
  logic [ITERATIONS-1:0][2:0]  tile_slot;
  logic [ITERATIONS-1:0]       tile_first_col;
  logic [ITERATIONS-1:0]       tile_last_col;
  logic [ITERATIONS-1:0]       tile_first_row;
  logic [ITERATIONS-1:0]       tile_last_row;
  logic [ITERATIONS-1:0]       advance_buffer;
  logic [ITERATIONS-1:0][6:0]  buffer_read_address;
  logic [ITERATIONS-1:0][6:0]  buffer_write_address;
  logic [ITERATIONS-1:0][2:0]  buffer_write_slot;
  logic                        advance_seq;
  logic                        seq_valid;
  logic [6:0]                  seq_quad;
  logic                        seq_last_stripe;
  logic                        seq_first_pair;
  logic                        output_room;

  tvsr_sched #(
    .ITERATIONS (ITERATIONS)
  ) u_sched (
    .clk                      (clk),
    .rst_n                    (core_reset_n),
    .plane_start_req          (plane_start_req),
    .plane_is_luma            (plane_is_luma),
    .plane_start_grant        (plane_start_grant),
    .y_width                  (y_width),
    .y_height                 (y_height[12:1]),
    .c_width                  (c_width),
    .c_height                 (c_height[12:1]),
    .plane_start              (plane_start),
    .rows_last                (rows_last),
    .stripes_last             (stripes_last),
    .last_quad                (last_quad),
    .unpack_first_pending     (unpack_first_pending),
    .unpack_load              (unpack_load),
    .unpack_plane_written     (unpack_plane_written),
    .unpack_room              (unpack_room),
    .advance_early            (advance_early),
    .input_read_address_next  (input_read_address_next),
    .advance_input            (advance_input),
    .input_read_address       (input_read_address),
    .advance_network          (advance_network),
    .network_slot             (network_slot),
    .network_first_row        (network_first_row),
    .network_second_row       (network_second_row),
    .network_last_row         (network_last_row),
    .network_second_last_row  (network_second_last_row),
    .advance_feeder           (advance_feeder),
    .feeder_valid             (feeder_valid),
    .feeder_first_col         (feeder_first_col),
    .feeder_last_col          (feeder_last_col),
    .advance_tile_early       (advance_tile_early),
    .tile_valid               (tile_valid),
    .tile_slot                (tile_slot),
    .tile_first_col           (tile_first_col),
    .tile_last_col            (tile_last_col),
    .tile_first_row           (tile_first_row),
    .tile_last_row            (tile_last_row),
    .advance_buffer           (advance_buffer),
    .buffer_read_address      (buffer_read_address),
    .buffer_write_address     (buffer_write_address),
    .buffer_write_slot        (buffer_write_slot),
    .advance_seq              (advance_seq),
    .seq_valid                (seq_valid),
    .seq_quad                 (seq_quad),
    .seq_last_stripe          (seq_last_stripe),
    .seq_first_pair           (seq_first_pair),
    .output_room              (output_room)
  );

  // Input stream
  logic        unpack_tready;
  logic        input_write_lo;
  logic        input_write_hi;
  logic [6:0]  input_write_address;
  logic [63:0] input_write_data;
  logic [63:0] input_write_mask;

  tvsr_unpack u_unpack (
    .clk                (clk),
    .rst_n              (reset_sync_n),
    .cfg_valid          (cfg_valid),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (unpack_tready),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tuser       (s_axis_tuser),
    .plane_start        (plane_start),
    .rows_last          (rows_last),
    .stripes_last       (stripes_last),
    .first_pending      (unpack_first_pending),
    .load               (unpack_load),
    .plane_written      (unpack_plane_written),
    .room               (unpack_room),
    .advance_early      (advance_early),
    .read_address_next  (input_read_address_next),
    .write_lo           (input_write_lo),
    .write_hi           (input_write_hi),
    .write_address      (input_write_address),
    .write_data         (input_write_data),
    .write_mask         (input_write_mask),
    .err_tlast          (err_tlast),
    .err_tuser          (err_tuser),
    .err_drop           (err_drop)
  );

  // Refuse beats from the first edge of a reset
  assign s_axis_tready = unpack_tready & reset_sync_n;

  // Input buffer
  logic [63:0] input_read_lo;
  logic [63:0] input_read_hi;

  tvsr_sram_128x64 u_input_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .reset_n (reset_sync_n),
    .ren     (advance_input),
    .raddr   (input_read_address),
    .rdata   (input_read_lo),
    .wen     (input_write_lo),
    .waddr   (input_write_address),
    .wdata   (input_write_data),
    .wmask   (input_write_mask)
  );

  tvsr_sram_128x64 u_input_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .reset_n (reset_sync_n),
    .ren     (advance_input),
    .raddr   (input_read_address),
    .rdata   (input_read_hi),
    .wen     (input_write_hi),
    .waddr   (input_write_address),
    .wdata   (input_write_data),
    .wmask   (input_write_mask)
  );

  // Row network and sample delay lines
  logic [49:0]                col_rows;
  logic [ITERATIONS-1:0][9:0] y_sample;

  tvsr_network #(
    .ITERATIONS (ITERATIONS)
  ) u_network (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .advance         (advance_network),
    .read_lo         (input_read_lo[59:0]),
    .read_hi         (input_read_hi[59:0]),
    .slot            (network_slot),
    .first_row       (network_first_row),
    .second_row      (network_second_row),
    .last_row        (network_last_row),
    .second_last_row (network_second_last_row),
    .col_rows        (col_rows),
    .y_sample        (y_sample)
  );

  // First estimate
  logic [ITERATIONS:0][23:0] result_even;
  logic [ITERATIONS:0][23:0] result_odd;
  logic [ITERATIONS:0]       result_valid;

  tvsr_feeder u_feeder (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .ctl_advance   (advance_feeder),
    .col_rows      (col_rows),
    .ctl_valid     (feeder_valid),
    .ctl_first_col (feeder_first_col),
    .ctl_last_col  (feeder_last_col),
    .wr_even       (result_even[0]),
    .wr_odd        (result_odd[0]),
    .wr_valid      (result_valid[0])
  );

  // Iterations
  // Buffer k holds the estimate that tile k reads, written by tile k-1 or the feeder.
  for (genvar k = 0; k < ITERATIONS; k++) begin : gen_stage
    logic [59:0] read_even;
    logic [59:0] read_odd;
    logic [1:0]  tile_scan_out;

    tvsr_est_buf u_est_buf (
      .clk           (clk),
      .rst_n         (core_reset_n),
      .scan_en       (scan_en),
      .sram_reset_n  (reset_sync_n),
      .advance       (advance_buffer[k]),
      .read_address  (buffer_read_address[k]),
      .read_even     (read_even),
      .read_odd      (read_odd),
      .write_even    (result_even[k]),
      .write_odd     (result_odd[k]),
      .write_valid   (result_valid[k]),
      .write_address (buffer_write_address[k]),
      .write_slot    (buffer_write_slot[k])
    );

    tvsr_tile u_tile (
      .clk           (clk),
      .rst_n         (tile_reset_n[k]),
      .rd_even       (read_even),
      .rd_odd        (read_odd),
      .y_sample      (y_sample[k]),
      .ctl_advance   (advance_tile_early[k]),
      .ctl_valid     (tile_valid[k]),
      .ctl_slot      (tile_slot[k]),
      .ctl_first_col (tile_first_col[k]),
      .ctl_last_col  (tile_last_col[k]),
      .ctl_first_row (tile_first_row[k]),
      .ctl_last_row  (tile_last_row[k]),
      .cfg_we        (tile_cfg_we[k]),
      .cfg_addr      (tile_cfg_addr),
      .cfg_wdata     (tile_cfg_wdata),
      .wr_even       (result_even[k+1]),
      .wr_odd        (result_odd[k+1]),
      .wr_valid      (result_valid[k+1]),
      .scan_en       (scan_en),
      .scan_in       (scan_in[2*k+1:2*k]),
      .scan_out      (tile_scan_out)
    );
  end

  // Output stream
  logic seq_tvalid;

  tvsr_seq u_seq (
    .clk           (clk),
    .rst_n         (reset_sync_n),
    .test_enable   (scan_en),
    .enable        (cfg_valid),
    .advance       (advance_seq),
    .advance_early (advance_early),
    .result_even   (result_even[ITERATIONS]),
    .result_odd    (result_odd[ITERATIONS]),
    .result_valid  (result_valid[ITERATIONS]),
    .valid         (seq_valid),
    .quad          (seq_quad),
    .last_stripe   (seq_last_stripe),
    .first_pair    (seq_first_pair),
    .last_quad     (last_quad),
    .output_room   (output_room),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (seq_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser)
  );

  // Offer no beat from the first edge of a reset
  assign m_axis_tvalid = seq_tvalid & reset_sync_n;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
