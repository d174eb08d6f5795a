--- a/tb/perlite_tb.sv
+++ b/tb/perlite_tb.sv
@@ -10,7 +10,7 @@
   localparam int STAGING_COUNT = 14;
   localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
   localparam int NONE = 16'hffff;
-  localparam logic [31:0] ID_VALUE = 32'h5041_0100 + LANES;
+  localparam logic [31:0] ID_VALUE = 32'h5041_0200 + LANES;
 
   // key latency at an idle block: clk edges from the edge that accepts a lone key to the edge at which
   // res_valid rises, with res_ready high, indexed by the probes that every lane needs
@@ -40,6 +40,7 @@
   localparam int OP_WAIT_STATUS_IDLE = 8'h14;
   localparam int OP_WATCHDOG = 8'h15;
   localparam int OP_LONE_KEY = 8'h16;
+  localparam int OP_PROBES_DONE = 8'h17;
   localparam int OP_HEADER = 8'ha5;
   localparam logic [31:0] MAGIC = 32'h5045_524c;
 
@@ -198,14 +199,33 @@
   bit           hold_pending;
   logic [47:0]  held_result;
 
-  // tallies since the last core reset
-  longint       tally_keys;
-  longint       tally_hits;
-  longint       tally_misses;
-  longint       tally_low [LANES];
-  longint       tally_high [LANES];
+  // key records, from which the counts since any edge are found
+  longint       key_deliver_cycle [KEY_SIZE];
+  longint       key_done_cycle [KEY_SIZE];
+  bit           key_hit [KEY_SIZE];
+  int           delivery_order [KEY_SIZE];
+  int           key_low [KEY_SIZE][LANES];
+  int           key_high [KEY_SIZE][LANES];
   longint       delivered_total;
 
+  // edges from which the counters may count: the edge after the last core reset, or those at which a clear
+  // can have been executed
+  longint       count_from [$];
+  bit           count_from_clear;
+  longint       clear_pending;
+  int           clear_checks;
+  int           clear_results_above_keys;
+  int           clear_wasted_above_probes;
+
+  // counts of the events at and after one edge
+  longint       since_keys;
+  longint       since_retired_least;
+  longint       since_retired_most;
+  longint       since_low [LANES];
+  longint       since_high [LANES];
+  longint       since_spare [LANES];
+  longint       since_loose [LANES];
+
   // core reset bookkeeping
   bit           previous_rst_n;
   bit           previous_aresetn;
@@ -272,6 +292,8 @@
   int           wq_ident [QUEUE_SIZE];
   int           wq_flags [QUEUE_SIZE];
   longint       wq_accept [QUEUE_SIZE];
+  bit           wq_clear [QUEUE_SIZE];
+  bit           wq_clear_cut [QUEUE_SIZE];
   longint       wq_first_response [QUEUE_SIZE];
   bit           wq_in_reset [QUEUE_SIZE];
   bit           wq_traffic [QUEUE_SIZE];
@@ -308,7 +330,6 @@
   int           rq_flags [QUEUE_SIZE];
   bit           rq_flood [QUEUE_SIZE];
   longint       rq_accept [QUEUE_SIZE];
-  longint       rq_keys_at_accept [QUEUE_SIZE];
   bit           rq_in_reset [QUEUE_SIZE];
   int           rq_head;
   int           rq_count;
@@ -364,6 +385,10 @@
              result_stalls, reset_edge_results, reset_edge_keys_refused);
     $display("AXI handshakes at first reset edges: %0d; keys taken in the first cycle after a core reset: %0d",
              reset_edge_transfers, first_cycle_keys);
+    if (clear_checks > 0) begin
+      $display("counter checks after a clear: %0d; HITS plus MISSES above KEYS in %0d, WASTEDn above PROBESn in %0d",
+               clear_checks, clear_results_above_keys, clear_wasted_above_probes);
+    end
     if (axi_resume_worst > 0) begin
       $display("first AXI transfer after a reset ended: at most %0d cycles", axi_resume_worst);
     end
