// Pipeline schedule

module tvsr_sched #(
  parameter int ITERATIONS = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,

  output logic                       plane_start_req,
  output logic                       plane_is_luma,
  input  logic                       plane_start_grant,
  input  logic [13:0]                y_width,
  input  logic [12:1]                y_height,
  input  logic [13:0]                c_width,
  input  logic [12:1]                c_height,

  output logic                       plane_start,
  output logic [11:0]                rows_last,
  output logic [6:0]                 stripes_last,
  output logic [6:0]                 last_quad,

  input  logic                       unpack_first_pending,
  input  logic                       unpack_load,
  input  logic                       unpack_plane_written,
  output logic                       unpack_room,
  output logic                       advance_early,
  output logic [6:0]                 input_read_address_next,

  output logic                       advance_input,
  output logic [6:0]                 input_read_address,

  output logic                       advance_network,
  output logic [3:0]                 network_slot,
  output logic                       network_first_row,
  output logic                       network_second_row,
  output logic                       network_last_row,
  output logic                       network_second_last_row,

  output logic                       advance_feeder,
  output logic                       feeder_valid,
  output logic                       feeder_first_col,
  output logic                       feeder_last_col,

  output logic [ITERATIONS-1:0]      advance_tile_early,
  output logic [ITERATIONS-1:0]      tile_valid,
  output logic [ITERATIONS-1:0][2:0] tile_slot,
  output logic [ITERATIONS-1:0]      tile_first_col,
  output logic [ITERATIONS-1:0]      tile_last_col,
  output logic [ITERATIONS-1:0]      tile_first_row,
  output logic [ITERATIONS-1:0]      tile_last_row,

  output logic [ITERATIONS-1:0]      advance_buffer,
  output logic [ITERATIONS-1:0][6:0] buffer_read_address,
  output logic [ITERATIONS-1:0][6:0] buffer_write_address,
  output logic [ITERATIONS-1:0][2:0] buffer_write_slot,

  output logic                       advance_seq,
  output logic                       seq_valid,
  output logic [6:0]                 seq_quad,
  output logic                       seq_last_stripe,
  output logic                       seq_first_pair,
  input  logic                       output_room
);

  // Offsets behind the input read address, as held after a tick
  // The input word is selected one tick after its read and the feeder takes it one tick later (1, 2).
  // Tile k takes its position 152(k+1) after the feeder and reads its buffer one tick earlier.
  // A result sits in its unit's output register DEPTH + 1 ticks after its position was taken:
  // 2 + 8 + 1 = 11 for the feeder, 2 + 152(k+1) + 12 + 1 for tile k and 1231 for the sequencer.
  localparam int FEEDER_DEPTH = 8;
  localparam int TILE_DEPTH = 12;
  localparam int TRAIL = 152;
  localparam int OFFSET_SELECT = 1;
  localparam int OFFSET_FEEDER = 2;
  localparam int OFFSET_FEEDER_RESULT = OFFSET_FEEDER + FEEDER_DEPTH + 1;
  localparam int OFFSET_SEQ = OFFSET_FEEDER + TRAIL * ITERATIONS + TILE_DEPTH + 1;
  localparam int HISTORY = (OFFSET_SEQ - 1) / 128 + 2;

  // Input limits
  // The feeder's column must be complete down to row p + 2, and the unpacker may overwrite
  // row r once the last tile's sample of row r - 12 is read.
  localparam int INPUT_AHEAD = 2 * 128 + 1;
  localparam int FILL_LIMIT = (12 - ITERATIONS) * 128 - 1;

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    PRIME,
    RUN
  } state_t;

  state_t state;
  logic   go;
  logic   advance_stage1;
  logic   advance_own;
  logic   tick;
  logic   position_tick;
  logic   drained;

  assign tick = advance_own;

  // Request a plane start
  logic [1:0] plane_kind;

  assign plane_is_luma = plane_kind == 2'd0;
  assign plane_start_req = state == IDLE && unpack_first_pending && !advance_stage1 && !advance_own;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plane_kind <= 2'd0;
    end else if (state == IDLE && plane_start_grant) begin
      plane_kind <= plane_kind == 2'd2 ? 2'd0 : plane_kind + 2'd1;
    end
  end

  // Latch the plane height
  logic [11:0] plane_rows;
  logic [11:0] rows_second_last;

  always_ff @(posedge clk) begin
    if (state == IDLE && plane_start_grant) begin
      plane_rows <= plane_is_luma ? y_height[12:1] : c_height[12:1];
    end
  end

  always_ff @(posedge clk) begin
    rows_last <= plane_rows - 12'd1;
    rows_second_last <= plane_rows - 12'd2;
  end

  // Count stripes
  // One stripe sends 224 columns, so the count is found by repeated subtraction while the plane starts.
  logic [13:0] width_rest;
  logic        width_done;

  assign width_done = width_rest <= 14'd224;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      width_rest <= plane_is_luma ? y_width : c_width;
      stripes_last <= '0;
    end else if (state == SETUP && !width_done) begin
      width_rest <= width_rest - 14'd224;
      stripes_last <= stripes_last + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    last_quad <= 7'd7 + width_rest[7:1];
  end

  // Step the state
  logic [1:0] prime_count;
  logic       prime_load;

  assign prime_load = state == PRIME && prime_count == 2'd3;
  assign plane_start = prime_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (plane_start_grant) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          if (width_done) begin
            state <= PRIME;
          end
        end
        PRIME: begin
          if (prime_load) begin
            state <= RUN;
          end
        end
        default: begin
          if (drained) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state != PRIME) begin
      prime_count <= 2'd0;
    end else begin
      prime_count <= prime_count + 2'd1;
    end
  end

  // Count rows of the input read address
  // The row before the plane's first is set up while priming, so row 0 is loaded like any other.
  logic [11:0] row_pair;
  logic [6:0]  stripe;
  logic [2:0]  slot5;
  logic [3:0]  slot12;
  logic        past_end;
  logic        row_wrap;
  logic [6:0]  column;
  logic        column_last;
  logic [11:0] next_row_pair;
  logic [6:0]  next_stripe;
  logic [2:0]  next_slot5;
  logic [3:0]  next_slot12;
  logic        next_past_end;
  logic        row_is_last;
  logic        stripe_is_last;

  assign row_wrap = (tick && column_last) || prime_load;

  always_ff @(posedge clk) begin
    if (state == PRIME && prime_count == 2'd0) begin
      row_pair <= rows_last;
      stripe <= '1;
      slot5 <= 3'd3;
      slot12 <= 4'd11;
      past_end <= 1'b0;
    end else if (row_wrap) begin
      row_pair <= next_row_pair;
      stripe <= next_stripe;
      slot5 <= next_slot5;
      slot12 <= next_slot12;
      past_end <= next_past_end;
    end
  end

  // Prepare the next row
  // Rows are at least 128 cycles apart, so these two free-running stages settle between wraps.

  assign row_is_last = row_pair == rows_last;
  assign stripe_is_last = stripe == stripes_last;

  always_ff @(posedge clk) begin
    next_row_pair <= row_is_last ? 12'd0 : row_pair + 12'd1;
    next_stripe <= row_is_last ? stripe + 7'd1 : stripe;
    next_slot5 <= slot5 >= 3'd3 ? slot5 - 3'd3 : slot5 + 3'd2;
    next_slot12 <= slot12 == 4'd11 ? 4'd0 : slot12 + 4'd1;
    next_past_end <= past_end || (row_is_last && stripe_is_last);
  end

  logic       next_valid;
  logic       next_first_row;
  logic       next_last_row;
  logic       next_last_stripe;
  logic       next_first_pair;
  logic [2:0] next_slot;
  logic       next_second_row;
  logic       next_second_last_row;

  always_ff @(posedge clk) begin
    next_valid <= !next_past_end;
    next_first_row <= next_row_pair == 12'd0;
    next_last_row <= next_row_pair == rows_last;
    next_last_stripe <= next_stripe == stripes_last;
    next_first_pair <= next_row_pair == 12'd0 && next_stripe == 7'd0;
    next_slot <= next_slot5;
    next_second_row <= next_row_pair == 12'd1;
    next_second_last_row <= next_row_pair == rows_second_last;
  end

  // Keep the rows behind the input read address
  // Entry d describes the row pair d rows above the one being read.
  logic [HISTORY-1:0]      history_valid;
  logic [HISTORY-1:0]      history_past_end;
  logic [HISTORY-1:0]      history_first_row;
  logic [HISTORY-1:0]      history_last_row;
  logic [HISTORY-1:0]      history_last_stripe;
  logic [HISTORY-1:0]      history_first_pair;
  logic [HISTORY-1:0][2:0] history_slot;
  logic                    current_second_row;
  logic                    current_second_last_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= '0;
      history_past_end <= '0;
    end else if (prime_load) begin
      history_valid <= HISTORY'(next_valid);
      history_past_end <= HISTORY'(next_past_end);
    end else if (row_wrap) begin
      history_valid <= {history_valid[HISTORY-2:0], next_valid};
      history_past_end <= {history_past_end[HISTORY-2:0], next_past_end};
    end
  end

  always_ff @(posedge clk) begin
    if (row_wrap) begin
      history_first_row <= {history_first_row[HISTORY-2:0], next_first_row};
      history_last_row <= {history_last_row[HISTORY-2:0], next_last_row};
      history_last_stripe <= {history_last_stripe[HISTORY-2:0], next_last_stripe};
      history_first_pair <= {history_first_pair[HISTORY-2:0], next_first_pair};
      history_slot <= {history_slot[HISTORY-2:0], next_slot};
    end
  end

  always_ff @(posedge clk) begin
    if (row_wrap) begin
      current_second_row <= next_second_row;
      current_second_last_row <= next_second_last_row;
    end
  end

  // Step the input read address
  // The address after the next one is kept ready, so the unpacker's collision test starts from registers.
  logic [6:0] column_plus;

  always_ff @(posedge clk) begin
    if (prime_load) begin
      column <= '0;
      column_plus <= 7'd1;
      column_last <= 1'b0;
    end else if (tick) begin
      column <= column_plus;
      column_plus <= column_plus + 7'd1;
      column_last <= column_plus == 7'd127;
    end
  end

  assign input_read_address = column;
  assign input_read_address_next = tick ? column_plus : column;

  // Count input ahead of the read address
  // input_margin is words written less words to be read less INPUT_AHEAD, so its sign
  // bit says whether the column that the next decision reads is complete in every row.
  logic signed [12:0] input_margin;
  logic signed [12:0] input_fill;
  logic               input_ready;

  assign input_ready = !input_margin[12] || unpack_plane_written;

  always_ff @(posedge clk) begin
    if (!rst_n || prime_load) begin
      input_margin <= -13'(INPUT_AHEAD);
    end else begin
      case ({unpack_load, go})
        2'b10:   input_margin <= input_margin + 13'sd1;
        2'b01:   input_margin <= input_margin - 13'sd1;
        default: input_margin <= input_margin;
      endcase
    end
  end

  // Count a read one cycle early, from the first advance stage, because the read then
  // lands on the edge before the unpacker's write can.
  always_ff @(posedge clk) begin
    if (!rst_n || prime_load) begin
      input_fill <= '0;
    end else begin
      case ({unpack_load, advance_stage1})
        2'b10:   input_fill <= input_fill + 13'sd1;
        2'b01:   input_fill <= input_fill - 13'sd1;
        default: input_fill <= input_fill;
      endcase
    end
  end

  assign unpack_room = input_fill <= 13'(FILL_LIMIT);

  // Decide the advance two cycles ahead
  // The decision reads the column at the address it will read when it lands, so the input
  // test counts against the decisions already taken, not against the present address.
  assign go = state == RUN && !drained && output_room && input_ready;

  // Register the advance to every consumer
  // Each consumer gets its own second stage so that the enable nets stay local; keep
  // stops synthesis from merging the copies back into one register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance_stage1 <= 1'b0;
      advance_own <= 1'b0;
    end else begin
      advance_stage1 <= go;
      advance_own <= advance_stage1;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance_input <= 1'b0;
    end else begin
      advance_input <= advance_stage1;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance_network <= 1'b0;
    end else begin
      advance_network <= advance_stage1;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance_feeder <= 1'b0;
    end else begin
      advance_feeder <= advance_stage1;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance_seq <= 1'b0;
    end else begin
      advance_seq <= advance_stage1;
    end
  end

  // Give each tile its own first stage
  // A tile registers the second stage itself, next to its clock gate, so its port sees the
  // advance one cycle before it lands.
  for (genvar k = 0; k < ITERATIONS; k++) begin : gen_advance
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        advance_tile_early[k] <= 1'b0;
      end else begin
        advance_tile_early[k] <= go;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        advance_buffer[k] <= 1'b0;
      end else begin
        advance_buffer[k] <= advance_stage1;
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_tick <= 1'b0;
    end else begin
      position_tick <= advance_stage1;
    end
  end

  assign advance_early = advance_stage1;

  // Describe the row being read
  // The network registers its selections from these on the read's own tick.
  assign network_slot = slot12;
  assign network_first_row = history_first_row[0];
  assign network_second_row = current_second_row;
  assign network_last_row = history_last_row[0];
  assign network_second_last_row = current_second_last_row;

  // Drive the feeder control
  localparam int FEEDER_ROWS = (OFFSET_FEEDER - 1) / 128;
  localparam int FEEDER_COLUMN = (OFFSET_FEEDER - 1) % 128;

  logic feeder_late;

  assign feeder_late = column < 7'(FEEDER_COLUMN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feeder_valid <= 1'b0;
    end else if (position_tick) begin
      feeder_valid <= feeder_late ? history_valid[FEEDER_ROWS+1] : history_valid[FEEDER_ROWS];
    end
  end

  always_ff @(posedge clk) begin
    if (position_tick) begin
      feeder_first_col <= column == 7'(FEEDER_COLUMN);
      feeder_last_col <= column == 7'((FEEDER_COLUMN + 127) % 128);
    end
  end

  // Drive tile control and buffer read addresses
  for (genvar k = 0; k < ITERATIONS; k++) begin : gen_tile
    localparam int OFFSET_READ = OFFSET_SELECT + TRAIL * (k + 1);
    localparam int OFFSET_TILE = OFFSET_FEEDER + TRAIL * (k + 1);
    localparam int READ_COLUMN = (OFFSET_READ - 1) % 128;
    localparam int TILE_ROWS = (OFFSET_TILE - 1) / 128;
    localparam int TILE_COLUMN = (OFFSET_TILE - 1) % 128;

    logic tile_late;

    assign tile_late = column < 7'(TILE_COLUMN);

    always_ff @(posedge clk) begin
      if (position_tick) begin
        buffer_read_address[k] <= column - 7'(READ_COLUMN);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_valid[k] <= 1'b0;
      end else if (position_tick) begin
        tile_valid[k] <= tile_late ? history_valid[TILE_ROWS+1] : history_valid[TILE_ROWS];
      end
    end

    always_ff @(posedge clk) begin
      if (position_tick) begin
        tile_slot[k] <= tile_late ? history_slot[TILE_ROWS+1] : history_slot[TILE_ROWS];
        tile_first_row[k] <= tile_late ? history_first_row[TILE_ROWS+1] : history_first_row[TILE_ROWS];
        tile_last_row[k] <= tile_late ? history_last_row[TILE_ROWS+1] : history_last_row[TILE_ROWS];
        tile_first_col[k] <= column == 7'(TILE_COLUMN);
        tile_last_col[k] <= column == 7'((TILE_COLUMN + 127) % 128);
      end
    end
  end

  // Align buffer writes with each writer's output
  for (genvar k = 0; k < ITERATIONS; k++) begin : gen_write
    localparam int OFFSET_WRITE = k == 0 ? OFFSET_FEEDER_RESULT : OFFSET_FEEDER + TRAIL * k + TILE_DEPTH + 1;
    localparam int WRITE_ROWS = (OFFSET_WRITE - 1) / 128;
    localparam int WRITE_COLUMN = (OFFSET_WRITE - 1) % 128;

    logic write_late;

    assign write_late = column < 7'(WRITE_COLUMN);

    always_ff @(posedge clk) begin
      if (position_tick) begin
        buffer_write_address[k] <= column - 7'(WRITE_COLUMN);
        buffer_write_slot[k] <= write_late ? history_slot[WRITE_ROWS+1] : history_slot[WRITE_ROWS];
      end
    end
  end

  // Follow the last tile's output
  localparam int SEQ_ROWS = (OFFSET_SEQ - 1) / 128;
  localparam int SEQ_COLUMN = (OFFSET_SEQ - 1) % 128;

  logic seq_late;

  assign seq_late = column < 7'(SEQ_COLUMN);

  always_ff @(posedge clk) begin
    if (!rst_n || prime_load) begin
      seq_valid <= 1'b0;
      drained <= 1'b0;
    end else if (position_tick) begin
      seq_valid <= seq_late ? history_valid[SEQ_ROWS+1] : history_valid[SEQ_ROWS];
      drained <= seq_late ? history_past_end[SEQ_ROWS+1] : history_past_end[SEQ_ROWS];
    end
  end

  always_ff @(posedge clk) begin
    if (position_tick) begin
      seq_quad <= column - 7'(SEQ_COLUMN);
      seq_last_stripe <= seq_late ? history_last_stripe[SEQ_ROWS+1] : history_last_stripe[SEQ_ROWS];
      seq_first_pair <= seq_late ? history_first_pair[SEQ_ROWS+1] : history_first_pair[SEQ_ROWS];
    end
  end

endmodule
