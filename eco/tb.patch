diff -ruN a/tb/srt_tb.sv b/tb/srt_tb.sv
--- a/tb/srt_tb.sv	2026-12-26 16:44:47.489996454 +0000
+++ b/tb/srt_tb.sv	2026-12-26 18:52:53.006392385 +0000
@@ -248,6 +248,18 @@
 
   bit  reset_seen;
 
+  // A clear is in the unit from its acceptance until stat_busy reads low
+  // two edges or more later. A partial record dropped meanwhile may be
+  // cleared with the rest, so partial_either accepts both values.
+  bit       clear_window;
+  int       clears_accepted;
+  longint   clear_accept_cycle;
+  bit       partial_either;
+  int       clear_bist_offset;
+  longint   bist_pulse_cycle;
+  bit       status_logging;
+  bit [4:0] status_log [longint];
+
   //----------------------------------------------------------------------------
   // Input driver and acceptance monitor
   //----------------------------------------------------------------------------
@@ -257,6 +269,7 @@
     beat_keep_t keep;
     bit         last;
     bit         user;
+    int         gap;     // idle cycles before the beat
   } input_beat_t;
 
   input_beat_t input_queue[$];
@@ -281,6 +294,8 @@
 
   // Checks on every accepted beat, then the model
   function void accept_beat();
+    bit clear_beat;
+
     if (req_high_edges >= REQUEST_SEEN && !job_open_tb)
       fail($sformatf("beat %0d accepted %0d edges after the sleep request with no job open",
                      beats_accepted, req_high_edges));
@@ -290,7 +305,18 @@
       fail($sformatf("beat %0d accepted while the memory test runs", beats_accepted));
     if (edges_since_release < SETTLE_CYCLES + TILE_RESET_CYCLES)
       fail($sformatf("beat accepted %0d edges after rst_n release", edges_since_release));
+    clear_beat = s_axis_tuser && s_axis_tdata[3:0] == 4'(STATUS_CLEAR);
     model.put_beat(s_axis_tdata, s_axis_tkeep, s_axis_tlast, s_axis_tuser);
+    if (clear_beat) begin
+      clears_accepted++;
+      clear_window       = 1'b1;
+      clear_accept_cycle = cycle;
+      partial_either     = 1'b0;
+      err_bist_expected  = 1'b0;
+      err_wait_expected  = 1'b0;
+      if (clear_bist_offset > 0)
+        bist_pulse_cycle = cycle + clear_bist_offset;
+    end
     job_open_tb = model.job_open;
     beats_accepted++;
     last_progress = cycle;
@@ -306,6 +332,8 @@
       if (!input_hold && input_queue.size() != 0) begin
         if (idle_remaining > 0) begin
           idle_remaining--;
+        end else if (input_queue[0].gap > 0) begin
+          input_queue[0].gap--;
         end else begin
           present_beat(input_queue.pop_front());
           while (input_idle_percent != 0 && stimulus.chance(input_idle_percent) && idle_remaining < 8)
@@ -484,8 +512,16 @@
     if (edges_since_release < SETTLE_CYCLES + TILE_RESET_CYCLES && s_axis_tready)
       fail($sformatf("s_axis_tready high %0d edges after rst_n release", edges_since_release));
 
+    // The model's flag is read here and not beside put_beat, because the
+    // simulator gave its value from before the call when one function read
+    // it on both sides of the call.
+    if (clear_window && model.err_partial)
+      partial_either = 1'b1;
+    if (clear_window && cycle >= clear_accept_cycle + 2 && !stat_busy)
+      clear_window = 1'b0;
+
     // sticky flags against the model
-    if (edges_since_release > 2) begin
+    if (edges_since_release > 2 && !clear_window) begin
       if (stat_err_partial && !model.err_partial)
         fail("stat_err_partial set, but no partial record was dropped");
       if (stat_err_count && !model.err_count)
@@ -496,7 +532,7 @@
         fail("stat_err_wait set: a payload write waited for a free slot");
       for (int f = 0; f < 4; f++)
         if (flags_previous[f] && !flags_now[f])
