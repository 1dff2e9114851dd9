// ---------------------------------------------------------------------
// scan_flush_tb.sv    Shift flush through every chain of the top
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS      = 20;
  localparam int CHECK_BITS  = 256;
  localparam real PERIOD_NS  = 40.0;

  // ===================================================================
  // Clock and ports
  // ===================================================================

  logic               clk;
  logic               rst_n;
  logic               scan_en;
  logic               test_mode;
  logic [CHAINS-1:0]  scan_in;
  logic [CHAINS-1:0]  scan_out;

  logic               ing_tready;
  logic               egr_tvalid;
  logic [127:0]       egr_tdata;
  logic [15:0]        egr_tkeep;
  logic               egr_tlast;
  logic [63:0]        egr_tuser;
  logic               job0_valid;
  logic [255:0]       job0_data;
  logic               job1_valid;
  logic [255:0]       job1_data;
  logic               cpl0_ready;
  logic               cpl1_ready;

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // Function inputs are held idle. The reset stays released, so the
  // flops keep their unknown start state until the pattern reaches them.
  esp_cluster dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .ing_tvalid  (1'b0),
    .ing_tready  (ing_tready),
    .ing_tdata   (128'd0),
    .ing_tkeep   (16'd0),
    .ing_tlast   (1'b0),
    .ing_tuser   (64'd0),
    .egr_tvalid  (egr_tvalid),
    .egr_tready  (1'b1),
    .egr_tdata   (egr_tdata),
    .egr_tkeep   (egr_tkeep),
    .egr_tlast   (egr_tlast),
    .egr_tuser   (egr_tuser),
    .job0_valid  (job0_valid),
    .job0_ready  (1'b1),
    .job0_data   (job0_data),
    .job1_valid  (job1_valid),
    .job1_ready  (1'b1),
    .job1_data   (job1_data),
    .cpl0_valid  (1'b0),
    .cpl0_ready  (cpl0_ready),
    .cpl0_data   (64'd0),
    .cpl1_valid  (1'b0),
    .cpl1_ready  (cpl1_ready),
    .cpl1_data   (64'd0)
  );

  // ===================================================================
  // Pattern
  // ===================================================================

  // Each chain gets its own 16-bit LFSR sequence, so that a chain that is
  // short, long or joined to another one shows mismatches within a few
  // bits. A repeating 0011 pattern would hide a length error of 4.
  int          chain_length [CHAINS];
  logic [15:0] lfsr         [CHAINS];
  bit          sent         [CHAINS][$];
  int          mismatches   [CHAINS];
  int          unknowns     [CHAINS];
  int          first_error  [CHAINS];
  int          longest;

  function automatic logic [15:0] lfsr_step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), chain_length[chain])) begin
        $fatal(1, "scan_flush: no length for chain %0d", chain);
      end
      if (chain_length[chain] < 1) begin
        $fatal(1, "scan_flush: chain %0d has length %0d", chain, chain_length[chain]);
      end
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
      lfsr[chain]        = 16'hace1 ^ (16'(chain) * 16'h1d3b);
      mismatches[chain]  = 0;
      unknowns[chain]    = 0;
      first_error[chain] = -1;
    end
  end

  // ===================================================================
  // Shift
  // ===================================================================

  // Inputs change and outputs are sampled on the falling edge, half a
  // period away from the shift edge. After rising edge n, the output of
  // a chain of length L holds the bit sent before rising edge n - L + 1.
  int edges;
  int failed_chains;

  initial begin
    rst_n     = 1'b1;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;
    edges     = 0;

    #1;
    while (edges < longest + CHECK_BITS) begin
      @(negedge clk);

      // Check
      for (int chain = 0; chain < CHAINS; chain++) begin
        int offset;
        offset = edges - chain_length[chain];
        if (offset >= 0 && offset < CHECK_BITS) begin
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
            if (first_error[chain] < 0) first_error[chain] = offset;
          end else if (scan_out[chain] !== sent[chain][offset]) begin
            mismatches[chain]++;
            if (first_error[chain] < 0) first_error[chain] = offset;
          end
        end
      end

      // Drive
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
        lfsr[chain] = lfsr_step(lfsr[chain]);
      end

      @(posedge clk);
      edges++;
    end

    @(negedge clk);

    // Results
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && unknowns[chain] == 0) begin
        $display("scan_flush: chain %2d  length %5d  PASS", chain, chain_length[chain]);
      end else begin
        failed_chains++;
        $display("scan_flush: chain %2d  length %5d  FAIL  %0d mismatches, %0d unknown, first at bit %0d",
                 chain, chain_length[chain], mismatches[chain], unknowns[chain], first_error[chain]);
      end
    end
    if (failed_chains > 0) begin
      $error("scan_flush: %0d of %0d chains FAIL", failed_chains, CHAINS);
      $fatal(1);
    end
    $display("scan_flush: all %0d chains PASS, %0d bits each", CHAINS, CHECK_BITS);
    $finish;
  end

endmodule