@@ -460,6 +485,116 @@
     return key_next < key_end || key_valid;
   endfunction
 
+  // counts from an edge
+  // HITS and MISSES count at retirement, which the ports do not show, so a key accepted before the edge and
+  // delivered after it may count on either side. So may the probes of a key not done with them, and its
+  // wasted probes merge up to eight cycles after its result.
+  function automatic void count_since(longint start);
+    bit after;
+    bit open;
+    int low;
+    int high;
+
+    since_keys = 0;
+    since_retired_least = 0;
+    since_retired_most = 0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      since_low[lane] = 0;
+      since_high[lane] = 0;
+      since_spare[lane] = 0;
+      since_loose[lane] = 0;
+    end
+    for (int k = 0; k < key_count; k++) begin
+      if (key_state[k] == KEY_WAITING || key_state[k] == KEY_LOST) begin
+        continue;
+      end
+      after = key_accept_cycle[k] >= start;
+      open = !after && key_done_cycle[k] > start;
+      if (after) begin
+        since_keys++;
+      end
+      if (key_state[k] == KEY_DELIVERED && key_deliver_cycle[k] >= start) begin
+        since_retired_most++;
+        if (after) begin
+          since_retired_least++;
+        end
+      end
+      for (int lane = 0; lane < LANES; lane++) begin
+        if (key_state[k] == KEY_DELIVERED) begin
+          low = key_low[k][lane];
+          high = key_high[k][lane];
+        end else begin
+          low = 0;
+          high = int'(key_memory[k][64 + 8 * lane +: 8]) > int'(key_memory[k][8 * lane +: 8])
+                 ? int'(key_memory[k][64 + 8 * lane +: 8]) : int'(key_memory[k][8 * lane +: 8]);
+        end
+        if (after) begin
+          since_low[lane] += low;
+          since_high[lane] += high;
+          since_spare[lane] += high - low;
+        end else if (open) begin
+          if (key_state[k] != KEY_DELIVERED || key_deliver_cycle[k] >= start) begin
+            since_high[lane] += high;
+          end
+          if (key_state[k] != KEY_DELIVERED || key_deliver_cycle[k] + 8 >= start) begin
+            since_loose[lane] += high - low;
+          end
+        end
+      end
+    end
+  endfunction
+
+  // results leave in retirement order, so those retired since an edge are the last ones delivered
+  function automatic longint last_hits(longint count);
+    longint hits;
+
+    hits = 0;
+    for (longint n = longint'(delivered_total) - count; n < longint'(delivered_total); n++) begin
+      hits += key_hit[delivery_order[n]];
+    end
+    return hits;
+  endfunction
+
+  function automatic void count_edges(ref longint edges [$]);
+    edges = count_from;
+    if (clear_pending != NEVER) begin
+      for (longint start = clear_pending; start <= cycle; start++) begin
+        edges.push_back(start);
+      end
+    end
+  endfunction
+
+  // KEYS read between its handshake and its response
+  function automatic void keys_range(longint accepted, output longint least, output longint most);
+    longint edges [$];
+    longint first;
+    longint last;
+
+    count_edges(edges);
+    least = NEVER;
+    most = 0;
+    foreach (edges[i]) begin
+      first = 0;
+      last = 0;
+      for (int k = 0; k < key_count; k++) begin
+        if (key_accept_cycle[k] != NEVER && key_accept_cycle[k] >= edges[i]) begin
+          if (key_accept_cycle[k] < accepted) begin
+            first++;
+          end
+          if (key_accept_cycle[k] < cycle) begin
+            last++;
+          end
+        end
+      end
+      if (first < least) begin
+        least = first;
+      end
+      if (last > most) begin
+        most = last;
+      end
+    end
+  endfunction
+
   // keys
   function automatic void accept_key(int index);
     if (index < 0 || index >= key_count || key_state[index] != KEY_WAITING) begin
