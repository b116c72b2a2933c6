`timescale 1ns/1ps

module libra_corr_tb;

  // LIMITS
  localparam int MAX_SOURCE_BEATS = 3840;
  localparam int MAX_COST_BEATS = 27648;
  localparam int MAX_ROWS = 32;
  localparam int MAX_BAND_STARTS = 64;
  localparam int MAX_ERRORS = 8;
  localparam int AXI_TIMEOUT = 4000;                   // cfg_clk cycles
  localparam longint WATCHDOG_CYCLES = 600_000;
  localparam longint JOB_TIMEOUT = 200_000;
  localparam longint STRIPE_TIMEOUT = 12_000;          // two bands at P = 2

  // CASE FILES
  localparam logic [31:0] CASE_MAGIC = 32'h4C43_CA5E;

  // REGISTER MAP
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] WIDTH = 8'h08;
  localparam logic [7:0] HEIGHT = 8'h0C;
  localparam logic [7:0] ID = 8'h10;
  localparam logic [31:0] ID_VALUE = 32'h4C43_0100;
  localparam logic [31:0] BUSY = 32'h01;
  localparam logic [31:0] DONE = 32'h02;
  localparam logic [31:0] START_BUSY = 32'h04;
  localparam logic [31:0] GEOMETRY = 32'h08;
  localparam logic [31:0] WARP_TLAST = 32'h10;
  localparam logic [31:0] FRAME1_TLAST = 32'h20;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // RESET TIMING
  // Edges are counted from 1 at the first edge that samples the reset low, or high again.
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int PORT_CLOSED_EDGE = 3;                 // no AXI4-Lite transfer from this rst_n low edge on
  localparam int TREADY_LOW_EDGE = 7;                  // both tready low from this rst_n low edge on
  localparam int TVALID_LOW_EDGE = 8;                  // m_cost_tvalid low from this rst_n low edge on
  localparam int PORT_OPEN_EDGE = 10;                  // first rst_n high edge that may take an AXI4-Lite transfer
  localparam int CFG_PORT_OPEN_EDGE = 3;               // first cfg_rst_n high cfg_clk edge that may take one

  // STREAM SOURCES AND SINK
  localparam int WARP = 0;
  localparam int FRAME1 = 1;
  localparam int SOURCE_IDLE = 0;
  localparam int SOURCE_RUN = 1;
  localparam int SOURCE_JUNK = 2;
  localparam int KIND_NONE = 0;
  localparam int KIND_JOB = 1;
  localparam int KIND_EXTRA = 2;
  localparam int KIND_JUNK = 3;
  localparam int SINK_HIGH = 0;
  localparam int SINK_LOW = 1;
  localparam int SINK_BURSTS = 2;
  localparam int SINK_RANDOM = 3;
  localparam int SINK_HOLD_LAST = 4;

  // DUT PORTS
  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;
  logic [255:0] s_warp_tdata;
  logic s_warp_tvalid;
  logic s_warp_tlast;
  logic s_warp_tready;
  logic [255:0] s_frame1_tdata;
  logic s_frame1_tvalid;
  logic s_frame1_tlast;
  logic s_frame1_tready;
  logic [143:0] m_cost_tdata;
  logic [25:0] m_cost_tuser;
  logic m_cost_tlast;
  logic m_cost_tvalid;
  logic m_cost_tready;
  logic [7:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [7:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic scan_en;
  logic [32:0] scan_in;
  logic [32:0] scan_out;

  libra_corr dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .s_warp_tdata(s_warp_tdata),
    .s_warp_tvalid(s_warp_tvalid),
    .s_warp_tlast(s_warp_tlast),
    .s_warp_tready(s_warp_tready),
    .s_frame1_tdata(s_frame1_tdata),
    .s_frame1_tvalid(s_frame1_tvalid),
    .s_frame1_tlast(s_frame1_tlast),
    .s_frame1_tready(s_frame1_tready),
    .m_cost_tdata(m_cost_tdata),
    .m_cost_tuser(m_cost_tuser),
    .m_cost_tlast(m_cost_tlast),
    .m_cost_tvalid(m_cost_tvalid),
    .m_cost_tready(m_cost_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH STATE
  string test_name;
  int unsigned seed;
  real period_ns;
  longint cycle;                                       // clk edges so far; even values fall on cfg_clk edges
  bit checks_on;
  bit failed;
  int error_count;
  longint unsigned random_state;

  // CASE DATA
  logic [31:0] case_meta [8];
  logic [259:0] warp_beats [MAX_SOURCE_BEATS];         // tlast in bit 256
  logic [259:0] frame1_beats [MAX_SOURCE_BEATS];
  logic [171:0] cost_beats [MAX_COST_BEATS];           // tuser in bits 169:144
  string case_name;
  int case_width;
  int case_height;

  // JOB AND MONITOR
  int job_width;
  int job_height;
  int job_beats;
  int job_bands;
  bit job_open;
  bit job_checked;
  bit zero_job;                                        // frame 2 zero inside the image, every cost 0
  int beats_seen;
  int row_seen [MAX_ROWS];
  longint band_first [MAX_BAND_STARTS];
  longint job_start_cycle;
  longint job_end_cycle;
  bit held_valid;
  logic [170:0] held_beat;

  // SOURCES
  int source_mode [2];
  int source_count [2];
  int source_next [2];
  int source_limit [2];
  int source_gap [2];
  bit source_extra [2];
  bit source_flip [2][MAX_SOURCE_BEATS];
  longint source_flip_cycle [2];
  int source_flips_taken [2];
  int source_kind [2];
  logic source_valid [2];
  logic source_last [2];
  logic [255:0] source_data [2];
  logic source_ready [2];

  // SINK
  int sink_mode;
  int sink_burst;

  // AXI4-LITE MASTER
  bit axi_random;
  int axi_response_delay;
  bit start_opens_job;
  longint axi_aw_cycle;
  longint axi_ar_cycle;
  int writes_open;
  int reads_open;
  bit b_held;
  bit r_held;
  logic [1:0] b_held_resp;
  logic [33:0] r_held_beat;

  // RESET OBSERVATION
  int core_low_edges;
  int core_high_edges;
  int cfg_low_edges;
  int cfg_high_edges;
  longint core_fall_cycle;
  longint core_rise_cycle;
  longint cfg_rise_cycle;

  assign s_warp_tvalid = source_valid[WARP];
  assign s_warp_tdata = source_data[WARP];
  assign s_warp_tlast = source_last[WARP];
  assign s_frame1_tvalid = source_valid[FRAME1];
  assign s_frame1_tdata = source_data[FRAME1];
  assign s_frame1_tlast = source_last[FRAME1];
  assign source_ready[WARP] = s_warp_tready;
  assign source_ready[FRAME1] = s_frame1_tready;

  // REPORTING

  function automatic void report_error(input string reason);
    error_count++;
    $display("ERROR at cycle %0d: %s", cycle, reason);
    if (error_count >= MAX_ERRORS && !failed) begin
      failed = 1;
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      $finish;
    end
  endfunction

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL: %s (test %s, cycle %0d)", reason, test_name, cycle);
      $finish;
    end
  endtask

  task automatic finish_test();
    if (error_count != 0)
      fail($sformatf("%0d errors", error_count));
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // RANDOM NUMBERS
  // The bench keeps a generator of its own, so that a run repeats whatever the simulator's seed and start state.

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(input int bound);
    return int'(random_word() % bound);
  endfunction

  function automatic logic [255:0] random_vector();
    logic [255:0] value;
    for (int word = 0; word < 8; word++)
      value[32*word +: 32] = random_word();
    return value;
  endfunction

  // CLOCKS

  task automatic run_clocks();
    real half;
    half = period_ns / 2.0;
    forever begin
      #(half);
      clk = 1;
      cfg_clk = 1;
      #(half);
      clk = 0;
      #(half);
      clk = 1;
      cfg_clk = 0;
      #(half);
      clk = 0;
    end
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  // The test program acts at falling clk edges, where nothing else changes. What it sets is taken by the next
  // rising edge, and what it reads from the design is what that edge will sample. At a falling edge, cycle is the
  // number of the next rising edge.
  task automatic clk_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Returns at the falling clk edge just before a cfg_clk edge.
  task automatic cfg_step();
    @(negedge clk);
    while (cfg_clk)
      @(negedge clk);
  endtask

  task automatic cfg_cycles(input int count);
    repeat (count) cfg_step();
  endtask

  // Returns at the falling edge before a rising clk edge of the given parity (0: a cfg_clk edge).
  task automatic align_clk(input int parity);
    @(negedge clk);
    while (cycle % 2 != parity)
      @(negedge clk);
  endtask

  task automatic wait_until_cycle(input longint target);
    while (cycle < target)
      @(negedge clk);
  endtask

  // CASE LOADING

  task automatic load_case(input string name);
    string folder;
    int stripes;
    logic [25:0] last_tuser;
    folder = {"tests/cases/", name};
    foreach (case_meta[i])
      case_meta[i] = '0;
    $readmemh({folder, "/meta.hex"}, case_meta);
    if (case_meta[0] !== CASE_MAGIC)
      fail($sformatf("case %s is missing or unreadable", folder));
    case_name = name;
    case_width = int'(case_meta[1]);
    case_height = int'(case_meta[2]);
    stripes = case_width / 32;
    if (case_meta[3] != stripes * case_height * 40 || case_meta[4] != stripes * case_height * 32
        || case_meta[5] != case_width * case_height * 9 || case_meta[5] > MAX_COST_BEATS
        || case_meta[3] > MAX_SOURCE_BEATS || case_height > MAX_ROWS)
      fail($sformatf("case %s has counts that do not fit its geometry or the bench", folder));

    foreach (warp_beats[i])
      warp_beats[i] = '0;
    foreach (frame1_beats[i])
      frame1_beats[i] = '0;
    foreach (cost_beats[i])
      cost_beats[i] = '0;
    $readmemh({folder, "/warp.hex"}, warp_beats);
    $readmemh({folder, "/frame1.hex"}, frame1_beats);
    $readmemh({folder, "/costs.hex"}, cost_beats);

    // A short file leaves zeros at the end.
    last_tuser = {4'd8, 11'(case_height - 1), 11'(case_width - 1)};
    if (warp_beats[case_meta[3] - 1][256] !== 1'b1 || frame1_beats[case_meta[4] - 1][256] !== 1'b1
        || cost_beats[case_meta[5] - 1][169:144] !== last_tuser)
      fail($sformatf("case %s is incomplete", folder));
  endtask

  // JOB SETUP

  task automatic prepare_job(input string name);
    stop_sources();
    load_case(name);
    job_width = case_width;
    job_height = case_height;
    job_beats = case_width * case_height * 9;
    job_bands = (case_height + 7) / 8;
    job_checked = 1;
    zero_job = 0;
    beats_seen = 0;
    foreach (row_seen[i])
      row_seen[i] = 0;
    foreach (band_first[i])
      band_first[i] = -1;
    for (int stream = 0; stream < 2; stream++) begin
      source_mode[stream] = SOURCE_IDLE;
      source_count[stream] = stream == WARP ? int'(case_meta[3]) : int'(case_meta[4]);
      source_next[stream] = 0;
      source_limit[stream] = source_count[stream];
      source_extra[stream] = 0;
      source_flips_taken[stream] = 0;
      source_flip_cycle[stream] = -1;
      for (int index = 0; index < MAX_SOURCE_BEATS; index++)
        source_flip[stream][index] = 0;
    end
  endtask

  // A job whose inputs are never sent, for geometry and reset checks.
  task automatic prepare_empty_job(input int width, input int height);
    stop_sources();
    job_width = width;
    job_height = height;
    job_beats = width * height * 9;
    job_bands = (height + 7) / 8;
    job_checked = 0;
    zero_job = 0;
    beats_seen = 0;
    for (int stream = 0; stream < 2; stream++) begin
      source_mode[stream] = SOURCE_IDLE;
      source_count[stream] = 0;
      source_next[stream] = 0;
      source_limit[stream] = 0;
      source_extra[stream] = 0;
    end
  endtask

  // A job of any size without a case file. Frame 1 and the frame-2 halo beats outside the image are random, and
  // frame 2 is zero inside it, so every cost is 0 unless a halo beat was stored.
  task automatic prepare_zero_job(input int width, input int height);
    prepare_empty_job(width, height);
    case_name = $sformatf("zero %0d x %0d", width, height);
    zero_job = 1;
    job_checked = 1;
    foreach (row_seen[i])
      row_seen[i] = 0;
    foreach (band_first[i])
      band_first[i] = -1;
    for (int stream = 0; stream < 2; stream++) begin
      source_count[stream] = width / 32 * height * (stream == WARP ? 40 : 32);
      source_limit[stream] = source_count[stream];
      source_flips_taken[stream] = 0;
      source_flip_cycle[stream] = -1;
      for (int index = 0; index < MAX_SOURCE_BEATS; index++)
        source_flip[stream][index] = 0;
    end
  endtask

  task automatic run_sources();
    source_mode[WARP] = SOURCE_RUN;
    source_mode[FRAME1] = SOURCE_RUN;
  endtask

  task automatic stop_sources();
    source_mode[WARP] = SOURCE_IDLE;
    source_mode[FRAME1] = SOURCE_IDLE;
  endtask

  task automatic junk_sources();
    source_mode[WARP] = SOURCE_JUNK;
    source_mode[FRAME1] = SOURCE_JUNK;
  endtask

  // Called as rst_n falls. The block may take beats until its outputs are held low, so the job's own beats go on
  // until then, and junk follows, to avoid a tlast error from beats that the block was still allowed to take.
  task automatic junk_sources_in_reset();
    fork
      begin
        clk_cycles(TREADY_LOW_EDGE + 1);
        if (!rst_n)
          junk_sources();
      end
    join_none
  endtask

  // STREAM SOURCES
  // Each source sends its case beats in order, with random gaps, and holds a beat until it is taken. Data and
  // tlast toggle at random while tvalid is low.

  function automatic logic [259:0] source_beat(input int stream, input int index);
    int row_vectors;
    int column;
    logic [255:0] data;
    if (!zero_job)
      return stream == WARP ? warp_beats[index] : frame1_beats[index];

    row_vectors = stream == WARP ? 40 : 32;
    column = index / (row_vectors * job_height) * 32 + index % row_vectors - (stream == WARP ? 4 : 0);
    data = random_vector();
    if (stream == WARP && column >= 0 && column < job_width)
      data = '0;
    return {3'b000, index % row_vectors == row_vectors - 1, data};
  endfunction

  // Only the first beats of a job can carry a wrong tlast.
  function automatic bit source_flipped(input int stream, input int index);
    return index < MAX_SOURCE_BEATS && source_flip[stream][index];
  endfunction

  always @(posedge clk) begin : SOURCES
    for (int stream = 0; stream < 2; stream++) begin
      int next;
      logic [259:0] beat;
      next = source_next[stream];

      if (source_valid[stream] && source_ready[stream]) begin
        if (source_kind[stream] == KIND_JOB) begin
          if (source_flipped(stream, next)) begin
            source_flip_cycle[stream] <= cycle;
            source_flips_taken[stream] <= source_flips_taken[stream] + 1;
          end
          next++;
        end else if (source_kind[stream] == KIND_EXTRA && checks_on) begin
          report_error($sformatf("%s took a beat beyond the job's %0d", stream == WARP ? "s_warp" : "s_frame1",
                                 source_count[stream]));
        end
      end

      if (source_mode[stream] == SOURCE_IDLE) begin
        source_valid[stream] <= 0;
        source_kind[stream] <= KIND_NONE;
        source_data[stream] <= random_vector();
        source_last[stream] <= random_word() % 2 == 1;
      end else if (source_mode[stream] == SOURCE_JUNK) begin
        source_valid[stream] <= random_word() % 2 == 1;
        source_kind[stream] <= KIND_JUNK;
        source_data[stream] <= random_vector();
        source_last[stream] <= random_word() % 2 == 1;
      end else if (!source_valid[stream] || source_ready[stream]) begin
        if (next < source_count[stream] && next < source_limit[stream] && random_below(100) >= source_gap[stream]) begin
          beat = source_beat(stream, next);
          source_valid[stream] <= 1;
          source_kind[stream] <= KIND_JOB;
          source_data[stream] <= beat[255:0];
          source_last[stream] <= beat[256] ^ source_flipped(stream, next);
        end else if (next >= source_count[stream] && source_extra[stream]) begin
          source_valid[stream] <= 1;
          source_kind[stream] <= KIND_EXTRA;
          source_data[stream] <= random_vector();
          source_last[stream] <= random_word() % 2 == 1;
        end else begin
          source_valid[stream] <= 0;
          source_kind[stream] <= KIND_NONE;
          source_data[stream] <= random_vector();
          source_last[stream] <= random_word() % 2 == 1;
        end
      end

      if (source_mode[stream] == SOURCE_RUN)
        source_next[stream] <= next;
    end
  end

  // COST SINK

  always @(posedge clk) begin : SINK
    case (sink_mode)
      SINK_HIGH:
        m_cost_tready <= 1;
      SINK_LOW:
        m_cost_tready <= 0;
      SINK_RANDOM:
        m_cost_tready <= random_word() % 2 == 1;
      SINK_HOLD_LAST:
        m_cost_tready <= beats_seen + int'(m_cost_tvalid && m_cost_tready) < job_beats - 1;
      default: begin
        if (sink_burst <= 1) begin
          m_cost_tready <= !m_cost_tready;
          sink_burst <= 1 + random_below(m_cost_tready ? 40 : 24);
        end else begin
          sink_burst <= sink_burst - 1;
        end
      end
    endcase
  end

  // COST MONITOR

  function automatic string beat_text(input logic [25:0] tuser);
    return $sformatf("x=%0d y=%0d dy=%0d", tuser[10:0], tuser[21:11], int'(tuser[25:22]) - 4);
  endfunction

  task automatic check_beat();
    int y;
    int position;
    int index;
    int stripe;
    logic [171:0] expected;
    logic last;
    y = int'(m_cost_tuser[21:11]);
    last = beats_seen + 1 == job_beats;

    if (!job_checked) begin
      report_error($sformatf("cost beat %s from a job that was sent no input", beat_text(m_cost_tuser)));
    end else if (y >= job_height) begin
      report_error($sformatf("cost beat %s lies below the image (height %0d)", beat_text(m_cost_tuser), job_height));
    end else if (row_seen[y] >= job_width * 9) begin
      report_error($sformatf("cost beat %s is one more than row %0d holds", beat_text(m_cost_tuser), y));
    end else begin
      position = row_seen[y];
      if (zero_job) begin
        stripe = position / 288;
        expected = '0;
        expected[169:144] = {4'(position % 288 / 32), 11'(y), 11'(stripe * 32 + position % 32)};
      end else begin
        index = y * job_width * 9 + position;
        expected = cost_beats[index];
      end
      if (expected[169:144] !== m_cost_tuser) begin
        report_error($sformatf("row %0d: beat %s arrived where %s was due", y, beat_text(m_cost_tuser),
                               beat_text(expected[169:144])));
      end else if (expected[143:0] !== m_cost_tdata) begin
        for (int lane = 0; lane < 9; lane++)
          if (expected[16*lane +: 16] !== m_cost_tdata[16*lane +: 16]) begin
            report_error($sformatf("cost at %s dx=%0d: expected %0d, seen %0d", beat_text(m_cost_tuser), lane - 4,
                                   $signed(expected[16*lane +: 16]), $signed(m_cost_tdata[16*lane +: 16])));
            break;
          end
      end
      if (y % 8 == 0 && position % 288 == 0) begin
        stripe = position / 288;
        if (stripe * job_bands + y / 8 < MAX_BAND_STARTS)
          band_first[stripe * job_bands + y / 8] <= cycle;
      end
      row_seen[y] <= position + 1;
    end

    if (m_cost_tlast !== last)
      report_error($sformatf("m_cost_tlast is %b on beat %0d of %0d (%s)", m_cost_tlast, beats_seen + 1, job_beats,
                             beat_text(m_cost_tuser)));
    beats_seen <= beats_seen + 1;
    if (last) begin
      job_open <= 0;
      job_end_cycle <= cycle;
    end
  endtask

  always @(posedge clk) begin : MONITOR
    if (checks_on && core_low_edges == 0) begin
      if (held_valid && (!m_cost_tvalid || held_beat !== {m_cost_tlast, m_cost_tuser, m_cost_tdata}))
        report_error("the cost beat changed or left before m_cost_tready took it");
      if (m_cost_tvalid && !job_open)
        report_error($sformatf("m_cost_tvalid with no job running (%s)", beat_text(m_cost_tuser)));
      else if (m_cost_tvalid && m_cost_tready)
        check_beat();
    end
    held_valid <= m_cost_tvalid && !m_cost_tready;
    held_beat <= {m_cost_tlast, m_cost_tuser, m_cost_tdata};
  end

  // PORT CHECKS
  // Reset timing, tready outside a job, and the AXI4-Lite rules, all sampled at clk edges. Edges with an even
  // number are cfg_clk edges.

  always @(posedge clk) begin : PORT_CHECKS
    int low_now;
    int high_now;
    int cfg_low_now;
    int cfg_high_now;
    bit aw_taken;
    bit w_taken;
    bit ar_taken;
    low_now = rst_n ? 0 : core_low_edges + 1;
    high_now = rst_n ? (core_high_edges < 1_000_000 ? core_high_edges + 1 : core_high_edges) : 0;
    if (low_now == 1)
      core_fall_cycle <= cycle;
    if (high_now == 1)
      core_rise_cycle <= cycle;
    core_low_edges <= low_now;
    core_high_edges <= high_now;
    if (low_now == TVALID_LOW_EDGE)
      job_open <= 0;

    if (checks_on) begin
      if (low_now >= TREADY_LOW_EDGE && (s_warp_tready || s_frame1_tready))
        report_error($sformatf("rst_n low edge %0d: s_warp_tready %b, s_frame1_tready %b", low_now, s_warp_tready,
                               s_frame1_tready));
      if (low_now >= TVALID_LOW_EDGE && m_cost_tvalid)
        report_error($sformatf("rst_n low edge %0d: m_cost_tvalid high", low_now));
      if (low_now == 0 && !job_open && (s_warp_tready || s_frame1_tready))
        report_error($sformatf("tready high with no job running (s_warp %b, s_frame1 %b)", s_warp_tready,
                               s_frame1_tready));
    end

    if (cycle % 2 == 0) begin
      cfg_low_now = cfg_rst_n ? 0 : cfg_low_edges + 1;
      cfg_high_now = cfg_rst_n ? (cfg_high_edges < 1000 ? cfg_high_edges + 1 : cfg_high_edges) : 0;
      if (cfg_rst_n && cfg_low_edges != 0)
        cfg_rise_cycle <= cycle;
      cfg_low_edges <= cfg_low_now;
      cfg_high_edges <= cfg_high_now;
      aw_taken = s_axil_awvalid && s_axil_awready;
      w_taken = s_axil_wvalid && s_axil_wready;
      ar_taken = s_axil_arvalid && s_axil_arready;

      if (checks_on) begin
        if (aw_taken != w_taken)
          report_error($sformatf("AW taken %b and W taken %b in one cycle", aw_taken, w_taken));
        if ((aw_taken || ar_taken) && (low_now >= PORT_CLOSED_EDGE || (rst_n && high_now < PORT_OPEN_EDGE)))
          report_error($sformatf("AXI4-Lite transfer taken while the core is in reset (rst_n %s edge %0d)",
                                 rst_n ? "high" : "low", rst_n ? high_now : low_now));
        if ((aw_taken || ar_taken) && cfg_rst_n && cfg_high_now < CFG_PORT_OPEN_EDGE)
          report_error($sformatf("AXI4-Lite transfer taken at cfg_rst_n high edge %0d", cfg_high_now));
        if (cfg_low_now >= 2 && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
          report_error($sformatf("AXI4-Lite ready or valid high in configuration reset (aw %b w %b ar %b b %b r %b)",
                                 s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
        if (b_held && (!s_axil_bvalid || s_axil_bresp !== b_held_resp) && cfg_low_now == 0)
          report_error("B response changed before it was taken");
        if (r_held && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} !== r_held_beat) && cfg_low_now == 0)
          report_error("R data changed before it was taken");
        if (s_axil_bvalid && writes_open == 0 && cfg_low_now == 0)
          report_error("B response with no write open");
        if (s_axil_rvalid && reads_open == 0 && cfg_low_now == 0)
          report_error("R response with no read open");
      end

      if (cfg_low_now != 0) begin
        writes_open <= 0;
        reads_open <= 0;
      end else begin
        writes_open <= writes_open + int'(aw_taken) - int'(s_axil_bvalid && s_axil_bready);
        reads_open <= reads_open + int'(ar_taken) - int'(s_axil_rvalid && s_axil_rready);
      end
      b_held <= s_axil_bvalid && !s_axil_bready;
      b_held_resp <= s_axil_bresp;
      r_held <= s_axil_rvalid && !s_axil_rready;
      r_held_beat <= {s_axil_rresp, s_axil_rdata};
    end
  end

  // AXI4-LITE MASTER
  // One engine serves writes, reads and both at once. Inputs change just after a cfg_clk edge.

  always @(posedge cfg_clk) begin : AXI_RANDOM
    if (axi_random) begin
      s_axil_awvalid <= random_word() % 2 == 1;
      s_axil_wvalid <= random_word() % 2 == 1;
      s_axil_arvalid <= random_word() % 2 == 1;
      s_axil_awaddr <= 8'(random_word());
      s_axil_araddr <= 8'(random_word());
      s_axil_wdata <= random_word();
      s_axil_wstrb <= 4'(random_word());
      s_axil_bready <= random_word() % 2 == 1;
      s_axil_rready <= random_word() % 2 == 1;
    end
  end

  task automatic axi_transfer(input bit do_write, input logic [7:0] write_address, input logic [31:0] write_data,
                              input logic [3:0] write_strobe, input bit do_read, input logic [7:0] read_address,
                              output logic [1:0] write_response, output logic [31:0] read_data,
                              output logic [1:0] read_response);
    bit aw_open;
    bit b_open;
    bit ar_open;
    bit r_open;
    bit aw_now;
    bit b_now;
    bit ar_now;
    bit r_now;
    int b_delay;
    int r_delay;
    int waited;
    aw_open = do_write;
    b_open = do_write;
    ar_open = do_read;
    r_open = do_read;
    b_delay = axi_response_delay > 0 ? random_below(axi_response_delay + 1) : 0;
    r_delay = axi_response_delay > 0 ? random_below(axi_response_delay + 1) : 0;
    write_response = 2'bxx;
    read_data = 'x;
    read_response = 2'bxx;
    if (cfg_clk)
      cfg_step();
    if (do_write) begin
      s_axil_awaddr = write_address;
      s_axil_awvalid = 1;
      s_axil_wdata = write_data;
      s_axil_wstrb = write_strobe;
      s_axil_wvalid = 1;
    end
    if (do_read) begin
      s_axil_araddr = read_address;
      s_axil_arvalid = 1;
    end

    waited = 0;
    forever begin
      // What the coming cfg_clk edge will take
      aw_now = aw_open && s_axil_awready && s_axil_wready;
      b_now = !aw_open && b_open && s_axil_bready && s_axil_bvalid;
      ar_now = ar_open && s_axil_arready;
      r_now = !ar_open && r_open && s_axil_rready && s_axil_rvalid;
      if (ar_now && aw_open && do_write)
        report_error($sformatf("read of 0x%02h taken no later than the write to 0x%02h presented with it", read_address,
                               write_address));
      if (aw_now) begin
        axi_aw_cycle = cycle;
        if (start_opens_job && write_address == CONTROL && write_data[0] && write_strobe[0]) begin
          job_open = 1;
          job_start_cycle = cycle;
        end
      end
      if (b_now)
        write_response = s_axil_bresp;
      if (ar_now)
        axi_ar_cycle = cycle;
      if (r_now) begin
        read_data = s_axil_rdata;
        read_response = s_axil_rresp;
      end

      // Changes just after that edge
      @(negedge clk);
      if (aw_now) begin
        aw_open = 0;
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
        s_axil_awaddr = 8'(random_word());
        s_axil_wdata = random_word();
      end
      if (b_now) begin
        b_open = 0;
        s_axil_bready = 0;
      end
      if (ar_now) begin
        ar_open = 0;
        s_axil_arvalid = 0;
        s_axil_araddr = 8'(random_word());
      end
      if (r_now) begin
        r_open = 0;
        s_axil_rready = 0;
      end
      if (!aw_open && b_open && !s_axil_bready) begin
        if (b_delay == 0)
          s_axil_bready = 1;
        else
          b_delay--;
      end
      if (!ar_open && r_open && !s_axil_rready) begin
        if (r_delay == 0)
          s_axil_rready = 1;
        else
          r_delay--;
      end
      if (!(aw_open || b_open || ar_open || r_open))
        break;

      cfg_step();
      waited++;
      if (waited > AXI_TIMEOUT)
        fail($sformatf("AXI4-Lite transfer not finished after %0d cfg_clk cycles (write %b to 0x%02h, read %b from 0x%02h)",
                       AXI_TIMEOUT, do_write, write_address, do_read, read_address));
    end
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    logic [31:0] unused_data;
    logic [1:0] unused_response;
    axi_transfer(1, address, data, strobe, 0, 8'h00, response, unused_data, unused_response);
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    logic [1:0] unused_response;
    axi_transfer(0, 8'h00, 32'h0, 4'h0, 1, address, unused_response, data, response);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response !== OKAY)
      report_error($sformatf("write to 0x%02h answered %b, expected OKAY", address, response));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input string context_text);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY)
      report_error($sformatf("%s: read of 0x%02h answered %b, expected OKAY", context_text, address, response));
    else if ((data & mask) !== (expected & mask))
      report_error($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", context_text,
                             address, data, expected, mask));
  endtask

  task automatic expect_status(input logic [31:0] expected, input string context_text);
    expect_register(STATUS, expected, 32'hFFFF_FFFF, context_text);
  endtask

  task automatic clear_status(input logic [31:0] bits);
    write_register(STATUS, bits);
  endtask

  // Writes START. A job is opened for the monitor only when the START is expected to be taken.
  task automatic write_start(input bit opens_job);
    start_opens_job = opens_job;
    write_register(CONTROL, 32'h1);
    start_opens_job = 0;
  endtask

  // RESETS

  task automatic core_reset(input int length);
    rst_n = 0;
    clk_cycles(length);
    rst_n = 1;
  endtask

  task automatic cfg_reset(input int length);
    if (cfg_clk)
      cfg_step();
    cfg_rst_n = 0;
    cfg_cycles(length);
    cfg_rst_n = 1;
  endtask

  // Both resets from any state. The checks start once the resets are sampled, since nothing before that is judged.
  task automatic reset_all();
    rst_n = 0;
    cfg_rst_n = 0;
    cfg_step();
    checks_on = 1;
    clk_cycles(24);
    cfg_step();
    rst_n = 1;
    cfg_rst_n = 1;
    clk_cycles(PORT_OPEN_EDGE + 4);
  endtask

  // Both resets at their minimum length, the configuration reset starting up to eight clk cycles later. The next
  // job is prepared while the core is in reset, and START with a read is presented in the first cycle after both end.
  task automatic both_resets_then_start(input string next_case, input logic [7:0] read_address,
                                        input logic [31:0] read_expected, input string context_text);
    logic [1:0] response;
    logic [31:0] data;
    logic [1:0] read_response;
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        clk_cycles(random_below(8));
        cfg_step();
        cfg_reset(CFG_RESET_CYCLES);
      end
    join_none
    clk_cycles(CORE_RESET_CYCLES - 2);
    // From a random start, nothing is judged until both resets have been sampled.
    checks_on = 1;
    s_axil_bready = 0;
    s_axil_rready = 0;
    prepare_job(next_case);
    wait (rst_n && cfg_rst_n);
    run_sources();
    start_opens_job = 1;
    axi_transfer(1, CONTROL, 32'h1, 4'hF, 1, read_address, response, data, read_response);
    start_opens_job = 0;
    check_port_opening(axi_aw_cycle, context_text);
    if (response !== OKAY || read_response !== OKAY || data !== read_expected)
      report_error($sformatf("%s: responses %b and %b, register 0x%02h reads 0x%08h, expected 0x%08h", context_text,
                             response, read_response, read_address, data, read_expected));
  endtask

  // JOBS

  task automatic start_prepared_job();
    write_register(WIDTH, 32'(job_width));
    write_register(HEIGHT, 32'(job_height));
    run_sources();
    write_start(1);
  endtask

  task automatic launch_job(input string name);
    prepare_job(name);
    start_prepared_job();
  endtask

  task automatic wait_job_done();
    longint waited;
    waited = 0;
    while (job_open) begin
      @(negedge clk);
      waited++;
      if (waited > JOB_TIMEOUT)
        fail($sformatf("job %s did not finish: %0d of %0d cost beats, s_warp %0d of %0d, s_frame1 %0d of %0d",
                       case_name, beats_seen, job_beats, source_next[WARP], source_count[WARP], source_next[FRAME1],
                       source_count[FRAME1]));
    end
    for (int y = 0; y < job_height && y < MAX_ROWS; y++)
      if (row_seen[y] != job_width * 9)
        report_error($sformatf("row %0d gave %0d beats, expected %0d", y, row_seen[y], job_width * 9));
  endtask

  // Waits for a random share of the job's cost beats, so that a step lands in mid-job at either value of P.
  task automatic wait_beats(input int low_percent, input int high_percent);
    int target;
    longint waited;
    target = job_beats * (low_percent + random_below(high_percent - low_percent + 1)) / 100;
    waited = 0;
    while (beats_seen < target) begin
      @(negedge clk);
      waited++;
      if (!job_open || waited > JOB_TIMEOUT)
        fail($sformatf("job %s gave %0d cost beats and stopped short of %0d", case_name, beats_seen, target));
    end
  endtask

  // Waits until every row of the job has given all its beats of the stripe.
  task automatic wait_stripe(input int stripe);
    longint waited;
    int short_row;
    waited = 0;
    forever begin
      short_row = -1;
      for (int y = 0; y < job_height && y < MAX_ROWS; y++)
        if (short_row < 0 && row_seen[y] < (stripe + 1) * 288)
          short_row = y;
      if (short_row < 0)
        break;
      @(negedge clk);
      waited++;
      if (!job_open || waited > STRIPE_TIMEOUT)
        fail($sformatf("job %s stopped in stripe %0d: row %0d gave %0d of its %0d beats there, %0d cost beats in all",
                       case_name, stripe, short_row, row_seen[short_row] - stripe * 288, 288, beats_seen));
    end
  endtask

  // Expects DONE and the given sticky bits after a job, then clears them.
  task automatic finish_job(input logic [31:0] also_set);
    wait_job_done();
    stop_sources();
    clk_cycles(16);
    expect_status(DONE | also_set, $sformatf("after job %s", case_name));
    clear_status(DONE | also_set);
    expect_status(0, "after clearing the status");
  endtask

  // Intervals between the first beats of tile 0's row in successive bands, in work order. The merge's round-robin
  // moves a band's first beat by a cycle or two, so the band time is taken as the median interval.
  task automatic band_intervals(output longint median, output longint longest, output longint at_stripe_change);
    int stripes;
    longint interval;
    longint intervals [$];
    stripes = job_width / 32;
    longest = 0;
    at_stripe_change = 0;
    for (int index = 1; index < stripes * job_bands; index++) begin
      if (band_first[index] < 0 || band_first[index - 1] < 0)
        fail($sformatf("the first beat of band %0d was not seen", index));
      interval = band_first[index] - band_first[index - 1];
      $display("stripe %0d band %0d starts %0d cycles after the band before%s", index / job_bands, index % job_bands,
               interval, index % job_bands == 0 ? ", at a stripe change" : "");
      intervals.push_back(interval);
      if (index % job_bands == 0) begin
        if (interval > at_stripe_change)
          at_stripe_change = interval;
      end else if (interval > longest) begin
        longest = interval;
      end
    end
    intervals.sort();
    median = intervals.size() > 0 ? intervals[intervals.size() / 2] : 0;
  endtask

  // TESTS

  task automatic test_workload();
    longint band_time;
    longint longest;
    longint at_change;
    sink_mode = SINK_HIGH;
    launch_job("w64_h16");
    wait_job_done();
    $display("FIGURE job_start_ns %0.1f", real'(job_start_cycle) * period_ns);
    $display("FIGURE job_end_ns %0.1f", real'(job_end_cycle) * period_ns);
    finish_job(0);
    band_intervals(band_time, longest, at_change);
    $display("FIGURE band_cycles %0d", band_time);
    $display("FIGURE cycles %0d", job_end_cycle - job_start_cycle);
    if (band_time > 5760)
      report_error($sformatf("band time %0d cycles exceeds 5760", band_time));
  endtask

  task automatic test_backpressure();
    axi_response_delay = 3;
    sink_mode = SINK_BURSTS;
    prepare_job("w64_h16");
    source_gap[WARP] = 30;
    source_gap[FRAME1] = 30;
    start_prepared_job();
    finish_job(0);

    sink_mode = SINK_RANDOM;
    prepare_job("w32_h20");
    source_gap[WARP] = 60;
    source_gap[FRAME1] = 10;
    start_prepared_job();
    finish_job(0);

    // Slow warp stream, no reset since the job before
    sink_mode = SINK_HIGH;
    prepare_job("w32_h10");
    source_gap[WARP] = 90 + random_below(6);
    source_gap[FRAME1] = 0;
    start_prepared_job();
    finish_job(0);
  endtask

  task automatic test_stripes();
    longint band_time;
    longint longest;
    longint at_change;
    sink_mode = SINK_HIGH;
    launch_job("w96_h32");
    finish_job(0);
    band_intervals(band_time, longest, at_change);
    $display("longest band within a stripe %0d cycles, across a stripe change %0d cycles", longest, at_change);
    $display("FIGURE stripe_change_cycles %0d", at_change);
    // Allow for the round-robin, but not for a stall of the ring.
    if (at_change > longest + 16)
      report_error($sformatf("a stripe change takes %0d cycles against %0d within a stripe", at_change, longest));
    if (band_time > 5760)
      report_error($sformatf("band time %0d cycles exceeds 5760", band_time));

    // Forty stripes, aborted by a core reset after the first two
    prepare_zero_job(1280, 8);
    start_prepared_job();
    for (int stripe = 0; stripe < 2; stripe++) begin
      wait_stripe(stripe);
      $display("stripe %0d of the 1280-wide job complete at cycle %0d", stripe, cycle);
    end
    junk_sources_in_reset();
    core_reset(CORE_RESET_CYCLES);
    clk_cycles(PORT_OPEN_EDGE + 4);
    expect_status(0, "after the core reset that aborted the 1280-wide job");
    launch_job("w32_h8");
    finish_job(0);
  endtask

  // Extra beats are offered beyond the job's rows on both streams, and none may be taken.
  task automatic partial_job(input string name);
    prepare_job(name);
    source_extra[WARP] = 1;
    source_extra[FRAME1] = 1;
    start_prepared_job();
    finish_job(0);
  endtask

  task automatic test_partial();
    longint band_time;
    longint longest;
    longint at_change;
    sink_mode = SINK_HIGH;
    partial_job("w32_h20");
    band_intervals(band_time, longest, at_change);
    if (band_time > 5760)
      report_error($sformatf("band time %0d cycles exceeds 5760", band_time));

    // Last bands of two rows and of one row
    partial_job("w32_h10");
    partial_job("w32_h9");

    // A last band of one row before each stripe change
    partial_job("w96_h17");
  endtask

  // A transfer presented while the port was closed must be taken at the first cfg_clk edge that may take it.
  task automatic check_port_opening(input longint taken, input string context_text);
    longint expected;
    expected = core_rise_cycle + PORT_OPEN_EDGE - 1;
    expected += expected % 2;
    if (cfg_rise_cycle + 2 * (CFG_PORT_OPEN_EDGE - 1) > expected)
      expected = cfg_rise_cycle + 2 * (CFG_PORT_OPEN_EDGE - 1);
    $display("%s: taken at rst_n high edge %0d, cfg_rst_n high cfg_clk edge %0d", context_text,
             taken - core_rise_cycle + 1, (taken - cfg_rise_cycle) / 2 + 1);
    if (taken != expected)
      report_error($sformatf("%s: taken at rst_n high edge %0d, expected edge %0d", context_text,
                             taken - core_rise_cycle + 1, expected - core_rise_cycle + 1));
  endtask

  // Random inputs before the first reset, then both resets together.
  task automatic reset_from_random_start();
    junk_sources();
    sink_mode = SINK_RANDOM;
    axi_random = 1;
    clk_cycles(10 + random_below(40));
    align_clk(random_below(2));
    axi_random = 0;
    stop_sources();
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_arvalid = 0;
    s_axil_bready = 1;
    s_axil_rready = 1;
    both_resets_then_start("w32_h8_reset", WIDTH, 32'd32, "START after both resets from a random start");
    sink_mode = SINK_BURSTS;
    expect_register(HEIGHT, 32'd8, 32'hFFFF_FFFF, "HEIGHT after both resets");
    finish_job(0);
  endtask

  // Core reset alone in mid-traffic: the job is aborted and the registers keep their values.
  task automatic core_reset_mid_traffic();
    logic [31:0] data;
    logic [1:0] read_response;
    sink_mode = SINK_BURSTS;
    launch_job("w64_h16");
    wait_beats(10, 60);
    write_register(HEIGHT, 32'd20);
    if (!job_open)
      fail("the job ended before the core reset");
    $display("core reset after %0d of %0d cost beats", beats_seen, job_beats);
    align_clk(random_below(2));
    junk_sources_in_reset();
    sink_mode = SINK_RANDOM;
    core_reset(CORE_RESET_CYCLES + random_below(2));

    // A read in the first cycle after the reset ends
    axi_read(STATUS, data, read_response);
    check_port_opening(axi_ar_cycle, "STATUS read after the core reset");
    if (read_response !== OKAY || data !== 32'h0)
      report_error($sformatf("STATUS after the core reset reads 0x%08h (%b), expected 0", data, read_response));
    expect_register(WIDTH, 32'd64, 32'hFFFF_FFFF, "WIDTH kept through the core reset");
    expect_register(HEIGHT, 32'd20, 32'hFFFF_FFFF, "HEIGHT kept through the core reset");

    sink_mode = SINK_BURSTS;
    launch_job("w32_h8_reset");
    finish_job(0);
  endtask

  // Configuration reset alone in mid-job: registers to defaults, the job completes, START after it is dropped.
  task automatic cfg_reset_mid_job();
    logic [1:0] response;
    logic [31:0] data;
    logic [1:0] read_response;
    sink_mode = SINK_BURSTS;
    launch_job("w32_h8");
    wait_beats(5, 30);
    write_register(WIDTH, 32'd64);
    write_register(HEIGHT, 32'd16);
    cfg_step();
    fork
      cfg_reset(CFG_RESET_CYCLES);
      begin
        // A write presented in the reset waits for the port.
        cfg_cycles(2);
        write_register(WIDTH, 32'd96);
      end
    join
    expect_register(WIDTH, 32'd96, 32'hFFFF_FFFF, "WIDTH written during the configuration reset");
    expect_register(HEIGHT, 32'd8, 32'hFFFF_FFFF, "HEIGHT after the configuration reset");

    // START right after a second configuration reset: dropped, since the job still runs
    cfg_step();
    cfg_reset(CFG_RESET_CYCLES);
    axi_transfer(1, CONTROL, 32'h1, 4'hF, 1, WIDTH, response, data, read_response);
    $display("START after the configuration reset: taken %0d clk cycles after cfg_rst_n rose",
             axi_aw_cycle - cfg_rise_cycle);
    if (axi_aw_cycle - cfg_rise_cycle != 2 * (CFG_PORT_OPEN_EDGE - 1))
      report_error("START after the configuration reset was not taken as soon as the port opened");
    if (response !== OKAY || read_response !== OKAY || data !== 32'd32)
      report_error($sformatf("START and read after the configuration reset: responses %b %b, WIDTH 0x%08h",
                             response, read_response, data));
    finish_job(START_BUSY);
  endtask

  // Both resets together in mid-job, then a job with the default geometry.
  task automatic both_resets_mid_job();
    sink_mode = SINK_BURSTS;
    launch_job("w64_h16");
    wait_beats(10, 60);
    align_clk(random_below(2));
    junk_sources_in_reset();
    sink_mode = SINK_RANDOM;
    both_resets_then_start("w32_h8_reset", HEIGHT, 32'd8, "START after both resets in mid-job");
    sink_mode = SINK_BURSTS;
    finish_job(0);
  endtask

  // START presented around the fall of rst_n, at both phases. One taken before the port closes may start a job
  // that the reset then aborts. One that waits must start its job once the port opens.
  task automatic start_around_core_reset();
    longint taken;
    write_register(WIDTH, 32'd32);
    write_register(HEIGHT, 32'd8);
    for (int step = 0; step < 12; step++) begin
      int offset;
      offset = step / 2 - 2;
      prepare_empty_job(32, 8);
      align_clk(step % 2);
      fork
        begin
          if (offset < 0)
            clk_cycles(-offset);
          core_reset(CORE_RESET_CYCLES);
        end
        begin
          if (offset > 0)
            clk_cycles(offset);
          write_start(1);
        end
      join
      taken = axi_aw_cycle - core_fall_cycle + 1;
      if (taken > CORE_RESET_CYCLES) begin
        check_port_opening(axi_aw_cycle, $sformatf("START presented %0d clk cycles after rst_n fell at a %s edge",
                                                   offset, step % 2 == 0 ? "cfg_clk" : "mid-cfg_clk"));
        expect_status(BUSY, "after a START that waited for the port");
        align_clk(0);
        core_reset(CORE_RESET_CYCLES);
      end else begin
        $display("START presented %0d clk cycles after rst_n fell at a %s edge: taken at rst_n low edge %0d", offset,
                 step % 2 == 0 ? "cfg_clk" : "mid-cfg_clk", taken);
      end
      wait (rst_n);
      clk_cycles(PORT_OPEN_EDGE + 4);
      expect_status(0, $sformatf("after a core reset with START at rst_n low edge %0d", taken));
    end
  endtask

  task automatic test_resets();
    reset_from_random_start();
    core_reset_mid_traffic();
    cfg_reset_mid_job();
    both_resets_mid_job();
    start_around_core_reset();
  endtask

  task automatic test_start_busy();
    // START in mid-job, with a new geometry written for the next job
    sink_mode = SINK_BURSTS;
    launch_job("w32_h20");
    wait_beats(10, 50);
    write_register(WIDTH, 32'd96);
    write_register(HEIGHT, 32'd32);
    write_start(0);
    clk_cycles(16);
    expect_status(BUSY | START_BUSY, "after START in mid-job");
    clear_status(START_BUSY);
    expect_status(BUSY, "after clearing START_BUSY");
    finish_job(0);
    expect_register(WIDTH, 32'd96, 32'hFFFF_FFFF, "WIDTH written in mid-job");
    expect_register(HEIGHT, 32'd32, 32'hFFFF_FFFF, "HEIGHT written in mid-job");

    // Configuration reset in mid-job, then a new geometry and START
    launch_job("w32_h8");
    wait_beats(5, 50);
    cfg_step();
    cfg_reset(CFG_RESET_CYCLES);
    expect_status(BUSY, "after the configuration reset");
    write_register(WIDTH, 32'd64);
    write_register(HEIGHT, 32'd16);
    write_start(0);
    clk_cycles(16);
    expect_status(BUSY | START_BUSY, "after START that followed the configuration reset");
    clear_status(START_BUSY);

    // START as soon as the last beat has gone
    sink_mode = SINK_HOLD_LAST;
    while (!(beats_seen == job_beats - 1 && m_cost_tvalid))
      @(negedge clk);
    write_register(WIDTH, 32'd32);
    write_register(HEIGHT, 32'd8);
    sink_mode = SINK_HIGH;
    wait_job_done();
    prepare_job("w32_h8_reset");
    run_sources();
    write_start(1);
    $display("START taken %0d cycles after the last beat", axi_aw_cycle - job_end_cycle);
    clk_cycles(16);
    expect_status(BUSY | DONE, "after START right after the last beat");
    clear_status(DONE);
    sink_mode = SINK_BURSTS;
    finish_job(0);
  endtask

  // REGISTER FILE

  task automatic test_registers();
    logic [1:0] response;
    logic [31:0] data;
    logic [1:0] read_response;
    logic [7:0] unmapped [14];
    unmapped = '{8'h14, 8'h18, 8'h1C, 8'h20, 8'h40, 8'h80, 8'hFC, 8'h01, 8'h02, 8'h03, 8'h05, 8'h09, 8'h0E, 8'h13};

    expect_register(ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_register(CONTROL, 0, 32'hFFFF_FFFF, "CONTROL");
    expect_register(STATUS, 0, 32'hFFFF_FFFF, "STATUS after reset");
    expect_register(WIDTH, 32, 32'hFFFF_FFFF, "WIDTH after reset");
    expect_register(HEIGHT, 8, 32'hFFFF_FFFF, "HEIGHT after reset");

    // Byte strobes and unused bits
    write_register(WIDTH, 32'hFFFF_F040);
    expect_register(WIDTH, 32'h040, 32'hFFFF_FFFF, "WIDTH bits above 11");
    axi_write(WIDTH, 32'h0000_0360, 4'b0001, response);
    expect_register(WIDTH, 32'h060, 32'hFFFF_FFFF, "WIDTH after a byte 0 write");
    axi_write(WIDTH, 32'h0000_0500, 4'b0010, response);
    expect_register(WIDTH, 32'h560, 32'hFFFF_FFFF, "WIDTH after a byte 1 write");
    axi_write(HEIGHT, 32'h0000_0A7F, 4'b1100, response);
    expect_register(HEIGHT, 32'd8, 32'hFFFF_FFFF, "HEIGHT after a write of bytes 2 and 3");
    axi_write(HEIGHT, 32'hFFFF_FFFF, 4'b0000, response);
    expect_register(HEIGHT, 32'd8, 32'hFFFF_FFFF, "HEIGHT after a write with no strobe");
    write_register(ID, 32'h0);
    expect_register(ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    write_register(STATUS, 32'hFFFF_FFFF);
    expect_register(STATUS, 0, 32'hFFFF_FFFF, "STATUS after writing ones");
    write_register(CONTROL, 32'hFFFF_FFFE);
    axi_write(CONTROL, 32'hFFFF_FFFF, 4'b1110, response);
    clk_cycles(16);
    expect_register(STATUS, 0, 32'hFFFF_FFFF, "STATUS after CONTROL writes without START");

    // Unmapped and unaligned addresses
    write_register(WIDTH, 32'd32);
    write_register(HEIGHT, 32'd8);
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, response);
      if (response !== SLVERR)
        report_error($sformatf("write to unmapped 0x%02h answered %b", unmapped[i], response));
      axi_read(unmapped[i], data, read_response);
      if (read_response !== SLVERR || data !== 0)
        report_error($sformatf("read of unmapped 0x%02h gave 0x%08h, %b", unmapped[i], data, read_response));
    end
    clk_cycles(16);
    expect_register(WIDTH, 32'd32, 32'hFFFF_FFFF, "WIDTH after unmapped writes");
    expect_register(HEIGHT, 32'd8, 32'hFFFF_FFFF, "HEIGHT after unmapped writes");
    expect_register(STATUS, 0, 32'hFFFF_FFFF, "STATUS after unmapped writes");

    // Write and read in one cycle: the write goes first
    axi_transfer(1, WIDTH, 32'd2048, 4'hF, 1, WIDTH, response, data, read_response);
    if (response !== OKAY || read_response !== OKAY || data !== 32'd2048)
      report_error($sformatf("write and read of WIDTH in one cycle: %b %b, read 0x%08h", response, read_response, data));

    // AW ahead of W, and W ahead of AW
    s_axil_awaddr = HEIGHT;
    s_axil_awvalid = 1;
    cfg_cycles(3);
    axi_write(HEIGHT, 32'd2048, 4'hF, response);
    s_axil_wdata = 32'd16;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1;
    cfg_cycles(3);
    axi_write(HEIGHT, 32'd16, 4'hF, response);
    expect_register(HEIGHT, 32'd16, 32'hFFFF_FFFF, "HEIGHT after W ahead of AW");
  endtask

  // Illegal geometries set GEOMETRY and start nothing. The legal extremes start a job, which a core reset aborts.
  task automatic test_geometry();
    int widths [9];
    int heights [9];
    widths = '{48, 0, 16, 2080, 4064, 32, 32, 32, 32};
    heights = '{8, 8, 8, 8, 8, 7, 0, 2049, 4095};
    for (int index = 0; index < 9; index++) begin
      write_register(WIDTH, 32'(widths[index]));
      write_register(HEIGHT, 32'(heights[index]));
      write_start(0);
      clk_cycles(16);
      expect_status(GEOMETRY, $sformatf("after START with %0d x %0d", widths[index], heights[index]));
      clear_status(GEOMETRY);
      expect_status(0, "after clearing GEOMETRY");
    end

    for (int index = 0; index < 2; index++) begin
      prepare_empty_job(2048, index == 0 ? 2048 : 8);
      write_register(WIDTH, 32'd2048);
      write_register(HEIGHT, 32'(job_height));
      write_start(1);
      clk_cycles(16);
      expect_status(BUSY, $sformatf("after START with 2048 x %0d", job_height));
      align_clk(index);
      core_reset(CORE_RESET_CYCLES);
      clk_cycles(PORT_OPEN_EDGE + 4);
      expect_status(0, "after the core reset that aborted a job");
    end
  endtask

  // EVENTS

  // Sends every beat before index, then the beat at index with its tlast inverted, taken on an edge of the given
  // parity when the block is ready for it.
  task automatic inject_tlast(input int stream, input int index, input int parity);
    int taken;
    source_limit[stream] = index;
    while (source_next[stream] < index)
      @(negedge clk);
    taken = source_flips_taken[stream];
    source_flip[stream][index] = 1;
    align_clk(parity ^ 1);
    source_limit[stream] = index + 1;
    while (source_flips_taken[stream] == taken)
      @(negedge clk);
  endtask

  task automatic tlast_at_both_phases();
    bit seen_phase [2][2];
    logic [31:0] bits [2];
    bits[WARP] = WARP_TLAST;
    bits[FRAME1] = FRAME1_TLAST;
    foreach (seen_phase[stream, parity])
      seen_phase[stream][parity] = 0;

    sink_mode = SINK_BURSTS;
    prepare_job("w32_h20");
    source_limit[WARP] = 0;
    source_limit[FRAME1] = 0;
    write_register(WIDTH, 32'(job_width));
    write_register(HEIGHT, 32'(job_height));
    run_sources();
    write_start(1);

    // Early tlasts in row 0 and missing ones at the ends of rows 1 and 2, each kind at both phases
    for (int stream = 0; stream < 2; stream++) begin
      int row;
      row = stream == WARP ? 40 : 32;
      for (int shot = 0; shot < 4; shot++) begin
        int index;
        index = shot < 2 ? 5 + shot : 2 * row - 1 + (shot - 2) * row;
        inject_tlast(stream, index, shot % 2);
        seen_phase[stream][source_flip_cycle[stream] % 2] = 1;
        clk_cycles(16);
        expect_status(BUSY | bits[stream], $sformatf("after a wrong tlast on beat %0d", index));
        clear_status(bits[stream]);
        expect_status(BUSY, "after clearing the tlast error");
      end
    end
    foreach (seen_phase[stream, parity])
      if (!seen_phase[stream][parity])
        report_error($sformatf("no wrong tlast on %s was taken at clk edge parity %0d",
                               stream == WARP ? "s_warp" : "s_frame1", parity));

    set_wins_sweep();

    source_limit[WARP] = source_count[WARP];
    source_limit[FRAME1] = source_count[FRAME1];
    end_job_at_parity(0);
    finish_job(0);
  endtask

  // Holds the last beat, then lets it go on an edge of the given parity.
  task automatic end_job_at_parity(input int parity);
    sink_mode = SINK_HOLD_LAST;
    while (!(beats_seen == job_beats - 1 && m_cost_tvalid))
      @(negedge clk);
    expect_status(BUSY, "with the last beat held");
    align_clk(parity ^ 1);
    sink_mode = SINK_HIGH;
    wait_job_done();
    if (job_end_cycle % 2 != parity)
      report_error("the last beat was not taken at the intended phase");
  endtask

  // A write-1-to-clear of WARP_TLAST against a new WARP_TLAST event, swept over their distance in clk cycles. The
  // bit must end set whenever the event comes no earlier than the clear, so the outcome steps once, from clear to set.
  task automatic set_wins_sweep();
    int outcome [int];
    int index;
    logic [31:0] data;
    logic [1:0] response;
    index = source_next[WARP];
    for (int distance = -16; distance <= 8; distance++) begin
      longint write_at;
      int flips;
      if (index % 40 == 39)
        index++;
      inject_tlast(WARP, index, 0);
      index++;
      if (index % 40 == 39)
        index++;
      clk_cycles(16);
      expect_status(BUSY | WARP_TLAST, "before a set-wins step");

      align_clk(0);
      write_at = cycle + 24;
      source_flip[WARP][index] = 1;
      flips = source_flips_taken[WARP];
      fork
        begin
          wait_until_cycle(write_at);
          clear_status(WARP_TLAST);
        end
        begin
          // The write is taken at the edge after it is presented, and the beat one edge later.
          wait_until_cycle(write_at + distance);
          source_limit[WARP] = index + 1;
          while (source_flips_taken[WARP] == flips)
            @(negedge clk);
        end
      join
      index++;
      clk_cycles(16);
      axi_read(STATUS, data, response);
      begin
        int taken;
        taken = int'(source_flip_cycle[WARP] - axi_aw_cycle);
        if (outcome.exists(taken) && outcome[taken] != int'(data[4]))
          report_error($sformatf("set-wins step: an event %0d cycles after the clear gave both outcomes", taken));
        outcome[taken] = int'(data[4]);
      end
      if (data[4])
        clear_status(WARP_TLAST);
    end

    begin
      int last;
      int steps;
      string text;
      last = -1;
      steps = 0;
      text = "";
      // The simulator walks the keys of an int-indexed array in unsigned order, so the distances take a plain loop.
      for (int taken = -32; taken <= 32; taken++) begin
        if (!outcome.exists(taken))
          continue;
        text = {text, $sformatf(" %0d:%0d", taken, outcome[taken])};
        if (last == 1 && outcome[taken] == 0)
          report_error($sformatf("WARP_TLAST cleared by an event %0d cycles after the clear, later than one that stayed set",
                                 taken));
        if (last != outcome[taken])
          steps++;
        last = outcome[taken];
      end
      $display("set-wins sweep, event cycles after the clear and the bit left:%s", text);
      if (steps != 2)
        report_error("the set-wins sweep did not reach both outcomes");
    end
  endtask

  task automatic test_events();
    test_registers();
    test_geometry();
    tlast_at_both_phases();

    // DONE between cfg_clk edges, and none before the end
    sink_mode = SINK_BURSTS;
    launch_job("w32_h8");
    wait_beats(20, 40);
    expect_status(BUSY, "in mid-job");
    end_job_at_parity(1);
    finish_job(0);
  endtask

  // MAIN

  initial begin : MAIN
    cycle = 0;
    checks_on = 0;
    failed = 0;
    error_count = 0;
    clk = 0;
    cfg_clk = 0;
    rst_n = 0;
    cfg_rst_n = 1;
    scan_en = 0;
    scan_in = '0;
    m_cost_tready = 0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
    s_axil_araddr = '0;
    s_axil_arvalid = 0;
    s_axil_rready = 0;
    axi_random = 0;
    axi_response_delay = 0;
    start_opens_job = 0;
    axi_aw_cycle = -1;
    axi_ar_cycle = -1;
    writes_open = 0;
    reads_open = 0;
    b_held = 0;
    r_held = 0;
    b_held_resp = '0;
    r_held_beat = '0;
    job_open = 0;
    job_checked = 0;
    zero_job = 0;
    beats_seen = 0;
    job_beats = 0;
    job_width = 32;
    job_height = 8;
    job_bands = 1;
    job_start_cycle = 0;
    job_end_cycle = 0;
    held_valid = 0;
    held_beat = '0;
    sink_mode = SINK_LOW;
    sink_burst = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    cfg_low_edges = 0;
    cfg_high_edges = 1000;
    core_fall_cycle = -1;
    core_rise_cycle = -1;
    cfg_rise_cycle = -1;
    case_name = "";
    foreach (row_seen[i])
      row_seen[i] = 0;
    foreach (band_first[i])
      band_first[i] = -1;
    for (int stream = 0; stream < 2; stream++) begin
      source_mode[stream] = SOURCE_IDLE;
      source_count[stream] = 0;
      source_next[stream] = 0;
      source_limit[stream] = 0;
      source_gap[stream] = 0;
      source_extra[stream] = 0;
      source_flip_cycle[stream] = -1;
      source_flips_taken[stream] = 0;
      source_kind[stream] = KIND_NONE;
      source_valid[stream] = 0;
      source_last[stream] = 0;
      source_data[stream] = '0;
      for (int index = 0; index < MAX_SOURCE_BEATS; index++)
        source_flip[stream][index] = 0;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    fork
      run_clocks();
      begin
        #(period_ns * WATCHDOG_CYCLES);
        fail($sformatf("watchdog after %0d clk cycles", WATCHDOG_CYCLES));
      end
    join_none

    if (test_name != "resets")
      reset_all();

    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "stripes": test_stripes();
      "partial": test_partial();
      "resets": test_resets();
      "start_busy": test_start_busy();
      "events": test_events();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    clk_cycles(20);
    finish_test();
  end

endmodule
