// ---------------------------------------------------------------------
// engine_reset_tb.sv    Four-state reset check of the engine RTL
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module engine_reset_tb;

  localparam real PERIOD_NS     = 8.0;
  localparam int  RESET_EDGES   = 4;
  localparam int  IDLE_CYCLES   = 560;

  // ===================================================================
  // Clock and ports
  // ===================================================================

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  logic         pkt_valid;
  logic         pkt_sop;
  logic         pkt_eop;
  logic [127:0] pkt_data;
  logic [63:0]  pkt_desc;
  logic         pkt_credit;
  logic         out_valid;
  logic [63:0]  out_data;
  logic         out_last;
  logic         out_ordered;
  logic [3:0]   out_thread;
  logic         out_credit;
  logic         out_permit_valid;
  logic [3:0]   out_permit_thread;
  logic         fill_req_valid;
  logic [8:0]   fill_req_sa;
  logic         fill_rsp_valid;
  logic         fill_rsp_own;
  logic         fill_rsp_inval;
  logic [8:0]   fill_rsp_sa;
  logic [127:0] fill_rsp_data;
  logic         life_valid;
  logic [8:0]   life_sa;
  logic [15:0]  life_bytes;
  logic [23:0]  life_soft;
  logic [23:0]  life_hard;
  logic         life_ack;
  logic         seq_slot;
  logic         seq_req_valid;
  logic [1:0]   seq_req_op;
  logic [8:0]   seq_req_sa;
  logic [3:0]   seq_req_thread;
  logic         seq_req_esn;
  logic [63:0]  seq_req_seq;
  logic         seq_rsp_valid;
  logic [3:0]   seq_rsp_thread;
  logic         seq_rsp_ok;
  logic [63:0]  seq_rsp_seq;
  logic         job_valid;
  logic [127:0] job_data;
  logic         job_credit;
  logic         cpl_valid;
  logic [63:0]  cpl_data;

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  esp_engine dut (.*);

  // ===================================================================
  // Sequence
  // ===================================================================

  // Every input is unknown until the reset is asserted, and the data
  // inputs stay unknown afterwards, so that no control output can take
  // its value from idle data.
  int  unknowns;
  bit  checking;

  initial begin
    $timeformat(-9, 0, " ns", 8);
    rst_n             = 1'bx;
    scan_en           = 1'bx;
    test_mode         = 1'bx;
    scan_in           = 'x;
    pkt_valid         = 1'bx;
    pkt_sop           = 1'bx;
    pkt_eop           = 1'bx;
    pkt_data          = 'x;
    pkt_desc          = 'x;
    out_credit        = 1'bx;
    out_permit_valid  = 1'bx;
    out_permit_thread = 'x;
    fill_rsp_valid    = 1'bx;
    fill_rsp_own      = 1'bx;
    fill_rsp_inval    = 1'bx;
    fill_rsp_sa       = 'x;
    fill_rsp_data     = 'x;
    life_ack          = 1'bx;
    seq_slot          = 1'bx;
    seq_rsp_valid     = 1'bx;
    seq_rsp_thread    = 'x;
    seq_rsp_ok        = 1'bx;
    seq_rsp_seq       = 'x;
    job_credit        = 1'bx;
    cpl_valid         = 1'bx;
    cpl_data          = 'x;
    checking          = 1'b0;
    unknowns          = 0;

    repeat (2) @(negedge clk);

    // Reset at the minimum length, idle inputs from its assertion on
    rst_n            = 1'b0;
    scan_en          = 1'b0;
    test_mode        = 1'b0;
    scan_in          = '0;
    pkt_valid        = 1'b0;
    out_credit       = 1'b0;
    out_permit_valid = 1'b0;
    fill_rsp_valid   = 1'b0;
    life_ack         = 1'b0;
    seq_slot         = 1'b0;
    seq_rsp_valid    = 1'b0;
    job_credit       = 1'b0;
    cpl_valid        = 1'b0;
    #1 checking = 1'b1;
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    repeat (IDLE_CYCLES) @(negedge clk);

    // Results
    if (unknowns > 0) begin
      $error("reset_known: FAIL, %0d unknown control samples", unknowns);
      $fatal(1);
    end
    $display("reset_known: PASS, every control output known from the assertion on");
    $finish;
  end

  // ===================================================================
  // Check
  // ===================================================================

  task automatic check(string name, logic [3:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20) begin
        $display("reset_known: %t  %s is %0b", $realtime, name, value);
      end
    end
  endtask

  // Sampled 1 ns after each clock edge, from the assertion on. Some of
  // these outputs are combinational behind their flops.
  always @(clk) begin
    if (checking) begin
      #1;
      check("pkt_credit",     pkt_credit);
      check("out_valid",      out_valid);
      check("out_last",       out_last);
      check("fill_req_valid", fill_req_valid);
      check("life_valid",     life_valid);
      check("seq_req_valid",  seq_req_valid);
      check("job_valid",      job_valid);
      // A netlist's scan outputs are the last flip-flops of their chains,
      // which hold data and have no reset, so only the RTL ties them
`ifndef RESET_NETLIST
      check("scan_out",       scan_out);
`endif
    end
  end

endmodule