@@ -483,7 +618,6 @@
       lone_accept = cycle;
     end
     keys_outstanding++;
-    tally_keys++;
   endfunction
 
   function automatic void time_lone_key(int index, logic [383:0] record);
@@ -575,13 +709,11 @@
                result_text(observed));
     end
     key_state[index] = KEY_DELIVERED;
+    key_deliver_cycle[index] = cycle;
+    key_hit[index] = res_hit;
+    delivery_order[delivered_total] = index;
     keys_outstanding--;
     delivered_total++;
-    if (res_hit) begin
-      tally_hits++;
-    end else begin
-      tally_misses++;
-    end
     for (int lane = 0; lane < LANES; lane++) begin
       if (match_a && match_b) begin
         low = int'(record[96 + 8 * lane +: 8]) < int'(record[32 + 8 * lane +: 8]) ? int'(record[96 + 8 * lane +: 8])
@@ -595,8 +727,8 @@
         low = int'(record[96 + 8 * lane +: 8]);
         high = int'(record[64 + 8 * lane +: 8]);
       end
-      tally_low[lane] += low;
-      tally_high[lane] += high;
+      key_low[index][lane] = low;
+      key_high[index][lane] = high;
     end
     last_delivery = cycle;
     if (measure_active) begin
@@ -726,12 +858,11 @@
         checks_enabled = 1'b1;
       end
       core_reset_last = cycle;
-      tally_keys = 0;
-      tally_hits = 0;
-      tally_misses = 0;
-      for (int lane = 0; lane < LANES; lane++) begin
-        tally_low[lane] = 0;
-        tally_high[lane] = 0;
+      count_from = '{cycle + 1};
+      count_from_clear = 1'b0;
+      clear_pending = NEVER;
+      for (int q = 0; q < wq_count; q++) begin
+        wq_clear_cut[(wq_head + q) % QUEUE_SIZE] = 1'b1;
       end
     end else if (!previous_rst_n) begin
       core_reset_end = cycle;
@@ -761,6 +892,11 @@
     wq_ident[slot] = write_ident;
     wq_flags[slot] = write_flags;
     wq_accept[slot] = cycle;
+    wq_clear[slot] = !write_flood && write_address == 16'h0008 && write_data[1:0] == 2'b11 && write_strobe == 4'hf;
+    wq_clear_cut[slot] = !rst_n;
+    if (wq_clear[slot] && rst_n) begin
+      clear_pending = cycle + 1;
+    end
     wq_first_response[slot] = NEVER;
     wq_in_reset[slot] = !rst_n;
     wq_traffic[slot] = key_driver_busy();
@@ -822,6 +958,24 @@
       end
     end
 
