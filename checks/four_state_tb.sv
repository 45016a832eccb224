//------------------------------------------------------------------------------
// four_state_tb.sv  Boot from unknown flops, control outputs known
//------------------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD       = 1.25;
  localparam real FAB_PERIOD       = 1.0;
  localparam int  RESET_CYCLES_MIN = 4;
  localparam int  READY_LIMIT      = 40;
  localparam int  ACK_LIMIT        = 2000;
  localparam int  BIST_LIMIT       = 3000;
  localparam int  RECORD_BYTES     = 100;
  localparam int  BEAT_BYTES       = 64;

  //----------------------------------------------------------------------------
  // Unit under test
  //----------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         fab_clk = 1'b0;
  logic         fab_rst_n = 1'b1;
  logic [511:0] s_axis_tdata = '0;
  logic [63:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tuser = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  wire  [511:0] m_axis_tdata;
  wire  [63:0]  m_axis_tkeep;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [255:0] fab_in_data = '0;
  logic         fab_in_valid = 1'b0;
  wire  [255:0] fab_out_data;
  wire          fab_out_valid;
  logic         pmu_sleep_req = 1'b0;
  wire          pmu_sleep_ack;
  logic         bist_start = 1'b0;
  wire          bist_done;
  wire          bist_fail;
  wire          stat_busy;
  wire          stat_err_partial;
  wire          stat_err_count;
  wire          stat_err_bist;
  wire          stat_err_wait;
  wire  [9:0]   stat_slots_used;
  logic         scan_en = 1'b0;
  logic [177:0] scan_in = '0;
  wire  [177:0] scan_out;

  mersin_srt dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .fab_clk          (fab_clk),
    .fab_rst_n        (fab_rst_n),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tkeep     (s_axis_tkeep),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tkeep     (m_axis_tkeep),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .fab_in_data      (fab_in_data),
    .fab_in_valid     (fab_in_valid),
    .fab_out_data     (fab_out_data),
    .fab_out_valid    (fab_out_valid),
    .pmu_sleep_req    (pmu_sleep_req),
    .pmu_sleep_ack    (pmu_sleep_ack),
    .bist_start       (bist_start),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .stat_busy        (stat_busy),
    .stat_err_partial (stat_err_partial),
    .stat_err_count   (stat_err_count),
    .stat_err_bist    (stat_err_bist),
    .stat_err_wait    (stat_err_wait),
    .stat_slots_used  (stat_slots_used),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  //----------------------------------------------------------------------------
  // Clocks and failure count
  //----------------------------------------------------------------------------

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #0.37;
    forever #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  int failures = 0;
  int reset_edges = 0;
  bit core_checked = 1'b0;
  bit fab_checked = 1'b0;

  function void fail(string message);
    failures++;
    $display("FOUR STATE FAIL time=%0.3f ns: %s", $realtime, message);
  endfunction

  //----------------------------------------------------------------------------
  // Checks at every edge
  //----------------------------------------------------------------------------
  // Outputs are judged from the first edge after each reset falls. Before
  // that edge the synchronous resets have not acted yet.
  wire [20:0] control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, pmu_sleep_ack, bist_done,
                         bist_fail, stat_busy, stat_err_partial, stat_err_count, stat_err_bist,
                         stat_err_wait, stat_slots_used};

  always @(negedge clk) begin
    if (core_checked) begin
      if ($isunknown(control))
        fail($sformatf("control output unknown: ready=%b valid=%b last=%b ack=%b done=%b fail=%b busy=%b flags=%b slots=%b",
                       s_axis_tready, m_axis_tvalid, m_axis_tlast, pmu_sleep_ack, bist_done, bist_fail,
                       stat_busy, {stat_err_partial, stat_err_count, stat_err_bist, stat_err_wait},
                       stat_slots_used));
      else if (!rst_n && reset_edges > 0 && control != '0)
        fail($sformatf("control outputs %h in reset, expected 0", control));
    end
    if (!rst_n && s_axis_tready !== 1'b0)
      fail("s_axis_tready not 0 while rst_n is low");
  end

  always @(negedge fab_clk) begin
    if (fab_checked && $isunknown(fab_out_valid))
      fail("fab_out_valid unknown");
    if (fab_checked && !fab_rst_n && fab_out_valid)
      fail("fab_out_valid high in fab reset");
  end

  always @(posedge clk) begin
    reset_edges <= rst_n ? 0 : reset_edges + 1;
    if (!rst_n)
      core_checked <= 1'b1;
  end

  always @(posedge fab_clk)
    if (!fab_rst_n)
      fab_checked <= 1'b1;

  //----------------------------------------------------------------------------
  // Stimulus
  //----------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  localparam int READY = 0;
  localparam int ACK   = 1;
  localparam int DONE  = 2;

  function logic watched(int which);
    case (which)
      READY:   return s_axis_tready;
      ACK:     return pmu_sleep_ack;
      default: return bist_done;
    endcase
  endfunction

  task automatic wait_for(int which, logic level, int limit, string label);
    int waited;
    waited = 0;
    while (watched(which) !== level && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (watched(which) !== level)
      fail($sformatf("%s: not %b after %0d cycles", label, level, limit));
  endtask

  // Both resets fall between edges, so that their asynchronous clears act
  task automatic pulse_resets(int cycles);
    #(CLK_PERIOD * 0.3);
    rst_n     = 1'b0;
    fab_rst_n = 1'b0;
    #(CLK_PERIOD * cycles);
    rst_n     = 1'b1;
    fab_rst_n = 1'b1;
  endtask

  // A job of whole records with random bytes, offered one beat a cycle
  task automatic send_job(int records);
    byte unsigned stream[$];
    int           count;
    for (int i = 0; i < records * RECORD_BYTES; i++)
      stream.push_back(8'($urandom));
    while (stream.size() != 0) begin
      count = (stream.size() < BEAT_BYTES) ? stream.size() : BEAT_BYTES;
      s_axis_tdata  <= '0;
      for (int k = 0; k < count; k++)
        s_axis_tdata[8*k +: 8] <= stream.pop_front();
      s_axis_tkeep  <= (count == BEAT_BYTES) ? '1 : (64'd1 << count) - 64'd1;
      s_axis_tlast  <= stream.size() == 0;
      s_axis_tuser  <= 1'b0;
      s_axis_tvalid <= 1'b1;
      @(posedge clk);
      while (!s_axis_tready)
        @(posedge clk);
    end
    s_axis_tvalid <= 1'b0;
  endtask

  task automatic wait_drained(string label);
    int waited;
    waited = 0;
    while ((stat_busy !== 1'b0 || m_axis_tvalid !== 1'b0) && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (stat_busy !== 1'b0 || m_axis_tvalid !== 1'b0)
      fail($sformatf("%s: unit not idle", label));
  endtask

  always @(posedge clk)
    m_axis_tready <= ($urandom % 4) != 0;

  int output_beats = 0;
  int output_runs = 0;

  always @(posedge clk)
    if (rst_n && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      output_beats++;
      if (m_axis_tlast === 1'b1)
        output_runs++;
    end

  always @(posedge fab_clk) begin
    fab_in_valid <= $urandom % 2;
    fab_in_data  <= {8{$urandom}};
  end

  //----------------------------------------------------------------------------
  // Sequence
  //----------------------------------------------------------------------------

  initial begin
    // Every flop, tile flops included, starts unknown
    #0.1;
    if (!$isunknown({dut.u_tile_0.run_valid, dut.u_tile_7.key_ready,
                     dut.u_tile_3.g_row[1].u_row.g_cell[0].cell_valid,
                     dut.u_pwr_ctrl.state, dut.u_out_pack.m_axis_tvalid}))
      fail("flops do not start unknown");

    // Power-on reset at the minimum length
    pulse_resets(RESET_CYCLES_MIN);
    wait_for(READY, 1'b1, READY_LIMIT, "wake after reset");
    if ($isunknown(dut.u_tile_3.g_row[1].u_row.g_cell[0].cell_valid))
      fail("tile row still unknown after the wake sequence");

    // Traffic, a memory test and a sleep cycle
    send_job(40);
    send_job(3);
    wait_drained("first jobs");
    @(posedge clk);
    bist_start <= 1'b1;
    @(posedge clk);
    bist_start <= 1'b0;
    wait_for(DONE, 1'b1, BIST_LIMIT, "memory test");
    if (bist_fail !== 1'b0)
      fail("memory test failed");
    pmu_sleep_req <= 1'b1;
    wait_for(ACK, 1'b1, ACK_LIMIT, "sleep");
    wait_cycles(20);
    pmu_sleep_req <= 1'b0;
    wait_for(ACK, 1'b0, 64, "wake");
    wait_for(READY, 1'b1, 8, "input after wake");

    // Both resets again in mid-job
    fork
      send_job(60);
      begin
        wait_cycles(30);
        pulse_resets(RESET_CYCLES_MIN);
      end
    join_any
    disable fork;
    s_axis_tvalid <= 1'b0;
    wait_for(READY, 1'b1, READY_LIMIT, "wake after the second reset");
    send_job(20);
    wait_drained("last job");

    $display("four_state: %0d output beats in %0d runs, %0.1f ns", output_beats, output_runs, $realtime);
    if (output_runs < 3)
      fail($sformatf("%0d runs out, at least 3 expected", output_runs));
    if (failures == 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL: %0d failures", failures);
    $finish;
  end

  initial begin
    #100000;
    fail("time-out");
    $display("FOUR STATE FAIL: time-out");
    $finish;
  end

endmodule
