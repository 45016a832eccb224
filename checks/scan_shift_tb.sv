//------------------------------------------------------------------------------
// scan_shift_tb.sv  Shift through every scan chain of the netlist
//------------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 10.0;
  localparam int  CHAINS       = 178;
  localparam int  LENGTH_MAX   = 350;
  localparam int  MARK_BITS    = 32;
  localparam int  SHIFT_CYCLES = LENGTH_MAX + MARK_BITS + 8;

  //----------------------------------------------------------------------------
  // Unit under test, in shift mode
  //----------------------------------------------------------------------------

  logic               clk = 1'b0;
  logic               fab_clk = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;
  wire  [511:0]       m_axis_tdata;
  wire  [63:0]        m_axis_tkeep;
  wire  [255:0]       fab_out_data;
  wire  [9:0]         stat_slots_used;
  wire                s_axis_tready, m_axis_tlast, m_axis_tvalid, fab_out_valid, pmu_sleep_ack;
  wire                bist_done, bist_fail, stat_busy, stat_err_partial, stat_err_count;
  wire                stat_err_bist, stat_err_wait;

  mersin_srt dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .fab_clk          (fab_clk),
    .fab_rst_n        (1'b1),
    .s_axis_tdata     (512'd0),
    .s_axis_tkeep     (64'd0),
    .s_axis_tlast     (1'b0),
    .s_axis_tuser     (1'b0),
    .s_axis_tvalid    (1'b0),
    .s_axis_tready    (s_axis_tready),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tkeep     (m_axis_tkeep),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (1'b0),
    .fab_in_data      (256'd0),
    .fab_in_valid     (1'b0),
    .fab_out_data     (fab_out_data),
    .fab_out_valid    (fab_out_valid),
    .pmu_sleep_req    (1'b0),
    .pmu_sleep_ack    (pmu_sleep_ack),
    .bist_start       (1'b0),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .stat_busy        (stat_busy),
    .stat_err_partial (stat_err_partial),
    .stat_err_count   (stat_err_count),
    .stat_err_bist    (stat_err_bist),
    .stat_err_wait    (stat_err_wait),
    .stat_slots_used  (stat_slots_used),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Both clocks shift at 10 ns, in phase
  always #(SHIFT_PERIOD / 2.0) clk = ~clk;
  always #(SHIFT_PERIOD / 2.0) fab_clk = ~fab_clk;

  //----------------------------------------------------------------------------
  // Marker shift
  //----------------------------------------------------------------------------
  // Every chain is flushed with zeros, then gets a marker of its own followed
  // by zeros. The marker must leave the chain whole, or inverted where the
  // chain passes an odd number of inverting flops, after as many cycles as
  // the chain has flops, and at most LENGTH_MAX.
  bit [MARK_BITS-1:0] marker [CHAINS];
  bit [SHIFT_CYCLES-1:0] seen [CHAINS];
  bit                    inverted [CHAINS];
  int                    failures = 0;

  // Bit k of the marker leaves a chain of n flops at the edge of cycle k+n-1
  function automatic int chain_length(int chain);
    for (int length = 1; length <= LENGTH_MAX; length++) begin
      inverted[chain] = seen[chain][length - 1 +: MARK_BITS] == ~marker[chain];
      if (seen[chain][length - 1 +: MARK_BITS] == marker[chain] || inverted[chain])
        return length;
    end
    return -1;
  endfunction

  initial begin
    int length;
    int longest;

    foreach (marker[c])
      marker[c] = {$urandom} | 32'h8000_0001;

    // Flush
    repeat (LENGTH_MAX + 8)
      @(negedge clk);
    if ($isunknown(scan_out)) begin
      failures++;
      $display("SCAN SHIFT FAIL: scan_out %h unknown after the zero flush", scan_out);
    end

    // Marker in, then zeros
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = (cycle < MARK_BITS) ? marker[c][cycle] : 1'b0;
      @(posedge clk);
      #1;
      for (int c = 0; c < CHAINS; c++)
        seen[c][cycle] = (scan_out[c] === 1'b1);
      @(negedge clk);
    end

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length = chain_length(c);
      if (length < 0) begin
        failures++;
        $display("SCAN SHIFT FAIL: chain %0d (scan_in[%0d]) did not return its marker within %0d cycles",
                 c, c, LENGTH_MAX);
      end else begin
        $display("scan_shift: chain %0d length %0d%s", c, length, inverted[c] ? ", inverted" : "");
        if (length > longest)
          longest = length;
      end
    end

    $display("scan_shift: %0d chains, longest %0d flops", CHAINS, longest);
    if (failures == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL: %0d failures", failures);
    $finish;
  end

endmodule