-          fail($sformatf("sticky flag %s cleared without reset", flag_names[f]));
+          fail($sformatf("sticky flag %s cleared without reset or clear", flag_names[f]));
     end
 
     // slots
@@ -609,8 +645,19 @@
     flags_previous[1]   = stat_err_count;
     flags_previous[2]   = stat_err_bist;
     flags_previous[3]   = stat_err_wait;
+    if (status_logging)
+      status_log[cycle] = {stat_busy, stat_err_wait, stat_err_bist, stat_err_count, stat_err_partial};
     cycle++;
 
+    // memory test start placed from a clear's acceptance
+    if (bist_pulse_cycle >= 0) begin
+      bist_start <= cycle == bist_pulse_cycle;
+      if (cycle == bist_pulse_cycle)
+        err_bist_expected = 1'b1;
+      if (cycle > bist_pulse_cycle)
+        bist_pulse_cycle = -1;
+    end
+
     drive_input(taken);
     drive_ready();
   end
@@ -840,7 +887,7 @@
   endtask
 
   function void check_flags(string label);
-    if (stat_err_partial != model.err_partial)
+    if (stat_err_partial != model.err_partial && !(partial_either && !stat_err_partial))
       fail($sformatf("%s: stat_err_partial %0b, expected %0b", label, stat_err_partial, model.err_partial));
     if (stat_err_count != model.err_count)
       fail($sformatf("%s: stat_err_count %0b, expected %0b", label, stat_err_count, model.err_count));
@@ -862,10 +909,13 @@
     err_bist_expected   = 1'b0;
     err_wait_expected   = 1'b0;
     ack_drain_deadline  = -1;
+    clear_window        = 1'b0;
+    partial_either      = 1'b0;
+    bist_pulse_cycle    = -1;
   endfunction
 
   // Asynchronous rst_n pulse of the given length, at a random phase
