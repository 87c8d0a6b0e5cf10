// Output sequencer

module tvsr_seq #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        advance,
  input  logic        advance_early,
  input  logic [23:0] result_even,
  input  logic [23:0] result_odd,
  input  logic        result_valid,
  input  logic        valid,
  input  logic [6:0]  quad,
  input  logic        last_stripe,
  input  logic        first_pair,
  input  logic [6:0]  last_quad,
  output logic        output_room,
  output logic [39:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser
);

  localparam int FIRST_QUAD = 8;
  localparam int STRIPE_LAST_QUAD = 119;
  localparam int POINTER_BITS = $clog2(DEPTH);

  // Crop to the columns that are sent
  logic [6:0] row_last_quad;
  logic       keep;
  logic       row_end;
  logic       plane_begin;

  assign row_last_quad = last_stripe ? last_quad : 7'(STRIPE_LAST_QUAD);
  assign keep = valid && result_valid && quad >= 7'(FIRST_QUAD) && quad <= row_last_quad;
  assign row_end = quad == row_last_quad;
  assign plane_begin = first_pair && quad == 7'(FIRST_QUAD);

  // Capture the last tile's result
  // The result and the position change only on ticks, so the registers load on every cycle
  // and the push pulse marks the one cycle after a tick.
  logic        push;
  logic [47:0] result;
  logic        result_last;
  logic        result_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push <= 1'b0;
    end else begin
      push <= advance && keep;
    end
  end

  always_ff @(posedge clk) begin
    result <= {result_odd[23:12], result_even[23:12], result_odd[11:0], result_even[11:0]};
    result_last <= row_end;
    result_first <= plane_begin;
  end

  // Round to ten bits
  // An estimate of 4094 or more would round to 1024, so it is held at 1023.
  logic [39:0] rounded;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (result[12*i+1 +: 11] == 11'h7ff) begin
        rounded[10*i +: 10] = 10'h3ff;
      end else begin
        rounded[10*i +: 10] = result[12*i+2 +: 10] + 10'(result[12*i+1]);
      end
    end
  end

  // Queue the beats
  logic                     output_valid;
  logic [DEPTH-1:0][41:0]   queue;
  logic [POINTER_BITS-1:0]  write_pointer;
  logic [POINTER_BITS-1:0]  read_pointer;
  logic [POINTER_BITS:0]    count;
  logic                     take;

  assign m_axis_tvalid = output_valid && enable;
  assign take = count != '0 && (!output_valid || m_axis_tvalid && m_axis_tready);

  // Gate each entry's clock, so the entries need no load multiplexers
  for (genvar j = 0; j < DEPTH; j++) begin : gen_entry
    logic        entry_clk;
    logic [41:0] entry;

    tvsr_icg u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_BITS'(j)),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {result_first, result_last, rounded};
    end

    assign queue[j] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= read_pointer + 1'b1;
      end
      case ({push, take})
        2'b10:   count <= count + 1'b1;
        2'b01:   count <= count - 1'b1;
        default: count <= count;
      endcase
    end
  end

  // Reserve room for the ticks already decided
  // A decision lands two cycles later and its beat is queued one cycle after that.
  logic [POINTER_BITS+1:0] committed;

  assign committed = (POINTER_BITS+2)'(count) + (POINTER_BITS+2)'(advance_early) + (POINTER_BITS+2)'(advance) + (POINTER_BITS+2)'(push);
  assign output_room = committed < (POINTER_BITS+2)'(DEPTH);

  // Check the reservation
  assert property (@(posedge clk) disable iff (!rst_n) !push || count < (POINTER_BITS+1)'(DEPTH));

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else if (take) begin
      output_valid <= 1'b1;
    end else if (m_axis_tvalid && m_axis_tready) begin
      output_valid <= 1'b0;
    end
  end

  // Select the oldest entry
  logic [41:0] queue_head;

  assign queue_head = queue[read_pointer];

  // Reset the framing bits, so that no control output is unknown before the first beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (take) begin
      {m_axis_tuser, m_axis_tlast} <= queue_head[41:40];
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      m_axis_tdata <= queue_head[39:0];
    end
  end

endmodule
