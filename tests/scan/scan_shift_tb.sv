module scan_shift_tb;
  `include "scan_chains.svh"

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // DEVICE UNDER TEST
  // Every functional input is held at its idle level, so the scan path alone moves data.
`ifdef SCAN_TOP
  libra_corr dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .s_warp_tdata('0),
    .s_warp_tvalid(1'b0),
    .s_warp_tlast(1'b0),
    .s_warp_tready(),
    .s_frame1_tdata('0),
    .s_frame1_tvalid(1'b0),
    .s_frame1_tlast(1'b0),
    .s_frame1_tready(),
    .m_cost_tdata(),
    .m_cost_tuser(),
    .m_cost_tlast(),
    .m_cost_tvalid(),
    .m_cost_tready(1'b0),
    .s_axil_awaddr('0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(),
    .s_axil_wdata('0),
    .s_axil_wstrb('0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(),
    .s_axil_bresp(),
    .s_axil_bvalid(),
    .s_axil_bready(1'b0),
    .s_axil_araddr('0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(),
    .s_axil_rdata(),
    .s_axil_rresp(),
    .s_axil_rvalid(),
    .s_axil_rready(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  corr_tile dut (
    .clk(clk),
    .rst_n(1'b1),
    .feed_f1_data('0),
    .feed_f1_valid(1'b0),
    .feed_f2_data('0),
    .feed_f2_valid(1'b0),
    .feed_f2_first(1'b0),
    .res_sum(),
    .res_valid(),
    .res_last(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // CLOCKS
  // Shift mode runs both clocks at 10 ns with their rising edges aligned.
  always #5 clk = ~clk;
  always #5 cfg_clk = ~cfg_clk;

  // SHIFT AND COMPARE
  // A bit driven at a falling edge leaves a chain of LENGTH flops at the falling edge LENGTH cycles later.
  logic [30:0] prbs [CHAINS];
  logic history [CHAINS][CYCLES];
  int compared [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  logic first_seen [CHAINS];
  logic expected;
  int seed;
  int total;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    for (int k = 0; k < CHAINS; k++) begin
      prbs[k] = 31'(seed * 48271 + k * 7919) | 31'd1;
      compared[k] = 0;
      wrong[k] = 0;
      first_wrong[k] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (TRACED[k] && cycle >= LENGTH[32*k +: 32]) begin
          expected = history[k][cycle - LENGTH[32*k +: 32]] ^ INVERTED[k];
          compared[k]++;
          if (scan_out[k] !== expected) begin
            wrong[k]++;
            if (first_wrong[k] < 0) begin
              first_wrong[k] = cycle;
              first_seen[k] = scan_out[k];
            end
          end
        end
        history[k][cycle] = prbs[k][0];
        scan_in[k] = prbs[k][0];
        prbs[k] = {prbs[k][29:0], prbs[k][30] ^ prbs[k][27]};
      end
    end

    // REPORT
    total = 0;
    for (int k = 0; k < CHAINS; k++) begin
      total += compared[k];
      if (TRACED[k] && (compared[k] == 0 || wrong[k] != 0))
        $display("FAIL chain %0d: %0d flops, %0s, %0d of %0d cycles wrong, first at cycle %0d (scan_out %b)",
                 k, LENGTH[32*k +: 32], INVERTED[k] ? "inverted" : "true", wrong[k], compared[k], first_wrong[k],
                 first_seen[k]);
      else if (TRACED[k])
        $display("PASS chain %0d: %0d flops, %0s, %0d cycles compared", k, LENGTH[32*k +: 32],
                 INVERTED[k] ? "inverted" : "true", compared[k]);
    end
    $display("SCAN SHIFT %0d cycles, %0d bits compared", CYCLES, total);
    $finish;
  end

endmodule
