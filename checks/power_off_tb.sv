//------------------------------------------------------------------------------
// power_off_tb.sv  Power-off simulation of the tiles
//------------------------------------------------------------------------------

`timescale 1ns/1ps

module power_off_tb;
  import srt_model_pkg::*;

  localparam real CLK_PERIOD       = 1.25;
  localparam real FAB_PERIOD       = 1.0;
  localparam int  RESET_CYCLES_MIN = 4;
  localparam int  ACK_LIMIT        = 8000;
  localparam int  ACK_AFTER_RESET  = 12;
  localparam int  WAKE_LIMIT       = 64;
  localparam int  DRAIN_LIMIT      = 20000;
  localparam int  OFF_CYCLES       = 200;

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
  // Clocks and failures
  //----------------------------------------------------------------------------

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #0.41;
    forever #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  int failures = 0;

  function void fail(string message);
    failures++;
    $display("POWER OFF FAIL time=%0.3f ns: %s", $realtime, message);
    if (failures >= 20) begin
      $display("POWER OFF FAIL: too many failures");
      $finish;
    end
  endfunction

  //----------------------------------------------------------------------------
  // Supply of the tiles
  //----------------------------------------------------------------------------
  // While VDD_SORT is off every tile output is unknown, and so are the rows
  // and the sequencer, which hold unknown values after power-up until the
  // tile reset clears them.
  bit tiles_off = 1'b0;

  `define TILE_SUPPLY(t) \
    always @(tiles_off) \
      if (tiles_off) begin \
        force dut.u_tile_``t.key_ready      = 1'bx; \
        force dut.u_tile_``t.run_valid      = 1'bx; \
        force dut.u_tile_``t.run_key        = 'x; \
        force dut.u_tile_``t.run_slot       = 'x; \
        force dut.u_tile_``t.run_last       = 1'bx; \
        force dut.u_tile_``t.run_empty      = 1'bx; \
        force dut.u_tile_``t.scan_out       = 'x; \
        force dut.u_tile_``t.fifo_count     = 'x; \
        force dut.u_tile_``t.step           = 'x; \
        force dut.u_tile_``t.fill_row       = 1'bx; \
        force dut.u_tile_``t.fill_closed    = 1'bx; \
        force dut.u_tile_``t.unload_pending = 1'bx; \
      end else begin \
        release dut.u_tile_``t.key_ready; \
        release dut.u_tile_``t.run_valid; \
        release dut.u_tile_``t.run_key; \
        release dut.u_tile_``t.run_slot; \
        release dut.u_tile_``t.run_last; \
        release dut.u_tile_``t.run_empty; \
        release dut.u_tile_``t.scan_out; \
        release dut.u_tile_``t.fifo_count; \
        release dut.u_tile_``t.step; \
        release dut.u_tile_``t.fill_row; \
        release dut.u_tile_``t.fill_closed; \
        release dut.u_tile_``t.unload_pending; \
      end \
    for (genvar r = 0; r < 2; r++) begin : g_tile_``t``_row \
      for (genvar c = 0; c < CELLS_PER_ROW; c++) begin : g_cell \
        always @(tiles_off) \
          if (tiles_off) begin \
            force dut.u_tile_``t.g_row[r].u_row.g_cell[c].cell_valid = 1'bx; \
            force dut.u_tile_``t.g_row[r].u_row.g_cell[c].cell_key   = 'x; \
          end else begin \
            release dut.u_tile_``t.g_row[r].u_row.g_cell[c].cell_valid; \
            release dut.u_tile_``t.g_row[r].u_row.g_cell[c].cell_key; \
          end \
      end \
    end

  `TILE_SUPPLY(0)
  `TILE_SUPPLY(1)
  `TILE_SUPPLY(2)
  `TILE_SUPPLY(3)
  `TILE_SUPPLY(4)
  `TILE_SUPPLY(5)
  `TILE_SUPPLY(6)
  `TILE_SUPPLY(7)

  //----------------------------------------------------------------------------
  // Clamp and register checks
  //----------------------------------------------------------------------------

  wire [159:0] clamped_control = {dut.key_ready, dut.run_valid, dut.run_last, dut.run_empty, scan_out[127:0]};
  wire [711:0] clamped_data    = {dut.run_key, dut.run_slot};

  // Registers that the clamped outputs feed, the power controller and the
  // outputs. Valid bits, pointers and states must never be unknown.
  wire [63:0] leaf_control;
  wire [55:0] node_control;
  wire [15:0] tile_use;

  for (genvar t = 0; t < 8; t++) begin : g_leaf_view
    assign leaf_control[8*t +: 8] = {dut.u_merge.g_leaf[t].pointer, dut.u_merge.g_leaf[t].main_valid,
                                     dut.u_merge.g_leaf[t].main_last, dut.u_merge.g_leaf[t].main_empty,
                                     dut.u_merge.g_leaf[t].skid_valid, dut.u_merge.run_ready[t]};
    assign tile_use[2*t +: 2]     = {dut.g_tile_use[t].filling, dut.g_tile_use[t].rows_open != 3'd0};
  end

  for (genvar n = 0; n < 7; n++) begin : g_node_view
    assign node_control[8*n +: 8] = {dut.u_merge.g_node[n].u_node.out_valid,
                                     dut.u_merge.g_node[n].u_node.out_last,
                                     dut.u_merge.g_node[n].u_node.out_empty,
                                     dut.u_merge.g_node[n].u_node.a_done,
                                     dut.u_merge.g_node[n].u_node.b_done,
                                     dut.u_merge.g_node[n].u_node.skid_valid,
                                     2'b00};
  end

  wire [151:0] top_control = {leaf_control, node_control, tile_use,
                              dut.u_key_deal.key_valid, dut.u_key_deal.key_close};
  wire [45:0]  pwr_control = {dut.u_pwr_ctrl.state, dut.u_pwr_ctrl.count, dut.u_pwr_ctrl.iso_en,
                              dut.u_pwr_ctrl.tile_rst_n, dut.u_pwr_ctrl.clocks_on,
                              dut.u_pwr_ctrl.accept_stop, dut.u_merge.u_fifo.store_count,
                              dut.u_merge.u_fifo.out_valid, dut.u_out_pack.held, dut.u_out_pack.count,
                              dut.u_out_pack.write_select, dut.u_out_pack.read_select,
                              dut.u_out_pack.position};
  wire [20:0]  port_control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, pmu_sleep_ack, bist_done,
                               bist_fail, stat_busy, stat_err_partial, stat_err_count, stat_err_bist,
                               stat_err_wait, stat_slots_used};

  // Key and slot registers of the merge leaves and nodes
  wire [1439:0] leaf_data;
  wire [727:0]  node_data;

  for (genvar t = 0; t < 8; t++) begin : g_leaf_data
    assign leaf_data[180*t +: 180] = {dut.u_merge.g_leaf[t].main_key, dut.u_merge.g_leaf[t].main_slot,
                                      dut.u_merge.g_leaf[t].skid_key, dut.u_merge.g_leaf[t].skid_slot,
                                      2'b00};
  end

  for (genvar n = 0; n < 7; n++) begin : g_node_data
    assign node_data[104*n +: 104] = {dut.u_merge.g_node[n].u_node.out_key,
                                      dut.u_merge.g_node[n].u_node.out_slot, 15'd0};
  end

  // A key register of a leaf can still hold an unknown value that an
  // unloaded head register of the tile passed on after the last power-up.
  // No bit may become unknown while the tiles are off.
  localparam int DATA_BITS = 1440 + 728;

  int                 isolated_edges = 0;
  bit [DATA_BITS-1:0] unknown_before;

  function automatic bit [DATA_BITS-1:0] unknown_bits(logic [DATA_BITS-1:0] value);
    bit [DATA_BITS-1:0] map;
    for (int b = 0; b < DATA_BITS; b++)
      map[b] = $isunknown(value[b]);
    return map;
  endfunction

  always @(posedge tiles_off)
    unknown_before = unknown_bits({leaf_data, node_data});

  always @(negedge clk) begin
    if (tiles_off) begin
      isolated_edges++;
      if (dut.iso_en !== 1'b1)
        fail("tiles off while isolation is not set");
      if (clamped_control !== '0 || clamped_data !== '0)
        fail("a clamped tile output is not 0");
      if ((unknown_bits({leaf_data, node_data}) & ~unknown_before) != '0)
        fail("a key or slot register of the merge tree became unknown while the tiles are off");
    end
    if ($isunknown({top_control, pwr_control}))
      fail($sformatf("unknown top register: leaves %h nodes %h power %h", leaf_control, node_control, pwr_control));
    if (rst_n && $isunknown(port_control))
      fail($sformatf("unknown control output %b", port_control));
  end

  //----------------------------------------------------------------------------
  // Input driver and output scoreboard
  //----------------------------------------------------------------------------

  typedef struct {
    beat_data_t data;
    beat_keep_t keep;
    bit         last;
  } input_beat_t;

  srt_model    model = new();
  input_beat_t input_queue[$];
  longint      beats_in = 0;
  longint      beats_out = 0;
  int          runs_out = 0;

  always @(posedge clk) begin
    if (rst_n && s_axis_tvalid && s_axis_tready) begin
      model.put_beat(s_axis_tdata, s_axis_tkeep, s_axis_tlast, s_axis_tuser);
      beats_in++;
    end
    if (!rst_n) begin
      s_axis_tvalid <= 1'b0;
    end else if (!s_axis_tvalid || s_axis_tready) begin
      s_axis_tvalid <= 1'b0;
      if (input_queue.size() != 0) begin
        s_axis_tdata  <= input_queue[0].data;
        s_axis_tkeep  <= input_queue[0].keep;
        s_axis_tlast  <= input_queue[0].last;
        s_axis_tuser  <= 1'b0;
        s_axis_tvalid <= 1'b1;
        void'(input_queue.pop_front());
      end
    end
  end

  always @(posedge clk) begin
    output_beat_t expected;
    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      if (model.expected.size() == 0) begin
        fail("output beat with none expected");
      end else begin
        expected = model.expected.pop_front();
        if (m_axis_tkeep !== expected.keep || m_axis_tlast !== expected.last)
          fail($sformatf("beat %0d: tkeep %h tlast %b, expected %h %b", beats_out, m_axis_tkeep,
                         m_axis_tlast, expected.keep, expected.last));
        for (int k = 0; k < BEAT_BYTES; k++)
          if (expected.keep[k] && m_axis_tdata[8*k +: 8] !== expected.data[8*k +: 8]) begin
            fail($sformatf("beat %0d byte %0d: %h, expected %h", beats_out, k,
                           m_axis_tdata[8*k +: 8], expected.data[8*k +: 8]));
            break;
          end
        if (expected.last)
          runs_out++;
      end
      beats_out++;
    end
    m_axis_tready <= ($urandom % 5) != 0;
  end

  always @(posedge fab_clk) begin
    fab_in_valid <= $urandom % 2;
    fab_in_data  <= {8{$urandom}};
  end

  // Records of random bytes. few_keys draws every key from four values, so
  // that equal keys meet on one tile and across tiles.
  function void send_job(int records, bit few_keys);
    byte unsigned stream[$];
    bit [79:0]    keys [4];
    input_beat_t  beat;
    int           count;
    int           pick;

    for (int s = 0; s < 4; s++)
      keys[s] = {$urandom, $urandom, $urandom};
    for (int r = 0; r < records; r++) begin
      pick = $urandom % 4;
      for (int k = 0; k < RECORD_BYTES; k++)
        if (few_keys && k < KEY_BYTES)
          stream.push_back(keys[pick][79-8*k -: 8]);
        else
          stream.push_back(8'($urandom));
    end

    while (stream.size() != 0) begin
      count     = (stream.size() < BEAT_BYTES) ? stream.size() : BEAT_BYTES;
      beat.data = '0;
      for (int k = 0; k < count; k++)
        beat.data[8*k +: 8] = stream.pop_front();
      beat.keep = leading_ones(count);
      beat.last = stream.size() == 0;
      input_queue.push_back(beat);
    end
  endfunction

  //----------------------------------------------------------------------------
  // Sequencing helpers
  //----------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_ack(logic level, int limit, string label);
    int waited;
    waited = 0;
    while (pmu_sleep_ack !== level && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (pmu_sleep_ack !== level)
      fail($sformatf("%s: pmu_sleep_ack not %b after %0d cycles", label, level, limit));
  endtask

  task automatic wait_drained(string label);
    int waited;
    waited = 0;
    while ((input_queue.size() != 0 || s_axis_tvalid || model.expected.size() != 0) && waited < DRAIN_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (model.expected.size() != 0 || input_queue.size() != 0)
      fail($sformatf("%s: %0d input beats and %0d output beats left", label,
                     input_queue.size(), model.expected.size()));
  endtask

  // rst_n falls between edges and lasts the given number of cycles
  task automatic pulse_reset(int cycles);
    #(CLK_PERIOD * 0.35);
    rst_n = 1'b0;
    input_queue.delete();
    model.reset();
    #(CLK_PERIOD * cycles);
    rst_n = 1'b1;
  endtask

  // The board switches VDD_SORT only while request and acknowledge are high
  task automatic power_cycle(string label);
    if (!(pmu_sleep_req && pmu_sleep_ack === 1'b1))
      fail($sformatf("%s: tiles switched off outside the handshake", label));
    tiles_off = 1'b1;
    wait_cycles(OFF_CYCLES);
  endtask

  task automatic power_up_and_wake(string label);
    tiles_off = 1'b0;
    wait_cycles(10);
    #(CLK_PERIOD * 0.2);
    pmu_sleep_req = 1'b0;
    wait_ack(1'b0, WAKE_LIMIT, label);
  endtask

  //----------------------------------------------------------------------------
  // Sequence
  //----------------------------------------------------------------------------

  initial begin
    static int offsets [6] = '{1, 8, 16, 18, 19, 21};

    pulse_reset(RESET_CYCLES_MIN);
    fab_rst_n = 1'b0;
    #(FAB_PERIOD * RESET_CYCLES_MIN);
    fab_rst_n = 1'b1;
    wait_cycles(40);

    // Sleep request in the middle of a job, which completes first
    send_job(1000, 1'b0);
    while (beats_in < 780)
      @(posedge clk);
    #(CLK_PERIOD * 0.6);
    pmu_sleep_req = 1'b1;
    wait_ack(1'b1, ACK_LIMIT, "request in mid-job");
    wait_drained("request in mid-job");
    if (beats_in != 1563)
      fail($sformatf("request in mid-job: %0d beats taken, the job has 1563", beats_in));

    // Tiles off, then rst_n at its minimum length while asleep
    power_cycle("asleep");
    pulse_reset(RESET_CYCLES_MIN);
    wait_ack(1'b1, ACK_AFTER_RESET, "rst_n while asleep");
    wait_cycles(OFF_CYCLES);
    power_up_and_wake("wake after rst_n while asleep");

    // Sort after power-up against the model
    send_job(500, 1'b0);
    send_job(300, 1'b1);
    send_job(7, 1'b1);
    wait_drained("after power-up");

    // rst_n in each phase of the wake sequence, with the tiles just powered
    foreach (offsets[i]) begin
      #(CLK_PERIOD * 0.3);
      pmu_sleep_req = 1'b1;
      wait_ack(1'b1, ACK_LIMIT, "sleep before a reset in the wake");
      power_cycle("asleep");
      tiles_off = 1'b0;
      wait_cycles(10);
      #(CLK_PERIOD * 0.2);
      pmu_sleep_req = 1'b0;
      wait_cycles(offsets[i]);
      pulse_reset(RESET_CYCLES_MIN);
      wait_cycles(40);
      if (pmu_sleep_ack !== 1'b0 || s_axis_tready !== 1'b1)
        fail($sformatf("reset %0d cycles into the wake: not awake 40 cycles later", offsets[i]));
      send_job(210, offsets[i] % 2 == 1);
      wait_drained("reset in the wake");
    end

    $display("power_off: %0d beats in, %0d beats out in %0d runs, %0d isolated cycles checked",
             beats_in, beats_out, runs_out, isolated_edges);
    if (runs_out < 15)
      fail($sformatf("%0d runs out, at least 15 expected", runs_out));
    if (failures == 0)
      $display("POWER OFF PASS");
    else
      $display("POWER OFF FAIL: %0d failures", failures);
    $finish;
  end

  initial begin
    #400000;
    fail("time-out");
    $display("POWER OFF FAIL: time-out");
    $finish;
  end

endmodule
