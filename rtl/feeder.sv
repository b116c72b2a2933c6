// Read schedule, vector registers and credits for the eight tiles' feeds.
module feeder
  import corr_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                job_start,
  input  logic [6:0]                          job_stripes,
  input  logic [11:0]                         job_height,
  input  logic [17:0]                         ring_rows_written,
  output logic [17:0]                         ring_read_low,
  input  logic                                band_ready,
  output logic                                band_swap,
  output logic [3:0]                          f2_read_valid,
  output logic [3:0][7:0]                     f2_read_word,
  input  logic [3:0][VECTOR_BITS-1:0]         f2_read_data,
  output logic                                f1_read_valid,
  output logic [7:0]                          f1_read_word,
  input  logic [VECTOR_BITS-1:0]              f1_read_data,
  input  logic [TILES-1:0]                    credit_return,
  output logic [TILES-1:0][BEAT_BITS-1:0]     feed_f2_data,
  output logic [TILES-1:0]                    feed_f2_valid,
  output logic [TILES-1:0]                    feed_f2_first,
  output logic [TILES-1:0][BEAT_BITS-1:0]     feed_f1_data,
  output logic [TILES-1:0]                    feed_f1_valid,
  output logic [TILES-1:0]                    feed_issue
);

  localparam int BANKS = 4;
  localparam int LANES = 4;                       // vector registers per operand
  localparam int RING_ROWS = 24;
  localparam int PHASE_BITS = $clog2(PERIOD_CYCLES);
  localparam int CREDIT_BITS = $clog2(CREDIT_DEPTH + 1);
  localparam logic [PHASE_BITS-1:0] PHASE_LAST = PHASE_BITS'(PERIOD_CYCLES - 1);
  localparam logic [PHASE_BITS-1:0] TILE_LAST = PHASE_BITS'(TILES - 1);
  localparam logic [5:0] PERIOD_LAST = 6'(ROW_VECTORS - 1);
  localparam logic [3:0] PASS_LAST = 4'(DISPLACEMENTS - 1);
  localparam logic [4:0] SLOT_LAST = 5'(RING_ROWS - 1);
  localparam logic [7:0] ROW_WORDS = 8'(ROW_VECTORS);
  localparam logic [7:0] LAST_ROW_WORD = 8'((RING_ROWS / BANKS - 1) * ROW_VECTORS);

  // NEXT PERIOD
  logic        running;
  logic [5:0]  period;            // k, vector index in the pass
  logic [3:0]  pass;              // dy + 4
  logic        band_first;        // band starts at row 0
  logic [11:0] band_rows;         // rows from the band's first row to the bottom
  logic [6:0]  stripes_left;      // after the current stripe
  logic [17:0] row_base;          // job row number of the band's first row
  logic [4:0]  slot_row;          // ring slot of tile 0's frame-2 row

  // PERIOD FIGURES
  // Registered in up to four stages from the descriptor above. The descriptor
  // changes only when a period starts, and the next start comes at least
  // eight cycles later, so every figure has settled by then.
  logic              first_period;
  logic              first_band_period;
  logic              compute_period;
  logic              last_period;
  logic              last_pass;
  logic              last_band;
  logic              last_period_of_job;
  logic [3:0]        band_tiles;          // active tiles, 1 to 8
  logic [3:0]        rows_clamped;        // band_rows, at most 15
  logic signed [5:0] pass_offset;         // min(max(0, y0 + dy), H) - y0
  logic [11:0]       next_band_rows;
  logic [17:0]       next_band_base;
  logic [17:0]       next_stripe_base;
  logic [4:0]        next_stripe_slot;
  logic [5:0]        stripe_slot_sum;
  logic [7:0]        period_word;

  assign stripe_slot_sum = 6'(slot_row) + 6'(RING_ROWS - TILES) + 6'(band_rows[3:0]);

  always_ff @(posedge clk) begin
    first_period <= period == '0;
    first_band_period <= period == '0 && pass == '0;
    compute_period <= period >= 6'(PRIME_VECTORS);
    last_period <= period == PERIOD_LAST;
    last_pass <= pass == PASS_LAST;
    last_band <= band_rows <= 12'(TILES);
    last_period_of_job <= period == PERIOD_LAST && pass == PASS_LAST && band_rows <= 12'(TILES) && stripes_left == '0;
    band_tiles <= band_rows < 12'(TILES) ? band_rows[3:0] : 4'(TILES);
    rows_clamped <= band_rows > 12'd15 ? 4'd15 : band_rows[3:0];
    // The ring's read_low never passes the next stripe's first row, so that the
    // rows of that stripe's first band keep their slots until it reads them.
    pass_offset <= band_first && pass < 4'(RADIUS) ? 6'sd0
                 : pass > 4'(RADIUS) && band_rows < 12'(pass - 4'(RADIUS)) ? 6'(band_rows[3:0])
                 : 6'(pass) - 6'(RADIUS);
    next_band_rows <= band_rows - 12'(TILES);
    next_band_base <= row_base + 18'(TILES);
    next_stripe_base <= row_base + 18'(band_rows);
    next_stripe_slot <= stripe_slot_sum >= 6'(RING_ROWS) ? 5'(stripe_slot_sum - 6'(RING_ROWS)) : 5'(stripe_slot_sum);
    period_word <= 8'(slot_row[4:2]) * ROW_WORDS + 8'(period);
  end

  // PASS FIGURES
  // The highest frame-2 row of a pass is min(y0 + band_tiles - 1 + dy, H - 1).
  logic signed [5:0] pass_reach;
  logic signed [5:0] need_offset;
  logic [TILES-1:0]  active_mask;
  logic [TILES-1:0]  row_mask;
  logic [17:0]       rows_needed;
  logic [17:0]       pass_read_low;
  logic              rows_ok;

  assign pass_reach = 6'(band_tiles) + 6'(pass) - 6'(RADIUS);

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < TILES; tile++) begin
      active_mask[tile] <= 4'(tile) < band_tiles;
      row_mask[tile] <= 4'(tile) < band_tiles
                     && 5'(tile) + 5'(pass) < 5'(rows_clamped) + 5'(RADIUS)
                     && (!band_first || 5'(tile) + 5'(pass) >= 5'(RADIUS));
    end
    need_offset <= pass_reach < signed'(6'(rows_clamped)) ? pass_reach : 6'(rows_clamped);
    pass_read_low <= row_base + 18'(pass_offset);
    rows_needed <= row_base + 18'(need_offset);
    rows_ok <= rows_needed <= ring_rows_written;
  end

  // CREDITS
  logic [TILES-1:0][CREDIT_BITS-1:0] credits;
  logic [TILES-1:0]                  credit_held;
  logic [TILES-1:0]                  credit_take;
  logic                              credit_ok;
  logic                              start;

  bit checks_armed;

  reset_seen u_reset_seen (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  for (genvar tile = 0; tile < TILES; tile++) begin : credit
    assign credit_held[tile] = credits[tile] != '0;
    assign credit_take[tile] = start && compute_period && active_mask[tile];

    always_ff @(posedge clk)
      if (!rst_n)
        credits[tile] <= CREDIT_BITS'(CREDIT_DEPTH);
      else
        credits[tile] <= credits[tile] + CREDIT_BITS'(credit_return[tile]) - CREDIT_BITS'(credit_take[tile]);

    always @(posedge clk)
      if (checks_armed && rst_n) begin
        assert (!(credit_take[tile] && !credit_held[tile]));
        assert (!(credit_return[tile] && credits[tile] == CREDIT_BITS'(CREDIT_DEPTH)));
      end
  end

  always_ff @(posedge clk)
    credit_ok <= &(credit_held | credit_return | ~active_mask);

  // PERIOD START
  // All active tiles start a period together. A credit returned in cycle c
  // counts for a start in cycle c + 1 or later.
  logic [PHASE_BITS-1:0] phase;

  assign start = running
              && phase == PHASE_LAST
              && (!first_period || (rows_ok && (!first_band_period || band_ready)))
              && (!compute_period || credit_ok);

  // Loading the phase at job start holds the first period back until the
  // figures above describe the new job.
  always_ff @(posedge clk)
    if (!rst_n)
      phase <= PHASE_LAST;
    else if (job_start || start)
      phase <= '0;
    else if (phase != PHASE_LAST)
      phase <= phase + 1'b1;

  always_ff @(posedge clk)
    if (!rst_n)
      running <= 1'b0;
    else if (job_start)
      running <= 1'b1;
    else if (start && last_period_of_job)
      running <= 1'b0;

  always_ff @(posedge clk)
    if (job_start) begin
      period <= '0;
      pass <= '0;
      band_first <= 1'b1;
      band_rows <= job_height;
      stripes_left <= job_stripes - 1'b1;
      row_base <= '0;
      slot_row <= 5'(RING_ROWS - RADIUS);
    end else if (start) begin
      if (!last_period) begin
        period <= period + 1'b1;
      end else begin
        period <= '0;
        if (!last_pass) begin
          pass <= pass + 1'b1;
          slot_row <= slot_row == SLOT_LAST ? 5'd0 : slot_row + 1'b1;
        end else begin
          pass <= '0;
          if (!last_band) begin
            band_rows <= next_band_rows;
            row_base <= next_band_base;
            band_first <= 1'b0;
          end else begin
            band_rows <= job_height;
            row_base <= next_stripe_base;
            band_first <= 1'b1;
            stripes_left <= stripes_left - 1'b1;
            slot_row <= next_stripe_slot;
          end
        end
      end
    end

  // TILE CURSOR
  // Walks the tiles of the started period one per cycle, with the ring slot
  // and word of each tile's frame-2 row.
  logic             cursor_valid;
  logic [2:0]       cursor_tile;
  logic             cursor_first;
  logic             cursor_band_start;
  logic             cursor_compute;
  logic [4:0]       cursor_pixel;
  logic [TILES-1:0] cursor_active;
  logic [TILES-1:0] cursor_rows;
  logic [4:0]       cursor_slot;
  logic [7:0]       cursor_word;
  logic             tile_issue;
  logic             tile_read;

  assign cursor_tile = phase[2:0];
  assign tile_issue = cursor_valid && cursor_active[cursor_tile];
  assign tile_read = tile_issue && cursor_rows[cursor_tile];

  always_ff @(posedge clk)
    if (!rst_n)
      cursor_valid <= 1'b0;
    else
      cursor_valid <= start || (cursor_valid && phase != TILE_LAST);

  always_ff @(posedge clk)
    if (start) begin
      cursor_first <= first_period;
      cursor_band_start <= first_band_period;
      cursor_compute <= compute_period;
      cursor_pixel <= 5'(period - 6'(PRIME_VECTORS));
      cursor_active <= active_mask;
      cursor_rows <= row_mask;
    end

  always_ff @(posedge clk)
    if (start) begin
      cursor_slot <= slot_row;
      cursor_word <= period_word;
    end else if (cursor_valid) begin
      cursor_slot <= cursor_slot == SLOT_LAST ? 5'd0 : cursor_slot + 1'b1;
      if (cursor_slot[1:0] == 2'd3)
        cursor_word <= cursor_slot == SLOT_LAST ? cursor_word - LAST_ROW_WORD : cursor_word + ROW_WORDS;
    end

  // READ REQUESTS
  // Registered one cycle ahead of the SRAM address registers. The frame-1
  // swap and the ring's read_low move with tile 0's request of a band's or
  // pass's first period, after the previous period's last request.
  logic [7:0] request_word;
  logic       request_issue;
  logic [2:0] request_tile;
  logic       request_first;
  logic       request_compute;
  logic       request_read;
  logic [1:0] request_bank;

  always_ff @(posedge clk)
    if (!rst_n) begin
      f2_read_valid <= '0;
      f1_read_valid <= 1'b0;
      request_issue <= 1'b0;
      band_swap <= 1'b0;
    end else begin
      for (int index = 0; index < BANKS; index++)
        f2_read_valid[index] <= tile_read && cursor_slot[1:0] == 2'(index);
      f1_read_valid <= tile_issue && cursor_compute;
      request_issue <= tile_issue;
      band_swap <= cursor_valid && cursor_tile == '0 && cursor_band_start;
    end

  always_ff @(posedge clk) begin
    request_word <= cursor_word;
    f1_read_word <= {cursor_tile, cursor_pixel};
    request_tile <= cursor_tile;
    request_first <= cursor_first;
    request_compute <= cursor_compute;
    request_read <= tile_read;
    request_bank <= cursor_slot[1:0];
  end

  for (genvar index = 0; index < BANKS; index++) begin : request_word_fanout
    assign f2_read_word[index] = request_word;
  end

  always_ff @(posedge clk)
    if (!rst_n || job_start)
      ring_read_low <= '0;
    else if (cursor_valid && cursor_tile == '0 && cursor_first)
      ring_read_low <= pass_read_low;

  // ADDRESS AND SRAM STAGES
  logic       address_issue;
  logic [2:0] address_tile;
  logic       address_first;
  logic       address_compute;
  logic       address_read;
  logic [1:0] address_bank;
  logic       data_issue;
  logic [1:0] data_lane;
  logic       data_compute;
  logic       data_read;
  logic [1:0] data_bank;

  always_ff @(posedge clk)
    if (!rst_n) begin
      address_issue <= 1'b0;
      data_issue <= 1'b0;
    end else begin
      address_issue <= request_issue;
      data_issue <= address_issue;
    end

  always_ff @(posedge clk) begin
    address_tile <= request_tile;
    address_first <= request_first;
    address_compute <= request_compute;
    address_read <= request_read;
    address_bank <= request_bank;
    data_lane <= address_tile[1:0];
    data_compute <= address_compute;
    data_read <= address_read;
    data_bank <= address_bank;
  end

  // VECTOR REGISTERS
  // Four lanes per operand, tile t on lane t mod 4. One lane per frame-2 SRAM
  // would not do: at a pass change tile 0's row moves to the SRAM that tile 5
  // read three cycles earlier, while tile 5 still needs its vector. A row
  // outside the image selects no SRAM and loads zeros.
  logic [VECTOR_BITS-1:0]            f2_selected;
  logic [LANES-1:0][BEAT_BITS-1:0]   f2_beat;
  logic [LANES-1:0][BEAT_BITS-1:0]   f1_beat;

  always_comb begin
    f2_selected = '0;
    for (int index = 0; index < BANKS; index++)
      f2_selected = f2_selected | (f2_read_data[index] & {VECTOR_BITS{data_read && data_bank == 2'(index)}});
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_registers
    logic                   load;
    logic                   f2_clk;
    logic                   f1_clk;
    logic [VECTOR_BITS-1:0] f2_vector;
    logic [VECTOR_BITS-1:0] f1_vector;
    logic [1:0]             beat_index;

    assign load = data_issue && data_lane == 2'(lane);

    clock_gate u_f2_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (f2_clk)
    );

    clock_gate u_f1_gate (
      .clk         (clk),
      .enable      (load && data_compute),
      .test_enable (scan_en),
      .gated_clk   (f1_clk)
    );

    always_ff @(posedge f2_clk)
      f2_vector <= f2_selected;

    always_ff @(posedge f1_clk)
      f1_vector <= f1_read_data;

    always_ff @(posedge clk)
      beat_index <= load ? 2'd0 : beat_index + 1'b1;

    assign f2_beat[lane] = f2_vector[beat_index * BEAT_BITS +: BEAT_BITS];
    assign f1_beat[lane] = f1_vector[beat_index * BEAT_BITS +: BEAT_BITS];
  end

  // TILE CHANNELS
  for (genvar tile = 0; tile < TILES; tile++) begin : channel
    feed_channel u_channel (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .issue         (address_issue && address_tile == 3'(tile)),
      .issue_first   (address_first),
      .issue_compute (address_compute),
      .f2_beat       (f2_beat[tile % LANES]),
      .f1_beat       (f1_beat[tile % LANES]),
      .feed_f2_data  (feed_f2_data[tile]),
      .feed_f2_valid (feed_f2_valid[tile]),
      .feed_f2_first (feed_f2_first[tile]),
      .feed_f1_data  (feed_f1_data[tile]),
      .feed_f1_valid (feed_f1_valid[tile]),
      .feed_issue    (feed_issue[tile])
    );
  end

endmodule
