//------------------------------------------------------------------------------
// srt_tb.sv  Top-level testbench of the sort unit
//------------------------------------------------------------------------------

`timescale 1ns/1ps

module srt_tb;
  import srt_model_pkg::*;

  //----------------------------------------------------------------------------
  // Bench constants
  //----------------------------------------------------------------------------

  localparam int RESET_CYCLES_MIN  = 4;
  localparam int SETTLE_CYCLES     = 4;
  localparam int TILE_RESET_CYCLES = 16;
  localparam int SLOTS             = 512;
  localparam int BIST_LIMIT        = 3000;
  localparam int ACK_LIMIT         = 2000;
  localparam int WAKE_LIMIT        = 64;
  localparam int WATCHDOG_CYCLES   = 4000;
  localparam int TEST_CYCLES_MAX   = 40000;
  localparam int BEATS_PER_GROUP   = 25;
  localparam int FULL_RUN          = 8 * CELLS_PER_ROW;
  localparam int RECORDS_PER_GROUP = 16;

  // Edges with the request high after which a new job may no longer start
  localparam int REQUEST_SEEN = 5;

  // Edges after release within which a sleeping controller raises ack again.
  // Below TILE_RESET_CYCLES, so a wake sequence run by mistake cannot pass.
  localparam int SLEEP_AFTER_RESET_MAX = 15;

  localparam int KEY_RANDOM     = 0;
  localparam int KEY_EQUAL      = 1;
  localparam int KEY_FEW        = 2;
  localparam int KEY_LAST_BYTE  = 3;
  localparam int KEY_FIRST_BYTE = 4;
  localparam int KEY_ASCENDING  = 5;
  localparam int KEY_DESCENDING = 6;
  localparam int KEY_EXTREMES   = 7;
  localparam int KEY_MODES      = 8;

  // Ordered by arrival parity, then by arrival. Never drawn by the random run.
  localparam int KEY_EVEN_FIRST = 8;
  localparam int KEY_ODD_FIRST  = 9;

  localparam int READY_ALWAYS = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;

  //----------------------------------------------------------------------------
  // Pseudo-random source
  //----------------------------------------------------------------------------

  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      repeat (4)
        void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  //----------------------------------------------------------------------------
  // Unit under test
  //----------------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         fab_clk;
  logic         fab_rst_n;
  logic [511:0] s_axis_tdata;
  logic [63:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic         s_axis_tuser;
  logic         s_axis_tvalid;
  wire          s_axis_tready;
  wire  [511:0] m_axis_tdata;
  wire  [63:0]  m_axis_tkeep;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  logic         m_axis_tready;
  logic [255:0] fab_in_data;
  logic         fab_in_valid;
  wire  [255:0] fab_out_data;
  wire          fab_out_valid;
  logic         pmu_sleep_req;
  wire          pmu_sleep_ack;
  logic         bist_start;
  wire          bist_done;
  wire          bist_fail;
  wire          stat_busy;
  wire          stat_err_partial;
  wire          stat_err_count;
  wire          stat_err_bist;
  wire          stat_err_wait;
  wire  [9:0]   stat_slots_used;
  logic         scan_en;
  logic [177:0] scan_in;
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
  // Run selection and failure reporting
  //----------------------------------------------------------------------------

  string        test_name;
  int           seed;
  real          period_ns;
  real          fab_phase_ns;
  int           failures;
  longint       cycle;
  srt_model     model;
  random_source stimulus;
  random_source ready_random;
  random_source fab_random;

  initial begin
    failures  = 0;
    cycle     = 0;
    test_name = "workload";
    seed      = 1;
    period_ns = 1.25;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    model        = new();
    stimulus     = new(64'(seed) * 64'd7919 + 64'd17);
    ready_random = new(64'(seed) * 64'd104729 + 64'd3);
    fab_random   = new(64'(seed) * 64'd15485863 + 64'd5);
    fab_phase_ns = 0.1 + 0.8 * real'(stimulus.range(0, 999)) / 1000.0;
  end

  function void fail(string message);
    failures++;
    $display("BENCH FAIL test=%s seed=%0d time=%0.3f ns cycle=%0d: %s",
             test_name, seed, $realtime, cycle, message);
    $error("%s", message);
    if (failures >= 20)
      $fatal(1, "too many failures");
  endfunction

  //----------------------------------------------------------------------------
  // Clocks
  //----------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    #1;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    fab_clk = 1'b0;
    #1;
    #(fab_phase_ns);
    forever begin
      #0.5;
      fab_clk = ~fab_clk;
    end
  end

  //----------------------------------------------------------------------------
  // Check state
  //----------------------------------------------------------------------------

  int  reset_low_edges;
  int  edges_since_release;
  int  req_high_edges;
  int  req_low_edges;
  bit  ack_previous;
  bit  done_previous;
  bit  flags_previous [4];
  int  ack_drain_deadline;
  int  ack_rises;

  bit  bist_running_tb;
  int  bist_running_edges;
  bit  bist_start_accepted;
  bit  err_bist_expected;
  bit  err_wait_expected;
  int  bist_tests_done;

  int  slots_peak;
  int  slots_nonzero_edges;
  int  output_wait_edges;
  bit  check_drain_output;

  bit  reset_seen;

  // Sleep requests at the edge of draining
  bit  sleep_edge_checks;
  bit  busy_previous;
  bit  bist_start_watched;

  // A clear is in the unit from its acceptance until stat_busy reads low
  // two edges or more later. A partial record dropped meanwhile may be
  // cleared with the rest, so partial_either accepts both values.
  bit       clear_window;
  int       clears_accepted;
  longint   clear_accept_cycle;
  bit       partial_either;
  int       clear_bist_offset;
  longint   bist_pulse_cycle;
  bit       status_logging;
  bit [4:0] status_log [longint];

  //----------------------------------------------------------------------------
  // Input driver and acceptance monitor
  //----------------------------------------------------------------------------

  typedef struct {
    beat_data_t data;
    beat_keep_t keep;
    bit         last;
    bit         user;
    int         gap;     // idle cycles before the beat
  } input_beat_t;

  input_beat_t input_queue[$];
  bit          input_hold;
  int          input_idle_percent;
  int          idle_remaining;

  longint      beats_accepted;
  longint      last_progress;
  bit          job_open_tb;
  int          job_open_edges;
  bit          record_accepts;
  longint      accept_cycles[$];

  function void present_beat(input_beat_t beat);
    s_axis_tdata  <= beat.data;
    s_axis_tkeep  <= beat.keep;
    s_axis_tlast  <= beat.last;
    s_axis_tuser  <= beat.user;
    s_axis_tvalid <= 1'b1;
  endfunction

  // Checks on every accepted beat, then the model
  function void accept_beat();
    bit clear_beat;

    if (req_high_edges >= REQUEST_SEEN && !job_open_tb)
      fail($sformatf("beat %0d accepted %0d edges after the sleep request with no job open",
                     beats_accepted, req_high_edges));
    if (pmu_sleep_ack)
      fail($sformatf("beat %0d accepted while pmu_sleep_ack is high", beats_accepted));
    if (bist_running_tb && bist_running_edges > 2)
      fail($sformatf("beat %0d accepted while the memory test runs", beats_accepted));
    if (edges_since_release < SETTLE_CYCLES + TILE_RESET_CYCLES)
      fail($sformatf("beat accepted %0d edges after rst_n release", edges_since_release));
    clear_beat = s_axis_tuser && s_axis_tdata[3:0] == 4'(STATUS_CLEAR);
    model.put_beat(s_axis_tdata, s_axis_tkeep, s_axis_tlast, s_axis_tuser);
    if (clear_beat) begin
      clears_accepted++;
      clear_window       = 1'b1;
      clear_accept_cycle = cycle;
      partial_either     = 1'b0;
      err_bist_expected  = 1'b0;
      err_wait_expected  = 1'b0;
      if (clear_bist_offset > 0)
        bist_pulse_cycle = cycle + clear_bist_offset;
    end
    job_open_tb = model.job_open;
    beats_accepted++;
    last_progress = cycle;
    if (record_accepts)
      accept_cycles.push_back(cycle);
  endfunction

  function void drive_input(bit taken);
    if (!rst_n) begin
      s_axis_tvalid <= 1'b0;
    end else if (!s_axis_tvalid || taken) begin
      s_axis_tvalid <= 1'b0;
      if (!input_hold && input_queue.size() != 0) begin
        if (idle_remaining > 0) begin
          idle_remaining--;
        end else if (input_queue[0].gap > 0) begin
          input_queue[0].gap--;
        end else begin
          present_beat(input_queue.pop_front());
          while (input_idle_percent != 0 && stimulus.chance(input_idle_percent) && idle_remaining < 8)
            idle_remaining++;
        end
      end
    end
  endfunction

  //----------------------------------------------------------------------------
  // Output ready patterns
  //----------------------------------------------------------------------------

  int ready_mode;
  int ready_percent;
  int burst_remaining;

  function void drive_ready();
    case (ready_mode)
      READY_ALWAYS: m_axis_tready <= 1'b1;
      READY_LOW:    m_axis_tready <= 1'b0;
      READY_RANDOM: m_axis_tready <= ready_random.chance(ready_percent);
      default: begin
        if (burst_remaining > 0) begin
          burst_remaining--;
        end else begin
          m_axis_tready   <= ~m_axis_tready;
          burst_remaining = ready_random.range(0, m_axis_tready ? 12 : 40);
        end
      end
    endcase
  endfunction

  //----------------------------------------------------------------------------
  // Output scoreboard
  //----------------------------------------------------------------------------

  longint beats_output;
  int     records_output;
  int     output_runs;
  int     output_run_beat;
  int     output_run_bytes;

  // Steady-state window of the workload: from the first beat of run
  // gap_run_first to the last beat of run gap_run_final
  int     gap_run_first;
  int     gap_run_final;
  bit     gap_window;
  bit     gap_window_done;
  int     output_gaps;

  function string byte_dump(beat_data_t data, int from, int count);
    string text;
    text = "";
    for (int k = from; k < from + count && k < BEAT_BYTES; k++)
      text = {text, $sformatf("%02x", data[8*k +: 8])};
    return text;
  endfunction

  function void check_output_beat();
    output_beat_t expected;
    int           bytes;
    int           first_bad;
    int           window;

    if (model.expected.size() == 0) begin
      fail($sformatf("unexpected output beat (run %0d beat %0d): tkeep=%016h tlast=%0b data[0:15]=%s",
                     output_runs, output_run_beat, m_axis_tkeep, m_axis_tlast,
                     byte_dump(m_axis_tdata, 0, 16)));
      return;
    end
    expected = model.expected.pop_front();

    if (m_axis_tkeep != expected.keep || m_axis_tlast != expected.last)
      fail($sformatf("run %0d beat %0d: expected tkeep=%016h tlast=%0b, seen tkeep=%016h tlast=%0b",
                     output_runs, output_run_beat, expected.keep, expected.last,
                     m_axis_tkeep, m_axis_tlast));

    first_bad = -1;
    for (int k = 0; k < BEAT_BYTES; k++)
      if (expected.keep[k] && m_axis_tdata[8*k +: 8] != expected.data[8*k +: 8] && first_bad < 0)
        first_bad = k;
    if (first_bad >= 0) begin
      window = (first_bad / 16) * 16;
      fail($sformatf("run %0d beat %0d byte %0d (record %0d, byte %0d of it): expected %s seen %s (bytes %0d..%0d)",
                     output_runs, output_run_beat, first_bad,
                     (output_run_bytes + first_bad) / RECORD_BYTES,
                     (output_run_bytes + first_bad) % RECORD_BYTES,
                     byte_dump(expected.data, window, 16), byte_dump(m_axis_tdata, window, 16),
                     window, window + 15));
    end

    bytes = keep_count(expected.keep);
    records_output += (output_run_bytes + bytes) / RECORD_BYTES - output_run_bytes / RECORD_BYTES;

    if (output_runs == gap_run_first && output_run_beat == 0 && !gap_window_done)
      gap_window = 1'b1;
    if (expected.last && output_runs == gap_run_final && gap_window) begin
      gap_window      = 1'b0;
      gap_window_done = 1'b1;
    end

    beats_output++;
    last_progress = cycle;
    if (expected.last) begin
      output_runs++;
      output_run_beat  = 0;
      output_run_bytes = 0;
    end else begin
      output_run_beat++;
      output_run_bytes += bytes;
    end
  endfunction


  //----------------------------------------------------------------------------
  // Stream protocol
  //----------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   (m_axis_tvalid && !m_axis_tready) |=> m_axis_tvalid)
    else fail("m_axis_tvalid dropped without a transfer");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   (m_axis_tvalid && !m_axis_tready) |=> $stable({m_axis_tdata, m_axis_tkeep, m_axis_tlast}))
    else fail("m_axis payload changed while stalled");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   (s_axis_tvalid && !s_axis_tready) |=> s_axis_tvalid)
    else fail("s_axis_tvalid dropped without a transfer");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   (s_axis_tvalid && !s_axis_tready) |=> $stable({s_axis_tdata, s_axis_tkeep, s_axis_tlast, s_axis_tuser}))
    else fail("s_axis payload changed while stalled");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || edges_since_release < 3)
                   !$isunknown({s_axis_tready, m_axis_tvalid, pmu_sleep_ack, bist_done, stat_busy,
                                stat_err_partial, stat_err_count, stat_err_bist, stat_err_wait, stat_slots_used}))
    else fail("control output unknown after reset");

  //----------------------------------------------------------------------------
  // Core reset, power and memory test checks
  //----------------------------------------------------------------------------

  string flag_names [4] = '{"stat_err_partial", "stat_err_count", "stat_err_bist", "stat_err_wait"};

  function void core_checks();
    bit flags_now [4];
    int bound;
    int slots;

    flags_now[0] = stat_err_partial;
    flags_now[1] = stat_err_count;
    flags_now[2] = stat_err_bist;
    flags_now[3] = stat_err_wait;

    // in reset
    if (reset_low_edges >= 2) begin
      if (s_axis_tready)
        fail("s_axis_tready high in reset");
      if (m_axis_tvalid)
        fail("m_axis_tvalid high in reset");
      if (pmu_sleep_ack)
        fail("pmu_sleep_ack high in reset");
      if (bist_done)
        fail("bist_done high in reset");
      if (stat_err_partial || stat_err_count || stat_err_bist || stat_err_wait)
        fail("sticky flag set in reset");
      if (stat_slots_used != 0)
        fail($sformatf("stat_slots_used %0d in reset", stat_slots_used));
    end
    if (!rst_n || !reset_seen)
      return;

    // after release
    if (edges_since_release < SETTLE_CYCLES + TILE_RESET_CYCLES && s_axis_tready)
      fail($sformatf("s_axis_tready high %0d edges after rst_n release", edges_since_release));

    // The model's flag is read here and not beside put_beat, because the
    // simulator gave its value from before the call when one function read
    // it on both sides of the call.
    if (clear_window && model.err_partial)
      partial_either = 1'b1;
    if (clear_window && cycle >= clear_accept_cycle + 2 && !stat_busy)
      clear_window = 1'b0;

    // sticky flags against the model
    if (edges_since_release > 2 && !clear_window) begin
      if (stat_err_partial && !model.err_partial)
        fail("stat_err_partial set, but no partial record was dropped");
      if (stat_err_count && !model.err_count)
        fail("stat_err_count set, but no illegal tile count was sent");
      if (stat_err_bist && !err_bist_expected)
        fail("stat_err_bist set, but no memory test start was refused");
      if (stat_err_wait && !err_wait_expected)
        fail("stat_err_wait set: a payload write waited for a free slot");
      for (int f = 0; f < 4; f++)
        if (flags_previous[f] && !flags_now[f])
          fail($sformatf("sticky flag %s cleared without reset or clear", flag_names[f]));
    end

    // slots
    slots = int'(stat_slots_used);
    if (slots > slots_peak)
      slots_peak = slots;
    bound = model.records_accepted - records_output;
    if (slots > SLOTS)
      fail($sformatf("stat_slots_used %0d above %0d", slots, SLOTS));
    if (slots > bound)
      fail($sformatf("stat_slots_used %0d above the %0d records accepted and not yet output",
                     slots, bound));
    if (slots != 0)
      slots_nonzero_edges++;
    else
      slots_nonzero_edges = 0;
    if (!stat_busy && (slots_nonzero_edges > 3 || job_open_edges > 3))
      fail($sformatf("stat_busy low with a job open or %0d slots in use", stat_slots_used));

    // A beat that waits on m_axis still holds a record of the merge path
    output_wait_edges = m_axis_tvalid ? output_wait_edges + 1 : 0;
    if (!stat_busy && output_wait_edges > 2)
      fail("stat_busy low while an output beat waits");

    // power handshake
    if (pmu_sleep_ack && s_axis_tready)
      fail("s_axis_tready high while pmu_sleep_ack is high");
    if (pmu_sleep_ack && !ack_previous) begin
      ack_rises++;
      if (req_high_edges < 2)
        fail("pmu_sleep_ack rose without a synchronized request");
      if (edges_since_release < SETTLE_CYCLES)
        fail($sformatf("pmu_sleep_ack rose %0d edges after rst_n release, within the settle time",
                       edges_since_release));
      if (job_open_tb)
        fail("pmu_sleep_ack rose while a job is open");
      if (stat_busy || stat_slots_used != 0)
        fail($sformatf("pmu_sleep_ack rose before the runs drained (busy=%0b slots=%0d)",
                       stat_busy, stat_slots_used));
      if (bist_running_tb)
        fail("pmu_sleep_ack rose while the memory test runs");
      if (sleep_edge_checks && busy_previous)
        fail("pmu_sleep_ack rose with stat_busy high in the cycle before");
      if (sleep_edge_checks && ready_mode == READY_ALWAYS && model.expected.size() != 0)
        fail($sformatf("pmu_sleep_ack rose with %0d output beats still to leave",
                       model.expected.size()));
      ack_drain_deadline = (check_drain_output && ready_mode == READY_ALWAYS) ? 16 : -1;
    end
    if (!pmu_sleep_ack && ack_previous && edges_since_release > 0) begin
      if (pmu_sleep_req || req_low_edges < TILE_RESET_CYCLES)
        fail($sformatf("pmu_sleep_ack fell %0d edges after the request fell (at least %0d)",
                       req_low_edges, TILE_RESET_CYCLES));
    end
    if (ack_drain_deadline > 0) begin
      ack_drain_deadline--;
      if (ack_drain_deadline == 0 && model.expected.size() != 0)
        fail($sformatf("%0d output beats still pending 16 cycles after pmu_sleep_ack rose",
                       model.expected.size()));
    end

    // memory test
    if (bist_running_tb)
      bist_running_edges++;
    if (bist_running_tb && bist_running_edges > 2 && s_axis_tready)
      fail("s_axis_tready high while the memory test runs");
    if (bist_done && !done_previous) begin
      if (!bist_running_tb)
        fail("bist_done rose with no memory test running");
      else if (bist_running_edges > BIST_LIMIT)
        fail($sformatf("memory test took %0d cycles", bist_running_edges));
      bist_running_tb = 1'b0;
      bist_tests_done++;
    end
    if (!bist_done && done_previous && edges_since_release > 0 && !bist_start_accepted)
      fail("bist_done fell with no accepted start");
    if (!bist_done && done_previous)
      bist_start_accepted = 1'b0;
    if (bist_done && bist_fail)
      fail("bist_fail high: the memory test found a mismatch");
    if (bist_running_tb && bist_running_edges > BIST_LIMIT)
      fail($sformatf("bist_done not high %0d cycles after the start", BIST_LIMIT));

    // progress, where a handshake edge or a finished memory test counts too
    if (pmu_sleep_ack != ack_previous || (bist_done && !done_previous))
      last_progress = cycle;
    if ((model.expected.size() != 0 || input_queue.size() != 0 || s_axis_tvalid)
        && cycle - last_progress > longint'(WATCHDOG_CYCLES)) begin
      fail($sformatf("watchdog: no transfer for %0d cycles (%0d output beats and %0d input beats pending)",
                     WATCHDOG_CYCLES, model.expected.size(), input_queue.size()));
      last_progress = cycle;
    end
  endfunction

  // Every core edge in a fixed order: transfers, checks, counters, drive
  always @(posedge clk) begin
    bit taken;
    taken = rst_n && s_axis_tvalid && s_axis_tready;
    if (taken)
      accept_beat();
    if (rst_n && m_axis_tvalid && m_axis_tready)
      check_output_beat();
    else if (gap_window)
      output_gaps++;

    core_checks();

    // Starts known to be accepted. One held over the end of a test begins
    // the next test at that edge.
    if (bist_start_watched && rst_n && bist_start && !bist_running_tb) begin
      bist_running_tb     = 1'b1;
      bist_running_edges  = 0;
      bist_start_accepted = 1'b1;
    end

    job_open_edges      = job_open_tb ? job_open_edges + 1 : 0;
    reset_low_edges     = rst_n ? 0 : reset_low_edges + 1;
    edges_since_release = rst_n ? edges_since_release + 1 : 0;
    req_high_edges      = pmu_sleep_req ? req_high_edges + 1 : 0;
    req_low_edges       = pmu_sleep_req ? 0 : req_low_edges + 1;
    ack_previous        = pmu_sleep_ack;
    busy_previous       = stat_busy;
    done_previous       = bist_done;
    flags_previous[0]   = stat_err_partial;
    flags_previous[1]   = stat_err_count;
    flags_previous[2]   = stat_err_bist;
    flags_previous[3]   = stat_err_wait;
    if (status_logging)
      status_log[cycle] = {stat_busy, stat_err_wait, stat_err_bist, stat_err_count, stat_err_partial};
    cycle++;

    // memory test start placed from a clear's acceptance
    if (bist_pulse_cycle >= 0) begin
      bist_start <= cycle == bist_pulse_cycle;
      if (cycle == bist_pulse_cycle)
        err_bist_expected = 1'b1;
      if (cycle > bist_pulse_cycle)
        bist_pulse_cycle = -1;
    end

    drive_input(taken);
    drive_ready();
  end

  //----------------------------------------------------------------------------
  // Bus pipeline
  //----------------------------------------------------------------------------

  logic [255:0] fab_data_history  [3];
  bit           fab_valid_history [3];
  int           fab_reset_low_edges;
  int           fab_edges_since_release;
  bit           fab_reset_seen;
  longint       fab_checked;

  always @(posedge fab_clk) begin
    fab_data_history[2]  = fab_data_history[1];
    fab_data_history[1]  = fab_data_history[0];
    fab_data_history[0]  = fab_in_data;
    fab_valid_history[2] = fab_valid_history[1];
    fab_valid_history[1] = fab_valid_history[0];
    fab_valid_history[0] = fab_in_valid;

    fab_reset_low_edges     = fab_rst_n ? 0 : fab_reset_low_edges + 1;
    fab_edges_since_release = fab_rst_n ? fab_edges_since_release + 1 : 0;
    if (fab_reset_low_edges >= 3)
      fab_reset_seen = 1'b1;

    if (fab_reset_low_edges >= 2) begin
      if (fab_out_valid)
        fail("fab_out_valid high in fab reset");
    end else if (fab_reset_seen && fab_edges_since_release <= 4) begin
      if (fab_out_valid && !(fab_valid_history[2] && fab_out_data == fab_data_history[2]))
        fail("fab_out_valid high after fab reset with no matching input");
    end else if (fab_reset_seen) begin
      fab_checked++;
      if (fab_out_valid !== fab_valid_history[2])
        fail($sformatf("fab_out_valid %0b, expected %0b (fab_in_valid two fab_clk edges earlier)",
                       fab_out_valid, fab_valid_history[2]));
      if (fab_out_data !== fab_data_history[2])
        fail($sformatf("fab_out_data %064h, expected %064h (fab_in_data two fab_clk edges earlier)",
                       fab_out_data, fab_data_history[2]));
    end

    fab_in_valid <= fab_random.chance(70);
    for (int w = 0; w < 8; w++)
      fab_in_data[32*w +: 32] <= fab_random.next();
  end

  //----------------------------------------------------------------------------
  // Stimulus
  //----------------------------------------------------------------------------

  int         record_serial;
  int         job_first_serial;
  bit [79:0]  key_base;
  bit [79:0]  key_set [4];

  function record_bits_t make_record(int key_mode);
    record_bits_t record;
    bit [79:0]    key;
    int           pick;

    for (int w = 0; w < RECORD_BYTES / 4; w++)
      record[32*w +: 32] = stimulus.next();

    case (key_mode)
      KEY_RANDOM: begin
        key = record[79:0];
      end
      KEY_EQUAL: begin
        key = key_base;
      end
      KEY_FEW: begin
        key = key_set[stimulus.range(0, 3)];
      end
      KEY_LAST_BYTE: begin
        key = key_base;
        pick = stimulus.range(0, 3);
        key[7:0] = (pick == 3) ? 8'hFF : 8'(pick);
      end
      KEY_FIRST_BYTE: begin
        key = key_base;
        pick = stimulus.range(0, 3);
        key[79:72] = (pick == 0) ? 8'h7F : (pick == 1) ? 8'h80 : (pick == 2) ? 8'h00 : 8'hFF;
      end
      KEY_ASCENDING: begin
        key = {48'h0, 32'(record_serial)};
      end
      KEY_DESCENDING: begin
        key = {48'hFFFF_FFFF_FFFF, ~32'(record_serial)};
      end
      KEY_EVEN_FIRST, KEY_ODD_FIRST: begin
        key = {48'h0, 32'(record_serial)};
        key[79:72] = ((record_serial - job_first_serial) % 2 == (key_mode == KEY_EVEN_FIRST ? 0 : 1)) ? 8'h00 : 8'hFF;
      end
      default: begin
        pick = stimulus.range(0, 3);
        key = (pick == 0) ? '0 : (pick == 1) ? '1 : (pick == 2) ? {10{8'h7F}} : {10{8'h80}};
      end
    endcase

    // byte 0 of the record is the most significant key byte
    for (int k = 0; k < KEY_BYTES; k++)
      record[8*k +: 8] = key[79-8*k -: 8];
    record[8*KEY_BYTES +: 32] = 32'(record_serial);
    record_serial++;
    return record;
  endfunction

  function void new_key_sets();
    for (int w = 0; w < 3; w++)
      key_base[32*w +: 32] = stimulus.next();
    for (int s = 0; s < 4; s++) begin
      key_set[s] = key_base;
      key_set[s][8*stimulus.range(0, 9) +: 8] = 8'(stimulus.next());
    end
  endfunction

  function beat_keep_t keep_for(int count, bit messy);
    beat_keep_t keep;
    keep = leading_ones(count);
    if (messy && count < BEAT_BYTES - 1)
      for (int k = count + 1; k < BEAT_BYTES; k++)
        keep[k] = stimulus.chance(50);
    return keep;
  endfunction

  // Job of whole records plus extra bytes. With open_end the job gets no
  // tlast beat, so its bytes must fill whole beats.
  function void send_job(int records, int key_mode, int extra_bytes = 0, bit open_end = 1'b0,
                         bit messy_keep = 1'b0, bit empty_tail = 1'b0);
    input_beat_t  beat;
    record_bits_t record;
    int           total;
    int           fill;
    int           produced;

    total    = records * RECORD_BYTES + extra_bytes;
    job_first_serial = record_serial;
    fill     = 0;
    produced = 0;
    beat.data = '0;
    beat.user = 1'b0;
    if (open_end && (total % BEAT_BYTES) != 0)
      $fatal(1, "open job of %0d bytes does not fill whole beats", total);

    for (int r = 0; r < records + (extra_bytes > 0 ? 1 : 0); r++) begin
      record = make_record(key_mode);
      for (int k = 0; k < RECORD_BYTES && produced < total; k++) begin
        beat.data[8*fill +: 8] = record[8*k +: 8];
        fill++;
        produced++;
        if (fill == BEAT_BYTES && (produced < total || open_end || empty_tail)) begin
          beat.keep = messy_keep ? beat_keep_t'({stimulus.next(), stimulus.next()}) : '1;
          beat.last = 1'b0;
          input_queue.push_back(beat);
          beat.data = '0;
          fill      = 0;
        end
      end
    end

    if (!open_end) begin
      if (empty_tail && fill == 0)
        for (int w = 0; w < 16; w++)
          beat.data[32*w +: 32] = stimulus.next();
      beat.keep = keep_for(fill, messy_keep);
      beat.last = 1'b1;
      input_queue.push_back(beat);
    end
  endfunction

  // Open job of whole beats, so a configuration beat can end it mid-record
  function void send_open_beats(int beats, int key_mode);
    send_job(beats * BEAT_BYTES / RECORD_BYTES, key_mode, beats * BEAT_BYTES % RECORD_BYTES, 1'b1);
  endfunction

  function void send_config(int count, bit junk = 1'b1);
    input_beat_t beat;
    for (int w = 0; w < 16; w++)
      beat.data[32*w +: 32] = junk ? stimulus.next() : 32'h0;
    beat.data[3:0] = 4'(count);
    beat.keep      = junk ? beat_keep_t'({stimulus.next(), stimulus.next()}) : '0;
    beat.last      = junk ? stimulus.chance(50) : 1'b0;
    beat.user      = 1'b1;
    input_queue.push_back(beat);
  endfunction

  //----------------------------------------------------------------------------
  // Sequencing helpers
  //----------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  function bit output_settled();
    return input_queue.size() == 0 && !s_axis_tvalid && model.expected.size() == 0;
  endfunction

  // Wait for every queued beat to be accepted and every expected beat to leave
  task automatic wait_output(int limit = 20000);
    int waited;
    waited = 0;
    while (!output_settled() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!output_settled())
      fail($sformatf("not drained after %0d cycles: %0d input beats queued, %0d output beats expected",
                     limit, input_queue.size() + (s_axis_tvalid ? 1 : 0), model.expected.size()));
  endtask

  // Drained, idle and the flags equal to the model
  task automatic wait_idle(string label);
    wait_output();
    wait_cycles(40);
    if (m_axis_tvalid)
      fail($sformatf("%s: m_axis_tvalid high with no output expected", label));
    if (stat_busy)
      fail($sformatf("%s: stat_busy high on an idle unit", label));
    if (stat_slots_used != 0)
      fail($sformatf("%s: stat_slots_used %0d on an idle unit", label, stat_slots_used));
    check_flags(label);
  endtask

  function void check_flags(string label);
    if (stat_err_partial != model.err_partial && !(partial_either && !stat_err_partial))
      fail($sformatf("%s: stat_err_partial %0b, expected %0b", label, stat_err_partial, model.err_partial));
    if (stat_err_count != model.err_count)
      fail($sformatf("%s: stat_err_count %0b, expected %0b", label, stat_err_count, model.err_count));
    if (stat_err_bist != err_bist_expected)
      fail($sformatf("%s: stat_err_bist %0b, expected %0b", label, stat_err_bist, err_bist_expected));
    if (stat_err_wait != err_wait_expected)
      fail($sformatf("%s: stat_err_wait %0b, expected %0b", label, stat_err_wait, err_wait_expected));
  endfunction

  function void clear_core_state();
    input_queue.delete();
    model.reset();
    job_open_tb         = 1'b0;
    records_output      = 0;
    output_run_beat     = 0;
    output_run_bytes    = 0;
    bist_running_tb     = 1'b0;
    bist_start_accepted = 1'b0;
    err_bist_expected   = 1'b0;
    err_wait_expected   = 1'b0;
    ack_drain_deadline  = -1;
    clear_window        = 1'b0;
    partial_either      = 1'b0;
    bist_pulse_cycle    = -1;
  endfunction

  // Asynchronous rst_n pulse of the given length, at a random phase
  task automatic pulse_core_reset(int cycles, bit offer_after, bit offer_clear = 1'b0);
    input_beat_t beat;
    #(period_ns * real'(stimulus.range(5, 95)) / 100.0);
    rst_n = 1'b0;
    clear_core_state();
    #(period_ns * real'(cycles));
    if (offer_after) begin
      new_key_sets();
      if (offer_clear)
        send_config(STATUS_CLEAR);
      else
        send_job(40, KEY_FEW);
      beat          = input_queue.pop_front();
      s_axis_tdata  = beat.data;
      s_axis_tkeep  = beat.keep;
      s_axis_tlast  = beat.last;
      s_axis_tuser  = beat.user;
      s_axis_tvalid = 1'b1;
      bist_start    = ~offer_clear;
    end
    rst_n = 1'b1;
    @(posedge clk);
    bist_start <= 1'b0;
  endtask

  task automatic pulse_fab_reset(int cycles);
    #(real'(stimulus.range(5, 95)) / 100.0);
    fab_rst_n = 1'b0;
    #(real'(cycles));
    fab_rst_n = 1'b1;
  endtask

  task automatic power_on_reset(bit request);
    #(period_ns * 0.1);
    rst_n          = 1'b0;
    fab_rst_n      = 1'b0;
    pmu_sleep_req  = request;
    clear_core_state();
    wait_cycles(10);
    #(period_ns * 0.3);
    fab_rst_n = 1'b1;
    #(period_ns * 0.4);
    rst_n      = 1'b1;
    reset_seen = 1'b1;
    @(posedge clk);
  endtask

  // Wait until the power controller runs and accepts input again
  task automatic wait_ready(int limit, string label);
    int waited;
    waited = 0;
    while (!s_axis_tready && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!s_axis_tready)
      fail($sformatf("%s: s_axis_tready not high %0d cycles later", label, limit));
  endtask

  task automatic raise_request();
    #(period_ns * real'(stimulus.range(5, 95)) / 100.0);
    pmu_sleep_req = 1'b1;
  endtask

  task automatic drop_request();
    #(period_ns * real'(stimulus.range(5, 95)) / 100.0);
    pmu_sleep_req = 1'b0;
  endtask

  task automatic wait_ack(bit level, int limit, string label);
    int waited;
    waited = 0;
    while (pmu_sleep_ack !== level && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (pmu_sleep_ack !== level)
      fail($sformatf("%s: pmu_sleep_ack not %0b after %0d cycles", label, level, limit));
  endtask

  // Sleep with the open job finished, hold, then wake
  task automatic sleep_and_wake(string label, int hold);
    wait_ack(1'b1, ACK_LIMIT, label);
    wait_cycles(hold);
    if (s_axis_tready)
      fail($sformatf("%s: s_axis_tready high while asleep", label));
    drop_request();
    wait_ack(1'b0, WAKE_LIMIT, label);
  endtask

  task automatic wait_beats(longint count);
    while (beats_accepted < count)
      @(posedge clk);
  endtask

  function bit unit_idle();
    return !job_open_tb && model.expected.size() == 0 && !stat_busy && stat_slots_used == 0
           && !m_axis_tvalid && (pmu_sleep_ack || (!s_axis_tvalid && input_queue.size() == 0));
  endfunction

  // One-cycle bist_start, with the outcome the bench expects
  task automatic start_memory_test(bit expect_start, string label);
    if (expect_start) begin
      while (!unit_idle())
        @(posedge clk);
      wait_cycles(4);
    end
    bist_start <= 1'b1;
    @(posedge clk);
    bist_start <= 1'b0;
    if (expect_start) begin
      bist_running_tb     = 1'b1;
      bist_running_edges  = 0;
      bist_start_accepted = 1'b1;
    end else if (!bist_running_tb) begin
      err_bist_expected = 1'b1;
    end
    wait_cycles(4);
    if (expect_start && bist_done)
      fail($sformatf("%s: bist_done still high after an accepted start", label));
    if (!expect_start && !bist_running_tb && !stat_err_bist)
      fail($sformatf("%s: refused start did not set stat_err_bist", label));
  endtask

  // The beat and bist_start are set between edges, as in pulse_core_reset,
  // so that both meet the same edge whatever the order of the processes.
  task automatic start_with_beat(string label);
    input_beat_t beat;
    while (!unit_idle())
      @(posedge clk);
    wait_cycles(4);
    if (!s_axis_tready)
      fail($sformatf("%s: s_axis_tready low on an idle unit", label));
    input_hold = 1'b1;
    new_key_sets();
    send_job(30, KEY_FEW);
    beat = input_queue.pop_front();
    #(period_ns / 4.0);
    s_axis_tdata      = beat.data;
    s_axis_tkeep      = beat.keep;
    s_axis_tlast      = beat.last;
    s_axis_tuser      = beat.user;
    s_axis_tvalid     = 1'b1;
    bist_start        = 1'b1;
    err_bist_expected = 1'b1;
    @(posedge clk);
    #(period_ns / 4.0);
    bist_start = 1'b0;
    input_hold = 1'b0;
    wait_cycles(8);
    if (!stat_err_bist)
      fail($sformatf("%s: refused start did not set stat_err_bist", label));
    if (beats_accepted == 0 || !job_open_tb)
      fail($sformatf("%s: the beat of the start cycle was not taken", label));
  endtask

  task automatic wait_memory_test(string label);
    int waited;
    waited = 0;
    while (!bist_done && waited < BIST_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (!bist_done)
      fail($sformatf("%s: bist_done not high after %0d cycles", label, BIST_LIMIT));
    else
      $display("%s: memory test done after %0d cycles, bist_fail=%0b", label, bist_running_edges, bist_fail);
  endtask

  //----------------------------------------------------------------------------
  // Sleep request at the edge of draining
  //----------------------------------------------------------------------------

  localparam int EDGE_JOB    = 0;
  localparam int EDGE_CONFIG = 1;
  localparam int EDGE_START  = 2;

  localparam int EDGE_OFFSET_MAX  = 10;
  localparam int RESET_OFFSET_MAX = 8;
  localparam int MARCH_CYCLES     = 2560;
  localparam int ACK_AFTER_TEST   = 16;
  localparam int EDGE_DRAIN_LIMIT = 1000;

  // Last offset after rst_n release at which a start may still be ignored
  localparam int START_IGNORED_MAX = 3;

  // Cycles watched after a start before rst_n cuts the test short. An idle
  // unit acknowledges about 10 cycles after the request, and a full test in
  // every step would not fit the run.
  localparam int EDGE_WATCH = 64;

  string sleep_edge_part;
  int    sleep_edge_offset;
  string sleep_edge_failed [$];
  string edge_kind_names [3] = '{"job", "config", "start"};

  function bit edge_part_on(string part);
    return sleep_edge_part == "all" || sleep_edge_part == part;
  endfunction

  // A memory test that runs on after the acknowledge has fallen keeps
  // s_axis_tready low, and rst_n then ends it.
  task automatic edge_open(string label);
    int waited;
    waited = 0;
    while (!s_axis_tready && waited < WAKE_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (!s_axis_tready) begin
      fail($sformatf("%s: s_axis_tready low %0d cycles after pmu_sleep_ack fell, a memory test still running",
                     label, WAKE_LIMIT));
      pulse_core_reset(RESET_CYCLES_MIN, 1'b0);
      wait_ready(WAKE_LIMIT, label);
    end
  endtask

  task automatic edge_wake(string label);
    drop_request();
    wait_ack(1'b0, WAKE_LIMIT, label);
    edge_open(label);
  endtask

  // One short job through, then idle with the flags of the model. A unit
  // that does not drain is reset, so that the next step starts clean.
  task automatic edge_settle(string label);
    send_job(stimulus.range(1, 3), stimulus.range(0, KEY_MODES - 1));
    wait_output(EDGE_DRAIN_LIMIT);
    if (!output_settled()) begin
      pulse_core_reset(RESET_CYCLES_MIN, 1'b0);
      wait_ready(WAKE_LIMIT, label);
    end
    wait_idle(label);
  endtask

  task automatic edge_watch();
    int waited;
    waited = 0;
    while (!pmu_sleep_ack && waited < EDGE_WATCH) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // Let the test end, or cut it short with rst_n and the request still high
  task automatic edge_test_end(string label, bit full_test);
    check_flags(label);
    if (full_test) begin
      wait_memory_test(label);
      wait_ack(1'b1, ACK_AFTER_TEST, label);
    end else begin
      pulse_core_reset(RESET_CYCLES_MIN, 1'b0);
      wait_ack(1'b1, SLEEP_AFTER_RESET_MAX - 1, label);
    end
  endtask

  // Request at a random phase of one cycle, stimulus a quarter into the
  // cycle offset cycles later
  task automatic edge_step(int kind, int offset, bit full_test, bit one_beat = 1'b0);
    input_beat_t beat;
    string       label;
    int          failures_before;
    int          records;

    failures_before = failures;
    input_hold      = kind != EDGE_START;
    if (kind == EDGE_JOB) begin
      records = one_beat ? 0 : stimulus.range(1, 8);
      label   = $sformatf("job of %0d records", records);
      if (one_beat)
        label = "one-beat job";
      send_job(records, stimulus.range(0, KEY_MODES - 1), one_beat ? stimulus.range(0, 63) : 0);
    end else if (kind == EDGE_CONFIG) begin
      label = "tile count 8";
      send_config(8);
    end else begin
      label = "memory test start";
    end
    label = $sformatf("%s at request + %0d", label, offset);
    if (full_test)
      label = {label, ", run to its end"};
    $display("sleep_edge: %s", label);

    @(posedge clk);
    fork
      raise_request();
      begin
        repeat (offset)
          @(posedge clk);
        #(period_ns / 4.0);
        if (kind == EDGE_START) begin
          bist_start = 1'b1;
        end else begin
          beat          = input_queue.pop_front();
          s_axis_tdata  = beat.data;
          s_axis_tkeep  = beat.keep;
          s_axis_tlast  = beat.last;
          s_axis_tuser  = beat.user;
          s_axis_tvalid = 1'b1;
          input_hold    = 1'b0;
        end
      end
    join

    if (kind == EDGE_START) begin
      @(posedge clk);
      #(period_ns / 4.0);
      bist_start = 1'b0;
      wait_cycles(3);
      if (bist_done)
        fail($sformatf("%s: bist_done still high after an accepted start", label));
      edge_watch();
      edge_test_end(label, full_test);
      edge_wake(label);
    end else begin
      sleep_and_wake(label, stimulus.range(1, 8));
      edge_open(label);
    end
    edge_settle(label);

    if (failures != failures_before)
      sleep_edge_failed.push_back(label);
  endtask

  // bist_start held for a few hundred cycles over the end of one test, with
  // the request rising among them
  task automatic edge_held();
    string label;
    int    failures_before;
    int    tests_before;
    int    waited;

    failures_before = failures;
    label = "bist_start held over the end of a test";
    $display("sleep_edge: %s", label);
    bist_start_watched = 1'b1;
    tests_before       = bist_tests_done;

    @(posedge clk);
    #(period_ns / 4.0);
    bist_start = 1'b1;
    @(posedge clk);
    #(period_ns / 4.0);
    bist_start = 1'b0;

    wait_cycles(MARCH_CYCLES - 200);
    #(period_ns / 4.0);
    bist_start = 1'b1;
    wait_cycles(stimulus.range(50, 150));
    raise_request();
    waited = 0;
    while (bist_tests_done == tests_before && waited < BIST_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(stimulus.range(100, 200));
    #(period_ns / 4.0);
    bist_start         = 1'b0;
    bist_start_watched = 1'b0;

    check_flags(label);
    wait_memory_test(label);
    wait_ack(1'b1, ACK_AFTER_TEST, label);
    edge_wake(label);
    edge_settle(label);
    if (bist_tests_done != tests_before + 2)
      fail($sformatf("%s: %0d tests ended, expected 2", label, bist_tests_done - tests_before));

    if (failures != failures_before)
      sleep_edge_failed.push_back(label);
  endtask

  // rst_n released with the request high and a start offset cycles later.
  // Up to START_IGNORED_MAX the start may be ignored, so an acknowledge that
  // rises after it is judged by s_axis_tready after the wake.
  task automatic edge_reset_step(int offset, bit full_test);
    string label;
    int    failures_before;
    bit    asleep_at_start;

    failures_before = failures;
    label = $sformatf("rst_n with the request high, start at release + %0d", offset);
    if (full_test)
      label = {label, ", run to its end"};
    $display("sleep_edge: %s", label);

    raise_request();
    wait_cycles(stimulus.range(0, 12));
    fork
      pulse_core_reset(RESET_CYCLES_MIN, 1'b0);
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        if (offset > 0) begin
          repeat (offset)
            @(posedge clk);
          #(period_ns / 4.0);
        end
        bist_start_watched = offset > START_IGNORED_MAX;
        bist_start         = 1'b1;
        @(posedge clk);
        asleep_at_start    = pmu_sleep_ack;
        #(period_ns / 4.0);
        bist_start         = 1'b0;
        bist_start_watched = 1'b0;
      end
    join

    edge_watch();
    if (!pmu_sleep_ack || asleep_at_start)
      edge_test_end(label, full_test);
    edge_wake(label);
    edge_settle(label);

    if (failures != failures_before)
      sleep_edge_failed.push_back(label);
  endtask

  //----------------------------------------------------------------------------
  // Runs
  //----------------------------------------------------------------------------

  task automatic run_workload();
    int   runs;
    int   groups;
    int   first;
    int   final_beat;
    real  figure;

    runs = 11;
    power_on_reset(1'b0);
    gap_run_first  = 1;
    gap_run_final  = runs - 2;
    record_accepts = 1'b1;
    send_job(runs * 8 * CELLS_PER_ROW, KEY_RANDOM);
    wait_idle("workload");
    record_accepts = 1'b0;

    // whole 25-beat groups from the second run on
    first      = 8 * CELLS_PER_ROW * RECORD_BYTES / BEAT_BYTES;
    groups     = (accept_cycles.size() - first) / BEATS_PER_GROUP;
    final_beat = first + groups * BEATS_PER_GROUP - 1;
    if (groups < 10 * 12)
      fail($sformatf("workload measured only %0d groups", groups));
    figure = 1000.0 * real'(groups * RECORDS_PER_GROUP)
             / real'(accept_cycles[final_beat] - accept_cycles[first] + 1);
    if (figure == 640.0)
      $display("FIGURE records_per_kcycle 640");
    else
      $display("FIGURE records_per_kcycle %0.2f", figure);
    if (figure < 640.0)
      fail($sformatf("input rate %0.2f records per 1000 cycles, below 640", figure));

    $display("workload: %0d runs out, %0d idle output cycles from run %0d to run %0d",
             output_runs, output_gaps, gap_run_first, gap_run_final);
    if (!gap_window_done)
      fail("workload: steady-state output window never closed");
    if (output_gaps != 0)
      fail($sformatf("workload: %0d idle output cycles between runs in steady state", output_gaps));
    if (model.runs_closed != runs)
      fail($sformatf("workload: %0d runs closed, expected %0d", model.runs_closed, runs));
  endtask

  task automatic run_ties();
    int sizes [10] = '{1, 3, 4, 7, 8, 100, 196, 200, FULL_RUN + 4, FULL_RUN + 8};
    int tie_modes [4] = '{KEY_EQUAL, KEY_FEW, KEY_LAST_BYTE, KEY_FIRST_BYTE};

    power_on_reset(1'b0);
    new_key_sets();
    foreach (sizes[i])
      send_job(sizes[i], KEY_RANDOM);
    foreach (sizes[i])
      send_job(sizes[i], tie_modes[i % 4]);
    send_job(FULL_RUN, KEY_EQUAL);
    new_key_sets();
    send_job(FULL_RUN, KEY_FEW);
    send_job(FULL_RUN, KEY_LAST_BYTE);
    send_job(FULL_RUN, KEY_EXTREMES);
    send_job(200, KEY_DESCENDING);
    send_job(50, KEY_ASCENDING);
    wait_idle("ties");
    $display("ties: %0d runs, %0d records", output_runs, records_output);
  endtask

  task automatic run_partial();
    power_on_reset(1'b0);

    // 150 bytes: one record, 50 bytes dropped
    send_job(1, KEY_RANDOM, 50);
    wait_idle("partial 150 bytes");
    if (!model.err_partial || model.runs_closed != 1)
      fail("partial 150 bytes: model did not see one run and a drop");
    send_job(10, KEY_FEW);
    wait_idle("partial 150 bytes, next job");

    // 120 bytes: the tlast beat completes record 1 and leaves 20 bytes
    pulse_core_reset(RESET_CYCLES_MIN, 1'b0);
    wait_ready(100, "partial");
    send_job(1, KEY_RANDOM, 20);
    send_job(12, KEY_RANDOM);
    wait_idle("partial 120 bytes");

    // 164 bytes: the tlast beat completes no record
    pulse_core_reset(RESET_CYCLES_MIN, 1'b0);
    wait_ready(100, "partial");
    send_job(1, KEY_RANDOM, 64);
    send_job(9, KEY_RANDOM);
    wait_idle("partial 164 bytes");

    // whole records only: 2 records, then 16 records with an empty tlast beat
    pulse_core_reset(RESET_CYCLES_MIN, 1'b0);
    wait_ready(100, "partial");
    send_job(2, KEY_RANDOM);
    send_job(16, KEY_RANDOM, 0, 1'b0, 1'b0, 1'b1);
    send_job(0, KEY_RANDOM);
    wait_idle("no partial");
    if (model.err_partial)
      fail("no partial: model flagged a drop");

    // a full run then 20 bytes: no empty run, flag set
    send_job(FULL_RUN, KEY_RANDOM, 20);
    send_job(5, KEY_RANDOM, 99);
    send_job(3, KEY_RANDOM);
    wait_idle("full run then 20 bytes");
    $display("partial: %0d runs, %0d records, %0d drops", output_runs, records_output, model.records_dropped);
  endtask

  task automatic run_config();
    power_on_reset(1'b0);

    // configuration beat first after reset: no run
    send_config(8);
    wait_idle("configuration first");
    if (output_runs != 0)
      fail("configuration first: a run was output");

    // counts 8, 4, 8 after job ends
    new_key_sets();
    send_job(100, KEY_RANDOM);
    send_config(4);
    send_job(100, KEY_FEW);
    send_config(8);
    send_job(100, KEY_RANDOM);
    wait_idle("counts after job end");

    // counts in mid-stream: the configuration beat ends the job
    send_job(128, KEY_RANDOM, 0, 1'b1);
    send_config(4);
    send_job(150, KEY_LAST_BYTE);
    send_config(2);
    send_job(60, KEY_RANDOM);
    send_job(FULL_RUN, KEY_RANDOM, 0, 1'b1);
    send_config(8);
    send_job(FULL_RUN, KEY_RANDOM, 0, 1'b1);
    send_config(8);
    send_config(8);
    wait_idle("counts mid-stream");
    if (model.err_partial)
      fail("counts mid-stream: model flagged a drop");

    // mid-record configuration beat drops the partial record
    send_job(6, KEY_RANDOM, 40, 1'b1);
    send_config(8);
    send_job(20, KEY_EQUAL);
    wait_idle("configuration mid-record");

    // illegal counts
    send_job(30, KEY_RANDOM);
    send_config(0);
    send_job(200, KEY_FEW);
    send_config(9);
    send_job(10, KEY_EQUAL);
    send_config(14);
    send_job(25, KEY_LAST_BYTE);
    wait_idle("illegal counts");
    if (model.tile_count != 8)
      fail("illegal counts: model changed its tile count");

    // equal keys across count changes
    send_config(3);
    send_job(10, KEY_EQUAL);
    send_config(5);
    send_job(7, KEY_EQUAL);
    send_job(150, KEY_EQUAL);
    send_config(1);
    send_job(30, KEY_EQUAL);
    send_config(7);
    send_job(170, KEY_FEW);
    send_config(8);
    send_job(8, KEY_EQUAL);
    wait_idle("equal keys across counts");
    $display("config: %0d runs, %0d records", output_runs, records_output);
  endtask

  task automatic run_backpressure();
    longint accepted_before;

    power_on_reset(1'b0);

    // ready held low for 2,000 cycles while the input continues
    send_job(1400, KEY_RANDOM);
    wait_beats(250);
    ready_mode      = READY_LOW;
    accepted_before = beats_accepted;
    slots_peak      = 0;
    wait_cycles(2000);
    $display("backpressure: slots_used peak %0d, %0d beats accepted during the 2000-cycle stall",
             slots_peak, beats_accepted - accepted_before);
    // Two whole runs fit in the tile rows with no output. The packer may
    // already have read a few records of the first one, which frees their slots.
    if (slots_peak < 2 * 8 * CELLS_PER_ROW - 16)
      fail($sformatf("backpressure: peak of %0d slots, at least %0d expected with two runs held",
                     slots_peak, 2 * 8 * CELLS_PER_ROW - 16));
    if (beats_output != 0)
      fail("backpressure: output transferred with m_axis_tready low");
    ready_mode = READY_ALWAYS;
    wait_idle("backpressure stall");

    // random ready, with and without input gaps
    ready_mode    = READY_RANDOM;
    ready_percent = 50;
    send_job(400, KEY_RANDOM);
    send_job(37, KEY_FEW);
    wait_output();
    ready_mode         = READY_BURSTS;
    input_idle_percent = 20;
    send_job(300, KEY_RANDOM);
    send_job(3, KEY_EQUAL);
    wait_output();
    ready_mode         = READY_ALWAYS;
    input_idle_percent = 0;
    wait_idle("random ready");

    // last beat of a lone job held on m_axis, with nothing else in flight
    ready_mode    = READY_RANDOM;
    ready_percent = 10;
    for (int records = 1; records <= 4; records++) begin
      send_job(records, KEY_RANDOM);
      wait_idle("last beat held");
    end

    // Bank overflow, from a reset so that every write lands as planned.
    // With the output held, writes alternate the banks from bank 0, and the
    // 11 records ahead put the even records of both full runs in bank 1. The
    // output then reads bank 0 through 208 records, the odd half of each run,
    // and the last job, held back until the even half of the first run has
    // left, is written to bank 1 in the cycles of those reads. Bank 1 still
    // holds the even half of the second run, so it runs out of slots and a
    // write must wait.
    pulse_core_reset(RESET_CYCLES_MIN, 1'b0);
    wait_ready(WAKE_LIMIT, "bank overflow");
    err_wait_expected = 1'b1;
    ready_mode        = READY_LOW;
    send_job(11, KEY_RANDOM);
    send_job(FULL_RUN, KEY_EVEN_FIRST);
    send_job(FULL_RUN, KEY_ODD_FIRST);
    while (input_queue.size() != 0 || s_axis_tvalid)
      @(posedge clk);
    input_hold = 1'b1;
    send_job(FULL_RUN, KEY_RANDOM);
    wait_cycles(100);
    ready_mode = READY_ALWAYS;
    while (records_output < 11 + FULL_RUN / 2)
      @(posedge clk);
    input_hold = 1'b0;
    wait_idle("bank overflow");
    $display("backpressure: slots_used peak %0d over the run", slots_peak);
  endtask

  task automatic run_resets();
    int wait_before;

    power_on_reset(1'b0);
    ready_mode = READY_BURSTS;

    // rst_n alone in mid-traffic, then a beat and bist_start in the first cycle after
    send_job(500, KEY_RANDOM);
    wait_cycles(stimulus.range(150, 450));
    pulse_core_reset(RESET_CYCLES_MIN, 1'b1);
    wait_ready(WAKE_LIMIT, "rst_n alone");
    if (edges_since_release < SETTLE_CYCLES + TILE_RESET_CYCLES)
      fail("rst_n alone: input accepted before the wake sequence ended");
    wait_idle("rst_n alone");
    if (bist_done || bist_tests_done != 0)
      fail("rst_n alone: bist_start in the first cycle after reset started a test");

    // rst_n while m_axis is stalled
    ready_mode = READY_LOW;
    send_job(100, KEY_RANDOM);
    while (!m_axis_tvalid)
      @(posedge clk);
    wait_cycles(stimulus.range(2, 9));
    pulse_core_reset(RESET_CYCLES_MIN, 1'b0);
    ready_mode = READY_ALWAYS;
    wait_ready(WAKE_LIMIT, "rst_n while stalled");
    send_job(60, KEY_EQUAL);
    wait_idle("rst_n while stalled");

    // fab_rst_n alone while the core runs
    ready_mode = READY_BURSTS;
    send_job(400, KEY_RANDOM);
    wait_cycles(stimulus.range(100, 300));
    pulse_fab_reset(RESET_CYCLES_MIN);
    wait_cycles(20);
    pulse_fab_reset(RESET_CYCLES_MIN);
    wait_idle("fab_rst_n alone");

    // both together, each at its minimum length
    send_job(400, KEY_RANDOM);
    wait_before = stimulus.range(100, 300);
    wait_cycles(wait_before);
    fork
      pulse_core_reset(RESET_CYCLES_MIN, 1'b1);
      pulse_fab_reset(RESET_CYCLES_MIN);
    join
    wait_ready(WAKE_LIMIT, "both resets");
    send_job(100, KEY_RANDOM);
    wait_idle("both resets");
    ready_mode = READY_ALWAYS;
    $display("resets: %0d bus edges checked, %0d runs out", fab_checked, output_runs);
    if (fab_checked < 1000)
      fail("resets: bus pipeline hardly checked");
  endtask

  task automatic run_sleep();
    longint accepted_before;

    // controller after reset with the request high goes straight to sleep
    power_on_reset(1'b1);
    check_drain_output = 1'b1;
    wait_ack(1'b1, SLEEP_AFTER_RESET_MAX - 1, "request high at reset");
    new_key_sets();
    send_job(20, KEY_FEW);
    wait_cycles(60);
    if (beats_accepted != 0)
      fail("request high at reset: input accepted while asleep");
    drop_request();
    wait_ack(1'b0, WAKE_LIMIT, "request high at reset");
    wait_idle("first wake");

    // request in mid-record
    send_job(300, KEY_RANDOM);
    wait_beats(beats_accepted + 37);
    raise_request();
    send_job(50, KEY_FEW);
    sleep_and_wake("mid-record", 40);
    wait_idle("mid-record");

    // request between records, in the middle of the second run
    send_job(400, KEY_RANDOM);
    wait_beats(beats_accepted + 425);
    raise_request();
    send_job(30, KEY_EQUAL);
    sleep_and_wake("mid-run", 25);
    wait_idle("mid-run");

    // request while the last beat of a job is offered
    send_job(100, KEY_RANDOM);
    send_job(40, KEY_LAST_BYTE);
    while (!(s_axis_tvalid && s_axis_tlast))
      @(posedge clk);
    raise_request();
    sleep_and_wake("last beat", 10);
    wait_idle("last beat");

    // request beside a configuration beat that ends an open job
    send_job(16, KEY_RANDOM, 0, 1'b1);
    send_config(4);
    send_job(50, KEY_EQUAL);
    while (!(s_axis_tvalid && s_axis_tuser))
      @(posedge clk);
    raise_request();
    sleep_and_wake("configuration in a job", 10);
    wait_idle("configuration in a job");

    // request with a configuration beat waiting and no job open
    input_hold = 1'b1;
    raise_request();
    wait_cycles(REQUEST_SEEN + 2);
    send_config(8);
    send_job(50, KEY_EQUAL);
    input_hold = 1'b0;
    sleep_and_wake("configuration waiting", 10);
    wait_idle("configuration waiting");

    // rst_n at its minimum length while asleep
    raise_request();
    wait_ack(1'b1, ACK_LIMIT, "rst_n asleep");
    pulse_core_reset(RESET_CYCLES_MIN, 1'b0);
    wait_ack(1'b1, SLEEP_AFTER_RESET_MAX - 1, "rst_n asleep");
    accepted_before = beats_accepted;
    send_job(100, KEY_FEW);
    wait_cycles(40);
    if (beats_accepted != accepted_before)
      fail("rst_n asleep: input accepted while asleep");
    drop_request();
    wait_ack(1'b0, WAKE_LIMIT, "rst_n asleep");
    wait_idle("rst_n asleep");
    $display("sleep: %0d sleep cycles, %0d runs out", ack_rises, output_runs);
  endtask

  task automatic run_sleep_edge();
    int full_start;
    int full_reset;

    sleep_edge_part   = "all";
    sleep_edge_offset = -1;
    void'($value$plusargs("part=%s", sleep_edge_part));
    void'($value$plusargs("offset=%d", sleep_edge_offset));
    full_start = stimulus.range(0, EDGE_OFFSET_MAX);
    full_reset = stimulus.range(START_IGNORED_MAX + 1, RESET_OFFSET_MAX);

    power_on_reset(1'b0);
    sleep_edge_checks  = 1'b1;
    check_drain_output = 1'b1;
    wait_ready(WAKE_LIMIT, "sleep edge");
    new_key_sets();

    // beat, configuration beat and start at each offset from the request
    for (int kind = EDGE_JOB; kind <= EDGE_START; kind++) begin
      if (!edge_part_on(edge_kind_names[kind]))
        continue;
      bist_start_watched = kind == EDGE_START;
      for (int offset = 0; offset <= EDGE_OFFSET_MAX; offset++) begin
        if (sleep_edge_offset >= 0 && sleep_edge_offset != offset)
          continue;
        edge_step(kind, offset, kind == EDGE_START && offset == full_start);
        if (kind == EDGE_JOB)
          edge_step(kind, offset, 1'b0, 1'b1);
      end
      bist_start_watched = 1'b0;
    end

    if (edge_part_on("held"))
      edge_held();

    // rst_n with the request held
    if (edge_part_on("reset"))
      for (int offset = 0; offset <= RESET_OFFSET_MAX; offset++)
        if (sleep_edge_offset < 0 || sleep_edge_offset == offset)
          edge_reset_step(offset, offset == full_reset);

    $display("sleep_edge: %0d sleep cycles, %0d memory tests, %0d runs out",
             ack_rises, bist_tests_done, output_runs);
    foreach (sleep_edge_failed[i])
      $display("sleep_edge: failed at %s", sleep_edge_failed[i]);
  endtask

  task automatic run_bist();
    power_on_reset(1'b0);
    new_key_sets();
    wait_ready(WAKE_LIMIT, "memory test");

    // idle unit, with a second start and a sleep request while it runs
    start_memory_test(1'b1, "idle");
    send_job(60, KEY_FEW);
    wait_cycles(500);
    start_memory_test(1'b0, "second start");
    wait_cycles(300);
    raise_request();
    wait_memory_test("idle");
    wait_ack(1'b1, ACK_LIMIT, "memory test then sleep");
    if (beats_accepted != 0)
      fail("memory test: input accepted while the test ran or asleep");

    // while asleep
    start_memory_test(1'b1, "asleep");
    wait_memory_test("asleep");
    drop_request();
    wait_ack(1'b0, WAKE_LIMIT, "wake after the memory test");
    wait_idle("after the memory tests");

    // start in mid-job is refused
    send_job(400, KEY_RANDOM);
    wait_beats(beats_accepted + 100);
    start_memory_test(1'b0, "mid-job");
    wait_idle("mid-job start");

    // start with the job closed but slots in use is refused
    pulse_core_reset(RESET_CYCLES_MIN, 1'b0);
    wait_ready(WAKE_LIMIT, "slots in use");
    send_job(100, KEY_RANDOM);
    while (!(stat_slots_used != 0 && !job_open_tb && input_queue.size() == 0 && !s_axis_tvalid))
      @(posedge clk);
    start_memory_test(1'b0, "slots in use");
    wait_idle("slots in use");

    // start in the cycle in which the first beat of a job is taken
    start_with_beat("beat in the start cycle");
    wait_idle("beat in the start cycle");

    // rst_n during a test
    start_memory_test(1'b1, "reset during test");
    wait_cycles(200);
    pulse_core_reset(RESET_CYCLES_MIN, 1'b0);
    wait_ready(WAKE_LIMIT, "reset during test");
    send_job(80, KEY_RANDOM);
    wait_idle("reset during test");
    if (bist_done)
      fail("reset during test: bist_done high after reset");
    $display("bist: %0d tests done", bist_tests_done);
    if (bist_tests_done != 2)
      fail($sformatf("bist: %0d tests completed, expected 2", bist_tests_done));
  endtask

  task automatic run_random();
    int items;
    int choice;

    power_on_reset(1'b0);
    ready_mode         = READY_BURSTS;
    input_idle_percent = stimulus.range(0, 25);
    items              = 30;
    for (int i = 0; i < items; i++) begin
      new_key_sets();
      choice = stimulus.range(0, 99);
      if (choice < 55)
        send_job(stimulus.chance(30) ? stimulus.range(0, 8) : stimulus.range(9, 260),
                 stimulus.range(0, KEY_MODES - 1),
                 stimulus.chance(25) ? stimulus.range(1, 99) : 0,
                 1'b0, stimulus.chance(50), stimulus.chance(10));
      else if (choice < 75)
        send_config(stimulus.chance(80) ? stimulus.range(1, 8) : stimulus.range(9, 16) % 16);
      else if (choice < 90) begin
        send_job(16 * stimulus.range(1, 12), stimulus.range(0, KEY_MODES - 1), 0, 1'b1);
        send_config(stimulus.range(1, 8));
      end else begin
        send_open_beats(stimulus.range(1, 40), stimulus.range(0, KEY_MODES - 1));
        send_config(stimulus.range(0, 8));
      end
      if (stimulus.chance(15))
        ready_mode = stimulus.range(READY_ALWAYS, READY_BURSTS);
      if (ready_mode == READY_LOW)
        ready_mode = READY_RANDOM;
      ready_percent = stimulus.range(20, 100);
      if (stimulus.chance(20))
        wait_output();
    end
    wait_output();
    ready_mode = READY_ALWAYS;
    input_idle_percent = 0;
    wait_idle("random");
    $display("random: %0d runs, %0d records, tile count %0d, flags partial=%0b count=%0b",
             output_runs, records_output, model.tile_count, model.err_partial, model.err_count);
  endtask

  //----------------------------------------------------------------------------
  // Status clear
  //----------------------------------------------------------------------------

  localparam int FLAG_PARTIAL = 0;
  localparam int FLAG_COUNT   = 1;
  localparam int FLAG_BIST    = 2;
  localparam int FLAG_WAIT    = 3;
  localparam int FLAG_BUSY    = 4;

  // Cycles from the acceptance of a clear to the first cycle in which the
  // flags read low, on an idle unit
  localparam int CLEAR_LATENCY = 5;

  function void send_clear(int gap = 0);
    send_config(STATUS_CLEAR);
    input_queue[input_queue.size() - 1].gap = gap;
  endfunction

  // One tlast beat of 40 bytes, which completes no record
  function void send_partial_beat(int gap = 0);
    send_job(0, KEY_RANDOM, 40);
    input_queue[input_queue.size() - 1].gap = gap;
  endfunction

  function longint first_at(int flag, bit level, longint first, longint final_cycle);
    for (longint c = first; c <= final_cycle; c++)
      if (status_log.exists(c) && status_log[c][flag] == level)
        return c;
    return -1;
  endfunction

  task automatic wait_clear_accepted(int count);
    while (clears_accepted < count)
      @(posedge clk);
  endtask

  // Flags read high at the idle unit, and the bench expects them to
  task automatic expect_flags(bit [3:0] level, string label);
    bit now [4];
    now[0] = stat_err_partial;
    now[1] = stat_err_count;
    now[2] = stat_err_bist;
    now[3] = stat_err_wait;
    for (int f = 0; f < 4; f++)
      if (now[f] != level[f])
        fail($sformatf("%s: %s %0b, expected %0b", label, flag_names[f], now[f], level[f]));
  endtask

  // Partial, count and memory test flags, the unit idle afterwards
  task automatic raise_flags(string label);
    send_job(1, KEY_RANDOM, 50);
    send_config(0);
    send_job(40, KEY_RANDOM);
    wait_beats(beats_accepted + 6);
    start_memory_test(1'b0, label);
    wait_idle(label);
  endtask

  // Bank overflow of run_backpressure, from a reset, with a last job of
  // held records. With clear_at set, an illegal count, a count of 8 and a
  // clear are placed before beat clear_at of the last job, with the given
  // gaps before the first of them, before the clear and after it.
  task automatic overflow_run(string label, int held, int clear_at = -1,
                              int first_gap = 0, int clear_gap = 0, int next_gap = 0);
    input_beat_t beat;

    pulse_core_reset(RESET_CYCLES_MIN, 1'b0);
    wait_ready(WAKE_LIMIT, label);
    err_wait_expected = 1'b1;
    ready_mode        = READY_LOW;
    send_job(11, KEY_ASCENDING);
    send_job(FULL_RUN, KEY_EVEN_FIRST);
    send_job(FULL_RUN, KEY_ODD_FIRST);
    while (input_queue.size() != 0 || s_axis_tvalid)
      @(posedge clk);
    input_hold = 1'b1;
    send_job(held, KEY_ASCENDING);
    if (clear_at >= 0) begin
      input_queue[clear_at].gap = next_gap;
      send_config(0);
      send_config(8);
      send_clear(clear_gap);
      for (int k = 0; k < 3; k++) begin
        beat = input_queue.pop_back();
        input_queue.insert(clear_at, beat);
      end
      input_queue[clear_at].gap = first_gap;
    end
    wait_cycles(100);
    ready_mode = READY_ALWAYS;
    while (records_output < 11 + FULL_RUN / 2)
      @(posedge clk);
    input_hold = 1'b0;
  endtask

  // The flag under test was low and rises at cleared + alignment, cleared
  // being the first cycle in which stat_err_count, set by an earlier beat,
  // reads low again.
  // The clear keeps every flag that rises in that cycle or later.
  task automatic check_meeting(int flag, int alignment, int clears, bit idle_start, string label);
    longint accepted;
    longint cleared;
    longint rose;
    longint last;
    bit     expected;

    wait_clear_accepted(clears);
    accepted = clear_accept_cycle;
    wait_cycles(CLEAR_LATENCY);
    while (!stat_err_count && cycle < accepted + 400)
      @(posedge clk);
    while (stat_err_count && cycle < accepted + 400)
      @(posedge clk);
    wait_cycles(12);
    last    = cycle - 2;
    cleared = first_at(FLAG_COUNT, 1'b0, first_at(FLAG_COUNT, 1'b1, accepted, last), last);
    rose    = first_at(flag, 1'b1, accepted, last);
    if (cleared < 0) begin
      fail($sformatf("%s: stat_err_count not cleared", label));
      return;
    end
    if (idle_start && cleared != accepted + CLEAR_LATENCY)
      fail($sformatf("%s: flags low %0d cycles after the clear was accepted, expected %0d",
                     label, cleared - accepted, CLEAR_LATENCY));
    if (rose < 0) begin
      fail($sformatf("%s: %s never rose", label, flag_names[flag]));
      return;
    end
    if (rose - cleared != alignment) begin
      fail($sformatf("%s: %s rose %0d cycles from the clear, %0d intended",
                     label, flag_names[flag], rose - cleared, alignment));
      return;
    end
    for (longint c = rose; c <= last; c++) begin
      expected = (alignment >= 0) || (c < cleared);
      if (status_log[c][flag] != expected)
        fail($sformatf("%s: %s %0b at %0d cycles from the clear, expected %0b",
                       label, flag_names[flag], status_log[c][flag], c - cleared, expected));
    end
  endtask

  // Clear alone with all four flags set, and random configuration beats
  // before it that leave them set
  task automatic clear_alone();
    longint accepted;
    int     count;

    overflow_run("clear alone", FULL_RUN);
    wait_idle("clear alone, write wait");
    send_config(5);
    raise_flags("clear alone");
    expect_flags(4'b1111, "clear alone, flags raised");

    for (int i = 0; i < 24; i++) begin
      count = stimulus.range(0, 14);
      send_config(count);
      if (stimulus.chance(30))
        send_job(stimulus.range(1, 60), stimulus.range(0, KEY_MODES - 1));
      wait_idle($sformatf("configuration beat %0d of count %0d", i, count));
      expect_flags(4'b1111, $sformatf("configuration beat of count %0d", count));
    end
    send_config(5);
    wait_idle("count 5");

    send_clear();
    wait_clear_accepted(clears_accepted + 1);
    accepted = clear_accept_cycle;
    wait_idle("clear alone");
    expect_flags(4'b0000, "clear alone");
    for (longint c = accepted; c <= accepted + CLEAR_LATENCY + 2; c++) begin
      if (status_log[c][3:0] != ((c < accepted + CLEAR_LATENCY) ? 4'b1111 : 4'b0000))
        fail($sformatf("clear alone: flags %04b %0d cycles after the clear was accepted",
                       status_log[c][3:0], c - accepted));
      if (status_log[c][FLAG_BUSY] != (c >= accepted + 2 && c <= accepted + CLEAR_LATENCY))
        fail($sformatf("clear alone: stat_busy %0b %0d cycles after the clear was accepted",
                       status_log[c][FLAG_BUSY], c - accepted));
    end

    // the tile count of 5 holds
    send_job(3 * 5 * CELLS_PER_ROW + 7, KEY_EQUAL);
    wait_idle("tile count after the clear");
    if (model.tile_count != 5)
      fail("clear alone: model changed its tile count");
  endtask

  // A partial record dropped one cycle before, in and after the clear cycle
  task automatic clear_partial_meetings();
    for (int alignment = -1; alignment <= 1; alignment++) begin
      send_config(0);
      wait_idle("partial meeting, count error");
      send_clear();
      send_partial_beat(alignment + 1);
      check_meeting(FLAG_PARTIAL, alignment, clears_accepted + 1, 1'b1,
                    $sformatf("partial record at %0d", alignment));
      wait_idle("partial meeting");
      if (partial_either && !stat_err_partial && alignment >= 0)
        fail("partial meeting: drop lost");
      model.err_partial = alignment >= 0;
      partial_either    = 1'b0;
      send_clear();
      wait_idle("partial meeting, cleared");
      expect_flags(4'b0000, "partial meeting, cleared");
    end
  endtask

  // A refused memory test start one cycle before, in and after the clear cycle
  task automatic clear_bist_meetings();
    for (int alignment = -1; alignment <= 1; alignment++) begin
      send_config(0);
      wait_idle("start meeting, count error");
      clear_bist_offset = alignment + 3;
      send_clear();
      check_meeting(FLAG_BIST, alignment, clears_accepted + 1, 1'b1,
                    $sformatf("refused start at %0d", alignment));
      clear_bist_offset = 0;
      err_bist_expected = alignment >= 0;
      wait_idle("start meeting");
      send_clear();
      wait_idle("start meeting, cleared");
      expect_flags(4'b0000, "start meeting, cleared");
    end
  endtask

  // A write wait one cycle before, in and after the clear cycle. The gaps
  // put the wait of the last job's record 160 on these cycles, with the
  // clear held two cycles behind the count of 8.
  task automatic clear_wait_meetings();
    int gaps [3][3] = '{'{1, 0, 2}, '{0, 0, 3}, '{0, 5, 0}};

    for (int alignment = -1; alignment <= 1; alignment++) begin
      overflow_run($sformatf("write wait at %0d", alignment), 161, 250,
                   gaps[alignment + 1][0], gaps[alignment + 1][1], gaps[alignment + 1][2]);
      err_wait_expected = 1'b1;
      check_meeting(FLAG_WAIT, alignment, clears_accepted + 1, 1'b0,
                    $sformatf("write wait at %0d", alignment));
      err_wait_expected = alignment >= 0;
      wait_idle("write wait meeting");
    end
  endtask

  // Illegal counts next to the clear, and a clear with a count error in flight
  task automatic clear_count_neighbours();
    longint accepted;
    longint rose;

    // count error in flight when the clear is accepted
    send_config(0);
    send_clear();
    wait_clear_accepted(clears_accepted + 1);
    accepted = clear_accept_cycle;
    wait_idle("count error in flight");
    expect_flags(4'b0000, "count error in flight");
    rose = first_at(FLAG_COUNT, 1'b1, accepted - 1, cycle - 1);
    if (rose < 0 || first_at(FLAG_COUNT, 1'b0, rose, cycle - 1) < 0)
      fail("count error in flight: stat_err_count did not rise and fall");

    // illegal count right after the clear
    send_config(9);
    send_clear();
    send_config(14);
    wait_idle("count error after the clear");
    expect_flags(4'b0010, "count error after the clear");

    send_clear();
    send_config(0);
    send_config(15);
    wait_idle("count error between two clears");
    expect_flags(4'b0000, "count error between two clears");
  endtask

  // Clear sent in the first cycle in which stat_busy reads low after an
  // illegal count
  task automatic clear_after_busy();
    longint accepted;

    send_config(12);
    while (beats_accepted == 0 || s_axis_tvalid || input_queue.size() != 0)
      @(posedge clk);
    accepted = cycle;
    wait_cycles(2);
    while (stat_busy)
      @(posedge clk);
    if (!stat_err_count)
      fail("clear after busy: stat_err_count low when stat_busy fell");
    send_clear();
    wait_idle("clear after busy");
    expect_flags(4'b0000, "clear after busy");
  endtask

  // Counts 0 and 9 to 14 set stat_err_count and keep the tile count
  task automatic clear_counts();
    int counts [7] = '{0, 9, 10, 11, 12, 13, 14};

    send_config(6);
    foreach (counts[i]) begin
      send_config(counts[i]);
      wait_idle($sformatf("count %0d", counts[i]));
      expect_flags(4'b0010, $sformatf("count %0d", counts[i]));
      send_clear();
      wait_idle($sformatf("clear after count %0d", counts[i]));
      expect_flags(4'b0000, $sformatf("clear after count %0d", counts[i]));
    end
    for (int count = 1; count <= 8; count++) begin
      send_config(count);
      wait_idle($sformatf("count %0d", count));
      expect_flags(4'b0000, $sformatf("legal count %0d", count));
    end
    send_config(6);
    send_clear();
    send_job(2 * 6 * CELLS_PER_ROW + 9, KEY_EQUAL);
    wait_idle("tile count 6 after the counts");
  endtask

  // Clears among jobs, ending open jobs in mid-record and on a record boundary,
  // with the output stalling at random
  task automatic clear_mid_traffic();
    ready_mode    = READY_RANDOM;
    ready_percent = 60;
    new_key_sets();
    send_job(300, KEY_RANDOM);
    send_config(0);
    send_job(40, KEY_FEW, 30);
    send_open_beats(37, KEY_RANDOM);
    send_clear();
    send_job(220, KEY_LAST_BYTE);
    send_config(3);
    send_job(128, KEY_RANDOM, 0, 1'b1);
    send_clear();
    send_job(90, KEY_EQUAL);
    send_open_beats(11, KEY_FEW);
    send_config(0);
    send_job(FULL_RUN + 5, KEY_RANDOM);
    wait_idle("clear mid-traffic");
    expect_flags(4'b0011, "clear mid-traffic");

    ready_mode = READY_BURSTS;
    send_job(150, KEY_RANDOM);
    send_clear();
    send_job(150, KEY_FEW);
    send_config(8);
    send_job(60, KEY_RANDOM);
    wait_idle("clear mid-traffic, second part");
    expect_flags(4'b0000, "clear mid-traffic, second part");
    ready_mode = READY_ALWAYS;
  endtask

  // A clear offered in the first cycle after each reset ends
  task automatic clear_after_resets();
    send_config(0);
    wait_idle("before rst_n");
    pulse_core_reset(RESET_CYCLES_MIN, 1'b1, 1'b1);
    wait_ready(WAKE_LIMIT, "clear after rst_n");
    send_config(10);
    send_job(100, KEY_FEW);
    wait_idle("clear after rst_n");
    expect_flags(4'b0010, "clear after rst_n");
    if (model.tile_count != TILE_COUNT_RESET)
      fail("clear after rst_n: model changed its tile count");

    pulse_fab_reset(RESET_CYCLES_MIN);
    send_clear();
    wait_idle("clear after fab_rst_n");
    expect_flags(4'b0000, "clear after fab_rst_n");
  endtask

  task automatic run_clear();
    power_on_reset(1'b0);
    status_logging = 1'b1;
    wait_ready(WAKE_LIMIT, "clear");
    clear_wait_meetings();
    clear_alone();
    clear_partial_meetings();
    clear_bist_meetings();
    clear_count_neighbours();
    clear_after_busy();
    clear_counts();
    clear_mid_traffic();
    clear_after_resets();
    $display("clear: %0d clears, %0d runs, %0d records", clears_accepted, output_runs, records_output);
  endtask

  //----------------------------------------------------------------------------
  // Main sequence
  //----------------------------------------------------------------------------

  initial begin
    // Both resets fall in power_on_reset, after time 0, so that the
    // asynchronous clears see an edge from any start state.
    rst_n              = 1'b1;
    fab_rst_n          = 1'b1;
    s_axis_tdata       = '0;
    s_axis_tkeep       = '0;
    s_axis_tlast       = 1'b0;
    s_axis_tuser       = 1'b0;
    s_axis_tvalid      = 1'b0;
    m_axis_tready      = 1'b1;
    fab_in_data        = '0;
    fab_in_valid       = 1'b0;
    pmu_sleep_req      = 1'b0;
    bist_start         = 1'b0;
    scan_en            = 1'b0;
    scan_in            = '0;
    input_hold         = 1'b0;
    input_idle_percent = 0;
    idle_remaining     = 0;
    beats_accepted     = 0;
    last_progress      = 0;
    job_open_tb        = 1'b0;
    job_open_edges     = 0;
    record_accepts     = 1'b0;
    ready_mode         = READY_ALWAYS;
    ready_percent      = 100;
    burst_remaining    = 0;
    beats_output       = 0;
    records_output     = 0;
    output_runs        = 0;
    output_run_beat    = 0;
    output_run_bytes   = 0;
    gap_run_first      = -1;
    gap_run_final      = -1;
    gap_window         = 1'b0;
    gap_window_done    = 1'b0;
    output_gaps        = 0;
    reset_seen         = 1'b0;
    sleep_edge_checks  = 1'b0;
    busy_previous      = 1'b0;
    bist_start_watched = 1'b0;
    reset_low_edges    = 0;
    edges_since_release = 0;
    req_high_edges     = 0;
    req_low_edges      = 0;
    ack_previous       = 1'b0;
    done_previous      = 1'b0;
    flags_previous     = '{default: 1'b0};
    ack_drain_deadline = -1;
    ack_rises          = 0;
    bist_running_tb    = 1'b0;
    bist_running_edges = 0;
    bist_start_accepted = 1'b0;
    err_bist_expected  = 1'b0;
    err_wait_expected  = 1'b0;
    bist_tests_done    = 0;
    clear_window       = 1'b0;
    clears_accepted    = 0;
    clear_accept_cycle = 0;
    partial_either     = 1'b0;
    clear_bist_offset  = 0;
    bist_pulse_cycle   = -1;
    status_logging     = 1'b0;
    slots_peak         = 0;
    slots_nonzero_edges = 0;
    output_wait_edges  = 0;
    check_drain_output = 1'b0;
    fab_data_history   = '{default: '0};
    fab_valid_history  = '{default: 1'b0};
    fab_reset_low_edges = 0;
    fab_edges_since_release = 0;
    fab_reset_seen     = 1'b0;
    fab_checked        = 0;
    record_serial      = 0;
    job_first_serial   = 0;
    key_base           = '0;
    key_set            = '{default: '0};
    #0;
    $display("test=%s seed=%0d clk period %0.3f ns, fab_clk period 1.000 ns, phase %0.3f ns",
             test_name, seed, period_ns, fab_phase_ns);

    case (test_name)
      "workload":     run_workload();
      "ties":         run_ties();
      "partial":      run_partial();
      "config":       run_config();
      "backpressure": run_backpressure();
      "resets":       run_resets();
      "sleep":        begin
                        run_sleep();
                        run_sleep_edge();
                      end
      "sleep_edge":   run_sleep_edge();
      "bist":         run_bist();
      "random":       run_random();
      "clear":        run_clear();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    if (failures == 0 && cycle > 100) begin
      $display("test=%s: %0d cycles, %0d beats in, %0d beats out", test_name, cycle, beats_accepted, beats_output);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s: %0d failures", test_name, failures);
    end
    $finish;
  end

  initial begin
    #1;
    wait (cycle >= longint'(TEST_CYCLES_MAX));
    fail($sformatf("run did not finish within %0d cycles", TEST_CYCLES_MAX));
    $finish;
  end

endmodule