+    // counter clear, executed after the handshake and before the response is seen; one cut by a core reset
+    // leaves the reset's count
+    if (wq_clear[slot] && !wq_clear_cut[slot]) begin
+      clear_pending = NEVER;
+      if (outcome == OUT_OKAY || (outcome == OUT_LOST && wq_first_response[slot] != NEVER)) begin
+        count_from.delete();
+        for (longint start = wq_accept[slot] + 1; start < wq_first_response[slot]; start++) begin
+          count_from.push_back(start);
+        end
+        count_from_clear = 1'b1;
+      end else if (outcome == OUT_LOST) begin
+        for (longint start = wq_accept[slot] + 1; start <= cycle + 2; start++) begin
+          count_from.push_back(start);
+        end
+        count_from_clear = 1'b1;
+      end
+    end
+
     // write latency without and with traffic
     if (outcome == OUT_OKAY && (wq_flags[slot] & 32'h6) != 0) begin
       latency = wq_first_response[slot] - wq_accept[slot];
@@ -878,7 +1032,6 @@
     rq_flags[slot] = read_flags;
     rq_flood[slot] = read_flood;
     rq_accept[slot] = cycle;
-    rq_keys_at_accept[slot] = tally_keys;
     rq_in_reset[slot] = !rst_n;
     rq_count++;
     if (!read_flood) begin
@@ -889,6 +1042,8 @@
 
   function automatic void resolve_read(int slot, int outcome, logic [31:0] value);
     int index;
+    longint least;
+    longint most;
 
     outcome_count[$clog2(outcome)]++;
     if (rq_in_reset[slot] && outcome == OUT_OKAY) begin
@@ -937,8 +1092,9 @@
         end
       end
       CHECK_KEYS_RANGE: begin
-        if (longint'(value) < rq_keys_at_accept[slot] || longint'(value) > tally_keys) begin
-          fail($sformatf("KEYS read %0d outside %0d to %0d", value, rq_keys_at_accept[slot], tally_keys));
+        keys_range(rq_accept[slot], least, most);
+        if (longint'(value) < least || longint'(value) > most) begin
+          fail($sformatf("KEYS read %0d outside %0d to %0d", value, least, most));
         end
       end
       default: ;
@@ -1382,36 +1538,110 @@
     wait_cycles(24);
   endtask
 
-  task automatic check_counters();
-    logic [31:0] value;
-    logic [31:0] probes;
-    logic [31:0] wasted;
+  // the counters must fit one edge from which they count
+  task automatic check_counters(bit lockstep, logic [31:0] least_wasted);
+    logic [31:0] keys;
+    logic [31:0] hits;
+    logic [31:0] misses;
+    logic [31:0] probes [LANES];
+    logic [31:0] wasted [LANES];
+    longint edges [$];
+    longint results;
+    longint shown;
+    longint fit_first;
+    longint fit_last;
+    int fits;
+    bit fit;
+
+    if (keys_outstanding > 0) begin
+      fail($sformatf("counters checked with %0d keys outstanding", keys_outstanding));
+    end
+    read_register(16'h0100, keys);
+    read_register(16'h0104, hits);
+    read_register(16'h0108, misses);
+    for (int lane = 0; lane < LANES; lane++) begin
+      read_register(16'h0110 + 16'(8 * lane), probes[lane]);
+      read_register(16'h0114 + 16'(8 * lane), wasted[lane]);
+    end
+    results = longint'(hits) + longint'(misses);
+    count_edges(edges);
+    fits = 0;
+    fit_first = NEVER;
+    fit_last = NEVER;
+    foreach (edges[i]) begin
+      count_since(edges[i]);
+      fit = longint'(keys) == since_keys && results >= since_retired_least && results <= since_retired_most
+            && longint'(hits) == last_hits(results);
+      for (int lane = 0; lane < LANES; lane++) begin
+        fit &= longint'(probes[lane]) >= since_low[lane] && longint'(probes[lane]) <= since_high[lane];
+        fit &= longint'(wasted[lane]) <= longint'(probes[lane]) - since_low[lane] + since_loose[lane];
+        fit &= longint'(wasted[lane]) <= since_spare[lane] + since_loose[lane];
+      end
+      if (fit) begin
+        fits++;
+        fit_last = edges[i];
+        if (fit_first == NEVER) begin
+          fit_first = edges[i];
+        end
+      end
+    end
 
-    read_register(16'h0100, value);
-    if (longint'(value) != tally_keys) begin
-      fail($sformatf("KEYS %0d, expected %0d", value, tally_keys));
-    end
-    read_register(16'h0104, value);
-    if (longint'(value) != tally_hits) begin
-      fail($sformatf("HITS %0d, expected %0d", value, tally_hits));
-    end
-    read_register(16'h0108, value);
-    if (longint'(value) != tally_misses) begin
-      fail($sformatf("MISSES %0d, expected %0d", value, tally_misses));
+    // without a fit, the report is against the last edge whose KEYS fits, else the first
+    shown = fit_first;
+    if (fits == 0) begin
+      foreach (edges[i]) begin
+        count_since(edges[i]);
+        if (longint'(keys) == since_keys || shown == NEVER) begin
+          shown = edges[i];
+        end
+      end
+      fail($sformatf("counters fit no edge from %0d to %0d", edges[0], edges[edges.size() - 1]));
+    end
+    count_since(shown);
+    if (longint'(keys) != since_keys) begin
+      fail($sformatf("KEYS %0d, expected %0d", keys, since_keys));
+    end
+    if (results < since_retired_least || results > since_retired_most) begin
+      fail($sformatf("HITS plus MISSES %0d outside %0d to %0d", results, since_retired_least, since_retired_most));
+    end else if (longint'(hits) != last_hits(results)) begin
+      fail($sformatf("HITS %0d, expected %0d in the last %0d results", hits, last_hits(results), results));
     end
     for (int lane = 0; lane < LANES; lane++) begin
-      read_register(16'h0110 + 16'(8 * lane), probes);
-      read_register(16'h0114 + 16'(8 * lane), wasted);
-      $display("lane %0d: %0d probes (%0d to %0d allowed), %0d wasted", lane, probes, tally_low[lane],
-               tally_high[lane], wasted);
-      if (longint'(probes) < tally_low[lane] || longint'(probes) > tally_high[lane]) begin
-        fail($sformatf("PROBES%0d %0d outside %0d to %0d", lane, probes, tally_low[lane], tally_high[lane]));
+      $display("lane %0d: %0d probes (%0d to %0d allowed), %0d wasted", lane, probes[lane], since_low[lane],
+               since_high[lane], wasted[lane]);
+      if (longint'(probes[lane]) < since_low[lane] || longint'(probes[lane]) > since_high[lane]) begin
+        fail($sformatf("PROBES%0d %0d outside %0d to %0d", lane, probes[lane], since_low[lane], since_high[lane]));
+      end
+      if (longint'(wasted[lane]) > longint'(probes[lane]) - since_low[lane] + since_loose[lane]
+          || longint'(wasted[lane]) > since_spare[lane] + since_loose[lane]) begin
+        fail($sformatf("WASTED%0d %0d with %0d probes, %0d of them needed", lane, wasted[lane], probes[lane],
+                       since_low[lane]));
+      end
+      if (wasted[lane] < 32'(least_wasted[8 * lane +: 8])) begin
+        fail($sformatf("WASTED%0d %0d, at least %0d expected", lane, wasted[lane], least_wasted[8 * lane +: 8]));
+      end
+      if (lockstep && probes[lane] != probes[0]) begin
+        fail($sformatf("PROBES%0d %0d and PROBES0 %0d differ, though every lane issues in every cycle", lane,
+                       probes[lane], probes[0]));
+      end
+    end
+    $display("counters at cycle %0d: %0d keys, %0d hits, %0d misses", cycle, keys, hits, misses);
+
+    // after a clear
+    if (count_from_clear) begin
+      $display("counters fit a clear at cycles %0d to %0d, of %0d to %0d", fit_first, fit_last, edges[0],
+               edges[edges.size() - 1]);
+      clear_checks++;
+      if (hits + misses > keys) begin
+        clear_results_above_keys++;
       end
-      if (longint'(wasted) > longint'(probes) - tally_low[lane]) begin
-        fail($sformatf("WASTED%0d %0d with %0d probes, %0d of them needed", lane, wasted, probes, tally_low[lane]));
+      for (int lane = 0; lane < LANES; lane++) begin
+        if (wasted[lane] > probes[lane]) begin
+          clear_wasted_above_probes++;
+          break;
+        end
       end
     end
-    $display("counters at cycle %0d: %0d keys, %0d hits, %0d misses", cycle, tally_keys, tally_hits, tally_misses);
   endtask
 
   task automatic wait_status_idle(longint timeout);
@@ -1457,17 +1687,21 @@
     rst_n = 1'b1;
   endtask
 
-  task automatic axi_reset(int cycles, bit at_handshake);
+  // on_response puts the first reset edge while a held write response waits for bready
+  task automatic axi_reset(int cycles, bit at_handshake, bit on_response);
     longint limit;
 
     limit = cycle + 2000;
     forever begin
       settle();
       if (!s_axi_aclk) begin
-        if (!at_handshake) begin
+        if (on_response) begin
+          if (wq_count > 0 && wq_first_response[wq_head] != NEVER) begin
+            break;
+          end
+        end else if (!at_handshake) begin
           break;
-        end
-        if (handshake_pending()) begin
+        end else if (handshake_pending()) begin
           break;
         end
       end
@@ -1588,8 +1822,15 @@
         end
         OP_WAIT_CYCLES: wait_cycles(longint'(a));
         OP_CORE_RESET: core_reset(int'(a), int'(b), ident);
-        OP_AXI_RESET: axi_reset(int'(a), b[0]);
-        OP_CHECK_COUNTERS: check_counters();
+        OP_AXI_RESET: axi_reset(int'(a), b[0], b[1]);
+        OP_CHECK_COUNTERS: check_counters(flags[0], a);
+        OP_PROBES_DONE: begin
+          for (int k = 0; k < key_count; k++) begin
+            if (key_state[k] != KEY_WAITING && key_done_cycle[k] == NEVER) begin
+              key_done_cycle[k] = cycle;
+            end
+          end
+        end
         OP_MEASURE_START: begin
           measure_active = 1'b1;
           measure_count = 0;
@@ -1665,14 +1906,13 @@
     burst_ready = 1'b1;
     hold_pending = 1'b0;
     held_result = 0;
-    tally_keys = 0;
-    tally_hits = 0;
-    tally_misses = 0;
     delivered_total = 0;
-    for (int lane = 0; lane < LANES; lane++) begin
-      tally_low[lane] = 0;
-      tally_high[lane] = 0;
-    end
+    count_from = '{0};
+    count_from_clear = 1'b0;
+    clear_pending = NEVER;
+    clear_checks = 0;
+    clear_results_above_keys = 0;
+    clear_wasted_above_probes = 0;
     previous_rst_n = 1'b1;
     previous_aresetn = 1'b1;
     core_reset_start = 0;
@@ -1734,6 +1974,9 @@
     for (int k = 0; k < KEY_SIZE; k++) begin
       key_state[k] = KEY_WAITING;
       key_accept_cycle[k] = NEVER;
+      key_deliver_cycle[k] = NEVER;
+      key_done_cycle[k] = NEVER;
+      key_hit[k] = 1'b0;
       key_memory[k] = 0;
     end
     for (int i = 0; i < COMMAND_SIZE; i++) begin
@@ -1763,10 +2006,10 @@
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
-    $readmemh({"tests/cases/", test_name, ".prog.hex"}, program_memory);
-    $readmemh({"tests/cases/", test_name, ".keys.hex"}, key_memory);
+    $readmemh({"tests/cases/rev1_1/", test_name, ".prog.hex"}, program_memory);
+    $readmemh({"tests/cases/rev1_1/", test_name, ".keys.hex"}, key_memory);
     if (program_memory[0][127:120] != 8'(OP_HEADER) || program_memory[0][95:64] != MAGIC) begin
-      $display("no program for test %s in tests/cases", test_name);
+      $display("no program for test %s in tests/cases/rev1_1", test_name);
       errors++;
       finish_bench();
     end
@@ -1777,7 +2020,7 @@
     end
     for (int k = 0; k < key_count && k < KEY_SIZE; k++) begin
       if (tag_key[key_memory[k][223:208]] >= 0) begin
-        $display("tag %h used twice in tests/cases", key_memory[k][223:208]);
+        $display("tag %h used twice in tests/cases/rev1_1", key_memory[k][223:208]);
         errors++;
       end
       tag_key[key_memory[k][223:208]] = k;