-  task automatic pulse_core_reset(int cycles, bit offer_after);
+  task automatic pulse_core_reset(int cycles, bit offer_after, bit offer_clear = 1'b0);
     input_beat_t beat;
     #(period_ns * real'(stimulus.range(5, 95)) / 100.0);
     rst_n = 1'b0;
@@ -873,14 +923,17 @@
     #(period_ns * real'(cycles));
     if (offer_after) begin
       new_key_sets();
-      send_job(40, KEY_FEW);
+      if (offer_clear)
+        send_config(STATUS_CLEAR);
+      else
+        send_job(40, KEY_FEW);
       beat          = input_queue.pop_front();
       s_axis_tdata  = beat.data;
       s_axis_tkeep  = beat.keep;
       s_axis_tlast  = beat.last;
       s_axis_tuser  = beat.user;
       s_axis_tvalid = 1'b1;
-      bist_start    = 1'b1;
+      bist_start    = ~offer_clear;
     end
     rst_n = 1'b1;
     @(posedge clk);
@@ -1185,7 +1238,7 @@
     send_job(200, KEY_FEW);
     send_config(9);
     send_job(10, KEY_EQUAL);
-    send_config(15);
+    send_config(14);
     send_job(25, KEY_LAST_BYTE);
     wait_idle("illegal counts");
     if (model.tile_count != 8)
@@ -1513,6 +1566,388 @@
   endtask
 
   //----------------------------------------------------------------------------
+  // Status clear
+  //----------------------------------------------------------------------------
+
+  localparam int FLAG_PARTIAL = 0;
+  localparam int FLAG_COUNT   = 1;
+  localparam int FLAG_BIST    = 2;
+  localparam int FLAG_WAIT    = 3;
+  localparam int FLAG_BUSY    = 4;
+
+  // Cycles from the acceptance of a clear to the first cycle in which the
+  // flags read low, on an idle unit
+  localparam int CLEAR_LATENCY = 5;
+
+  function void send_clear(int gap = 0);
+    send_config(STATUS_CLEAR);
+    input_queue[input_queue.size() - 1].gap = gap;
+  endfunction
+
+  // One tlast beat of 40 bytes, which completes no record
+  function void send_partial_beat(int gap = 0);
+    send_job(0, KEY_RANDOM, 40);
+    input_queue[input_queue.size() - 1].gap = gap;
+  endfunction
+
+  function longint first_at(int flag, bit level, longint first, longint final_cycle);
+    for (longint c = first; c <= final_cycle; c++)
+      if (status_log.exists(c) && status_log[c][flag] == level)
+        return c;
+    return -1;
+  endfunction
+
+  task automatic wait_clear_accepted(int count);
+    while (clears_accepted < count)
+      @(posedge clk);
+  endtask
+
+  // Flags read high at the idle unit, and the bench expects them to
+  task automatic expect_flags(bit [3:0] level, string label);
+    bit now [4];
+    now[0] = stat_err_partial;
+    now[1] = stat_err_count;
+    now[2] = stat_err_bist;
+    now[3] = stat_err_wait;
+    for (int f = 0; f < 4; f++)
+      if (now[f] != level[f])
+        fail($sformatf("%s: %s %0b, expected %0b", label, flag_names[f], now[f], level[f]));
+  endtask
+
+  // Partial, count and memory test flags, the unit idle afterwards
+  task automatic raise_flags(string label);
+    send_job(1, KEY_RANDOM, 50);
+    send_config(0);
+    send_job(40, KEY_RANDOM);
+    wait_beats(beats_accepted + 6);
+    start_memory_test(1'b0, label);
+    wait_idle(label);
+  endtask
+
+  // Bank overflow of run_backpressure, from a reset, with a last job of
+  // held records. With clear_at set, an illegal count, a count of 8 and a
+  // clear are placed before beat clear_at of the last job, with the given
+  // gaps before the first of them, before the clear and after it.
+  task automatic overflow_run(string label, int held, int clear_at = -1,
+                              int first_gap = 0, int clear_gap = 0, int next_gap = 0);
+    input_beat_t beat;
+
+    pulse_core_reset(RESET_CYCLES_MIN, 1'b0);
+    wait_ready(WAKE_LIMIT, label);
+    err_wait_expected = 1'b1;
+    ready_mode        = READY_LOW;
+    send_job(11, KEY_ASCENDING);
+    send_job(FULL_RUN, KEY_EVEN_FIRST);
+    send_job(FULL_RUN, KEY_ODD_FIRST);
+    while (input_queue.size() != 0 || s_axis_tvalid)
+      @(posedge clk);
+    input_hold = 1'b1;
+    send_job(held, KEY_ASCENDING);
+    if (clear_at >= 0) begin
+      input_queue[clear_at].gap = next_gap;
+      send_config(0);
+      send_config(8);
+      send_clear(clear_gap);
+      for (int k = 0; k < 3; k++) begin
+        beat = input_queue.pop_back();
+        input_queue.insert(clear_at, beat);
+      end
+      input_queue[clear_at].gap = first_gap;
+    end
+    wait_cycles(100);
+    ready_mode = READY_ALWAYS;
+    while (records_output < 11 + FULL_RUN / 2)
+      @(posedge clk);
+    input_hold = 1'b0;
+  endtask
+
+  // The flag under test was low and rises at cleared + alignment, cleared
+  // being the first cycle in which stat_err_count, set by an earlier beat,
+  // reads low again.
+  // The clear keeps every flag that rises in that cycle or later.
+  task automatic check_meeting(int flag, int alignment, int clears, bit idle_start, string label);
+    longint accepted;
+    longint cleared;
+    longint rose;
+    longint last;
+    bit     expected;
+
+    wait_clear_accepted(clears);
+    accepted = clear_accept_cycle;
+    wait_cycles(CLEAR_LATENCY);
+    while (!stat_err_count && cycle < accepted + 400)
+      @(posedge clk);
+    while (stat_err_count && cycle < accepted + 400)
+      @(posedge clk);
+    wait_cycles(12);
+    last    = cycle - 2;
+    cleared = first_at(FLAG_COUNT, 1'b0, first_at(FLAG_COUNT, 1'b1, accepted, last), last);
+    rose    = first_at(flag, 1'b1, accepted, last);
+    if (cleared < 0) begin
+      fail($sformatf("%s: stat_err_count not cleared", label));
+      return;
+    end
+    if (idle_start && cleared != accepted + CLEAR_LATENCY)
+      fail($sformatf("%s: flags low %0d cycles after the clear was accepted, expected %0d",
+                     label, cleared - accepted, CLEAR_LATENCY));
+    if (rose < 0) begin
+      fail($sformatf("%s: %s never rose", label, flag_names[flag]));
+      return;
+    end
+    if (rose - cleared != alignment) begin
+      fail($sformatf("%s: %s rose %0d cycles from the clear, %0d intended",
+                     label, flag_names[flag], rose - cleared, alignment));
+      return;
+    end
+    for (longint c = rose; c <= last; c++) begin
+      expected = (alignment >= 0) || (c < cleared);
+      if (status_log[c][flag] != expected)
+        fail($sformatf("%s: %s %0b at %0d cycles from the clear, expected %0b",
+                       label, flag_names[flag], status_log[c][flag], c - cleared, expected));
+    end
+  endtask
+
+  // Clear alone with all four flags set, and random configuration beats
+  // before it that leave them set
+  task automatic clear_alone();
+    longint accepted;
+    int     count;
+
+    overflow_run("clear alone", FULL_RUN);
+    wait_idle("clear alone, write wait");
+    send_config(5);
+    raise_flags("clear alone");
+    expect_flags(4'b1111, "clear alone, flags raised");
+
+    for (int i = 0; i < 24; i++) begin
+      count = stimulus.range(0, 14);
+      send_config(count);
+      if (stimulus.chance(30))
+        send_job(stimulus.range(1, 60), stimulus.range(0, KEY_MODES - 1));
+      wait_idle($sformatf("configuration beat %0d of count %0d", i, count));
+      expect_flags(4'b1111, $sformatf("configuration beat of count %0d", count));
+    end
+    send_config(5);
+    wait_idle("count 5");
+
+    send_clear();
+    wait_clear_accepted(clears_accepted + 1);
+    accepted = clear_accept_cycle;
+    wait_idle("clear alone");
+    expect_flags(4'b0000, "clear alone");
+    for (longint c = accepted; c <= accepted + CLEAR_LATENCY + 2; c++) begin
+      if (status_log[c][3:0] != ((c < accepted + CLEAR_LATENCY) ? 4'b1111 : 4'b0000))
+        fail($sformatf("clear alone: flags %04b %0d cycles after the clear was accepted",
+                       status_log[c][3:0], c - accepted));
+      if (status_log[c][FLAG_BUSY] != (c >= accepted + 2 && c <= accepted + CLEAR_LATENCY))
+        fail($sformatf("clear alone: stat_busy %0b %0d cycles after the clear was accepted",
+                       status_log[c][FLAG_BUSY], c - accepted));
+    end
+
+    // the tile count of 5 holds
+    send_job(3 * 5 * CELLS_PER_ROW + 7, KEY_EQUAL);
+    wait_idle("tile count after the clear");
+    if (model.tile_count != 5)
+      fail("clear alone: model changed its tile count");
+  endtask
+
+  // A partial record dropped one cycle before, in and after the clear cycle
+  task automatic clear_partial_meetings();
+    for (int alignment = -1; alignment <= 1; alignment++) begin
+      send_config(0);
+      wait_idle("partial meeting, count error");
+      send_clear();
+      send_partial_beat(alignment + 1);
+      check_meeting(FLAG_PARTIAL, alignment, clears_accepted + 1, 1'b1,
+                    $sformatf("partial record at %0d", alignment));
+      wait_idle("partial meeting");
+      if (partial_either && !stat_err_partial && alignment >= 0)
+        fail("partial meeting: drop lost");
+      model.err_partial = alignment >= 0;
+      partial_either    = 1'b0;
+      send_clear();
+      wait_idle("partial meeting, cleared");
+      expect_flags(4'b0000, "partial meeting, cleared");
+    end
+  endtask
+
+  // A refused memory test start one cycle before, in and after the clear cycle
+  task automatic clear_bist_meetings();
+    for (int alignment = -1; alignment <= 1; alignment++) begin
+      send_config(0);
+      wait_idle("start meeting, count error");
+      clear_bist_offset = alignment + 3;
+      send_clear();
+      check_meeting(FLAG_BIST, alignment, clears_accepted + 1, 1'b1,
+                    $sformatf("refused start at %0d", alignment));
+      clear_bist_offset = 0;
+      err_bist_expected = alignment >= 0;
+      wait_idle("start meeting");
+      send_clear();
+      wait_idle("start meeting, cleared");
+      expect_flags(4'b0000, "start meeting, cleared");
+    end
+  endtask
+
+  // A write wait one cycle before, in and after the clear cycle. The gaps
+  // put the wait of the last job's record 160 on these cycles, with the
+  // clear held two cycles behind the count of 8.
+  task automatic clear_wait_meetings();
+    int gaps [3][3] = '{'{1, 0, 2}, '{0, 0, 3}, '{0, 5, 0}};
+
+    for (int alignment = -1; alignment <= 1; alignment++) begin
+      overflow_run($sformatf("write wait at %0d", alignment), 161, 250,
+                   gaps[alignment + 1][0], gaps[alignment + 1][1], gaps[alignment + 1][2]);
+      err_wait_expected = 1'b1;
+      check_meeting(FLAG_WAIT, alignment, clears_accepted + 1, 1'b0,
+                    $sformatf("write wait at %0d", alignment));
+      err_wait_expected = alignment >= 0;
+      wait_idle("write wait meeting");
+    end
+  endtask
+
+  // Illegal counts next to the clear, and a clear with a count error in flight
+  task automatic clear_count_neighbours();
+    longint accepted;
+    longint rose;
+
+    // count error in flight when the clear is accepted
+    send_config(0);
+    send_clear();
+    wait_clear_accepted(clears_accepted + 1);
+    accepted = clear_accept_cycle;
+    wait_idle("count error in flight");
+    expect_flags(4'b0000, "count error in flight");
+    rose = first_at(FLAG_COUNT, 1'b1, accepted - 1, cycle - 1);
+    if (rose < 0 || first_at(FLAG_COUNT, 1'b0, rose, cycle - 1) < 0)
+      fail("count error in flight: stat_err_count did not rise and fall");
+
+    // illegal count right after the clear
+    send_config(9);
+    send_clear();
+    send_config(14);
+    wait_idle("count error after the clear");
+    expect_flags(4'b0010, "count error after the clear");
+
+    send_clear();
+    send_config(0);
+    send_config(15);
+    wait_idle("count error between two clears");
+    expect_flags(4'b0000, "count error between two clears");
+  endtask
+
+  // Clear sent in the first cycle in which stat_busy reads low after an
+  // illegal count
+  task automatic clear_after_busy();
+    longint accepted;
+
+    send_config(12);
+    while (beats_accepted == 0 || s_axis_tvalid || input_queue.size() != 0)
+      @(posedge clk);
+    accepted = cycle;
+    wait_cycles(2);
+    while (stat_busy)
+      @(posedge clk);
+    if (!stat_err_count)
+      fail("clear after busy: stat_err_count low when stat_busy fell");
+    send_clear();
+    wait_idle("clear after busy");
+    expect_flags(4'b0000, "clear after busy");
+  endtask
+
+  // Counts 0 and 9 to 14 set stat_err_count and keep the tile count
+  task automatic clear_counts();
+    int counts [7] = '{0, 9, 10, 11, 12, 13, 14};
+
+    send_config(6);
+    foreach (counts[i]) begin
+      send_config(counts[i]);
+      wait_idle($sformatf("count %0d", counts[i]));
+      expect_flags(4'b0010, $sformatf("count %0d", counts[i]));
+      send_clear();
+      wait_idle($sformatf("clear after count %0d", counts[i]));
+      expect_flags(4'b0000, $sformatf("clear after count %0d", counts[i]));
+    end
+    for (int count = 1; count <= 8; count++) begin
+      send_config(count);
+      wait_idle($sformatf("count %0d", count));
+      expect_flags(4'b0000, $sformatf("legal count %0d", count));
+    end
+    send_config(6);
+    send_clear();
+    send_job(2 * 6 * CELLS_PER_ROW + 9, KEY_EQUAL);
+    wait_idle("tile count 6 after the counts");
+  endtask
+
+  // Clears among jobs, ending open jobs in mid-record and on a record boundary,
+  // with the output stalling at random
+  task automatic clear_mid_traffic();
+    ready_mode    = READY_RANDOM;
+    ready_percent = 60;
+    new_key_sets();
+    send_job(300, KEY_RANDOM);
+    send_config(0);
+    send_job(40, KEY_FEW, 30);
+    send_open_beats(37, KEY_RANDOM);
+    send_clear();
+    send_job(220, KEY_LAST_BYTE);
+    send_config(3);
+    send_job(128, KEY_RANDOM, 0, 1'b1);
+    send_clear();
+    send_job(90, KEY_EQUAL);
+    send_open_beats(11, KEY_FEW);
+    send_config(0);
+    send_job(FULL_RUN + 5, KEY_RANDOM);
+    wait_idle("clear mid-traffic");
+    expect_flags(4'b0011, "clear mid-traffic");
+
+    ready_mode = READY_BURSTS;
+    send_job(150, KEY_RANDOM);
+    send_clear();
+    send_job(150, KEY_FEW);
+    send_config(8);
+    send_job(60, KEY_RANDOM);
+    wait_idle("clear mid-traffic, second part");
+    expect_flags(4'b0000, "clear mid-traffic, second part");
+    ready_mode = READY_ALWAYS;
+  endtask
+
+  // A clear offered in the first cycle after each reset ends
+  task automatic clear_after_resets();
+    send_config(0);
+    wait_idle("before rst_n");
+    pulse_core_reset(RESET_CYCLES_MIN, 1'b1, 1'b1);
+    wait_ready(WAKE_LIMIT, "clear after rst_n");
+    send_config(10);
+    send_job(100, KEY_FEW);
+    wait_idle("clear after rst_n");
+    expect_flags(4'b0010, "clear after rst_n");
+    if (model.tile_count != TILE_COUNT_RESET)
+      fail("clear after rst_n: model changed its tile count");
+
+    pulse_fab_reset(RESET_CYCLES_MIN);
+    send_clear();
+    wait_idle("clear after fab_rst_n");
+    expect_flags(4'b0000, "clear after fab_rst_n");
+  endtask
+
+  task automatic run_clear();
+    power_on_reset(1'b0);
+    status_logging = 1'b1;
+    wait_ready(WAKE_LIMIT, "clear");
+    clear_wait_meetings();
+    clear_alone();
+    clear_partial_meetings();
+    clear_bist_meetings();
+    clear_count_neighbours();
+    clear_after_busy();
+    clear_counts();
+    clear_mid_traffic();
+    clear_after_resets();
+    $display("clear: %0d clears, %0d runs, %0d records", clears_accepted, output_runs, records_output);
+  endtask
+
+  //----------------------------------------------------------------------------
   // Main sequence
   //----------------------------------------------------------------------------
 
@@ -1570,6 +2005,13 @@
     err_bist_expected  = 1'b0;
     err_wait_expected  = 1'b0;
     bist_tests_done    = 0;
+    clear_window       = 1'b0;
+    clears_accepted    = 0;
+    clear_accept_cycle = 0;
+    partial_either     = 1'b0;
+    clear_bist_offset  = 0;
+    bist_pulse_cycle   = -1;
+    status_logging     = 1'b0;
     slots_peak         = 0;
     slots_nonzero_edges = 0;
     output_wait_edges  = 0;
@@ -1598,6 +2040,7 @@
       "sleep":        run_sleep();
       "bist":         run_bist();
       "random":       run_random();
+      "clear":        run_clear();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
