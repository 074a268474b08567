diff -ruN a/tb/lonato_rvr_tb.sv b/tb/lonato_rvr_tb.sv
--- a/tb/lonato_rvr_tb.sv
+++ b/tb/lonato_rvr_tb.sv
@@ -23,7 +23,7 @@
   localparam logic [11:0] ADDR_WINDOW = 12'h200;
   localparam logic [11:0] ADDR_RULE = 12'h280;
   localparam logic [11:0] ADDR_NOISE = 12'h400;
-  localparam logic [31:0] ID_VALUE = 32'h52565203;
+  localparam logic [31:0] ID_VALUE = 32'h52565204;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
@@ -530,7 +530,7 @@
   // Measurements over a phase
   bit measuring = 1'b0;
   longint phase_first_beat = -1;
-  longint phase_last_first_beat = -1;
+  longint phase_first_beats [$];
   longint phase_last_beat = -1;
   int phase_gates = 0;
   int latency_max = -1;
@@ -585,7 +585,7 @@
       gate_first_cycle = cycle;
       if (measuring) begin
         if (phase_first_beat < 0) phase_first_beat = cycle;
-        phase_last_first_beat = cycle;
+        phase_first_beats.push_back(cycle);
       end
     end
     if (gate_broken) remainder_beats++;
@@ -1423,7 +1423,7 @@
 
   task automatic start_measure();
     phase_first_beat = -1;
-    phase_last_first_beat = -1;
+    phase_first_beats.delete();
     phase_last_beat = -1;
     phase_gates = 0;
     latency_max = -1;
@@ -1557,9 +1557,12 @@
   // Runs
 
   // Sustained single-trip, recovered and mixed traffic with mom_ready high
+  localparam int RECOVERED_STREAM_GATES = 90;
+
   task automatic run_workload();
     real single_cycles;
     real recovered_cycles;
+    int intervals;
     mom_ready_mode = 0;
 
     start_case("single");
@@ -1572,14 +1575,21 @@
     $display("FIGURE single_trip_gate_cycles %0.2f", single_cycles);
     $display("FIGURE single_trip_latency_cycles %0d", latency_max);
 
+    // Recovered gates in a sustained stream, the case's gates in turn
     start_case("recovered");
+    if (recovered_gates.size() == 0) fail("recovered: the case has no recovered gate");
     start_measure();
-    run_loaded_case("recovered");
+    for (int i = 0; i < RECOVERED_STREAM_GATES; i++) queue_gate(recovered_gates[i % recovered_gates.size()], 32, -1);
+    wait_drain("recovered stream");
     measuring = 1'b0;
-    if (phase_gates < 2) fail("recovered: too few gates to measure");
-    // Cycles per gate, from the first beat of the first gate to the first beat of the last, over gates - 1
-    recovered_cycles = real'(phase_last_first_beat - phase_first_beat) / real'(phase_gates - 1);
+    if (phase_gates != RECOVERED_STREAM_GATES || phase_first_beats.size() != RECOVERED_STREAM_GATES)
+      fail("recovered: not every gate of the stream was measured");
+    // The lanes take gates in turn, and each lane takes its first two gates sooner than in steady state. So the
+    // figure runs from the first beat of gate 4 over an even number of intervals, which are whole lane periods.
+    intervals = (RECOVERED_STREAM_GATES - 5) / 2 * 2;
+    recovered_cycles = real'(phase_first_beats[4 + intervals] - phase_first_beats[4]) / real'(intervals);
     $display("FIGURE recovered_gate_cycles %0.2f", recovered_cycles);
+    $display("recovered: %0d gates, figure over %0d intervals from gate 4", RECOVERED_STREAM_GATES, intervals);
     $display("recovered: latency of strong beats at most %0d cycles", latency_max);
 
     check_censored("single and recovered");
@@ -1931,10 +1941,13 @@
     start_case("rev3/thresholds");
     run_loaded_case("thresholds");
     check_censored("tables, noise and thresholds");
+
+    run_commit_bursts();
+    check_censored("tables after the commit bursts");
     $display("tables: %0d strong and %0d weak beats checked, %0d censored", strong_received, weak_received, censored_total());
   endtask
 
-  // AXI accesses during a long core reset
+  // AXI accesses during a long core reset, then commits held through core resets
   task automatic run_core_reset_axi();
     logic [31:0] status;
     logic [31:0] data;
