// Input stream unpacker

module tvsr_unpack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,

  input  logic [39:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,

  input  logic        plane_start,
  input  logic [11:0] rows_last,
  input  logic [6:0]  stripes_last,
  output logic        first_pending,
  output logic        load,
  output logic        plane_written,
  input  logic        room,
  input  logic        advance_early,
  input  logic [6:0]  read_address_next,

  output logic        write_lo,
  output logic        write_hi,
  output logic [6:0]  write_address,
  output logic [63:0] write_data,
  output logic [63:0] write_mask,

  output logic        err_tlast,
  output logic        err_tuser,
  output logic        err_drop
);

  logic accept;
  logic running;
  logic plane_first;
  logic plane_last;

  assign accept = s_axis_tvalid && s_axis_tready;

  // Count the framing
  logic [4:0]  beat;
  logic [11:0] row;
  logic [6:0]  stripe;

  assign plane_last = beat == 5'd31 && row == rows_last && stripe == stripes_last;

  always_ff @(posedge clk) begin
    if (plane_start) begin
      beat <= '0;
      row <= '0;
      stripe <= '0;
    end else if (accept && running) begin
      beat <= beat + 5'd1;
      if (beat == 5'd31) begin
        if (row == rows_last) begin
          row <= '0;
          stripe <= stripe + 7'd1;
        end else begin
          row <= row + 12'd1;
        end
      end
    end
  end

  // Track the plane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      plane_first <= 1'b0;
    end else if (plane_start) begin
      running <= 1'b1;
      plane_first <= 1'b1;
    end else if (accept && running) begin
      running <= !plane_last;
      plane_first <= 1'b0;
    end
  end

  // Check the beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_tlast <= 1'b0;
      err_tuser <= 1'b0;
      err_drop <= 1'b0;
    end else begin
      err_tlast <= accept && running && s_axis_tlast != (beat == 5'd31);
      err_tuser <= accept && running && s_axis_tuser && !plane_first;
      err_drop <= accept && !running;
    end
  end

  // Watch for a plane's first beat
  // Between planes a beat is looked at before it is taken: one without TUSER is then
  // taken and dropped, and one with TUSER waits with TREADY low until the plane starts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
    end else begin
      first_pending <= !running && !plane_start && s_axis_tvalid && s_axis_tuser && !accept;
    end
  end

  // Hold beats
  logic [1:0][40:0] beat_store;
  logic [1:0]       stored;
  logic             store_select;
  logic             head_select;
  logic             pop;
  logic [1:0]       stored_next;

  always_ff @(posedge clk) begin
    if (accept && running) begin
      beat_store[store_select] <= {plane_last, s_axis_tdata};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= '0;
      store_select <= 1'b0;
      head_select <= 1'b0;
    end else begin
      stored <= stored_next;
      if (accept && running) begin
        store_select <= !store_select;
      end
      if (pop) begin
        head_select <= !head_select;
      end
    end
  end

  always_comb begin
    stored_next = stored;
    if (accept && running) begin
      stored_next[store_select] = 1'b1;
    end
    if (pop) begin
      stored_next[head_select] = 1'b0;
    end
  end

  // Check that a taken beat finds room
  assert property (@(posedge clk) disable iff (!rst_n) !(accept && running && stored[store_select]));

  // Offer TREADY from a register
  logic ready_running;
  logic ready_drop;

  assign ready_running = running && !(accept && plane_last) && !(stored_next[0] && stored_next[1]);
  assign ready_drop = !running && !plane_start && s_axis_tvalid && !s_axis_tuser && !accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= cfg_valid && (ready_running || ready_drop || plane_start);
    end
  end

  // Walk the samples of the head beat
  // Four samples a beat and 32 beats a row, so the column's low bits pick the sample.
  logic [6:0]  column;
  logic [11:0] row_slot;
  logic        collision;
  logic [40:0] head;

  assign head = beat_store[head_select];
  assign collision = advance_early && read_address_next == column;
  assign load = stored[head_select] && room && !collision;
  assign pop = load && column[1:0] == 2'd3;

  always_ff @(posedge clk) begin
    if (plane_start) begin
      column <= '0;
      row_slot <= 12'd1;
    end else if (load) begin
      column <= column + 7'd1;
      if (column == 7'd127) begin
        row_slot <= {row_slot[10:0], row_slot[11]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || plane_start) begin
      plane_written <= 1'b0;
    end else if (pop && head[40]) begin
      plane_written <= 1'b1;
    end
  end

  // Write one sample into its row slot
  // The sample is repeated in every slot and the mask picks the row.
  logic [9:0]  sample_data;
  logic [5:0]  slot_select;

  assign sample_data = head[10*column[1:0] +: 10];
  assign slot_select = row_slot[5:0] | row_slot[11:6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_lo <= 1'b0;
      write_hi <= 1'b0;
    end else begin
      write_lo <= load && |row_slot[5:0];
      write_hi <= load && |row_slot[11:6];
    end
  end

  // Load the data on every cycle, because only the enables decide a write
  always_ff @(posedge clk) begin
    write_address <= column;
    write_data <= {4'b0, {6{sample_data}}};
    for (int i = 0; i < 6; i++) begin
      write_mask[10*i +: 10] <= {10{slot_select[i]}};
    end
    write_mask[63:60] <= '0;
  end

endmodule
