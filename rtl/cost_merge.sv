// Merge of the tiles' cost queues into the cost stream, with credits back to the feeder.
module cost_merge
  import corr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              job_start,
  input  logic [6:0]                        job_stripes,
  input  logic [11:0]                       job_height,
  input  logic [TILES-1:0][RESULT_BITS-1:0] res_sum,
  input  logic [TILES-1:0]                  res_valid,
  input  logic [TILES-1:0]                  res_last,
  output logic [143:0]                      m_cost_tdata,
  output logic [25:0]                       m_cost_tuser,
  output logic                              m_cost_tlast,
  output logic                              m_cost_tvalid,
  input  logic                              m_cost_tready,
  output logic [TILES-1:0]                  credit_return,
  output logic                              job_last_beat
);

  localparam int OUTPUT_BITS = 144 + 26 + 1;    // tdata, tuser, tlast

  // JOB GEOMETRY
  // job_control sits at the far end of the die, so the merge keeps its own
  // copy of the job's geometry, taken at job_start, and starts its counters
  // one cycle later. No beat can reach a queue in that cycle: the queues are
  // empty when a job starts, and the first result comes after the feed and
  // the tiles' pipelines.
  logic        merge_start;
  logic [6:0]  merge_stripes;
  logic [11:0] merge_height;

  always_ff @(posedge clk)
    if (!rst_n)
      merge_start <= 1'b0;
    else
      merge_start <= job_start;

  always_ff @(posedge clk)
    if (job_start) begin
      merge_stripes <= job_stripes;
      merge_height <= job_height;
    end

  // TILE QUEUES
  logic [TILES-1:0]        pop;
  logic [TILES-1:0]        nonempty;
  logic [TILES-1:0]        multiple;
  logic [TILES-1:0]        committing;
  logic [TILES-1:0][143:0] head_cost;
  logic [TILES-1:0][25:0]  head_user;

  for (genvar tile = 0; tile < TILES; tile++) begin : queue
    cost_fifo #(
      .TILE (tile)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .job_start  (merge_start),
      .job_height (merge_height),
      .res_sum    (res_sum[tile]),
      .res_valid  (res_valid[tile]),
      .res_last   (res_last[tile]),
      .pop        (pop[tile]),
      .nonempty   (nonempty[tile]),
      .multiple   (multiple[tile]),
      .committing (committing[tile]),
      .head_cost  (head_cost[tile]),
      .head_user  (head_user[tile])
    );
  end

  // SELECTION
  // The selected tile's head moves to the output buffer whenever the skid
  // register is empty, and the next tile is chosen at the same edge.
  logic             select_valid;
  logic [TILES-1:0] select_tile;        // one-hot
  logic [TILES-1:0] priority_mask;      // tiles after the last grant
  logic             skid_valid;
  logic             move;
  logic [TILES-1:0] request;
  logic [TILES-1:0] request_masked;
  logic [TILES-1:0] grant_masked;
  logic [TILES-1:0] grant_any;
  logic [TILES-1:0] grant;

  assign move = select_valid && !skid_valid;
  assign pop = move ? select_tile : '0;

  // An entry that completes at this edge can already be chosen, because it
  // is read only in the next cycle.
  assign request = (pop & multiple) | (~pop & nonempty) | committing;
  assign request_masked = request & priority_mask;
  assign grant_masked = request_masked & (~request_masked + 1'b1);
  assign grant_any = request & (~request + 1'b1);
  assign grant = (request_masked != '0) ? grant_masked : grant_any;

  always_ff @(posedge clk)
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_tile <= '0;
      priority_mask <= '0;
    end else if (!select_valid || move) begin
      select_valid <= request != '0;
      select_tile <= grant;
      if (request != '0)
        priority_mask <= ~(grant | (grant - 1'b1));
    end

  // SELECTED BEAT
  logic [143:0] select_cost;
  logic [25:0]  select_user;
  logic         select_last;

  always_comb begin
    select_cost = '0;
    select_user = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      select_cost = select_cost | ({144{select_tile[tile]}} & head_cost[tile]);
      select_user = select_user | ({26{select_tile[tile]}} & head_user[tile]);
    end
  end

  // JOB LAST BEAT
  // The job total is counted as a number of stripes times one stripe's beats
  // (288 per image row) to avoid a multiplier. Beats of two stripes can
  // interleave at the boundary, which the total does not notice.
  logic [19:0] stripe_beats_left;
  logic [5:0]  stripes_left;
  logic [19:0] stripe_beats_less_one;

  assign stripe_beats_less_one = {merge_height, 8'd0} + {3'd0, merge_height, 5'd0} - 20'd1;
  assign select_last = stripe_beats_left == '0 && stripes_left == '0;

  always_ff @(posedge clk)
    if (merge_start) begin
      stripe_beats_left <= stripe_beats_less_one;
      stripes_left <= 6'(merge_stripes - 1'b1);
    end else if (move) begin
      if (stripe_beats_left == '0) begin
        stripe_beats_left <= stripe_beats_less_one;
        stripes_left <= stripes_left - 1'b1;
      end else begin
        stripe_beats_left <= stripe_beats_left - 1'b1;
      end
    end

  // OUTPUT AND SKID REGISTERS
  // m_cost_tready reaches only these registers and their clock gates.
  logic                   output_load;
  logic                   output_take;
  logic [OUTPUT_BITS-1:0] incoming;
  logic [OUTPUT_BITS-1:0] skid_beat;
  logic [OUTPUT_BITS-2:0] output_beat;
  logic                   output_clk;
  logic                   skid_clk;

  assign output_load = !m_cost_tvalid || m_cost_tready;
  assign output_take = output_load && (skid_valid || move);
  assign incoming = {select_last, select_user, select_cost};

  always_ff @(posedge clk)
    if (!rst_n) begin
      m_cost_tvalid <= 1'b0;
      m_cost_tlast <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_load) begin
        m_cost_tvalid <= skid_valid || move;
        m_cost_tlast <= skid_valid ? skid_beat[OUTPUT_BITS-1] : move && select_last;
      end
      if (skid_valid)
        skid_valid <= !output_load;
      else
        skid_valid <= move && !output_load;
    end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (move && !output_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk)
    skid_beat <= incoming;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_take),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk)
    output_beat <= skid_valid ? skid_beat[OUTPUT_BITS-2:0] : incoming[OUTPUT_BITS-2:0];

  assign {m_cost_tuser, m_cost_tdata} = output_beat;

  always_ff @(posedge clk)
    if (!rst_n)
      job_last_beat <= 1'b0;
    else
      job_last_beat <= m_cost_tvalid && m_cost_tready && m_cost_tlast;

  // CREDIT RETURN
  // A single register carries the credits to the feeder, because the credit
  // loop has one cycle to spare at either product count.
  always_ff @(posedge clk)
    if (!rst_n)
      credit_return <= '0;
    else
      credit_return <= pop;

endmodule