@@ -2094,6 +2107,8 @@
              core_resets, strong_received, window_last_inside, window_first_after);
     $display("core_reset_axi: NOISE write with its address in a core reset and its data %0.1f s_axi_aclk cycles after release answered %s and was read back, one with its address before a reset and its data %0.1f cycles into it answered %s and left the entry",
              late_delay / axi_period_ns, response_text(late_response), early_delay / axi_period_ns, response_text(early_response));
+
+    run_held_commits();
   endtask
 
   // Output stall that fills the admission bound, then latency of the next gates
@@ -2635,6 +2650,381 @@
              pairs, censored_total());
   endtask
 
+  // Commits written back to back
+  // The bench drives the write channel itself here, so that the next write of CONTROL is already offered when
+  // the block takes the previous B, as from a master with no added delays.
+  realtime commit_times [$];
+  int commit_start_bank = 0;
+  int commit_switches = 0;
+  bit commit_polling = 1'b0;
+  bit commit_poller_running = 1'b0;
+  int commit_status_reads = 0;
+
+  // Judges one STATUS read against the commits completed so far. Each commit switches the bank once, within
+  // COMMIT_CLK_CYCLES of its completion and not before it, and COMMIT_PENDING stays set while a completed commit
+  // has not switched. The read shows the state at an edge between its address handshake and its response, and
+  // only the parity of the switches, so commit_switches keeps the lowest count that every read so far allows.
+  task automatic judge_commit_status(input logic [31:0] status, input string what);
+    int due;
+    int completed;
+    int possible;
+    int lowest;
+    int found;
+    realtime origin;
+    due = 0;
+    completed = 0;
+    possible = 0;
+    foreach (commit_times[i]) begin
+      if (commit_times[i] + COMMIT_CLK_CYCLES * period_ns <= read_address_time + 0.01) due++;
+      if (commit_times[i] < read_address_time - 0.01) completed++;
+      if (commit_times[i] < read_response_time - 0.01) possible++;
+    end
+    lowest = commit_switches > due ? commit_switches : due;
+    if (!status[1] && completed > lowest) lowest = completed;
+    found = -1;
+    for (int count = possible; count >= lowest; count--)
+      if ((commit_start_bank + count) % 2 == int'(status[0])) found = count;
+    origin = commit_times.size() > 0 ? commit_times[0] : read_address_time;
+    if (found < 0)
+      fail($sformatf("%s: STATUS read %08h (address %0.1f, response %0.1f clk cycles after the first commit) fits no count of switches: %0d commits completed, %0d of them due, at least %0d switched before",
+                     what, status, (read_address_time - origin) / period_ns, (read_response_time - origin) / period_ns,
+                     completed, due, commit_switches));
+    if (status[1] && due > 0 && due == commit_times.size())
+      fail($sformatf("%s: COMMIT_PENDING still set %0.1f clk cycles after the last of %0d commits (STATUS %08h)", what,
+                     (read_address_time - commit_times[due - 1]) / period_ns, due, status));
+    commit_switches = found;
+    commit_status_reads++;
+  endtask
+
+  // Reads STATUS as often as the read channel allows, and one cycle later every other time to vary the phase
+  task automatic poll_commit_status(input string what);
+    logic [31:0] status;
+    commit_poller_running = 1'b1;
+    while (commit_polling) begin
+      read_status(status);
+      judge_commit_status(status, what);
+      repeat (2 * (commit_status_reads % 2)) @(posedge s_axi_aclk);
+    end
+    commit_poller_running = 1'b0;
+  endtask
+
+  // Writes count commits. Commit i is offered gaps[i - 1] s_axi_aclk cycles after the B of the one before, or,
+  // with a gap of 0, already while that B is outstanding.
+  task automatic write_commits(input int count, input int gaps [$], input string what);
+    int offered;
+    int answered;
+    int idle;
+    int waited;
+    bit offer;
+    bit address_done;
+    bit data_done;
+    while (write_busy) @(posedge s_axi_aclk);
+    write_busy = 1'b1;
+    offered = 0;
+    answered = 0;
+    idle = 0;
+    waited = 0;
+    address_done = 1'b0;
+    data_done = 1'b0;
+    while (answered < count) begin
+      axi_tick();
+      if (offered == count) offer = 1'b0;
+      else if (offered == 0) offer = 1'b1;
+      else if (offered > answered) offer = gaps[offered - 1] == 0;
+      else offer = idle >= gaps[offered - 1];
+      if (offered == answered && !offer) idle++;
+      s_axi_awaddr <= ADDR_CONTROL;
+      s_axi_awvalid <= offer && !address_done;
+      s_axi_wdata <= 32'h1;
+      s_axi_wstrb <= 4'hF;
+      s_axi_wvalid <= offer && !data_done;
+      s_axi_bready <= 1'b1;
+
+      // Handshakes at the coming edge
+      if (s_axi_bvalid === 1'b1) begin
+        if (answered == offered) fail($sformatf("%s: B without a commit outstanding", what));
+        if (s_axi_bresp !== OKAY) fail($sformatf("%s: commit %0d answered %s", what, answered, response_text(s_axi_bresp)));
+        answered++;
+        idle = 0;
+      end
+      if (offer && s_axi_awready === 1'b1) address_done = 1'b1;
+      if (offer && s_axi_wready === 1'b1) data_done = 1'b1;
+      if (address_done && data_done) begin
+        commit_times.push_back($realtime + period_ns / 2.0);
+        offered++;
+        address_done = 1'b0;
+        data_done = 1'b0;
+      end
+      waited++;
+      if (waited > count * AXI_TIMEOUT) fail($sformatf("%s: %0d of %0d commits answered in %0d cycles", what, answered, count, waited));
+    end
+    write_busy = 1'b0;
+  endtask
+
+  // One burst, STATUS read throughout, then gates of the bank that the count of switches makes current
+  int commit_bursts = 0;
+
+  task automatic commit_burst(input int count, input int gaps [$], input string what);
+    logic [31:0] status;
+    int expected;
+    int gate;
+    wait_not_busy(what);
+    read_status(status);
+    if (int'(status[0]) != current_bank) fail($sformatf("%s: CURRENT_BANK %0d before the burst, expected %0d", what, status[0], current_bank));
+    commit_start_bank = current_bank;
+    commit_times.delete();
+    commit_switches = 0;
+    commit_status_reads = 0;
+    commit_polling = 1'b1;
+    fork
+      poll_commit_status(what);
+    join_none
+    write_commits(count, gaps, what);
+    while ($realtime < commit_times[count - 1] + (COMMIT_CLK_CYCLES + 12) * period_ns) @(posedge clk);
+    commit_polling = 1'b0;
+    wait (!commit_poller_running);
+    if (commit_status_reads < count) fail($sformatf("%s: only %0d STATUS reads during %0d commits", what, commit_status_reads, count));
+
+    // Whole burst
+    expected = (commit_start_bank + count) % 2;
+    read_status(status);
+    if (status[1] || int'(status[0]) != expected)
+      fail($sformatf("%s: STATUS %08h after %0d commits from bank %0d, expected CURRENT_BANK %0d and COMMIT_PENDING clear",
+                     what, status, count, commit_start_bank, expected));
+    current_bank = expected;
+
+    // Bank 0 holds the case's first table set and bank 1 its second
+    for (int i = 0; i < 2; i++) begin
+      if (current_bank == 0) gate = (2 * commit_bursts + i) % switch_gate;
+      else gate = switch_gate + (2 * commit_bursts + i) % (gate_count - switch_gate);
+      queue_gate(gate, 32, -1);
+    end
+    wait_drain(what);
+    commit_bursts++;
+  endtask
+
+  task automatic run_commit_bursts();
+    int gaps [$];
+    mom_ready_mode = 0;
+    start_case("tables");
+    if (current_bank != 0) commit_tables("commit to bank 0 before the bursts");
+    wait_not_busy("tables1 for the bursts");
+    write_table_set(1'b1, 1'b0, "tables1 for the bursts");
+
+    // Two back to back, the second completing 6 clk cycles after the first
+    gaps = {0};
+    commit_burst(2, gaps, "two commits back to back");
+    if (commit_times[1] - commit_times[0] > 6 * period_ns + 0.01)
+      fail($sformatf("bench: the second commit completed %0.1f clk cycles after the first, not 6",
+                     (commit_times[1] - commit_times[0]) / period_ns));
+
+    // Longer bursts, and gaps of one or two s_axi_aclk cycles
+    gaps = {0, 0};
+    commit_burst(3, gaps, "three commits back to back");
+    gaps = {0, 0, 0, 0, 0};
+    commit_burst(6, gaps, "six commits back to back");
+    gaps = {1, 0, 2};
+    commit_burst(4, gaps, "four commits with gaps");
+    gaps = {0, 2, 1, 0, 0, 1};
+    commit_burst(7, gaps, "seven commits with gaps");
+    gaps = {};
+    commit_burst(1, gaps, "one commit");
+    $display("commit bursts: %0d bursts, bank %0d current", commit_bursts, current_bank);
+  endtask
+
+  // Commits held through a core reset
+  realtime held_reset_edge = 1.0e12;
+  realtime held_makes [0:1];
+  realtime held_pending_from = 1.0e12;
+  int held_count = 0;
+  int held_reads = 0;
+  int held_pending_reads = 0;
+  int held_middle_reads = 0;
+  int held_refusals = 0;
+  int held_rounds = 0;
+
+  // The reset makes bank 0 current at the first clk edge after rst_n falls, and the held commits are made at the
+  // third and the ninth edge after it rises.
+  task automatic track_held_edges();
+    wait (rst_n === 1'b0);
+    @(posedge clk);
+    held_reset_edge = $realtime;
+    wait (rst_n === 1'b1);
+    repeat (3) @(posedge clk);
+    held_makes[0] = $realtime;
+    repeat (6) @(posedge clk);
+    held_makes[1] = $realtime;
+  endtask
+
+  // Judges one STATUS read against those switches. The read shows the state at an edge between its address
+  // handshake and its response, so a switch inside that span allows either bank. COMMIT_PENDING must be set from
+  // the answer of the first held commit until the last one is made, and clear COMMIT_CLK_CYCLES after that.
+  task automatic judge_held_status(input logic [31:0] status, input string what);
+    realtime switches [$];
+    realtime last;
+    int switched_by_address;
+    int switched_by_response;
+    switches.push_back(held_reset_edge);
+    for (int i = 0; i < held_count; i++) switches.push_back(held_makes[i]);
+    switched_by_address = 0;
+    switched_by_response = 0;
+    foreach (switches[i]) begin
+      if (switches[i] < read_address_time - 0.01) switched_by_address++;
+      if (switches[i] < read_response_time - 0.01) switched_by_response++;
+    end
+    if (switched_by_address == switched_by_response && switched_by_address > 0
+        && int'(status[0]) != (switched_by_address - 1) % 2)
+      fail($sformatf("%s: STATUS %08h read %0.1f to %0.1f clk cycles after rst_n rose, expected CURRENT_BANK %0d after the reset and %0d of %0d held commits",
+                     what, status, (read_address_time - core_rise_time) / period_ns,
+                     (read_response_time - core_rise_time) / period_ns, (switched_by_address - 1) % 2,
+                     switched_by_address - 1, held_count));
+    if (switched_by_address == switched_by_response && switched_by_address == 2 && held_count == 2)
+      held_middle_reads++;
+    last = switches[switches.size() - 1];
+    if (read_address_time > held_pending_from && read_response_time < last + 0.01) begin
+      if (!status[1])
+        fail($sformatf("%s: COMMIT_PENDING clear while commits are held (%0d held, STATUS %08h, read %0.1f clk cycles after rst_n fell)",
+                       what, held_count, status, (read_address_time - core_fall_time) / period_ns));
+      held_pending_reads++;
+    end
+    if (status[1] && read_address_time > last + COMMIT_CLK_CYCLES * period_ns - 0.01)
+      fail($sformatf("%s: COMMIT_PENDING still set %0.1f clk cycles after the last of %0d held commits was made (STATUS %08h)",
+                     what, (read_address_time - last) / period_ns, held_count, status));
+    if (status[1] && !status[2])
+      fail($sformatf("%s: STATUS.BUSY clear while COMMIT_PENDING is set (STATUS %08h)", what, status));
+    held_reads++;
+  endtask
+
+  // One core reset with commits around it. An early commit is written so that rst_n falls fall_cycles clk cycles
+  // after the write becomes complete, and late ones while the core is in reset, of which only two may be held.
+  task automatic held_commit_round(input int early, input real fall_cycles, input int late, input real low_cycles,
+                                   input string what);
+    logic [31:0] status;
+    logic [1:0] expected;
+    realtime fall_error;
+    int no_gaps [$];
+    int pending_before;
+    int middle_before;
+    int gate;
+    wait_not_busy(what);
+    held_reset_edge = 1.0e12;
+    held_makes[0] = 1.0e12;
+    held_makes[1] = 1.0e12;
+    held_pending_from = 1.0e12;
+    held_count = early;
+    pending_before = held_pending_reads;
+    middle_before = held_middle_reads;
+    commit_times.delete();
+    fork
+      track_held_edges();
+    join_none
+
+    fork
+      begin
+        if (early > 0) begin
+          write_commits(1, no_gaps, what);
+          held_pending_from = $realtime;
+        end
+      end
+      begin
+        if (early > 0) begin
+          while (commit_times.size() == 0) @(negedge clk);
+          #(commit_times[0] + fall_cycles * period_ns - $realtime);
+        end else begin
+          @(posedge clk);
+          #(period_ns / 4.0);
+        end
+        assert_resets(1'b1, 1'b0);
+        #(low_cycles * period_ns);
+        release_resets(1'b1, 1'b0);
+      end
+      begin
+        wait (rst_n === 1'b0);
+        while (early > 0 && held_pending_from > 1.0e11) @(negedge clk);
+        read_status(status);
+        judge_held_status(status, what);
+
+        // Commits in reset
+        for (int i = 0; i < late; i++) begin
+          expected = held_count < 2 ? OKAY : SLVERR;
+          write_expect(ADDR_CONTROL, 32'h1, expected, $sformatf("%s, commit %0d in reset", what, i + 1));
+          if (expected == OKAY) held_count++;
+          else held_refusals++;
+          if (held_pending_from > 1.0e11) held_pending_from = $realtime;
+          read_status(status);
+          judge_held_status(status, what);
+        end
+        if (late > 0 && rst_n !== 1'b0)
+          fail($sformatf("bench: %s: the core reset ended before its commits", what));
+      end
+    join
+    if (early > 0) begin
+      fall_error = core_fall_time - commit_times[0] - fall_cycles * period_ns;
+      if (fall_error > 0.01 || fall_error < -0.01)
+        fail($sformatf("bench: %s: rst_n fell %0.2f clk cycles after the commit", what,
+                       (core_fall_time - commit_times[0]) / period_ns));
+    end
+
+    // STATUS right after each make, then until COMMIT_PENDING must be clear
+    // Each read starts a quarter period after its make, so that its address handshake comes at most two clk
+    // cycles later and a read of the bank between two makes ends before the second.
+    for (int i = 0; i < held_count; i++) begin
+      while (held_makes[i] > 1.0e11) begin
+        @(posedge clk);
+        #(period_ns / 4.0);
+      end
+      read_status(status);
+      judge_held_status(status, what);
+    end
+    while (read_address_time < held_makes[held_count - 1] + (COMMIT_CLK_CYCLES + 4) * period_ns) begin
+      repeat ((held_reads + held_rounds) % 3) @(posedge clk);
+      read_status(status);
+      judge_held_status(status, what);
+    end
+    if (held_pending_reads == pending_before)
+      fail($sformatf("bench: %s: no STATUS read while the commits were held", what));
+    if (held_count == 2 && held_middle_reads == middle_before)
+      fail($sformatf("bench: %s: no STATUS read between the two makes", what));
+    current_bank = held_count % 2;
+
+    // Bank 0 holds the case's first table set and bank 1 its second
+    for (int i = 0; i < 2; i++) begin
+      if (current_bank == 0) gate = (2 * held_rounds + i) % switch_gate;
+      else gate = switch_gate + (2 * held_rounds + i) % (gate_count - switch_gate);
+      queue_gate(gate, 32, -1);
+    end
+    wait_drain(what);
+    held_rounds++;
+  endtask
+
+  task automatic run_held_commits();
+    mom_ready_mode = 0;
+    start_case("tables");
+    if (current_bank != 0) commit_tables("commit to bank 0 before the held commits");
+    wait_not_busy("tables1 for the held commits");
+    write_table_set(1'b1, 1'b0, "tables1 for the held commits");
+
+    // Written in reset
+    held_commit_round(0, 0.0, 1, 40.0, "one commit in reset");
+    held_commit_round(0, 0.0, 2, 41.0, "two commits in reset");
+    held_commit_round(0, 0.0, 4, 80.0, "four commits in reset");
+    held_commit_round(0, 0.0, 3, 61.0, "three commits in reset");
+
+    // Written less than 7 clk cycles before rst_n falls, which falls in either half of a clk cycle and stays low
+    // for the minimum time
+    for (int delay = 0; delay < 7; delay++)
+      for (int half = 0; half < 2; half++)
+        held_commit_round(1, delay + 0.25 + 0.5 * half, 0, 2 * MIN_RESET_AXI_CYCLES,
+                          $sformatf("commit %0.2f clk cycles before rst_n falls", delay + 0.25 + 0.5 * half));
+
+    // One before the reset and two in it
+    held_commit_round(1, 2.25, 2, 60.0, "commit before the reset and two in it");
+    held_commit_round(1, 5.75, 2, 61.0, "commit before the reset and two in it");
+
+    $display("held commits: %0d rounds, %0d STATUS reads, %0d with commits held, %0d between two makes, %0d commits refused",
+             held_rounds, held_reads, held_pending_reads, held_middle_reads, held_refusals);
+  endtask
+
   // Main sequence
   int watchdog_cycles = 200000;
 
