// ---------------------------------------------------------------------
// cluster_reset_tb.sv    Four-state reset check of the cluster RTL
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module cluster_reset_tb;

  localparam real PERIOD_NS     = 8.0;
  localparam int  RESET_EDGES   = 4;
  localparam int  SWEEP_CYCLES  = 520;
  localparam int  AFTER_CYCLES  = 40;

  // ===================================================================
  // Clock and ports
  // ===================================================================

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  logic         ing_tvalid;
  logic         ing_tready;
  logic [127:0] ing_tdata;
  logic [15:0]  ing_tkeep;
  logic         ing_tlast;
  logic [63:0]  ing_tuser;
  logic         egr_tvalid;
  logic         egr_tready;
  logic [127:0] egr_tdata;
  logic [15:0]  egr_tkeep;
  logic         egr_tlast;
  logic [63:0]  egr_tuser;
  logic         job0_valid;
  logic         job0_ready;
  logic [255:0] job0_data;
  logic         job1_valid;
  logic         job1_ready;
  logic [255:0] job1_data;
  logic         cpl0_valid;
  logic         cpl0_ready;
  logic [63:0]  cpl0_data;
  logic         cpl1_valid;
  logic         cpl1_ready;
  logic [63:0]  cpl1_data;

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  esp_cluster dut (.*);

  // ===================================================================
  // Sequence
  // ===================================================================

  // Every input is unknown until the reset is asserted, and the data
  // inputs stay unknown afterwards, so that no control output can take
  // its value from idle data.
  int  cycle;
  int  unknowns;
  int  ready_cycle;
  bit  checking;

  initial begin
    $timeformat(-9, 0, " ns", 8);
    rst_n      = 1'bx;
    scan_en    = 1'bx;
    test_mode  = 1'bx;
    scan_in    = 'x;
    ing_tvalid = 1'bx;
    ing_tdata  = 'x;
    ing_tkeep  = 'x;
    ing_tlast  = 1'bx;
    ing_tuser  = 'x;
    egr_tready = 1'bx;
    job0_ready = 1'bx;
    job1_ready = 1'bx;
    cpl0_valid = 1'bx;
    cpl0_data  = 'x;
    cpl1_valid = 1'bx;
    cpl1_data  = 'x;
    checking   = 1'b0;
    unknowns   = 0;
    ready_cycle = -1;

    repeat (2) @(negedge clk);

    // Reset at the minimum length, idle inputs from its assertion on
    rst_n      = 1'b0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = '0;
    ing_tvalid = 1'b0;
    ing_tlast  = 1'b0;
    egr_tready = 1'b1;
    job0_ready = 1'b1;
    job1_ready = 1'b1;
    cpl0_valid = 1'b0;
    cpl1_valid = 1'b0;
    #1 checking = 1'b1;
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Sweep and a few idle cycles after it
    for (cycle = 0; cycle < SWEEP_CYCLES + AFTER_CYCLES; cycle++) begin
      @(negedge clk);
      if (ready_cycle < 0 && ing_tready === 1'b1) begin
        ready_cycle = cycle + 1;
      end
    end

    // Results
    if (ready_cycle < 0) begin
      $error("reset_known: ing_tready never rose within %0d cycles of the release", SWEEP_CYCLES + AFTER_CYCLES);
    end else begin
      $display("reset_known: ing_tready rose %0d cycles after the release", ready_cycle);
    end
    if (unknowns > 0 || ready_cycle < 0) begin
      $error("reset_known: FAIL, %0d unknown control samples", unknowns);
      $fatal(1);
    end
    $display("reset_known: PASS, every control output known from the assertion on");
    $finish;
  end

  // ===================================================================
  // Check
  // ===================================================================

  task automatic check(string name, logic [19:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20) begin
        $display("reset_known: %t  %s is %0b", $realtime, name, value);
      end
    end
  endtask

  // Sampled 1 ns after each clock edge, from the assertion on
  always @(clk) begin
    if (checking) begin
      #1;
      check("ing_tready", ing_tready);
      check("egr_tvalid", egr_tvalid);
      check("egr_tlast",  egr_tlast);
      check("job0_valid", job0_valid);
      check("job1_valid", job1_valid);
      check("cpl0_ready", cpl0_ready);
      check("cpl1_ready", cpl1_ready);
      // A netlist's scan outputs are the last flip-flops of their chains,
      // which hold data and have no reset, so only the RTL ties them
`ifndef RESET_NETLIST
      check("scan_out",   scan_out);
`endif
    end
  end

endmodule
