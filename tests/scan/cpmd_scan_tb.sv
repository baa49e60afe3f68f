// =============================================================================
// cpmd_scan_tb.sv  Shift of a pseudo-random pattern through every chain
// =============================================================================
`timescale 1ns/1ps

module cpmd_scan_tb;

  localparam int CHAINS     = 8;
  localparam int MARGIN     = 256;
  localparam int MAX_CYCLES = 8192;
  localparam int PERIOD     = 40;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic              core_clk = 1'b0;
  logic              axil_clk = 1'b0;
  logic              core_rst_n = 1'b1;
  logic              axil_rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire        s_axis_tready;
  wire        m_axis_tvalid;
  wire        m_axis_tlast;
  wire [31:0] m_axis_tdata;
  wire        s_axil_awready;
  wire        s_axil_wready;
  wire        s_axil_bvalid;
  wire [1:0]  s_axil_bresp;
  wire        s_axil_arready;
  wire        s_axil_rvalid;
  wire [31:0] s_axil_rdata;
  wire [1:0]  s_axil_rresp;

  cpmd dut (
    .core_clk       (core_clk),
    .axil_clk       (axil_clk),
    .core_rst_n     (core_rst_n),
    .axil_rst_n     (axil_rst_n),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (1'b0),
    .s_axis_tdata   (32'd0),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b0),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tdata   (m_axis_tdata),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (8'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (8'd0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Both clocks start low, so the clock gates' latches open before the first
  // rising edge (at 20 ns).
  always #(PERIOD / 2) core_clk = ~core_clk;
  always #(PERIOD / 2) axil_clk = ~axil_clk;

  // ---------------------------------------------------------------------------
  // Pattern and capture
  // ---------------------------------------------------------------------------

  int length [CHAINS];
  int cycles;
  logic [30:0] lfsr [CHAINS];
  logic [MAX_CYCLES-1:0] sent [CHAINS];
  logic [MAX_CYCLES-1:0] seen [CHAINS];

  function automatic int errors(int chain, int latency);
    int count;
    count = 0;
    for (int k = latency; k < cycles; k++)
      if (seen[chain][k] !== sent[chain][k - latency])
        count++;
    return count;
  endfunction

  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int value;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value))
        value = 0;
      length[chain] = value;
      if (length[chain] > longest)
        longest = length[chain];
      lfsr[chain] = 31'h1 + 31'h2545F491 * (chain + 1);
    end
    cycles = longest + MARGIN;
    if (longest == 0 || cycles > MAX_CYCLES) begin
      $display("SCAN_ERROR no usable chain lengths (longest %0d)", longest);
      $finish;
    end

    // Rising edge k is at 40k + 20. Sample at 40k + 8, after the falling edge
    // has opened the lockup latches, then drive the next bit at 40k + 10.
    #8;
    for (int k = 0; k < cycles; k++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][k] = scan_out[chain];
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][k] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][3], lfsr[chain][30:1]};
      end
      #(PERIOD - 2);
    end

    // -------------------------------------------------------------------------
    // Results
    // -------------------------------------------------------------------------

    // Variables of a block inside an initial block are static, so each one
    // is set at the top of the loop rather than in its declaration.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int bits;
      int wrong;
      int first;
      int best;
      int fewest;
      int count;
      string first_text;
      string best_text;
      bits = 0;
      wrong = 0;
      first = -1;
      best = -1;
      fewest = MAX_CYCLES;
      if (length[chain] > 0) begin
        for (int k = length[chain]; k < cycles; k++) begin
          bits++;
          if (seen[chain][k] !== sent[chain][k - length[chain]]) begin
            wrong++;
            if (first < 0)
              first = k;
          end
        end
      end

      // Latency at which the pattern fits best, as a hint on a failing chain
      if (length[chain] == 0 || wrong != 0) begin
        for (int latency = 1; latency + 64 <= cycles; latency++) begin
          count = errors(chain, latency);
          if (best < 0 || count * (cycles - best) < fewest * (cycles - latency)) begin
            fewest = count;
            best = latency;
          end
        end
      end

      first_text = "-";
      best_text = "-";
      if (first >= 0)
        first_text = $sformatf("%0d", first);
      if (best >= 0)
        best_text = $sformatf("%0d,%0d,%0d", best, fewest, cycles - best);
      $display("SCAN_CHAIN chain %0d length %0d bits %0d mismatches %0d first %s best %s",
               chain, length[chain], bits, wrong, first_text, best_text);
    end
    $display("SCAN_DONE cycles %0d", cycles);
    $finish;
  end

endmodule
