--- a/tb/mxu_tb.sv
+++ b/tb/mxu_tb.sv
@@ -37,6 +37,7 @@
   localparam int ADDR_COUNT_B = 5;
   localparam int ADDR_COUNT_WEIGHT = 6;
   localparam int ADDR_COUNT_CONFLICT = 7;
+  localparam int ADDR_ACTIVE_DEFINED = 8;
 
   localparam logic [3:0] DEFAULT_SEGMENT = 4'h0;
   localparam logic [23:0] DEFAULT_MASK_MAP = 24'hFAC688;
@@ -307,6 +308,9 @@
   int window_candidate_count [4];
   real window_start_time;
   int open_choices;
+  // a snapshot that the next window must use alone, set by a directed test
+  // that knows which transfer the core loads next
+  int pin_next_window;
 
   function automatic config_t latest_config();
     return snapshots[(snapshot_count - 1) % SNAPSHOTS];
@@ -361,6 +365,11 @@
     end
     window_floor = floor;
     window_start_time = $realtime;
+    if (pin_next_window >= 0) begin
+      pin_window(pin_next_window,
+                 $sformatf("bench: configuration %0d is not among the next window's candidates", pin_next_window));
+      pin_next_window = -1;
+    end
   endfunction
 
   function automatic config_t window_config(int window);
@@ -372,15 +381,19 @@
     window_candidate_count[window % 4] = 1;
   endfunction
 
+  // the current window uses this snapshot alone, and later ones none older
+  function automatic void pin_window(int snapshot, string failure);
+    if (!candidate_alive(window_id, snapshot)) begin
+      fail(failure);
+    end
+    keep_only(window_id, snapshot);
+    window_floor = snapshot;
+  endfunction
+
   // software has seen busy clear, or a reset has reloaded the registers
   function automatic void pin_latest(string reason);
-    int latest;
-    latest = snapshot_count - 1;
-    if (!candidate_alive(window_id, latest)) begin
-      fail($sformatf("%s: the core does not use the latest configuration (%s)", reason, config_text(latest_config())));
-    end
-    keep_only(window_id, latest);
-    window_floor = latest;
+    pin_window(snapshot_count - 1,
+               $sformatf("%s: the core does not use the latest configuration (%s)", reason, config_text(latest_config())));
   endfunction
 
   // weight sets as the tokens see them
@@ -395,7 +408,8 @@
   logic [7:0] shadow [TILES][WEIGHTS];
   logic [7:0] active [TILES][WEIGHTS];
   bit shadow_known [TILES][2];
-  bit active_known [TILES];
+  bit active_defined [TILES];
+  bit active_unsure [TILES];
   weight_pending_t weight_pending [$];
   weight_pending_t recent_swaps [$];
 
@@ -403,7 +417,8 @@
     for (int tile = 0; tile < TILES; tile++) begin
       shadow_known[tile][0] = 1'b0;
       shadow_known[tile][1] = 1'b0;
-      active_known[tile] = 1'b0;
+      active_defined[tile] = 1'b0;
+      active_unsure[tile] = 1'b0;
     end
     weight_pending.delete();
     recent_swaps.delete();
@@ -416,9 +431,10 @@
     shadow_known[tile][half] = 1'b1;
   endfunction
 
-  // Copies the shadow sets of the swapped tile's segment. Where the window's
-  // candidate configurations disagree on the segment, the tiles in question
-  // get unknown weights rather than a guess.
+  // Copies the shadow sets of the swapped tile's segment, and with them the
+  // guard: a tile whose shadow set was never fully written since rst_n stays
+  // at zero. Where the window's candidate configurations disagree on the
+  // segment, the tiles in question get unknown weights rather than a guess.
   function automatic void swap_segment(int tile, int window);
     int row;
     int agree;
@@ -438,9 +454,10 @@
         for (int index = 0; index < WEIGHTS; index++) begin
           active[member][index] = shadow[member][index];
         end
-        active_known[member] = shadow_known[member][0] && shadow_known[member][1];
+        active_defined[member] = shadow_known[member][0] && shadow_known[member][1];
+        active_unsure[member] = 1'b0;
       end else if (agree > 0) begin
