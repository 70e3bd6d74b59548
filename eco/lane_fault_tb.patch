diff -ruN a/tb/gayal_dpc_model_pkg.sv b/tb/gayal_dpc_model_pkg.sv
--- a/tb/gayal_dpc_model_pkg.sv
+++ b/tb/gayal_dpc_model_pkg.sv
@@ -105,6 +105,209 @@
     return 1024 * symbol - 1536;
   endfunction
 
+  // lane search
+  localparam int WINDOW_CYCLES = 24;
+  localparam int SETTLE_CYCLES = 32;
+  localparam int MISSING_LIMIT = 288;
+
+  // A level that the bench cannot know, next to 0 and 1
+  localparam int UNKNOWN = 2;
+
+  function automatic int both(int a, int b);
+    if (a == 0 || b == 0) return 0;
+    if (a == 1 && b == 1) return 1;
+    return UNKNOWN;
+  endfunction
+
+  function automatic int either(int a, int b);
+    if (a == 1 || b == 1) return 1;
+    if (a == 0 && b == 0) return 0;
+    return UNKNOWN;
+  endfunction
+
+  function automatic int negate(int a);
+    return a == UNKNOWN ? UNKNOWN : 1 - a;
+  endfunction
+
+  // what the core sees of one lane in the cycle after an edge
+  typedef struct {
+    int held;
+    int moved;
+    int jumped;
+    int marker;
+  } search_input_t;
+
+  // The search of release 1.1, one core edge at a time: the lock window, the rejected-window
+  // count and the missing-marker count of every lane, from the lane view that the bench gives
+  // and the lock state that the port shows. Each call takes the cycle after edge p and leaves
+  // the state held after edge p + 1. A window that closes while a lane of unknown hold is
+  // searched for may blame or not, so each blame count is kept as the set of values it can
+  // have (bit v for a count of v).
+  class lane_search;
+    bit started;
+    bit sure;
+    int settle[4];
+    int found[4];
+    longint found_edge[4];
+    int tracking[4];
+    int marker_wait[4];
+    logic [3:0] blames[4];
+    bit window_active;
+    longint window_edge;
+
+    // results of the last call
+    int start;
+    bit closed;
+    int blaming;
+    logic [3:0] closed_found;
+    logic [3:0] blamed;
+    int missing_set[4];
+    int rejected_set[4];
+
+    function new();
+      started = 0;
+      sure = 0;
+      for (int n = 0; n < 4; n++) settle[n] = -1;
+    endfunction
+
+    function void step(longint p, bit core_rst, bit locked, bit locked_next, search_input_t view[4]);
+      int eligible[4];
+      int found_before[4];
+      int seen[4];
+      int found_now[4];
+      int ready;
+      int reading;
+      int clear;
+      int missing;
+      int hold;
+      int held_any;
+      int total;
+      bit expire;
+      bit all_found;
+      logic [3:0] outside;
+
+      start = 0;
+      closed = 0;
+      blaming = 0;
+      closed_found = '0;
+      blamed = '0;
+      for (int n = 0; n < 4; n++) begin
+        missing_set[n] = 0;
+        rejected_set[n] = 0;
+      end
+      if (core_rst) started = 1;
+      if (!started) return;
+
+      for (int n = 0; n < 4; n++) begin
+        found_before[n] = sure ? found[n] : UNKNOWN;
+        eligible[n] = both(settle[n] < 0 ? UNKNOWN : int'(settle[n] >= SETTLE_CYCLES), negate(view[n].held));
+        seen[n] = both(both(tracking[n], view[n].moved), view[n].marker);
+      end
+
+      // lock window
+      expire = 0;
+      if (sure) begin
+        all_found = 1;
+        for (int n = 0; n < 4; n++) if (found[n] != 1) all_found = 0;
+        expire = window_active && p == window_edge + WINDOW_CYCLES && !all_found;
+        for (int n = 0; n < 4; n++) begin
+          found_now[n] = (!locked && !expire && found[n] == 0) ? both(eligible[n], seen[n]) : 0;
+          if (found_now[n] == UNKNOWN) sure = 0;
+        end
+      end
+      if (sure) begin
+        ready = !locked;
+        for (int n = 0; n < 4; n++) begin
+          if (!(found[n] == 1 && (p - found_edge[n] - 1 >= 3 - n))) ready = 0;
+        end
+        start = ready;
+        total = 0;
+        for (int n = 0; n < 4; n++) total += found[n];
+        case (total)
+          1: outside = {found[3] == 1, found[2] == 1, found[1] == 1, found[0] == 1};
+          2: outside = 4'b1111;
+          3: outside = {found[3] != 1, found[2] != 1, found[1] != 1, found[0] != 1};
+          default: outside = 4'b0000;
+        endcase
+
+        // A window that closes while the core holds any lane blames nobody.
+        held_any = 0;
+        for (int n = 0; n < 4; n++) held_any = either(held_any, negate(eligible[n]));
+        if (expire) begin
+          closed = 1;
+          blaming = negate(held_any);
+          closed_found = {found[3] == 1, found[2] == 1, found[1] == 1, found[0] == 1};
+          blamed = blaming == 0 ? 4'b0000 : outside;
+        end
+        for (int n = 0; n < 4; n++) begin
+          if (core_rst || locked) begin
+            blames[n] = 4'b0001;
+          end else if (expire && outside[n] && blaming != 0) begin
+            if (blaming == 1) rejected_set[n] = blames[n] == 4'b1000 ? 1 : blames[n][3] ? UNKNOWN : 0;
+            else rejected_set[n] = blames[n][3] ? UNKNOWN : 0;
+            blames[n] = (blaming == 1 ? 4'b0000 : blames[n]) | {blames[n][2:0], blames[n][3]};
+          end
+        end
+      end else begin
+        start = UNKNOWN;
+        for (int n = 0; n < 4; n++) rejected_set[n] = UNKNOWN;
+      end
+      reading = locked ? 1 : start;
+
+      // Missing-marker count, which the lane's own resets do not stop. Only a marker of an eligible
+      // lane restarts it: the core ignores a held lane's pointer, which can select a stale entry.
+      for (int n = 0; n < 4; n++) begin
+        missing = marker_wait[n] < 0 ? UNKNOWN : int'(marker_wait[n] == MISSING_LIMIT - 1);
+        missing_set[n] = core_rst ? 0 : missing;
+        clear = either(int'(core_rst || locked), either(missing, both(eligible[n], seen[n])));
+        if (clear == 1) marker_wait[n] = 0;
+        else if (clear == 0 && marker_wait[n] >= 0) marker_wait[n]++;
+        else marker_wait[n] = -1;
+      end
+
+      // found lanes and the window after the edge
+      if (sure) begin
+        for (int n = 0; n < 4; n++) begin
+          if (core_rst || locked_next || expire || eligible[n] == 0) begin
+            found[n] = 0;
+          end else if (found_now[n] == 1) begin
+            found[n] = 1;
+            found_edge[n] = p;
+          end else if (found[n] == 1 && eligible[n] == UNKNOWN) begin
+            sure = 0;
+          end
+        end
+        if (core_rst || locked_next || expire) begin
+          window_active = 0;
+        end else if (!window_active && (found_now[0] | found_now[1] | found_now[2] | found_now[3]) == 1) begin
+          window_active = 1;
+          window_edge = p;
+        end
+      end
+
+      // A lock or a core reset empties the window and both counts, so the search is known again.
+      if (core_rst || locked) begin
+        sure = 1;
+        window_active = 0;
+        for (int n = 0; n < 4; n++) begin
+          found[n] = 0;
+          blames[n] = 4'b0001;
+          rejected_set[n] = 0;
+        end
+      end
+
+      for (int n = 0; n < 4; n++) begin
+        tracking[n] = (core_rst || locked) ? 0 : both(negate(reading), negate(found_before[n]));
+        hold = either(view[n].held, view[n].jumped);
+        if (hold == 1) settle[n] = 0;
+        else if (hold == UNKNOWN) settle[n] = -1;
+        else if (core_rst) settle[n] = SETTLE_CYCLES;
+        else if (settle[n] >= 0 && settle[n] < SETTLE_CYCLES) settle[n]++;
+      end
+    endfunction
+
+  endclass
+
   class sample_block;
     int x[SLOTS];
     bit known[SLOTS];
diff -ruN a/tb/gayal_dpc_tb.sv b/tb/gayal_dpc_tb.sv
--- a/tb/gayal_dpc_tb.sv
+++ b/tb/gayal_dpc_tb.sv
@@ -187,15 +187,51 @@
   longint count_times[LANES][$];
   int count_values[LANES][$];
 
+  // What the bench knows of the lane side. A lane whose clock has not yet run with its reset
+  // low for two edges has the state it powered up with, and its write count stays unknown
+  // until the applied reset clears it.
+  bit side_first_known[LANES] = '{0, 0, 0, 0};
+  bit side_released_known[LANES] = '{0, 0, 0, 0};
+  bit side_count_known[LANES] = '{0, 0, 0, 0};
+  bit count_known[LANES][$];
+
+  // the last two writes of every buffer entry, with -1 for a word the bench does not know
+  longint entry_time[LANES][8];
+  longint entry_sample[LANES][8];
+  longint entry_previous_time[LANES][8];
+  longint entry_previous_sample[LANES][8];
+
   // a port reset that changed on a lane edge leaves the lane side's state unknown to the bench
   bit side_unsure[LANES] = '{0, 0, 0, 0};
   longint rst_change_ps[LANES] = '{-1, -1, -1, -1};
   longint rst_fall_ps[LANES] = '{-1, -1, -1, -1};
   longint rst_rise_ps[LANES] = '{-1, -1, -1, -1};
 
+  // Levels by time for the search prediction: the lane reset pins, the lane sides' applied
+  // resets and rst_core_n. The pin histories start with the levels at time 0.
+  localparam int APPLIED_LEVELS = LANES;
+  localparam int CORE_LEVELS = 2 * LANES;
+
+  // the last 64 changes of each history, in rings
+  longint level_times[2*LANES+1][64];
+  int level_values[2*LANES+1][64];
+  int level_count[2*LANES+1] = '{default: 0};
+
+  function automatic void record_level(int history, longint time_ps, int value);
+    level_times[history][level_count[history] % 64] = time_ps;
+    level_values[history][level_count[history] % 64] = value;
+    level_count[history]++;
+  endfunction
+
+  function automatic void set_core_reset(logic value);
+    rst_core_n = value;
+    record_level(CORE_LEVELS, $time, int'(value));
+  endfunction
+
   function automatic void set_lane_reset(int lane, logic value);
     if (lane_rst_n[lane] === value) return;
     lane_rst_n[lane] = value;
+    record_level(lane, $time, int'(value));
     rst_change_ps[lane] = $time;
     if (value) rst_rise_ps[lane] = $time;
     else rst_fall_ps[lane] = $time;
@@ -371,7 +407,6 @@
   // scoreboard state
 
   bit checking = 0;
-  bit core_held = 1;
   bit locked_seen = 0;
   bit episode_live = 0;
   bit config_live = 0;
@@ -432,6 +467,7 @@
   } flag_window_t;
 
   flag_window_t flag_windows[$];
+  longint flag_rise[FLAGS] = '{NEVER, NEVER, NEVER, NEVER, NEVER, NEVER};
   logic [FLAGS-1:0] flag_samples[longint];
   logic muted_samples[longint];
   bit live_samples[longint];
@@ -506,11 +542,7 @@
     return "stat_parity_err";
   endfunction
 
-  // A failed lock attempt may set the bit of any lane while the block searches.
-  function automatic void search_starts(longint from_cycle);
-    for (int n = 0; n < LANES; n++) flag_cause(n, from_cycle, NEVER);
-  endfunction
-
+  // Open allowances that have not set their bit end here.
   function automatic void search_ends(longint at_cycle);
     foreach (flag_windows[i]) begin
       if (flag_windows[i].flag < LANES && flag_windows[i].must_from == NEVER &&
@@ -601,7 +633,9 @@
     episode_live = 0;
     config_live = 0;
     model.unlock(port_edge);
-    if (!core_held) search_starts(port_edge);
+
+    // the lock-fault allowance of a lock beyond the budget ends with it
+    search_ends(port_edge);
   endfunction
 
   // fault injection bookkeeping
@@ -763,14 +797,32 @@
     applied_after = !side_first[lane];
     if (applied_before && !side_clearing[lane]) side_cleared_from[lane] = side_count[lane];
     side_clearing[lane] = applied_before;
+
+    // buffer write
+    if (!side_released_known[lane]) begin
+      side_count_known[lane] = 0;
+      forget_entries(lane, edge_time);
+    end else if (applied_before) begin
+      side_count_known[lane] = 1;
+    end else if (side_count_known[lane]) begin
+      write_entry(lane, side_count[lane] % 8, sample, edge_time);
+    end else begin
+      forget_entries(lane, edge_time);
+    end
+
     side_count[lane] = applied_before ? 0 : (side_count[lane] + 1) % 16;
     side_released[lane] = side_first[lane];
     side_first[lane] = lane_rst_n[lane];
+    record_level(APPLIED_LEVELS + lane, edge_time, side_first_known[lane] ? int'(applied_after) : UNKNOWN);
+    side_released_known[lane] = side_first_known[lane];
+    side_first_known[lane] = rst_change_ps[lane] != edge_time;
     count_times[lane].push_back(edge_time);
     count_values[lane].push_back(side_count[lane]);
+    count_known[lane].push_back(side_count_known[lane]);
     if (count_times[lane].size() > 64) begin
       void'(count_times[lane].pop_front());
       void'(count_values[lane].pop_front());
+      void'(count_known[lane].pop_front());
     end
 
     // The core holds the lane from the second core edge after the applied reset rises, so lock
@@ -784,6 +836,17 @@
     if (!applied_before) overflow_check(lane, sample);
   endfunction
 
+  function automatic void write_entry(int lane, int index, longint sample, longint edge_time);
+    entry_previous_time[lane][index] = entry_time[lane][index];
+    entry_previous_sample[lane][index] = entry_sample[lane][index];
+    entry_time[lane][index] = edge_time;
+    entry_sample[lane][index] = sample;
+  endfunction
+
+  function automatic void forget_entries(int lane, longint edge_time);
+    for (int index = 0; index < 8; index++) write_entry(lane, index, -1, edge_time);
+  endfunction
+
   // causes seen at one core edge of a locked episode
   function automatic void judge_edge(longint at_edge);
     int lane;
@@ -950,6 +1013,184 @@
     end
   endfunction
 
+  // lane search
+
+  // The bench follows the search of lane_align edge by edge from what it knows of every lane
+  // (lane_search in the model package), and predicts each missing-marker and rejected-window
+  // bit at its edge. The model runs two edges behind, because the lock state after an edge
+  // shows on stat_locked one edge later.
+  lane_search search = new();
+  bit trace_windows = 0;
+  bit locked_history[longint];
+  bit search_lenient[LANES] = '{0, 0, 0, 0};
+  int search_lenient_window[LANES] = '{-1, -1, -1, -1};
+  bit search_unsure = 0;
+
+  typedef struct {
+    longint edge_index;
+    int lane;
+    string cause;
+  } search_set_t;
+
+  search_set_t search_sets[$];
+
+  // the level just before a time, UNKNOWN where a change at that very time differs from it
+  function automatic int level_before(int history, longint at_ps);
+    int other;
+    other = -1;
+    for (int i = level_count[history] - 1; i >= 0 && i >= level_count[history] - 64; i--) begin
+      if (level_times[history][i%64] == at_ps) begin
+        other = level_values[history][i%64];
+      end else if (level_times[history][i%64] < at_ps) begin
+        if (other >= 0 && other != level_values[history][i%64]) return UNKNOWN;
+        return level_values[history][i%64];
+      end
+    end
+    return UNKNOWN;
+  endfunction
+
+  // write count held by the second pointer stage after an edge, -1 where the bench cannot know it
+  function automatic int visible_count(int lane, longint at_edge);
+    longint limit;
+    int other;
+    limit = core_time(at_edge - 1);
+    other = -2;
+    for (int i = count_times[lane].size() - 1; i >= 0; i--) begin
+      if (count_times[lane][i] == limit) begin
+        other = count_known[lane][i] ? count_values[lane][i] : -1;
+      end else if (count_times[lane][i] < limit) begin
+        if (!count_known[lane][i] || (other != -2 && other != count_values[lane][i])) return -1;
+        return count_values[lane][i];
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic bit count_edges_between(int lane, longint from_ps, longint to_ps);
+    foreach (count_times[lane][i]) begin
+      if (count_times[lane][i] >= from_ps && count_times[lane][i] <= to_ps) return 1;
+    end
+    return 0;
+  endfunction
+
+  // marker bit of a buffer entry as a core edge samples it
+  function automatic int entry_marker(int lane, int index, longint at_ps);
+    longint sample;
+    logic [49:0] word;
+    if (entry_time[lane][index] < at_ps) sample = entry_sample[lane][index];
+    else if (entry_time[lane][index] > at_ps && entry_previous_time[lane][index] < at_ps) sample = entry_previous_sample[lane][index];
+    else sample = -1;
+    if (sample < 0) return UNKNOWN;
+    void'(model.lane_word(lane, sample, word));
+    return int'(word[48]);
+  endfunction
+
+  // The search reads the entry that the previous pointer value addresses, which after a step of
+  // one word is the new word, and after a jump a stale one.
+  function automatic search_input_t search_view(int lane, longint p);
+    search_input_t view;
+    int port;
+    int now_count;
+    int before_count;
+    port = level_before(lane, core_time(p - 1));
+    view.held = either(negate(port), level_before(APPLIED_LEVELS + lane, core_time(p - 1)));
+    now_count = visible_count(lane, p);
+    before_count = visible_count(lane, p - 1);
+    if (now_count >= 0 && before_count >= 0) begin
+      view.moved = int'(now_count != before_count);
+      view.jumped = int'(now_count != before_count && now_count != (before_count + 1) % 16);
+      view.marker = now_count != before_count ? entry_marker(lane, before_count % 8, core_time(p + 1)) : 0;
+    end else if (!count_edges_between(lane, core_time(p - 2), core_time(p - 1))) begin
+      view.moved = 0;
+      view.jumped = 0;
+      view.marker = 0;
+    end else begin
+      view.moved = UNKNOWN;
+      view.jumped = UNKNOWN;
+      view.marker = UNKNOWN;
+    end
+    return view;
+  endfunction
+
+  function automatic bit core_reset_after(longint p);
+    return level_before(CORE_LEVELS, core_time(p - 1)) == 0;
+  endfunction
+
+  function automatic void search_edge(longint p);
+    search_input_t views[4];
+    bit core_rst;
+    bit locked;
+    bit locked_next;
+    int set;
+    search_set_t event_record;
+    if (!locked_history.exists(p + 1) || !locked_history.exists(p + 2)) return;
+    core_rst = core_reset_after(p);
+    locked = locked_history[p + 1];
+    locked_next = locked_history[p + 2];
+    locked_history.delete(p - 8);
+    for (int n = 0; n < LANES; n++) views[n] = search_view(n, p);
+    search.step(p, core_rst, locked, locked_next, views);
+    if (!search.started || !checking) return;
+
+    // lock start, one edge after the last lane is ready
+    if (!core_rst && !locked && search.start != UNKNOWN && search.start != int'(locked_next)) begin
+      if (search.start == 1) fail($sformatf("stat_locked low at edge %0d, the lock window gives G(0) = %0d", p + 2, p + 1));
+      else fail($sformatf("stat_locked rose at edge %0d, no lock window was complete", p + 2));
+      search.sure = 0;
+    end
+
+    if (search.closed && trace_windows) begin
+      if (search.blaming == UNKNOWN) note($sformatf("window closed at edge %0d, found %b, blamed %b or nobody", p + 1, search.closed_found, search.blamed));
+      else note($sformatf("window closed at edge %0d, found %b, blamed %b", p + 1, search.closed_found, search.blamed));
+    end
+    if (search.sure == search_unsure) begin
+      search_unsure = !search.sure;
+      if (search_unsure) note($sformatf("search not known from edge %0d, lane bits accepted until a lock or core reset", p + 1));
+      else note($sformatf("search known again from edge %0d", p + 1));
+    end
+
+    // A bit set at p + 2 needs the core out of reset at p + 1 too.
+    for (int n = 0; n < LANES; n++) begin
+      set = either(search.missing_set[n], search.rejected_set[n]);
+      if (core_reset_after(p + 1)) set = 0;
+      if (set == 1) begin
+        flag_cause(n, p + 2, p + 2);
+        if (reset_edge != NEVER) flag_clear(n, reset_edge + 1, reset_edge + 1 + MUTE_BOUND);
+        event_record.edge_index = p + 2;
+        event_record.lane = n;
+        event_record.cause = search.missing_set[n] == 1 ? "missing marker" : "rejected windows";
+        search_sets.push_back(event_record);
+        if (search_sets.size() > 200) void'(search_sets.pop_front());
+        if (!flag_samples.exists(p + 1) || flag_samples[p+1][n] !== 1'b1) begin
+          note($sformatf("stat_lane_fault[%0d] due at edge %0d, %s", n, p + 2, event_record.cause));
+        end
+      end
+      if (set == UNKNOWN && !search_lenient[n]) begin
+        search_lenient[n] = 1;
+        search_lenient_window[n] = flag_windows.size();
+        flag_cause(n, p + 2, NEVER);
+        note($sformatf("stat_lane_fault[%0d] not predicted from edge %0d", n, p + 2));
+      end else if (set != UNKNOWN && search_lenient[n]) begin
+        search_lenient[n] = 0;
+        if (stat_lane_fault[n] !== 1'b1 && flag_windows[search_lenient_window[n]].allowed_until == NEVER) begin
+          flag_windows[search_lenient_window[n]].allowed_until = p + 2 + FLAG_LAG;
+        end
+      end
+    end
+  endfunction
+
+  // first bit that the search predicts for a lane at or after an edge
+  function automatic longint predicted_set(int lane, longint from_edge, output string cause);
+    cause = "";
+    foreach (search_sets[i]) begin
+      if (search_sets[i].lane == lane && search_sets[i].edge_index >= from_edge) begin
+        cause = search_sets[i].cause;
+        return search_sets[i].edge_index;
+      end
+    end
+    return NEVER;
+  endfunction
+
   // port checks
 
   function automatic void expectation(longint port_edge, longint s, bit known, output bit allowed,
@@ -1107,6 +1348,12 @@
     longint judged;
     bit long_muted;
     flag_samples[port_edge] = {stat_parity_err, stat_crc_err, stat_lane_fault};
+    for (int flag = 0; flag < FLAGS; flag++) begin
+      if (flag_samples.exists(port_edge - 1) && flag_samples[port_edge-1][flag] !== 1'b1 &&
+          flag_samples[port_edge][flag] === 1'b1) begin
+        flag_rise[flag] = port_edge;
+      end
+    end
     muted_samples[port_edge] = stat_muted;
     live_samples[port_edge] = episode_live;
     if (stat_locked !== 1'b0 && stat_locked !== 1'b1) fail("stat_locked is unknown");
@@ -1146,6 +1393,8 @@
                stat_parity_err, dac_frame, aligned ? stream_at(cycle) - 4 * FRAME_WORDS * episode_frame : -1,
                dac_code);
     end
+    locked_history[cycle] = stat_locked === 1'b1;
+    if (cycle >= 3 && !finished) search_edge(cycle - 2);
     if (checking && !finished) begin
       if (stat_locked === 1'b1 && !locked_seen) start_episode(cycle);
       exact_edges();
@@ -1211,7 +1460,7 @@
 
   // resets and lanes come up first, then the core
   task automatic power_up();
-    rst_core_n = 0;
+    set_core_reset(0);
     for (int n = 0; n < LANES; n++) set_lane_reset(n, 0);
     cycles(6);
     checking = 1;
@@ -1220,10 +1469,8 @@
     for (int n = 0; n < LANES; n++) set_lane_reset(n, 1);
     cycles(40);
     after_edge();
-    rst_core_n = 1;
+    set_core_reset(1);
     core_release_edge = cycle;
-    core_held = 0;
-    search_starts(cycle + 1);
   endtask
 
   task automatic core_reset(int hold);
@@ -1231,19 +1478,16 @@
     guard_packets();
     pin_level = mute;
     after_edge();
-    rst_core_n = 0;
+    set_core_reset(0);
     reset_edge = cycle;
-    core_held = 1;
     time_fault(cycle + 1);
     lock_drop_deadline = cycle + 1 + FLAG_BOUND;
     model.core_reset(cycle + 1 + MUTE_BOUND);
     for (int flag = 0; flag < FLAGS; flag++) flag_clear(flag, cycle + 1, cycle + 1 + MUTE_BOUND);
     cycles(hold);
     after_edge();
-    rst_core_n = 1;
+    set_core_reset(1);
     core_release_edge = cycle;
-    core_held = 0;
-    search_starts(cycle + 1);
     lock_hold_until = cycle + 2;
 
     // mute pin toggled at the first edge it is sampled, the third after release
@@ -1511,7 +1755,7 @@
       lane_running[n] = 0;
       set_lane_reset(n, 0);
     end
-    for (int n = 0; n < LANES; n++) flag_cause(n, cycle, episode_live ? cycle + FLAG_BOUND : NEVER);
+    if (episode_live) for (int n = 0; n < LANES; n++) flag_cause(n, cycle, cycle + FLAG_BOUND);
     time_fault(cycle);
     lock_hold_until = NEVER;
     lock_forbidden = 1;
@@ -1598,6 +1842,87 @@
 
   // marker search
 
+  // rejected windows and missing markers
+
+  // Edge at which the rejected-window count flags a lane, worked out from the edges at which the
+  // lanes' markers became visible from first_edge on. Every lane is taken as eligible, so this
+  // serves only cases that hold no lane.
+  function automatic longint rejected_flag_edge(int lane, longint first_edge, longint last_edge);
+    longint visible[$];
+    int owner[$];
+    longint early;
+    longint late;
+    longint edge_index;
+    longint start;
+    logic [49:0] word;
+    logic [3:0] found;
+    logic [3:0] outside;
+    bit active;
+    int blames;
+    int index;
+    for (int n = 0; n < LANES; n++) begin
+      for (longint q = lane_sample[n] - 1; q >= 0 && sample_time[lane_key(q, n)] >= core_time(first_edge - 4); q--) begin
+        if (!model.lane_word(n, q, word) || !word[48]) continue;
+        capture_edges(sample_time[lane_key(q, n)], early, late);
+        if (early != late) fail($sformatf("bench: lane %0d marker in the aperture at edge %0d", n, early));
+        if (early + 1 < first_edge || early + 1 > last_edge) continue;
+        index = 0;
+        while (index < visible.size() && visible[index] <= early + 1) index++;
+        visible.insert(index, early + 1);
+        owner.insert(index, n);
+      end
+    end
+    active = 0;
+    blames = 0;
+    for (int i = 0; i <= visible.size(); i++) begin
+      edge_index = i < visible.size() ? visible[i] : NEVER;
+      if (active && edge_index > start + WINDOW_CYCLES && start + WINDOW_CYCLES + 1 <= last_edge) begin
+        case ($countones(found))
+          1: outside = found;
+          2: outside = 4'b1111;
+          3: outside = ~found;
+          default: outside = 4'b0000;
+        endcase
+        if (outside[lane]) blames++;
+        if (blames == 4) return start + WINDOW_CYCLES + 2;
+        active = 0;
+      end
+      if (i == visible.size()) break;
+      if (!active) begin
+        active = 1;
+        start = edge_index;
+        found = 4'b0001 << owner[i];
+      end else if (edge_index <= start + WINDOW_CYCLES - 1) begin
+        found[owner[i]] = 1;
+        if (found == 4'b1111) fail($sformatf("bench: the markers from edge %0d fall in one window", start));
+      end
+    end
+    return NEVER;
+  endfunction
+
+  // the last rise of a lane's bit
+  function automatic void expect_rise(int lane, longint at_edge, string name);
+    string cause;
+    if (at_edge == NEVER) begin
+      fail($sformatf("bench: %s: no edge for stat_lane_fault[%0d]", name, lane));
+    end else if (flag_rise[lane] == NEVER) begin
+      fail($sformatf("%s: stat_lane_fault[%0d] never rose, expected at edge %0d", name, lane, at_edge));
+    end else if (flag_rise[lane] != at_edge) begin
+      fail($sformatf("%s: stat_lane_fault[%0d] rose at edge %0d, expected at %0d", name, lane, flag_rise[lane], at_edge));
+    end else begin
+      void'(predicted_set(lane, at_edge, cause));
+      note($sformatf("%s: stat_lane_fault[%0d] rose at edge %0d, %s", name, lane, at_edge, cause));
+    end
+  endfunction
+
+  // With no marker seen since the core left reset, k is the edge at which it left.
+  task automatic expect_missing_rise(int lane, string name);
+    longint due;
+    due = core_release_edge + 2 + MISSING_CYCLES + 1;
+    while (cycle < due + FLAG_LAG) @(posedge core_clk);
+    expect_rise(lane, due, name);
+  endtask
+
   // words not generated yet carry no marker bit on these lanes
   function automatic void hide_markers(logic [3:0] lanes);
     for (int n = 0; n < LANES; n++) begin
@@ -1657,6 +1982,12 @@
       core_reset(4);
       search_ends(cycle);
       cycles(3 * 4 * FRAME_WORDS + 40);
+
+      // Release 1.0.1 kept this case unlocked with no fault bit. Release 1.1 flags the latest
+      // lane, half_lane, which the rejected windows blame twice a frame: the window that its
+      // marker misses and the one that it opens alone. Its fourth blame comes in the second frame.
+      expect_rise(half_lane, rejected_flag_edge(half_lane, core_release_edge + 3, cycle), "6.5 words of skew");
+      expect_faults(4'b0001 << half_lane, "6.5 words of skew");
       lock_barred_until = -1;
     end
     beyond_budget = 0;
@@ -1971,9 +2302,11 @@
     for (int n = 0; n < LANES; n++) causes[n] = n == lane ? cause : "";
   endfunction
 
+  // a rise before the CLEAR no longer counts for expect_rise
   task automatic clear_flags();
     send(COMMAND_CLEAR, 0, 0);
     cycles(80);
+    for (int n = 0; n < LANES; n++) if (stat_lane_fault[n] !== 1'b1) flag_rise[n] = NEVER;
   endtask
 
   // exact lock edges
@@ -2165,6 +2498,363 @@
     cycles(400);
   endtask
 
+  // lane faults while searching
+
+  // The lane side runs a few edges with random levels on its reset pin, mid-frame so that it
+  // writes no marker word, and stops. Kinds 0 to 2 end held by both resets, by the applied
+  // reset alone, and not held. Either way the bit must rise 289 edges after the core reset.
+  task automatic lane_side_trial(int lane, int trial);
+    int edges;
+    int kind;
+    logic level;
+    kind = trial % 4;
+    edges = random_range(3, 12);
+    while ((lane_edge[lane] + 1 - lane_delay[lane]) % FRAME_WORDS != 8) wait_lane_edge(lane);
+    clear_of_core_edge();
+    for (int e = 0; e < edges; e++) begin
+      level = random_next() % 2;
+
+      // Two edges in reset first, so that the bench knows the lane side from then on.
+      if (trial == 0 && e < 2) level = 0;
+      if (e >= edges - 2 && kind < 3) level = kind == 2;
+      set_lane_reset(lane, level);
+      lane_running[lane] = 1;
+      wait_lane_edge(lane);
+      clear_of_core_edge();
+    end
+    lane_running[lane] = 0;
+    if (kind == 1 || (kind == 3 && random_next() % 2 == 0)) set_lane_reset(lane, 1);
+    cycles(random_range(8, 40));
+    note($sformatf("lane %0d stopped after %0d edges, reset pin %b, applied reset %b, write count %0d", lane, edges,
+                   lane_rst_n[lane], !side_released[lane], side_count[lane]));
+    core_reset(random_range(1, 5));
+    expect_missing_rise(lane, $sformatf("lane %0d side state %0d", lane, trial));
+    expect_faults(4'b0001 << lane, $sformatf("lane %0d side state %0d", lane, trial));
+  endtask
+
+  // Four words of skew at a lock, lane 3 earliest and lane 0 latest, then lane 3 wanders a word
+  // early and lane 0 a word late, and a misplaced marker on lane 2 drops lock. Every window that
+  // lane 3 opens misses lane 0, and with 25 cycles between them lane 0 opens one of its own.
+  task automatic skew_then_wander(real phases[LANES], int delays[LANES], int gap);
+    string causes[LANES];
+    longint stream;
+    longint fallen;
+    relane_start(phases, delays);
+    wait_lock(1200);
+    clear_flags();
+    expect_faults(4'h0, "after CLEAR");
+    wander_step_ps = 100.0;
+    wander_to(3, -1.0);
+    wander_to(0, 1.0);
+    wait_wander();
+    wander_step_ps = 30.0;
+    cycles(40);
+    if (!episode_live) fail("lock lost while the lanes wandered by a word");
+    lock_barred_until = NEVER;
+    lock_barred_reason = "with the lanes 6 words apart";
+    guard_packets();
+    marker_fault(2, unsent_host(20), stream);
+    single_cause(2, "misplaced marker", causes);
+    expect_fall(4'b0100, causes, "misplaced marker with the lanes 6 words apart");
+    fallen = fallen_at;
+    while (cycle < fallen + (gap == 24 ? 4 : 2) * 4 * FRAME_WORDS + 60) @(posedge core_clk);
+    expect_rise(0, rejected_flag_edge(0, fallen + 1, cycle), $sformatf("%0d cycles between lanes 3 and 0", gap));
+    expect_faults(4'b0101, $sformatf("%0d cycles between lanes 3 and 0", gap));
+    lock_barred_until = -1;
+  endtask
+
+  // CLEAR packets wait in the next frames, so that frame 0 of the next lock carries one
+  function automatic void clear_at_next_lock();
+    for (int i = 0; i < 4; i++) void'(reserve_frame(make_packet(COMMAND_CLEAR, 0, 0)));
+    frame0_packet_expected = 1;
+  endfunction
+
+  // packets of frames that no lane has been given yet are taken back
+  function automatic void drop_unsent_packets();
+    longint unsent[$];
+    foreach (frame_packets[frame]) if (FRAME_WORDS * frame >= host_count) unsent.push_back(frame);
+    foreach (unsent[i]) frame_packets.delete(unsent[i]);
+    if (unsent.size() > 0) next_packet_frame = unsent[0];
+  endfunction
+
+  // markers of a held lane
+
+  // lane edge that samples the lane's next marker word after a time
+  function automatic longint marker_edge_after(int lane, longint after_ps);
+    longint edge_index;
+    edge_index = lane_edge[lane] + 1;
+    while ((edge_index - lane_delay[lane]) % FRAME_WORDS != 0 || lane_time(lane, edge_index) <= after_ps) edge_index++;
+    return edge_index;
+  endfunction
+
+  // edge from which the second pointer stage shows a word written at a time
+  function automatic longint visible_from(longint write_ps);
+    longint early;
+    longint late;
+    capture_edges(write_ps, early, late);
+    if (early != late) fail($sformatf("bench: lane write at %0d ps in the aperture of edge %0d", write_ps, early));
+    return early + 1;
+  endfunction
+
+  // first edge that samples a pin change, which must keep clear of the core edges
+  function automatic longint sampled_from(longint change_ps);
+    longint early;
+    longint late;
+    capture_edges(change_ps, early, late);
+    if (core_time(early) - change_ps < PIN_DELAY_PS / 2 || change_ps - core_time(early - 1) < PIN_DELAY_PS / 2) begin
+      fail($sformatf("bench: pin change at %0d ps too near a core edge", change_ps));
+    end
+    return early;
+  endfunction
+
+  // buffer entry that holds a sample, or -1
+  function automatic int entry_of(int lane, longint sample);
+    for (int index = 0; index < 8; index++) if (entry_sample[lane][index] == sample) return index;
+    return -1;
+  endfunction
+
+  // port reset that drops lock at an edge
+  task automatic drop_lock_at(int lane, longint fall_edge, string name);
+    string causes[LANES];
+    while (cycle < fall_edge - 3) @(posedge core_clk);
+    #(PIN_DELAY_PS);
+    set_lane_reset(lane, 0);
+    flag_cause(lane, cycle + 1, cycle + 1 + FLAG_BOUND);
+    time_fault(cycle + 1);
+    lock_hold_until = NEVER;
+    single_cause(lane, "lane reset", causes);
+    expect_fall(4'b0001 << lane, causes, name);
+    if (fallen_at != fall_edge) begin
+      fail($sformatf("bench: %s: lock fell at edge %0d, the case needs %0d", name, fallen_at, fall_edge));
+    end
+  endtask
+
+  task automatic release_lane(int lane, longint at_edge);
+    while (cycle < at_edge) @(posedge core_clk);
+    after_edge();
+    set_lane_reset(lane, 1);
+  endtask
+
+  // Lane held_lane drops lock at L and stays in reset. The port reset of the other lane falls
+  // 1.5 ns before the lane edge that samples its next marker word and lasts 3.5 lane periods. Its
+  // lane side applies it two lane edges later, so the marker word is written, and becomes visible
+  // at L + 45 while the core already holds the lane. The lane's count runs on from L, and its bit
+  // rises at L + 289, before its next marker at L + 301.
+  task automatic marker_while_held(int held_lane, int lane);
+    longint marker_edge;
+    longint write_ps;
+    longint visible;
+    longint fall_edge;
+    longint reset_ps;
+    longint sample;
+    string name;
+    name = $sformatf("lane %0d marker while held", lane);
+    clear_flags();
+    guard_packets();
+    marker_edge = marker_edge_after(lane, core_time(cycle + 60));
+    write_ps = lane_time(lane, marker_edge);
+    visible = visible_from(write_ps);
+    fall_edge = visible - 45;
+    drop_lock_at(held_lane, fall_edge, name);
+
+    reset_ps = write_ps - 1500;
+    wait_until(reset_ps);
+    set_lane_reset(lane, 0);
+    if (sampled_from(reset_ps) > visible - 1) begin
+      fail($sformatf("bench: %s: the core does not hold the lane at its marker", name));
+    end
+    wait_until(reset_ps + longint'(14.0 * period_ps));
+    set_lane_reset(lane, 1);
+    void'(sampled_from(reset_ps + longint'(14.0 * period_ps)));
+    sample = latest_sample_of_host(lane, marker_edge - lane_delay[lane], write_ps + 1);
+    if (entry_of(lane, sample) < 0) fail($sformatf("bench: %s: the lane side did not write the marker word", name));
+    note($sformatf("%s: lock fell at edge %0d, marker visible at %0d", name, fall_edge, visible));
+
+    while (cycle < fall_edge + MISSING_CYCLES + 1 + FLAG_LAG) @(posedge core_clk);
+    expect_rise(lane, fall_edge + MISSING_CYCLES + 1, name);
+    expect_faults((4'b0001 << held_lane) | (4'b0001 << lane), name);
+    release_lane(held_lane, fall_edge + 1400);
+    lock_hold_until = cycle + 2 + LANE_HOLD;
+    wait_lock(1200);
+  endtask
+
+  // Lane held_lane drops lock at L and stays in reset, and the search sees the other lane's
+  // marker word, written at count m, become visible at tv = L + 100. The lane's port reset is
+  // first sampled at tv + offset, and for offsets of 20 to 23 its lane side clears the write
+  // count from m + 8. The cleared pointer then selects entry m mod 8 again, which still holds
+  // the marker word. That entry must not restart the count, so the bit rises at tv + 290.
+  task automatic stale_marker_entry(int held_lane, int lane, int offset);
+    longint marker_edge;
+    longint write_ps;
+    longint visible;
+    longint fall_edge;
+    longint sample;
+    int marker_count;
+    string name;
+    name = $sformatf("lane %0d stale marker entry, reset at tv + %0d", lane, offset);
+    clear_flags();
+    guard_packets();
+    marker_edge = marker_edge_after(lane, core_time(cycle + 120));
+    write_ps = lane_time(lane, marker_edge);
+    visible = visible_from(write_ps);
+    fall_edge = visible - 100;
+    drop_lock_at(held_lane, fall_edge, name);
+
+    wait_until(write_ps + 1);
+    sample = latest_sample_of_host(lane, marker_edge - lane_delay[lane], write_ps + 1);
+    marker_count = (side_count[lane] + 15) % 16;
+    if (entry_of(lane, sample) != marker_count % 8) begin
+      fail($sformatf("bench: %s: the marker word is not in entry %0d", name, marker_count % 8));
+    end
+    while (cycle < visible + offset - 1) @(posedge core_clk);
+    #(PIN_DELAY_PS);
+    set_lane_reset(lane, 0);
+    while (cycle < visible + 40) @(posedge core_clk);
+    if (side_cleared_from[lane] != (marker_count + 8) % 16) begin
+      fail($sformatf("bench: %s: write count cleared from %0d, the case needs %0d", name, side_cleared_from[lane],
+                     (marker_count + 8) % 16));
+    end
+    if (entry_of(lane, sample) != marker_count % 8) begin
+      fail($sformatf("bench: %s: the marker entry was written again", name));
+    end
+    note($sformatf("%s: lock fell at edge %0d, marker visible at %0d, count cleared from %0d", name, fall_edge, visible,
+                   side_cleared_from[lane]));
+
+    while (cycle < visible + MISSING_CYCLES + 2 + FLAG_LAG) @(posedge core_clk);
+    expect_rise(lane, visible + MISSING_CYCLES + 2, name);
+    expect_faults((4'b0001 << held_lane) | (4'b0001 << lane), name);
+    release_lane(lane, visible + offset + 1500);
+    release_lane(held_lane, fall_edge + 3000);
+    lock_hold_until = cycle + 2 + LANE_HOLD;
+    wait_lock(1200);
+  endtask
+
+  task automatic test_lane_fault();
+    real phases[LANES];
+    int delays[LANES];
+    string causes[LANES];
+    watchdog_cycles = 50000;
+
+    note("lane 2 clock never started");
+    random_lanes();
+    lane_running[2] = 0;
+    lock_forbidden = 1;
+    set_alphabet('{0, 3});
+    power_up();
+    expect_missing_rise(2, "lane 2 clock never started");
+    expect_faults(4'b0100, "lane 2 clock never started");
+    for (int trial = 0; trial < 8; trial++) lane_side_trial(2, trial);
+
+    note("markers of a lane that the core holds");
+    for (int n = 0; n < LANES; n++) phases[n] = mid_cycle_phase() + real'(n) * period_ps;
+    delays = '{1, 0, 2, 1};
+    relane_start(phases, delays);
+    wait_lock(1200);
+    marker_while_held(0, 2);
+    for (int offset = 20; offset <= 23; offset++) begin
+      stale_marker_entry((offset - 17) % LANES, (offset - 19) % LANES, offset);
+    end
+
+    note("4 words of skew and a word of wander each way, markers 24 cycles apart");
+    delays = '{4, 3, 1, 0};
+    for (int n = 0; n < LANES; n++) phases[n] = mid_cycle_phase();
+    skew_then_wander(phases, delays, 24);
+    note("the same with markers 25 cycles apart");
+    phases[3] = mid_cycle_phase() + 0.3 * period_ps;
+    phases[0] = mid_cycle_phase() + 0.7 * period_ps;
+    skew_then_wander(phases, delays, 25);
+
+    note("core reset with legal skew and wander");
+    delays = '{0, 1, 3, 4};
+    random_lanes();
+    for (int n = 0; n < LANES; n++) phases[n] = lane_phase[n];
+    relane_start(phases, delays);
+    wait_lock(1200);
+    clear_flags();
+    wander_to(3, -1.0);
+    wander_to(1, 1.0);
+    wait_wander();
+    core_reset(3);
+    wait_lock(1200);
+    cycles(2 * 4 * FRAME_WORDS);
+    expect_faults(4'h0, "relock after a core reset with legal skew and wander");
+
+    // A CLEAR in frame 0 of every relock shows any bit that the search sets on top of the
+    // lane's own.
+    for (int lane = 0; lane < LANES; lane++) begin
+      note($sformatf("lane %0d reset, with a CLEAR in frame 0 of the relock", lane));
+      cycles(random_range(80, 250));
+      lane_reset(lane, random_range(3, 10), 0);
+      clear_at_next_lock();
+      wait_lock(1200);
+      drop_unsent_packets();
+      expect_faults(4'b0001 << lane, $sformatf("relock after the lane %0d reset", lane));
+      while (cycle < episode_lock_cycle + 4 * FRAME_WORDS + 20) @(posedge core_clk);
+      expect_faults(4'h0, $sformatf("after the CLEAR in frame 0, lane %0d", lane));
+    end
+
+    note("lanes 2 and 3 show no marker");
+    cycles(100);
+    while (host_count % FRAME_WORDS < 8 || host_count % FRAME_WORDS > 40) @(posedge core_clk);
+    hide_markers(4'b1100);
+    core_reset(2);
+    expect_missing_rise(2, "lane 2 shows no marker");
+    expect_rise(3, core_release_edge + 2 + MISSING_CYCLES + 1, "lane 3 shows no marker");
+    while (cycle < core_release_edge + 5 * 4 * FRAME_WORDS) @(posedge core_clk);
+    expect_rise(0, rejected_flag_edge(0, core_release_edge + 3, cycle), "windows of lanes 0 and 1 alone");
+    expect_rise(1, rejected_flag_edge(1, core_release_edge + 3, cycle), "windows of lanes 0 and 1 alone");
+    expect_faults(4'b1111, "lanes 2 and 3 show no marker");
+    reveal_markers();
+    wait_lock(1200);
+    clear_flags();
+
+    // The windows of lanes 0 and 1 close with two found, but lane 2 is held, so they blame nobody.
+    note("lane 2 held by its reset and lane 3 without markers");
+    guard_packets();
+    after_edge();
+    set_lane_reset(2, 0);
+    flag_cause(2, cycle + 1, cycle + 1 + FLAG_BOUND);
+    time_fault(cycle + 1);
+    while (host_count % FRAME_WORDS < 8 || host_count % FRAME_WORDS > 40) @(posedge core_clk);
+    hide_markers(4'b1000);
+    core_reset(2);
+    lock_hold_until = NEVER;
+    expect_missing_rise(2, "lane 2 held by its reset");
+    expect_rise(3, core_release_edge + 2 + MISSING_CYCLES + 1, "lane 3 shows no marker");
+    while (cycle < core_release_edge + 5 * 4 * FRAME_WORDS) @(posedge core_clk);
+    expect_faults(4'b1100, "lane 2 held by its reset and lane 3 without markers");
+    reveal_markers();
+    after_edge();
+    set_lane_reset(2, 1);
+    lock_hold_until = cycle + 2 + LANE_HOLD;
+    wait_lock(1200);
+    clear_flags();
+
+    note("lane 3 reset, its clock stopped inside it, then a core reset");
+    guard_packets();
+    after_edge();
+    set_lane_reset(3, 0);
+    flag_cause(3, cycle + 1, cycle + 1 + FLAG_BOUND);
+    time_fault(cycle + 1);
+    lock_hold_until = NEVER;
+    repeat (5) wait_lane_edge(3);
+    single_cause(3, "lane reset", causes);
+    expect_fallen(4'b1000, causes, "lane 3 reset");
+    #(PIN_DELAY_PS);
+    lane_running[3] = 0;
+    lock_forbidden = 1;
+    cycles(40);
+    after_edge();
+    set_lane_reset(3, 1);
+    cycles(60);
+    core_reset(4);
+    expect_missing_rise(3, "lane 3 stopped in its reset");
+    expect_faults(4'b1000, "lane 3 stopped in its reset");
+    start_lane(3);
+    wait_lock(1200);
+    cycles(100);
+  endtask
+
   task automatic test_config();
     logic [63:0] packet;
     longint frame;
@@ -2479,11 +3169,22 @@
 
   initial begin
     real period_ns;
+    set_core_reset(0);
+    for (int n = 0; n < LANES; n++) begin
+      record_level(n, 0, 0);
+      for (int index = 0; index < 8; index++) begin
+        entry_time[n][index] = -1;
+        entry_sample[n][index] = -1;
+        entry_previous_time[n][index] = -1;
+        entry_previous_sample[n][index] = -1;
+      end
+    end
     if ($value$plusargs("period_ns=%f", period_ns)) period_ps = period_ns * 1000.0;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("trace_from=%d", trace_from));
     void'($value$plusargs("trace_to=%d", trace_to));
+    trace_windows = $test$plusargs("trace_windows");
     random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
     model = new(TAPS);
     for (int i = 0; i < 8; i++) void'(random_next());
@@ -2499,6 +3200,7 @@
       "slip": test_slip();
       "standby": test_standby();
       "fault_edges": test_fault_edges();
+      "lane_fault": test_lane_fault();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     $display("FIGURE cycles %0d", cycle);