-        active_known[member] = 1'b0;
+        active_unsure[member] = 1'b1;
       end
     end
   endfunction
@@ -466,6 +483,23 @@
     weight_pending = remaining;
   endfunction
 
+  function automatic logic [15:0] guard_bits();
+    logic [15:0] bits;
+    for (int tile = 0; tile < TILES; tile++) begin
+      bits[tile] = active_defined[tile];
+    end
+    return bits;
+  endfunction
+
+  // guard bits that a swap under an unsettled configuration may have raised
+  function automatic logic [15:0] guard_free_bits();
+    logic [15:0] bits;
+    for (int tile = 0; tile < TILES; tile++) begin
+      bits[tile] = active_unsure[tile] && !active_defined[tile] && shadow_known[tile][0] && shadow_known[tile][1];
+    end
+    return bits;
+  endfunction
+
   // partial sums of every tile for the beats of one edge
   int partial [2][TILES][COLUMNS];
 
@@ -493,6 +527,7 @@
   logic [SLOTS-1:0] expect_valid [16][MAX_CANDIDATES];
   logic [8*SLOTS-1:0] expect_tag [16][MAX_CANDIDATES];
   logic [SLOTS-1:0] expect_known [16][MAX_CANDIDATES];
+  logic [SLOTS-1:0] expect_guarded [16][MAX_CANDIDATES];
   logic [RESULT_BITS-1:0] expect_sum [16][MAX_CANDIDATES];
 
   function automatic void predict(longint at, bit a_taken_now, logic [7:0] a_mask, logic [7:0] a_tag,
@@ -514,6 +549,7 @@
       expect_valid[index][candidate] = '0;
       expect_tag[index][candidate] = '0;
       expect_known[index][candidate] = '0;
+      expect_guarded[index][candidate] = '0;
       expect_sum[index][candidate] = '0;
       for (int slot = 0; slot < SLOTS; slot++) begin
         if (!slot_exists(setting, slot) || !slot_live(setting, slot)) begin
@@ -534,8 +570,12 @@
           total = 0;
           for (int tile = 0; tile < TILES; tile++) begin
             if (tile_in_slot(setting, tile, slot) && setting.tile_enable[tile]) begin
-              total += partial[port][tile][column];
-              known = known && active_known[tile];
+              if (active_defined[tile]) begin
+                total += partial[port][tile][column];
+              end else begin
+                expect_guarded[index][candidate][slot] = 1'b1;
+              end
+              known = known && !active_unsure[tile];
             end
           end
           expect_sum[index][candidate][(slot*COLUMNS + column)*SUM_BITS +: SUM_BITS] = total[SUM_BITS-1:0];
@@ -555,8 +595,12 @@
   logic [RESULT_BITS-1:0] observed_sum [64];
   real history_time [HISTORY];
   longint history_count [4][HISTORY];
+  logic [15:0] history_guard [HISTORY];
+  logic [15:0] history_guard_other [HISTORY];
+  logic [15:0] history_guard_free [HISTORY];
   bit core_recovering;
   longint core_reset_edge;
+  longint ready_fall_edge;
   real core_fall_time;
   real core_release_time;
   real core_ready_rise_time;
@@ -570,11 +614,13 @@
   logic [COLUMNS*SUM_BITS-1:0] last_sum [SLOTS];
   longint tag_edge [256];
   bit swap_boundary_seen [4][3];
+  bit swap_boundary_tile_seen [TILES][3];
   int results_seen;
   int transfer_length_errors;
   real slowest_core_rise;
   real slowest_ring_rise;
   int unknown_sums_seen;
+  int guarded_results;
 
   // figures of the sustained run
   bit measuring;
@@ -671,6 +717,15 @@
   bit initial_reset;
   real last_core_edge_time;
 
+  function automatic bit all_slots_reported();
+    for (int slot = 0; slot < SLOTS; slot++) begin
+      if (!last_defined[slot]) begin
+        return 1'b0;
+      end
+    end
+    return 1'b1;
+  endfunction
+
   function automatic void narrow_window(int window, int kept [MAX_CANDIDATES], int kept_count);
     for (int index = 0; index < kept_count; index++) begin
       window_candidates[window % 4][index] = kept[index];
@@ -720,6 +775,18 @@
       return;
     end
 
+    // no unknown bit in a valid slot, nor anywhere once every slot has reported
+    for (int slot = 0; slot < SLOTS; slot++) begin
+      if (res_valid[slot] && ($isunknown(res_tag[8*slot +: 8]) ||
+                              $isunknown(res_sum[slot*COLUMNS*SUM_BITS +: COLUMNS*SUM_BITS]))) begin
+        fail($sformatf("valid slot %0d has unknown bits: tag %h sums %h", slot, res_tag[8*slot +: 8],
+                       res_sum[slot*COLUMNS*SUM_BITS +: COLUMNS*SUM_BITS]));
+      end
+    end
+    if (all_slots_reported() && $isunknown({res_tag, res_sum})) begin
+      fail("res_tag or res_sum has unknown bits after every slot has reported");
+    end
+
     // all slots of one edge against each configuration still possible
     if (have_entry) begin
       kept_count = 0;
@@ -774,6 +841,8 @@
       results_seen++;
       if (have_entry && !expect_known[index][matched][slot]) begin
         unknown_sums_seen++;
+      end else if (have_entry && expect_guarded[index][matched][slot]) begin
+        guarded_results++;
       end
       if (measuring && at >= measure_first && at <= measure_last) begin
         setting = window_config(have_entry ? expect_window[index] : window_id);
@@ -821,6 +890,9 @@
 
     // reset: readies fall within three edges and stay low until the reload
     if (core_recovering) begin
+      if (ready_fall_edge <= core_reset_edge && a_ready === 1'b0) begin
+        ready_fall_edge = at;
+      end
       if (falling) begin
         a_now = tok_a_valid && a_ready === 1'b1;
         b_now = tok_b_valid && b_ready === 1'b1;
@@ -946,6 +1018,7 @@
             ((a_now && tok_a_mask[slot_mask_bit(setting, named_slot)]) ||
              (b_now && tok_b_mask[slot_mask_bit(setting, named_slot)]))) begin
           swap_boundary_seen[recent_swaps[index].tile / 4][at - longint'(recent_swaps[index].accepted)] = 1'b1;
+          swap_boundary_tile_seen[recent_swaps[index].tile][at - longint'(recent_swaps[index].accepted)] = 1'b1;
         end
       end
     end
@@ -993,6 +1066,9 @@
     for (int counter = 0; counter < 4; counter++) begin
       history_count[counter][at % HISTORY] = counts[counter];
     end
+    history_guard[at % HISTORY] = guard_bits();
+    history_guard_other[at % HISTORY] = core_recovering && at <= core_reset_edge + 4 ? 16'h0000 : guard_bits();
+    history_guard_free[at % HISTORY] = guard_free_bits();
   endfunction
 
   // token and weight stimulus
@@ -1120,6 +1196,7 @@
   localparam int RING_EXACT = 0;
   localparam int RING_STATUS = 1;
   localparam int RING_COUNTER = 2;
+  localparam int RING_GUARD = 3;
 
   typedef struct packed {
     logic [47:0] beat;
@@ -1147,6 +1224,7 @@
   int ring_response_serial [RING_SERIALS];
   bit ring_response_dropped [RING_SERIALS];
   longint ring_entry_edge [RING_SERIALS];
+  int ring_write_snapshot [RING_SERIALS];
 
   logic [3:0] ring_segment;
   logic [23:0] ring_mask_map;
@@ -1201,6 +1279,7 @@
         if (address == ADDR_MASK_MAP) ring_mask_map = data[23:0];
         if (address == ADDR_TILE_ENABLE) ring_tile_enable = data[15:0];
         push_snapshot(make_config(ring_segment, ring_mask_map, ring_tile_enable));
+        ring_write_snapshot[serial % RING_SERIALS] = snapshot_count - 1;
         last_config_write_time = $realtime;
         last_write_ring_edge = at;
         note_cause();
@@ -1220,6 +1299,7 @@
           end
         end
         ADDR_COUNT_A, ADDR_COUNT_B, ADDR_COUNT_WEIGHT, ADDR_COUNT_CONFLICT: item.kind = RING_COUNTER;
+        ADDR_ACTIVE_DEFINED: item.kind = RING_GUARD;
         default: item.beat[31:0] = 32'd0;
       endcase
     end
@@ -1265,6 +1345,51 @@
     end
   endfunction
 
+  // ACTIVE_DEFINED returns a value that the core held within the counters'
+  // lag. The guard bits only change at a few edges, so every value held in
+  // that span is collected and the read must be one of them.
+  function automatic void check_guard(logic [15:0] value, real entry_time);
+    real low_time;
+    longint at;
+    bit matched;
+    bit reached;
+    bit found_latest;
+    logic [15:0] free;
+    logic [15:0] latest;
+    if (value == 16'd0 && entry_time - ring_release_time < 100.0) begin
+      return;
+    end
+    low_time = entry_time - COUNTER_LAG * stretch - 2.0 * period_ns;
+    matched = 1'b0;
+    reached = 1'b0;
+    found_latest = 1'b0;
+    latest = 16'd0;
+    at = core_edge;
+    while (at > 0 && at > core_edge - HISTORY + 1) begin
+      if (history_time[at % HISTORY] <= entry_time) begin
+        free = history_guard_free[at % HISTORY];
+        if (((value ^ history_guard[at % HISTORY]) & ~free) == 16'd0 ||
+            ((value ^ history_guard_other[at % HISTORY]) & ~free) == 16'd0) begin
+          matched = 1'b1;
+        end
+        if (!found_latest) begin
+          latest = history_guard[at % HISTORY];
+          found_latest = 1'b1;
+        end
+      end
+      if (history_time[at % HISTORY] <= low_time) begin
+        reached = 1'b1;
+        break;
+      end
+      at--;
+    end
+    if (!reached && at > 0) begin
+      fail("bench: guard history too short for a read");
+    end else if (!matched) begin
+      fail($sformatf("ACTIVE_DEFINED read %h, which the core did not hold within the lag (now %h)", value, latest));
+    end
+  endfunction
+
   function automatic void ring_leave(logic [47:0] beat);
     ring_expect_t item;
     if (ring_expected.size() == 0) begin
@@ -1293,6 +1418,12 @@
       end else begin
         check_counter(int'(item.address) - ADDR_COUNT_A, beat[31:0], real'(item.entry_ps) / 1000.0);
       end
+    end else if (item.kind == RING_GUARD) begin
+      if ($isunknown(beat[31:0]) || beat[31:16] != 16'd0) begin
+        fail($sformatf("ACTIVE_DEFINED read %h", beat[31:0]));
+      end else begin
+        check_guard(beat[15:0], real'(item.entry_ps) / 1000.0);
+      end
     end
     ring_response[item.serial % RING_SERIALS] = beat;
     ring_response_dropped[item.serial % RING_SERIALS] = 1'b0;
@@ -1691,6 +1822,7 @@
     end
     window_start_time = 0.0;
     open_choices = 0;
+    pin_next_window = -1;
 
     for (int tile = 0; tile < TILES; tile++) begin
       for (int index = 0; index < WEIGHTS; index++) begin
@@ -1717,6 +1849,9 @@
     end
     for (int index = 0; index < HISTORY; index++) begin
       history_time[index] = 0.0;
+      history_guard[index] = '0;
+      history_guard_other[index] = '0;
+      history_guard_free[index] = '0;
     end
     for (int slot = 0; slot < SLOTS; slot++) begin
       last_defined[slot] = 1'b0;
@@ -1731,15 +1866,22 @@
         swap_boundary_seen[row][distance] = 1'b0;
       end
     end
+    for (int tile = 0; tile < TILES; tile++) begin
+      for (int distance = 0; distance < 3; distance++) begin
+        swap_boundary_tile_seen[tile][distance] = 1'b0;
+      end
+    end
     results_seen = 0;
     transfer_length_errors = 0;
     slowest_core_rise = 0.0;
     slowest_ring_rise = 0.0;
     unknown_sums_seen = 0;
+    guarded_results = 0;
 
     core_recovering = 1'b1;
     initial_reset = 1'b1;
     core_reset_edge = 0;
+    ready_fall_edge = 0;
     core_fall_time = 0.0;
     core_release_time = 0.0;
     core_ready_rise_time = 0.0;
@@ -1852,6 +1994,7 @@
     real end_ns;
     config_t setting;
     load_weights();
+    expect_active_defined(16'hFFFF, "after every tile was loaded");
     extreme_percent = 2;
     traffic(100, 100, MASKS_SPLIT);
     auto_weights = 1'b1;
@@ -2200,11 +2343,15 @@
     ring_write(ADDR_STATUS, 32'hFFFF_FFFF);
     ring_write(ADDR_COUNT_A, 32'h1234_5678);
     ring_write(ADDR_COUNT_CONFLICT, 32'hFFFF_FFFF);
+    ring_write(ADDR_ACTIVE_DEFINED, 32'h0000_0000);
     ring_write(6'h21, 32'hFFFF_FFFF);
     ring_write(6'h3F, 32'hFFFF_FFFF);
-    for (address = 0; address < 8; address++) begin
+    for (address = 0; address <= ADDR_ACTIVE_DEFINED; address++) begin
       ring_read(address, value);
     end
+    if (value !== 32'h0000_FFFF) begin
+      fail($sformatf("ACTIVE_DEFINED reads %h after a write of zero with every tile loaded", value));
+    end
     ring_read(6'h21, value);
     wait_not_busy();
     pin_latest("after STATUS.busy cleared");
@@ -2540,6 +2687,31 @@
       pin_latest("rst_n during a configuration transfer");
       wait_not_busy();
     end
+
+    // The same with the segment sizes written while rst_n is held. The
+    // transfer that was open when the reset came does not carry that write,
+    // so the core must not load it afterwards.
+    for (int offset = 0; offset < 48; offset++) begin
+      write_then_wait(offset);
+      core_reset_begin();
+      fork
+        begin
+          #(reset_length);
+          core_reset_end();
+        end
+        begin
+          #(8.0);
+          ring_write(ADDR_SEGMENT, {28'd0, ~ring_segment});
+        end
+      join
+      if (last_config_write_time >= core_release_time) begin
+        fail("bench: the ring write was not made while rst_n was held");
+      end
+      expect_ready_rise(1'b1, 1'b0);
+      wait_running();
+      pin_latest("a write made while rst_n was held behind an open transfer");
+      wait_not_busy();
+    end
     for (int offset = 0; offset < 72; offset++) begin
       write_then_wait(offset);
       ring_reset_begin();
@@ -2557,6 +2729,62 @@
     check_counters_idle();
   endtask
 
+  // A transfer starts at most 3 ring cycles after a write to an idle bridge,
+  // and its transfer register holds until the core acknowledges, so a second
+  // write 3 ring cycles after the first goes out only in the next transfer.
+  // The first run window after the two writes must then use the first
+  // write's values alone, while tokens flow; the second write takes effect in
+  // the window after it. With the core at 13 ns the core copies the transfer
+  // register after the second write has reached the ring side's registers,
+  // so a transfer register that does not hold shows at the ports.
+  // a configuration write, returned once the ring node has taken it
+  task automatic send_config_write(int address, output int serial);
+    ring_send(ring_beat(1'b0, 0, 1'b1, address, random_register(address)), serial);
+    ring_entry_edge[serial % RING_SERIALS] = -1;
+    while (ring_entry_edge[serial % RING_SERIALS] < 0) begin
+      @(posedge ring_side_clk);
+    end
+  endtask
+
+  task automatic writes_in_next_transfer();
+    int first_serial;
+    int second_serial;
+    int address;
+    int opened;
+    int pinned_rounds;
+    longint gap;
+    logic [47:0] beat;
+    bit dropped;
+    pinned_rounds = 0;
+    for (int round = 0; round < 16; round++) begin
+      opened = window_id;
+      address = random_below(3);
+      send_config_write(address, first_serial);
+      repeat (2) @(posedge ring_side_clk);
+      address = (address + 1 + random_below(2)) % 3;
+      send_config_write(address, second_serial);
+      gap = ring_entry_edge[second_serial % RING_SERIALS] - ring_entry_edge[first_serial % RING_SERIALS];
+      if (window_id != opened) begin
+        fail("bench: the core loaded a transfer before the second write had entered the ring node");
+      end else if (gap >= 3) begin
+        pin_next_window = ring_write_snapshot[first_serial % RING_SERIALS];
+        pinned_rounds++;
+      end
+      ring_wait(second_serial, beat, dropped);
+      wait_not_busy();
+      if (pin_next_window >= 0) begin
+        fail("bench: no run window opened after two configuration writes");
+        pin_next_window = -1;
+      end
+      pin_latest("after a write 3 ring cycles behind another");
+      wait_cycles(random_below(6));
+    end
+    if (pinned_rounds < 12) begin
+      fail($sformatf("bench: only %0d of 16 rounds had their writes 3 ring cycles apart", pinned_rounds));
+    end
+    $display("%0d rounds with the second write 3 or more ring cycles behind the first", pinned_rounds);
+  endtask
+
   // Configuration transfers with the core clock slower than the ring: writes
   // in successive ring cycles and at growing gaps, each followed by a STATUS
   // poll, with tokens flowing so that those after busy clears are checked
@@ -2596,6 +2824,14 @@
       wait_not_busy();
       pin_latest("after two writes a few ring cycles apart");
     end
+
+    // With a fast core the transfer is loaded before a second write can
+    // follow 3 ring cycles later; the bench runs this run at 7 and 13 ns.
+    if (period_ns >= 5.0) begin
+      writes_in_next_transfer();
+    end else begin
+      $display("writes 3 ring cycles apart: not run with the core clock at %0.1f ns", period_ns);
+    end
     configure(DEFAULT_SEGMENT, DEFAULT_MASK_MAP, DEFAULT_TILE_ENABLE);
     stop_traffic();
     check_counters_idle();
@@ -2632,6 +2868,219 @@
     check_counters_idle();
   endtask
 
+  // weight guard
+
+  // Reads ACTIVE_DEFINED once the mirror's lag has passed since the last
+  // change. Reads made earlier are judged by the lag rule alone.
+  task automatic expect_active_defined(logic [15:0] expected, string when);
+    logic [31:0] value;
+    wait_cycles(int'(COUNTER_LAG * stretch / period_ns) + 4);
+    ring_read(ADDR_ACTIVE_DEFINED, value);
+    if (value !== {16'd0, expected}) begin
+      fail($sformatf("ACTIVE_DEFINED reads %h %s, expected %h", value, when, expected));
+    end
+    if (guard_bits() !== expected) begin
+      fail($sformatf("bench: guard model holds %h %s, the test expects %h", guard_bits(), when, expected));
+    end
+  endtask
+
+  // A swap that raises the guard of its tile, with tokens for its segment at
+  // W - 1 to W + 3. ACTIVE_DEFINED is read around the swap as well.
+  task automatic first_swap(int tile);
+    int serial;
+    if (active_defined[tile]) begin
+      fail($sformatf("bench: tile %0d already has defined weights", tile));
+    end
+    for (int distance = 0; distance < 3; distance++) begin
+      swap_boundary_tile_seen[tile][distance] = 1'b0;
+    end
+    ring_send(ring_beat(1'b0, 0, 1'b0, ADDR_ACTIVE_DEFINED, 32'd0), serial);
+    swap_boundary(tile);
+    ring_send(ring_beat(1'b0, 0, 1'b0, ADDR_ACTIVE_DEFINED, 32'd0), serial);
+    for (int distance = 1; distance <= 2; distance++) begin
+      if (!swap_boundary_tile_seen[tile][distance]) begin
+        fail($sformatf("no token was accepted %0d cycles after the first swap of tile %0d", distance, tile));
+      end
+    end
+    if (!active_defined[tile]) begin
+      fail($sformatf("bench: tile %0d not defined after its swap", tile));
+    end
+  endtask
+
+  task automatic reset_core_only();
+    core_phase();
+    core_reset_begin();
+    #(reset_length);
+    core_reset_end();
+    expect_ready_rise(1'b1, 1'b0);
+    wait_running();
+    pin_latest("after rst_n");
+  endtask
+
+  // random tokens for a number of cycles
+  task automatic mixed_traffic(int cycles);
+    traffic(80, 80, MASKS_RANDOM);
+    wait_cycles(cycles);
+    stop_traffic();
+  endtask
+
+  // Every tile loaded, then rst_n falls a given number of cycles after a
+  // weight beat for tile 4 was accepted, with tokens flowing. One offset puts
+  // the reset between the beat's two halves. Tile 5 is then swapped alone,
+  // and tile 4 must stay at zero beside it.
+  int beats_cut;
+
+  task automatic reset_in_beat(int offset);
+    longint beat_at;
+    logic [15:0] expected;
+    load_weights();
+    traffic(50, 50, MASKS_RANDOM);
+    beat_at = core_edge + 4;
+    w_queue.push_back(make_weight(4, 1'b0, beat_at));
+    wait (core_edge >= beat_at + offset);
+    #(period_ns * 0.3);
+    core_reset_begin();
+    #(reset_length);
+    core_reset_end();
+    expect_ready_rise(1'b1, 1'b0);
+    wait_running();
+    pin_latest("after rst_n in a weight beat");
+    expected = 16'h0020;
+    if (w_taken_edge >= core_rise_edge) begin
+      expected = 16'h0030;
+    end else if (w_taken_edge == ready_fall_edge - 2) begin
+      beats_cut++;
+    end
+    $display("rst_n %0d cycles from a weight beat: beat taken at edge %0d, readies low from edge %0d", offset,
+             w_taken_edge, ready_fall_edge);
+    wait_cycles(40);
+    stop_traffic();
+    first_swap(5);
+    mixed_traffic(40);
+    expect_active_defined(expected, $sformatf("after rst_n %0d cycles from a weight beat", offset));
+  endtask
+
+  // beats at W, W + 2 and W + 4, the last two with a swap
+  task automatic back_to_back_beats();
+    config_t setting;
+    logic [7:0] named;
+    longint first_at;
+    int last;
+    setting = latest_config();
+    named = (8'h01 << slot_mask_bit(setting, slot_of_tile(setting, 8))) |
+            (8'h01 << slot_mask_bit(setting, slot_of_tile(setting, 4)));
+    first_at = core_edge + 4;
+    w_queue.push_back(make_weight(8, 1'b0, first_at));
+    w_queue.push_back(make_weight(9, 1'b1, first_at));
+    w_queue.push_back(make_weight(4, 1'b1, first_at));
+    for (longint at = first_at; at <= first_at + 10; at++) begin
+      a_queue.push_back(make_token(named, at));
+    end
+    stop_traffic();
+    last = weight_accept_log.size() - 1;
+    if (weight_accept_log[last - 2] != first_at || weight_accept_log[last - 1] != first_at + 2 ||
+        weight_accept_log[last] != first_at + 4) begin
+      fail($sformatf("weight beats taken at edges %0d, %0d and %0d, offered from %0d", weight_accept_log[last - 2],
+                     weight_accept_log[last - 1], weight_accept_log[last], first_at));
+    end
+  endtask
+
+  function automatic void guard_step(string name);
+    $display("guard step at edge %0d: %s", core_edge, name);
+  endfunction
+
+  task automatic run_guard();
+    int guarded_before;
+
+    guard_step("tokens before any weight load after a cold start");
+    expect_active_defined(16'h0000, "after the first reset");
+    guarded_before = guarded_results;
+    mixed_traffic(150);
+    if (!all_slots_reported()) begin
+      fail("bench: a slot did not report before the first weight load");
+    end
+    if (guarded_results - guarded_before < 200) begin
+      fail($sformatf("only %0d results before the first weight load", guarded_results - guarded_before));
+    end
+    first_swap(3);
+    expect_active_defined(16'h0008, "after the first swap from a cold start");
+
+    guard_step("rst_n alone in mid-traffic after every tile was loaded");
+    load_weights();
+    expect_active_defined(16'hFFFF, "after every tile was loaded");
+    traffic(100, 100, MASKS_RANDOM);
+    wait_cycles(40);
+    reset_core_only();
+    if (a_first_edge != core_rise_edge) begin
+      fail($sformatf("first A beat taken at edge %0d, the readies rose for edge %0d", a_first_edge,
+                     core_rise_edge));
+    end
+    guarded_before = guarded_results;
+    wait_cycles(100);
+    stop_traffic();
+    if (guarded_results - guarded_before < 100) begin
+      fail($sformatf("only %0d results after rst_n with nothing reloaded", guarded_results - guarded_before));
+    end
+    expect_active_defined(16'h0000, "after rst_n alone");
+
+    guard_step("first swaps after rst_n, one written tile in each half-row");
+    first_swap(0);
+    first_swap(2);
+    first_swap(13);
+    first_swap(15);
+    mixed_traffic(60);
+    expect_active_defined(16'hA005, "after swaps that left partner tiles unwritten");
+    first_swap(1);
+    first_swap(14);
+    mixed_traffic(60);
+    expect_active_defined(16'hE007, "after the partners' swaps");
+
+    guard_step("ring_rst_n alone");
+    traffic(80, 80, MASKS_RANDOM);
+    wait_cycles(30);
+    reset_ring_alone();
+    wait_cycles(60);
+    stop_traffic();
+    expect_active_defined(16'hE007, "after ring_rst_n alone");
+
+    guard_step("weight beats back to back");
+    back_to_back_beats();
+    mixed_traffic(40);
+    expect_active_defined(16'hE317, "after back-to-back weight beats");
+
+    guard_step("a disabled tile with defined weights");
+    configure(DEFAULT_SEGMENT, DEFAULT_MASK_MAP, DEFAULT_TILE_ENABLE & ~16'h0020);
+    first_swap(5);
+    expect_active_defined(16'hE337, "after the swap of a disabled tile");
+    traffic(80, 80, MASKS_FEW);
+    wait_cycles(60);
+    configure(DEFAULT_SEGMENT, DEFAULT_MASK_MAP, DEFAULT_TILE_ENABLE);
+    wait_cycles(60);
+    stop_traffic();
+
+    guard_step("a whole-row segment with one tile never written");
+    configure(4'b0100, DEFAULT_MASK_MAP, DEFAULT_TILE_ENABLE);
+    first_swap(10);
+    mixed_traffic(60);
+    expect_active_defined(16'hE737, "after a whole-row swap");
+    configure(DEFAULT_SEGMENT, DEFAULT_MASK_MAP, DEFAULT_TILE_ENABLE);
+
+    guard_step("rst_n at each cycle of a weight beat");
+    beats_cut = 0;
+    for (int offset = -3; offset <= 1; offset++) begin
+      reset_in_beat(offset);
+    end
+    if (beats_cut == 0) begin
+      fail("no rst_n fell between the two halves of a weight beat");
+    end
+
+    guard_step("every tile loaded again");
+    load_weights();
+    mixed_traffic(100);
+    expect_active_defined(16'hFFFF, "after the final load");
+    check_counters_idle();
+  endtask
+
   // replay of the case that the reference model wrote
   string words [$];
 
@@ -2892,6 +3341,7 @@
       "model": run_model();
       "transfers": run_transfers();
       "testmode": run_testmode();
+      "guard": run_guard();
       default: fail($sformatf("no run named %s", test_name));
     endcase
     if (transfer_length_errors > 1) begin
@@ -2899,6 +3349,7 @@
     end
     $display("run %s: %0d results checked, %0d with unknown sums, %0d core edges, %0d ring beats", test_name,
              results_seen, unknown_sums_seen, core_edge, ring_beats_passed);
+    $display("%0d results checked with a tile held at zero by the weight guard", guarded_results);
     $display("%0d configuration windows opened with more than one possible configuration", open_choices);
     $display("readies rose at most %0.1f ns after rst_n and %0.1f ns after ring_rst_n", slowest_core_rise,
              slowest_ring_rise);
