// Self-checking testbench of mxu
`timescale 1ns/1ps

module mxu_tb;

  localparam int COLUMNS = 4;
  localparam int TILES = 16;
  localparam int SLOTS = 8;
  localparam int LANES = 8;
  localparam int LATENCY = 8;
  localparam int SUM_BITS = 21;
  localparam int WEIGHTS = LANES * COLUMNS;
  localparam int HALF_WEIGHTS = WEIGHTS / 2;
  localparam int WEIGHT_BITS = 8 * WEIGHTS;
  localparam int RESULT_BITS = SLOTS * COLUMNS * SUM_BITS;
  localparam int MAX_CANDIDATES = 12;
  localparam int SNAPSHOTS = 4096;
  localparam int HISTORY = 2048;
  localparam int RING_SERIALS = 1024;

  localparam real RING_PERIOD = 10.0;
  localparam real RING_OFFSET = 3.37;
  localparam int RESET_RING_CYCLES = 4;
  localparam int RESET_CORE_CYCLES = 4;
  localparam real CORE_READY_LIMIT = 70.0;
  localparam real RING_READY_LIMIT = 60.0;
  localparam real COUNTER_LAG = 70.0;
  localparam real TRANSFER_SPAN = 250.0;
  localparam int STOP_CYCLES_LOW = 7;
  localparam int STOP_CYCLES_HIGH = 7;

  localparam int ADDR_SEGMENT = 0;
  localparam int ADDR_MASK_MAP = 1;
  localparam int ADDR_TILE_ENABLE = 2;
  localparam int ADDR_STATUS = 3;
  localparam int ADDR_COUNT_A = 4;
  localparam int ADDR_COUNT_B = 5;
  localparam int ADDR_COUNT_WEIGHT = 6;
  localparam int ADDR_COUNT_CONFLICT = 7;

  localparam logic [3:0] DEFAULT_SEGMENT = 4'h0;
  localparam logic [23:0] DEFAULT_MASK_MAP = 24'hFAC688;
  localparam logic [15:0] DEFAULT_TILE_ENABLE = 16'hFFFF;

  // ports
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic tok_a_valid;
  wire tok_a_ready;
  logic [255:0] tok_a_data;
  logic [7:0] tok_a_mask;
  logic [7:0] tok_a_tag;
  logic tok_b_valid;
  wire tok_b_ready;
  logic [255:0] tok_b_data;
  logic [7:0] tok_b_mask;
  logic [7:0] tok_b_tag;
  logic wt_valid;
  wire wt_ready;
  logic [WEIGHT_BITS-1:0] wt_data;
  logic [3:0] wt_tile;
  logic wt_swap;
  wire [SLOTS-1:0] res_valid;
  wire [8*SLOTS-1:0] res_tag;
  wire [RESULT_BITS-1:0] res_sum;
  logic ring_in_valid;
  wire ring_in_ready;
  logic [47:0] ring_in_data;
  wire ring_out_valid;
  logic ring_out_ready;
  wire [47:0] ring_out_data;
  logic test_mode;
  logic scan_en;
  logic [3:0] scan_in;
  wire [3:0] scan_out;

  // In test mode the ring side runs on clk and ring_clk is held still.
  wire ring_side_clk = test_mode ? clk : ring_clk;

  mxu dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .tok_a_valid(tok_a_valid),
    .tok_a_ready(tok_a_ready),
    .tok_a_data(tok_a_data),
    .tok_a_mask(tok_a_mask),
    .tok_a_tag(tok_a_tag),
    .tok_b_valid(tok_b_valid),
    .tok_b_ready(tok_b_ready),
    .tok_b_data(tok_b_data),
    .tok_b_mask(tok_b_mask),
    .tok_b_tag(tok_b_tag),
    .wt_valid(wt_valid),
    .wt_ready(wt_ready),
    .wt_data(wt_data),
    .wt_tile(wt_tile),
    .wt_swap(wt_swap),
    .res_valid(res_valid),
    .res_tag(res_tag),
    .res_sum(res_sum),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run selection and reporting
  string test_name;
  int unsigned seed;
  real period_ns;
  real ring_period;
  real ring_shift;

  // The lag figures are stated for the functional clocks, and runs with a
  // slower core clock stretch them by the ratio of the core periods. Every
  // reset is held for the stated minimum in cycles of both running clocks.
  real stretch;
  real reset_length;
  bit core_clock_given;
  int errors;
  longint core_edge;
  longint ring_edge;

  function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors in run %s)", errors, test_name);
      $error("run %s failed", test_name);
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 25) begin
      $display("BENCH FAIL at %s, edge %0d: %s", now_text(), core_edge, message);
    end
    if (errors == 25) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  endfunction

  // random numbers, the same in every simulator
  logic [63:0] random_state;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [255:0] random_data(int extreme_percent);
    logic [255:0] value;
    for (int index = 0; index < 8; index++) begin
      value[32*index +: 32] = random32();
    end
    if (extreme_percent > 0 && chance(extreme_percent)) begin
      for (int index = 0; index < 32; index++) begin
        value[8*index +: 8] = random32() % 2 ? 8'h80 : 8'h7F;
      end
    end
    return value;
  endfunction

  function automatic logic [WEIGHT_BITS-1:0] random_weights(int extreme_percent);
    logic [WEIGHT_BITS-1:0] value;
    bit extreme;
    extreme = extreme_percent > 0 && chance(extreme_percent);
    for (int index = 0; index < WEIGHTS; index++) begin
      value[8*index +: 8] = extreme ? (random32() % 2 ? 8'h80 : 8'h7F) : random32() % 256;
    end
    return value;
  endfunction

  // clocks
  task automatic run_clocks();
    fork
      forever begin
        #(period_ns / 2.0) clk = ~clk;
      end
      if (!test_mode) begin
        #(RING_OFFSET);
        forever begin
          ring_clk = 1'b1;
          #(RING_PERIOD / 2.0);
          ring_clk = 1'b0;
          #(RING_PERIOD / 2.0 + ring_shift);
          ring_shift = 0.0;
        end
      end
    join_none
  endtask

  // moves the ring clock against the core clock by one stretched low phase
  task automatic shift_ring_phase(input real amount);
    if (test_mode) begin
      return;
    end
    ring_shift = amount;
    repeat (2) @(posedge ring_side_clk);
  endtask

  // segments, slots and the collision rule
  typedef struct packed {
    logic [3:0] segment;
    logic [23:0] mask_map;
    logic [15:0] tile_enable;
  } config_t;

  function automatic int slot_mask_bit(config_t setting, int slot);
    return int'(setting.mask_map[3*slot +: 3]);
  endfunction

  function automatic bit slot_exists(config_t setting, int slot);
    return !(setting.segment[slot / 2] && slot % 2 == 1);
  endfunction

  function automatic int slot_of_tile(config_t setting, int tile);
    int row;
    row = tile / 4;
    if (setting.segment[row]) begin
      return 2 * row;
    end
    return 2 * row + ((tile % 4) >= 2 ? 1 : 0);
  endfunction

  function automatic bit tile_in_slot(config_t setting, int tile, int slot);
    return slot_exists(setting, slot) && slot_of_tile(setting, tile) == slot;
  endfunction

  function automatic int enabled_tiles(config_t setting, int slot);
    int count;
    count = 0;
    for (int tile = 4 * (slot / 2); tile < 4 * (slot / 2) + 4; tile++) begin
      if (tile_in_slot(setting, tile, slot) && setting.tile_enable[tile]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit slot_live(config_t setting, int slot);
    return enabled_tiles(setting, slot) > 0;
  endfunction

  function automatic logic [7:0] used_bits(config_t setting);
    logic [7:0] bits;
    bits = 8'h00;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_live(setting, slot)) begin
        bits[slot_mask_bit(setting, slot)] = 1'b1;
      end
    end
    return bits;
  endfunction

  function automatic bit collide(config_t setting, logic [7:0] mask_a, logic [7:0] mask_b);
    return |(mask_a & mask_b & used_bits(setting));
  endfunction

  function automatic config_t make_config(logic [3:0] segment, logic [23:0] mask_map, logic [15:0] tile_enable);
    config_t setting;
    setting.segment = segment;
    setting.mask_map = mask_map;
    setting.tile_enable = tile_enable;
    return setting;
  endfunction

  function automatic string config_text(config_t setting);
    return $sformatf("SEGMENT %h MASK_MAP %h TILE_ENABLE %h", setting.segment, setting.mask_map, setting.tile_enable);
  endfunction

  // Every ring write of a configuration register adds a snapshot of all three
  // registers. The core loads them in order but may skip some, so each run
  // window of the core keeps the snapshots it may be using and drops those that
  // disagree with what is seen at the ports.
  config_t snapshots [SNAPSHOTS];
  int snapshot_count;
  int window_id;
  int window_floor;
  int window_candidates [4][MAX_CANDIDATES];
  int window_candidate_count [4];
  real window_start_time;
  int open_choices;

  function automatic config_t latest_config();
    return snapshots[(snapshot_count - 1) % SNAPSHOTS];
  endfunction

  function automatic void push_snapshot(config_t setting);
    snapshots[snapshot_count % SNAPSHOTS] = setting;
    snapshot_count++;
  endfunction

  function automatic int lowest_candidate(int window);
    int lowest;
    lowest = snapshot_count;
    for (int index = 0; index < window_candidate_count[window % 4]; index++) begin
      if (window_candidates[window % 4][index] < lowest) begin
        lowest = window_candidates[window % 4][index];
      end
    end
    return lowest;
  endfunction

  function automatic bit candidate_alive(int window, int snapshot);
    for (int index = 0; index < window_candidate_count[window % 4]; index++) begin
      if (window_candidates[window % 4][index] == snapshot) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void open_window();
    int floor;
    int latest;
    int count;
    floor = lowest_candidate(window_id);
    if (window_floor > floor) begin
      floor = window_floor;
    end
    latest = snapshot_count - 1;
    if (latest - floor + 1 > MAX_CANDIDATES) begin
      floor = latest - MAX_CANDIDATES + 1;
    end
    window_id++;
    count = 0;
    for (int snapshot = floor; snapshot <= latest; snapshot++) begin
      window_candidates[window_id % 4][count] = snapshot;
      count++;
    end
    window_candidate_count[window_id % 4] = count;
    if (count > 1) begin
      open_choices++;
    end
    window_floor = floor;
    window_start_time = $realtime;
  endfunction

  function automatic config_t window_config(int window);
    return snapshots[window_candidates[window % 4][0] % SNAPSHOTS];
  endfunction

  function automatic void keep_only(int window, int snapshot);
    window_candidates[window % 4][0] = snapshot;
    window_candidate_count[window % 4] = 1;
  endfunction

  // software has seen busy clear, or a reset has reloaded the registers
  function automatic void pin_latest(string reason);
    int latest;
    latest = snapshot_count - 1;
    if (!candidate_alive(window_id, latest)) begin
      fail($sformatf("%s: the core does not use the latest configuration (%s)", reason, config_text(latest_config())));
    end
    keep_only(window_id, latest);
    window_floor = latest;
  endfunction

  // weight sets as the tokens see them
  typedef struct packed {
    logic [WEIGHT_BITS-1:0] data;
    logic [3:0] tile;
    logic swap;
    logic [63:0] accepted;
    logic [31:0] window;
  } weight_pending_t;

  logic [7:0] shadow [TILES][WEIGHTS];
  logic [7:0] active [TILES][WEIGHTS];
  bit shadow_known [TILES][2];
  bit active_known [TILES];
  weight_pending_t weight_pending [$];
  weight_pending_t recent_swaps [$];

  function automatic void forget_weights();
    for (int tile = 0; tile < TILES; tile++) begin
      shadow_known[tile][0] = 1'b0;
      shadow_known[tile][1] = 1'b0;
      active_known[tile] = 1'b0;
    end
    weight_pending.delete();
    recent_swaps.delete();
  endfunction

  function automatic void write_half(int tile, logic [WEIGHT_BITS-1:0] data, int half);
    for (int index = half * HALF_WEIGHTS; index < (half + 1) * HALF_WEIGHTS; index++) begin
      shadow[tile][index] = data[8*index +: 8];
    end
    shadow_known[tile][half] = 1'b1;
  endfunction

  // Copies the shadow sets of the swapped tile's segment. Where the window's
  // candidate configurations disagree on the segment, the tiles in question
  // get unknown weights rather than a guess.
  function automatic void swap_segment(int tile, int window);
    int row;
    int agree;
    int count;
    config_t setting;
    row = tile / 4;
    count = window_candidate_count[window % 4];
    for (int member = 4 * row; member < 4 * row + 4; member++) begin
      agree = 0;
      for (int index = 0; index < count; index++) begin
        setting = snapshots[window_candidates[window % 4][index] % SNAPSHOTS];
        if (slot_of_tile(setting, member) == slot_of_tile(setting, tile)) begin
          agree++;
        end
      end
      if (agree == count) begin
        for (int index = 0; index < WEIGHTS; index++) begin
          active[member][index] = shadow[member][index];
        end
        active_known[member] = shadow_known[member][0] && shadow_known[member][1];
      end else if (agree > 0) begin
        active_known[member] = 1'b0;
      end
    end
  endfunction

  // halves at W + 1 and W + 2; the swap is applied ahead of the tokens of W + 2
  function automatic void weight_events(longint at);
    weight_pending_t beat;
    weight_pending_t remaining [$];
    while (weight_pending.size() > 0) begin
      beat = weight_pending.pop_front();
      if (at == longint'(beat.accepted) + 1) begin
        write_half(int'(beat.tile), beat.data, 0);
      end
      if (at == longint'(beat.accepted) + 2) begin
        write_half(int'(beat.tile), beat.data, 1);
        if (beat.swap) begin
          swap_segment(int'(beat.tile), int'(beat.window));
        end
      end else begin
        remaining.push_back(beat);
      end
    end
    weight_pending = remaining;
  endfunction

  // partial sums of every tile for the beats of one edge
  int partial [2][TILES][COLUMNS];

  function automatic void compute_partials(int port, logic [255:0] data);
    int total;
    logic [63:0] chunk;
    for (int tile = 0; tile < TILES; tile++) begin
      chunk = data[64*(tile%4) +: 64];
      for (int column = 0; column < COLUMNS; column++) begin
        total = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          total += int'($signed(chunk[8*lane +: 8])) * int'($signed(active[tile][lane*COLUMNS + column]));
        end
        partial[port][tile][column] = total;
      end
    end
  endfunction

  // expected results, indexed by the edge at which they are sampled
  longint expect_edge [16];
  longint expect_accepted [16];
  int expect_window [16];
  int expect_count [16];
  int expect_snapshot [16][MAX_CANDIDATES];
  logic [SLOTS-1:0] expect_valid [16][MAX_CANDIDATES];
  logic [8*SLOTS-1:0] expect_tag [16][MAX_CANDIDATES];
  logic [SLOTS-1:0] expect_known [16][MAX_CANDIDATES];
  logic [RESULT_BITS-1:0] expect_sum [16][MAX_CANDIDATES];

  function automatic void predict(longint at, bit a_taken_now, logic [7:0] a_mask, logic [7:0] a_tag,
                                  bit b_taken_now, logic [7:0] b_mask, logic [7:0] b_tag);
    int index;
    int slot_bit;
    int port;
    int total;
    bit known;
    config_t setting;
    index = int'((at + LATENCY) % 16);
    expect_edge[index] = at + LATENCY;
    expect_accepted[index] = at;
    expect_window[index] = window_id;
    expect_count[index] = window_candidate_count[window_id % 4];
    for (int candidate = 0; candidate < expect_count[index]; candidate++) begin
      expect_snapshot[index][candidate] = window_candidates[window_id % 4][candidate];
      setting = snapshots[expect_snapshot[index][candidate] % SNAPSHOTS];
      expect_valid[index][candidate] = '0;
      expect_tag[index][candidate] = '0;
      expect_known[index][candidate] = '0;
      expect_sum[index][candidate] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (!slot_exists(setting, slot) || !slot_live(setting, slot)) begin
          continue;
        end
        slot_bit = slot_mask_bit(setting, slot);
        if (a_taken_now && a_mask[slot_bit]) begin
          port = 0;
        end else if (b_taken_now && b_mask[slot_bit]) begin
          port = 1;
        end else begin
          continue;
        end
        expect_valid[index][candidate][slot] = 1'b1;
        expect_tag[index][candidate][8*slot +: 8] = port == 0 ? a_tag : b_tag;
        known = 1'b1;
        for (int column = 0; column < COLUMNS; column++) begin
          total = 0;
          for (int tile = 0; tile < TILES; tile++) begin
            if (tile_in_slot(setting, tile, slot) && setting.tile_enable[tile]) begin
              total += partial[port][tile][column];
              known = known && active_known[tile];
            end
          end
          expect_sum[index][candidate][(slot*COLUMNS + column)*SUM_BITS +: SUM_BITS] = total[SUM_BITS-1:0];
        end
        expect_known[index][candidate][slot] = known;
      end
    end
  endfunction

  // core-side state of the scoreboard
  longint counts [4];
  longint core_rise_edge;
  longint weight_accept_log [$];
  longint observed_edge [64];
  logic [SLOTS-1:0] observed_valid [64];
  logic [8*SLOTS-1:0] observed_tag [64];
  logic [RESULT_BITS-1:0] observed_sum [64];
  real history_time [HISTORY];
  longint history_count [4][HISTORY];
  bit core_recovering;
  longint core_reset_edge;
  real core_fall_time;
  real core_release_time;
  real core_ready_rise_time;
  bit ready_previous;
  bit weight_taken_previous;
  int low_cycles;
  real cause_times [$];
  real last_config_write_time;
  bit last_defined [SLOTS];
  logic [7:0] last_tag [SLOTS];
  logic [COLUMNS*SUM_BITS-1:0] last_sum [SLOTS];
  longint tag_edge [256];
  bit swap_boundary_seen [4][3];
  int results_seen;
  int transfer_length_errors;
  real slowest_core_rise;
  real slowest_ring_rise;
  int unknown_sums_seen;

  // figures of the sustained run
  bit measuring;
  longint measure_first;
  longint measure_last;
  longint mac_total;
  longint latency_low;
  longint latency_high;

  // driver side
  typedef struct packed {
    logic [255:0] data;
    logic [7:0] mask;
    logic [7:0] tag;
    logic [63:0] earliest;
  } token_t;

  typedef struct packed {
    logic [WEIGHT_BITS-1:0] data;
    logic [3:0] tile;
    logic swap;
    logic [63:0] earliest;
  } weight_t;

  token_t a_queue [$];
  token_t b_queue [$];
  weight_t w_queue [$];
  token_t a_offer;
  token_t b_offer;
  weight_t w_offer;
  bit a_offered;
  bit b_offered;
  bit w_offered;
  bit a_taken;
  bit b_taken;
  bit w_taken;
  longint a_taken_edge;
  longint b_taken_edge;
  longint w_taken_edge;
  longint a_first_edge;
  longint w_first_edge;

  function automatic void note_cause();
    cause_times.push_back($realtime);
    while (cause_times.size() > 0 && $realtime - cause_times[0] > 2 * TRANSFER_SPAN * stretch) begin
      void'(cause_times.pop_front());
    end
  endfunction

  function automatic bit fall_expected();
    return cause_times.size() > 0 && $realtime - cause_times[cause_times.size() - 1] < TRANSFER_SPAN * stretch;
  endfunction

  function automatic string slot_mismatch(int index, int candidate, int slot);
    logic [COLUMNS*SUM_BITS-1:0] expected_sums;
    logic [SUM_BITS-1:0] got;
    logic [SUM_BITS-1:0] want;
    if (res_valid[slot] !== expect_valid[index][candidate][slot]) begin
      return $sformatf("res_valid[%0d] is %b, expected %b", slot, res_valid[slot],
                       expect_valid[index][candidate][slot]);
    end
    if (!expect_valid[index][candidate][slot]) begin
      return "";
    end
    if (res_tag[8*slot +: 8] !== expect_tag[index][candidate][8*slot +: 8]) begin
      return $sformatf("slot %0d tag is %h, expected %h", slot, res_tag[8*slot +: 8],
                       expect_tag[index][candidate][8*slot +: 8]);
    end
    if (!expect_known[index][candidate][slot]) begin
      return "";
    end
    expected_sums = expect_sum[index][candidate][slot*COLUMNS*SUM_BITS +: COLUMNS*SUM_BITS];
    for (int column = 0; column < COLUMNS; column++) begin
      got = res_sum[(slot*COLUMNS + column)*SUM_BITS +: SUM_BITS];
      want = expected_sums[column*SUM_BITS +: SUM_BITS];
      if (got !== want) begin
        return $sformatf("slot %0d column %0d sum is %h, expected %h", slot, column, got, want);
      end
    end
    return "";
  endfunction

  function automatic string entry_mismatch(int index, int candidate);
    string message;
    for (int slot = 0; slot < SLOTS; slot++) begin
      message = slot_mismatch(index, candidate, slot);
      if (message != "") begin
        return message;
      end
    end
    return "";
  endfunction

  bit initial_reset;
  real last_core_edge_time;

  function automatic void narrow_window(int window, int kept [MAX_CANDIDATES], int kept_count);
    for (int index = 0; index < kept_count; index++) begin
      window_candidates[window % 4][index] = kept[index];
    end
    window_candidate_count[window % 4] = kept_count;
  endfunction

  function automatic void check_results(longint at, bit optional);
    int index;
    bit have_entry;
    int matched;
    int kept [MAX_CANDIDATES];
    int kept_count;
    int alive;
    int snapshot;
    string message;
    string first_message;
    config_t setting;
    index = int'(at % 16);
    have_entry = expect_edge[index] == at;
    matched = 0;

    // reset on its way: a result may still leave, but only a correct one
    if (optional) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (res_valid[slot] !== 1'b1) begin
          continue;
        end
        matched = -1;
        if (have_entry) begin
          for (int candidate = 0; candidate < expect_count[index]; candidate++) begin
            if (candidate_alive(expect_window[index], expect_snapshot[index][candidate]) &&
                slot_mismatch(index, candidate, slot) == "") begin
              matched = candidate;
            end
          end
        end
        if (matched < 0) begin
          fail($sformatf("slot %0d valid during reset with no matching beat in flight", slot));
        end
      end
      return;
    end

    if ($isunknown(res_valid)) begin
      fail($sformatf("res_valid is %b", res_valid));
      return;
    end

    // all slots of one edge against each configuration still possible
    if (have_entry) begin
      kept_count = 0;
      alive = 0;
      first_message = "";
      for (int candidate = 0; candidate < expect_count[index]; candidate++) begin
        snapshot = expect_snapshot[index][candidate];
        if (!candidate_alive(expect_window[index], snapshot)) begin
          continue;
        end
        alive++;
        message = entry_mismatch(index, candidate);
        if (message == "") begin
          if (kept_count == 0) begin
            matched = candidate;
          end
          kept[kept_count] = snapshot;
          kept_count++;
        end else if (first_message == "") begin
          first_message = message;
        end
      end
      if (kept_count == 0) begin
        fail($sformatf("results of the beats accepted at edge %0d: %s", expect_accepted[index], first_message));
      end else if (kept_count < alive) begin
        narrow_window(expect_window[index], kept, kept_count);
      end
    end else if (res_valid !== '0) begin
      fail($sformatf("res_valid is %b, but no beat was accepted at edge %0d", res_valid, at - LATENCY));
    end

    // idle slots hold their last result
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (res_valid[slot] === 1'b0 && last_defined[slot]) begin
        if (res_tag[8*slot +: 8] !== last_tag[slot]) begin
          fail($sformatf("idle slot %0d tag changed from %h to %h", slot, last_tag[slot], res_tag[8*slot +: 8]));
        end
        if (res_sum[slot*COLUMNS*SUM_BITS +: COLUMNS*SUM_BITS] !== last_sum[slot]) begin
          fail($sformatf("idle slot %0d sums changed from %h to %h", slot, last_sum[slot],
                         res_sum[slot*COLUMNS*SUM_BITS +: COLUMNS*SUM_BITS]));
        end
      end
    end

    for (int slot = 0; slot < SLOTS; slot++) begin
      if (res_valid[slot] !== 1'b1) begin
        continue;
      end
      last_defined[slot] = 1'b1;
      last_tag[slot] = res_tag[8*slot +: 8];
      last_sum[slot] = res_sum[slot*COLUMNS*SUM_BITS +: COLUMNS*SUM_BITS];
      results_seen++;
      if (have_entry && !expect_known[index][matched][slot]) begin
        unknown_sums_seen++;
      end
      if (measuring && at >= measure_first && at <= measure_last) begin
        setting = window_config(have_entry ? expect_window[index] : window_id);
        mac_total += enabled_tiles(setting, slot) * LANES * COLUMNS;
        if (at - tag_edge[res_tag[8*slot +: 8]] < latency_low) begin
          latency_low = at - tag_edge[res_tag[8*slot +: 8]];
        end
        if (at - tag_edge[res_tag[8*slot +: 8]] > latency_high) begin
          latency_high = at - tag_edge[res_tag[8*slot +: 8]];
        end
      end
    end
  endfunction

  // one core edge, seen just before it happens
  function automatic void core_sample();
    longint at;
    logic a_ready;
    logic b_ready;
    logic w_ready;
    bit a_now;
    bit b_now;
    bit w_now;
    bit conflict;
    bit falling;
    bit expected_b;
    int kept [MAX_CANDIDATES];
    int kept_count;
    int limit;
    int named_slot;
    config_t setting;
    weight_pending_t beat;
    if (scan_en) begin
      return;
    end
    at = core_edge + 1;
    a_ready = tok_a_ready;
    b_ready = tok_b_ready;
    w_ready = wt_ready;
    a_now = 1'b0;
    b_now = 1'b0;
    w_now = 1'b0;
    conflict = 1'b0;
    falling = core_recovering && at <= core_reset_edge + 3;

    // reset: readies fall within three edges and stay low until the reload
    if (core_recovering) begin
      if (falling) begin
        a_now = tok_a_valid && a_ready === 1'b1;
        b_now = tok_b_valid && b_ready === 1'b1;
        w_now = wt_valid && w_ready === 1'b1;
      end else if (!rst_n || a_ready !== 1'b1) begin
        if (!rst_n && a_ready !== 1'b0) begin
          fail($sformatf("tok_a_ready is %b %0d edges after rst_n fell", a_ready, at - core_reset_edge - 1));
        end
        if (rst_n && a_ready !== 1'b0) begin
          fail($sformatf("tok_a_ready is %b after the reset", a_ready));
        end
        if (b_ready !== 1'b0 || w_ready !== 1'b0) begin
          fail($sformatf("tok_b_ready %b and wt_ready %b during the reset", b_ready, w_ready));
        end
      end else begin
        core_recovering = 1'b0;
        core_ready_rise_time = last_core_edge_time;
        core_rise_edge = at;
        a_first_edge = -1;
        w_first_edge = -1;
        if (core_ready_rise_time - core_release_time > slowest_core_rise) begin
          slowest_core_rise = core_ready_rise_time - core_release_time;
        end
        if (core_ready_rise_time - core_release_time > CORE_READY_LIMIT * stretch) begin
          fail($sformatf("token readies rose %0.3f ns after rst_n rose", core_ready_rise_time - core_release_time));
        end
        open_window();
        ready_previous = 1'b1;
        weight_taken_previous = 1'b0;
      end
      if (at == core_reset_edge + 4) begin
        for (int counter = 0; counter < 4; counter++) begin
          counts[counter] = 0;
        end
        forget_weights();
      end
    end

    // running: the readies' rules under each configuration still possible
    if (!core_recovering) begin
      if ($isunknown({a_ready, b_ready, w_ready})) begin
        fail($sformatf("readies unknown: A %b B %b weight %b", a_ready, b_ready, w_ready));
      end
      if (ready_previous && a_ready === 1'b0) begin
        if (!fall_expected()) begin
          fail("tok_a_ready fell while running, with no configuration transfer or reset due");
        end
        low_cycles = 0;
      end
      if (!ready_previous && a_ready === 1'b1) begin
        limit = STOP_CYCLES_HIGH * (cause_times.size() > 1 ? cause_times.size() : 1);
        if (low_cycles < STOP_CYCLES_LOW || low_cycles > limit) begin
          transfer_length_errors++;
          if (transfer_length_errors == 1) begin
            fail($sformatf("the core stopped accepting for %0d cycles for a configuration transfer", low_cycles));
          end
        end
        open_window();
      end
      if (a_ready !== 1'b1) begin
        low_cycles++;
      end
      ready_previous = a_ready === 1'b1;

      kept_count = 0;
      for (int candidate = 0; candidate < window_candidate_count[window_id % 4]; candidate++) begin
        setting = snapshots[window_candidates[window_id % 4][candidate] % SNAPSHOTS];
        expected_b = a_ready === 1'b1 && !(tok_a_valid && collide(setting, tok_a_mask, tok_b_mask));
        if (b_ready === expected_b) begin
          kept[kept_count] = window_candidates[window_id % 4][candidate];
          kept_count++;
        end
      end
      if (kept_count == 0) begin
        setting = window_config(window_id);
        fail($sformatf("tok_b_ready is %b with tok_a_ready %b, tok_a_valid %b, masks A %h B %h (%s)", b_ready,
                       a_ready, tok_a_valid, tok_a_mask, tok_b_mask, config_text(setting)));
      end else begin
        narrow_window(window_id, kept, kept_count);
      end

      if (w_ready !== (a_ready === 1'b1 && !weight_taken_previous)) begin
        fail($sformatf("wt_ready is %b with tok_a_ready %b and a weight beat taken at the last edge: %b", w_ready,
                       a_ready, weight_taken_previous));
      end

      a_now = tok_a_valid && a_ready === 1'b1;
      b_now = tok_b_valid && b_ready === 1'b1;
      w_now = wt_valid && w_ready === 1'b1;
      conflict = tok_a_valid && a_ready === 1'b1 && tok_b_valid && b_ready === 1'b0;
    end

    // counters, weights and predictions
    counts[0] += a_now;
    counts[1] += b_now;
    counts[2] += w_now;
    counts[3] += conflict;
    weight_events(at);
    weight_taken_previous = w_now;
    if (w_now && !falling) begin
      beat.data = wt_data;
      beat.tile = wt_tile;
      beat.swap = wt_swap;
      beat.accepted = at;
      beat.window = window_id;
      weight_pending.push_back(beat);
      weight_accept_log.push_back(at);
    end
    if ((a_now || b_now) && !falling) begin
      if (a_now) begin
        compute_partials(0, tok_a_data);
        tag_edge[tok_a_tag] = at;
      end
      if (b_now) begin
        compute_partials(1, tok_b_data);
        tag_edge[tok_b_tag] = at;
      end
      predict(at, a_now, tok_a_mask, tok_a_tag, b_now, tok_b_mask, tok_b_tag);
      setting = window_config(window_id);
      foreach (recent_swaps[index]) begin
        named_slot = slot_of_tile(setting, int'(recent_swaps[index].tile));
        if (at - longint'(recent_swaps[index].accepted) <= 2 && slot_live(setting, named_slot) &&
            ((a_now && tok_a_mask[slot_mask_bit(setting, named_slot)]) ||
             (b_now && tok_b_mask[slot_mask_bit(setting, named_slot)]))) begin
          swap_boundary_seen[recent_swaps[index].tile / 4][at - longint'(recent_swaps[index].accepted)] = 1'b1;
        end
      end
    end
    while (recent_swaps.size() > 0 && at - longint'(recent_swaps[0].accepted) >= 2) begin
      void'(recent_swaps.pop_front());
    end
    if (w_now && !falling && wt_swap) begin
      recent_swaps.push_back(weight_pending[weight_pending.size() - 1]);
    end
    a_taken = a_now;
    b_taken = b_now;
    w_taken = w_now;
    if (a_now) a_taken_edge = at;
    if (b_now) b_taken_edge = at;
    if (w_now) w_taken_edge = at;
    if (a_now && a_first_edge < 0) a_first_edge = at;
    if (w_now && w_first_edge < 0) w_first_edge = at;

    // results sampled at this edge
    if (initial_reset && core_recovering) begin
      // nothing is judged before the first reset has acted
    end else if (core_recovering || falling) begin
      if (at <= core_reset_edge + 4) begin
        check_results(at, 1'b1);
      end else if (res_valid !== '0) begin
        fail($sformatf("res_valid is %b while the core is in reset", res_valid));
      end
    end else begin
      check_results(at, 1'b0);
    end
    if (!core_recovering) begin
      initial_reset = 1'b0;
    end
    if (core_recovering && at == core_reset_edge + 4) begin
      for (int index = 0; index < 16; index++) begin
        expect_edge[index] = -1;
      end
    end

    observed_edge[at % 64] = at;
    observed_valid[at % 64] = res_valid;
    observed_tag[at % 64] = res_tag;
    observed_sum[at % 64] = res_sum;
    history_time[at % HISTORY] = $realtime + period_ns / 4.0;
    for (int counter = 0; counter < 4; counter++) begin
      history_count[counter][at % HISTORY] = counts[counter];
    end
  endfunction

  // token and weight stimulus
  localparam int MASKS_RANDOM = 0;
  localparam int MASKS_SPLIT = 1;
  localparam int MASKS_FEW = 2;

  bit auto_tokens;
  int a_percent;
  int b_percent;
  int mask_mode;
  int extreme_percent;
  bit auto_weights;
  int weight_percent;
  int swap_percent;
  logic [7:0] next_tag;

  function automatic logic [7:0] four_of_eight();
    logic [7:0] mask;
    int count;
    mask = 8'h00;
    count = 0;
    while (count < 4) begin
      int bit_index;
      bit_index = random_below(8);
      if (!mask[bit_index]) begin
        mask[bit_index] = 1'b1;
        count++;
      end
    end
    return mask;
  endfunction

  function automatic logic [7:0] pick_mask();
    logic [7:0] mask;
    if (mask_mode == MASKS_FEW) begin
      mask = 8'h01 << random_below(8);
      if (chance(40)) begin
        mask = mask | (8'h01 << random_below(8));
      end
      return chance(5) ? 8'h00 : mask;
    end
    return random32() % 256;
  endfunction

  function automatic token_t make_token(logic [7:0] mask, longint earliest);
    token_t token;
    token.data = random_data(extreme_percent);
    token.mask = mask;
    token.tag = next_tag;
    token.earliest = earliest;
    next_tag++;
    return token;
  endfunction

  function automatic weight_t make_weight(int tile, bit swap, longint earliest);
    weight_t beat;
    beat.data = random_weights(extreme_percent);
    beat.tile = tile;
    beat.swap = swap;
    beat.earliest = earliest;
    return beat;
  endfunction

  // offers for the next edge; an offer stays on the port until it is taken
  function automatic void core_drive();
    longint upcoming;
    logic [7:0] split;
    upcoming = core_edge + 1;
    if (a_offered && a_taken) a_offered = 1'b0;
    if (b_offered && b_taken) b_offered = 1'b0;
    if (w_offered && w_taken) w_offered = 1'b0;
    a_taken = 1'b0;
    b_taken = 1'b0;
    w_taken = 1'b0;

    if (!a_offered && a_queue.size() > 0 && longint'(a_queue[0].earliest) <= upcoming) begin
      a_offer = a_queue.pop_front();
      a_offered = 1'b1;
    end
    if (!b_offered && b_queue.size() > 0 && longint'(b_queue[0].earliest) <= upcoming) begin
      b_offer = b_queue.pop_front();
      b_offered = 1'b1;
    end
    if (auto_tokens) begin
      split = four_of_eight();
      if (!a_offered && chance(a_percent)) begin
        a_offer = make_token(mask_mode == MASKS_SPLIT ? split : pick_mask(), 0);
        a_offered = 1'b1;
      end
      if (!b_offered && chance(b_percent)) begin
        b_offer = make_token(mask_mode == MASKS_SPLIT ? ~split : pick_mask(), 0);
        b_offered = 1'b1;
      end
    end
    if (!w_offered && w_queue.size() > 0 && longint'(w_queue[0].earliest) <= upcoming) begin
      w_offer = w_queue.pop_front();
      w_offered = 1'b1;
    end else if (!w_offered && auto_weights && chance(weight_percent)) begin
      w_offer = make_weight(random_below(TILES), chance(swap_percent), 0);
      w_offered = 1'b1;
    end

    tok_a_valid = a_offered;
    tok_b_valid = b_offered;
    wt_valid = w_offered;
    if (a_offered) begin
      tok_a_data = a_offer.data;
      tok_a_mask = a_offer.mask;
      tok_a_tag = a_offer.tag;
    end
    if (b_offered) begin
      tok_b_data = b_offer.data;
      tok_b_mask = b_offer.mask;
      tok_b_tag = b_offer.tag;
    end
    if (w_offered) begin
      wt_data = w_offer.data;
      wt_tile = w_offer.tile;
      wt_swap = w_offer.swap;
    end
  endfunction

  // register ring: the bench is the ring's master and this node is hop 0
  localparam int RING_EXACT = 0;
  localparam int RING_STATUS = 1;
  localparam int RING_COUNTER = 2;

  typedef struct packed {
    logic [47:0] beat;
    logic [31:0] serial;
  } ring_offer_t;

  typedef struct packed {
    logic [47:0] beat;
    logic [1:0] kind;
    logic [1:0] busy_rule;
    logic loaded;
    logic [5:0] address;
    logic [31:0] serial;
    logic [63:0] entry_ps;
  } ring_expect_t;

  ring_offer_t ring_queue [$];
  ring_offer_t ring_offer;
  bit ring_offered;
  bit ring_taken;
  int ring_serial;
  int ring_out_percent;
  ring_expect_t ring_expected [$];
  logic [47:0] ring_response [RING_SERIALS];
  int ring_response_serial [RING_SERIALS];
  bit ring_response_dropped [RING_SERIALS];
  longint ring_entry_edge [RING_SERIALS];

  logic [3:0] ring_segment;
  logic [23:0] ring_mask_map;
  logic [15:0] ring_tile_enable;
  longint last_write_ring_edge;
  bit ring_recovering;
  longint ring_reset_edge;
  real ring_fall_time;
  real ring_release_time;
  real ring_ready_rise_time;
  real last_ring_edge_time;
  real core_reset_activity_time;
  bit ring_hold_previous;
  logic [47:0] ring_hold_beat;
  int ring_out_ready_run;
  int ring_stall;
  int ring_beats_passed;
  longint ring_rise_edge;
  longint ring_first_entry;
  bit ring_background;

  function automatic logic [47:0] ring_beat(bit done, int hop, bit write, int address, logic [31:0] data);
    return {done, 8'(hop), write, 6'(address), data};
  endfunction

  function automatic void drop_ring_serial(int serial);
    ring_response_serial[serial % RING_SERIALS] = serial;
    ring_response_dropped[serial % RING_SERIALS] = 1'b1;
  endfunction

  function automatic void ring_enter(logic [47:0] beat, int serial, longint at);
    ring_expect_t item;
    int address;
    logic [31:0] data;
    item.beat = beat;
    item.kind = RING_EXACT;
    item.busy_rule = 0;
    item.loaded = window_start_time > last_config_write_time;
    item.address = beat[37:32];
    item.serial = serial;
    item.entry_ps = longint'(($realtime + ring_period / 4.0) * 1000.0);
    address = beat[37:32];
    data = beat[31:0];
    if (beat[47]) begin
      // done: passed unchanged
    end else if (beat[46:39] != 8'd0) begin
      item.beat[46:39] = beat[46:39] - 8'd1;
    end else if (beat[38]) begin
      item.beat[47] = 1'b1;
      if (address <= ADDR_TILE_ENABLE) begin
        if (address == ADDR_SEGMENT) ring_segment = data[3:0];
        if (address == ADDR_MASK_MAP) ring_mask_map = data[23:0];
        if (address == ADDR_TILE_ENABLE) ring_tile_enable = data[15:0];
        push_snapshot(make_config(ring_segment, ring_mask_map, ring_tile_enable));
        last_config_write_time = $realtime;
        last_write_ring_edge = at;
        note_cause();
      end
    end else begin
      item.beat[47] = 1'b1;
      case (address)
        ADDR_SEGMENT: item.beat[31:0] = {28'd0, ring_segment};
        ADDR_MASK_MAP: item.beat[31:0] = {8'd0, ring_mask_map};
        ADDR_TILE_ENABLE: item.beat[31:0] = {16'd0, ring_tile_enable};
        ADDR_STATUS: begin
          item.kind = RING_STATUS;
          if (last_write_ring_edge == at - 1) begin
            item.busy_rule = 1;
          end else if ($realtime - last_config_write_time > 1000.0 * stretch) begin
            item.busy_rule = 2;
          end
        end
        ADDR_COUNT_A, ADDR_COUNT_B, ADDR_COUNT_WEIGHT, ADDR_COUNT_CONFLICT: item.kind = RING_COUNTER;
        default: item.beat[31:0] = 32'd0;
      endcase
    end
    ring_expected.push_back(item);
  endfunction

  // A counter read returns a value held within the lag before the read was
  // processed. Two core cycles are added to the lag for the counter's own stage.
  function automatic void check_counter(int counter, logic [31:0] value, real entry_time);
    real low_time;
    longint low_value;
    longint high_value;
    longint at;
    bit found_high;
    if (entry_time - core_reset_activity_time < 300.0) begin
      return;
    end
    if (value == 32'd0 && entry_time - ring_release_time < 100.0) begin
      return;
    end
    low_time = entry_time - COUNTER_LAG * stretch - 2.0 * period_ns;
    found_high = 1'b0;
    high_value = 0;
    low_value = -1;
    at = core_edge;
    while (at > 0 && at > core_edge - HISTORY + 1) begin
      if (!found_high && history_time[at % HISTORY] <= entry_time) begin
        high_value = history_count[counter][at % HISTORY];
        found_high = 1'b1;
      end
      if (history_time[at % HISTORY] <= low_time) begin
        low_value = history_count[counter][at % HISTORY];
        break;
      end
      at--;
    end
    if (!found_high || low_value < 0) begin
      fail("bench: counter history too short for a read");
      return;
    end
    if (longint'(value) < low_value || longint'(value) > high_value) begin
      fail($sformatf("counter %0d read %0d, expected %0d to %0d", counter, value, low_value, high_value));
    end
  endfunction

  function automatic void ring_leave(logic [47:0] beat);
    ring_expect_t item;
    if (ring_expected.size() == 0) begin
      fail($sformatf("ring_out beat %h with no beat in the node", beat));
      return;
    end
    item = ring_expected.pop_front();
    ring_beats_passed++;
    if (item.kind == RING_EXACT && beat !== item.beat) begin
      fail($sformatf("ring_out beat %h, expected %h", beat, item.beat));
    end else if (item.kind != RING_EXACT && beat[47:32] !== item.beat[47:32]) begin
      fail($sformatf("ring_out beat %h, expected header %h", beat, item.beat[47:32]));
    end else if (item.kind == RING_STATUS) begin
      if ($isunknown(beat[31:0]) || beat[31:1] != 31'd0) begin
        fail($sformatf("STATUS read %h", beat[31:0]));
      end else if (item.busy_rule == 1 && !beat[0]) begin
        fail("STATUS.busy clear in the ring cycle after a configuration write");
      end else if (item.busy_rule == 2 && beat[0]) begin
        fail("STATUS.busy set long after the last configuration write");
      end else if (!item.loaded && !beat[0]) begin
        fail("STATUS.busy clear before the core stopped to load the last configuration write");
      end
    end else if (item.kind == RING_COUNTER) begin
      if ($isunknown(beat[31:0])) begin
        fail($sformatf("counter read %h", beat[31:0]));
      end else begin
        check_counter(int'(item.address) - ADDR_COUNT_A, beat[31:0], real'(item.entry_ps) / 1000.0);
      end
    end
    ring_response[item.serial % RING_SERIALS] = beat;
    ring_response_dropped[item.serial % RING_SERIALS] = 1'b0;
    ring_response_serial[item.serial % RING_SERIALS] = item.serial;
  endfunction

  // one ring edge, seen just before it happens
  function automatic void ring_sample();
    longint at;
    logic in_ready;
    logic out_valid;
    bit falling;
    bit in_now;
    bit out_now;
    if (scan_en) begin
      return;
    end
    at = ring_edge + 1;
    in_ready = ring_in_ready;
    out_valid = ring_out_valid;
    in_now = 1'b0;
    out_now = 1'b0;
    falling = ring_recovering && at <= ring_reset_edge + 3;

    if (ring_recovering) begin
      if (falling) begin
        in_now = ring_in_valid && in_ready === 1'b1;
        if (in_now) begin
          drop_ring_serial(int'(ring_offer.serial));
          if (!ring_offer.beat[47] && ring_offer.beat[46:39] == 8'd0 && ring_offer.beat[38] &&
              ring_offer.beat[37:32] <= ADDR_TILE_ENABLE) begin
            fail("bench: configuration write offered as ring_rst_n fell");
          end
        end
      end else if (!ring_rst_n || in_ready !== 1'b1) begin
        if (in_ready !== 1'b0) begin
          fail($sformatf("ring_in_ready is %b %0d ring edges after ring_rst_n fell", in_ready,
                         at - ring_reset_edge - 1));
        end
        if ((ring_rst_n || at > ring_reset_edge + 4) && out_valid !== 1'b0) begin
          fail($sformatf("ring_out_valid is %b while the ring node is in reset", out_valid));
        end
      end else begin
        ring_recovering = 1'b0;
        ring_ready_rise_time = last_ring_edge_time;
        ring_rise_edge = at;
        ring_first_entry = -1;
        if (ring_ready_rise_time - ring_release_time > slowest_ring_rise) begin
          slowest_ring_rise = ring_ready_rise_time - ring_release_time;
        end
        if (ring_ready_rise_time - ring_release_time > RING_READY_LIMIT) begin
          fail($sformatf("ring_in_ready rose %0.3f ns after ring_rst_n rose",
                         ring_ready_rise_time - ring_release_time));
        end
        ring_hold_previous = 1'b0;
        ring_stall = 0;
      end
    end

    if (!ring_recovering) begin
      if ($isunknown({in_ready, out_valid})) begin
        fail($sformatf("ring_in_ready %b, ring_out_valid %b", in_ready, out_valid));
      end
      if (ring_out_ready_run >= 3 && in_ready !== 1'b1) begin
        fail("ring_in_ready low although the next node has taken a beat in every cycle");
      end
      if (ring_hold_previous && (out_valid !== 1'b1 || ring_out_data !== ring_hold_beat)) begin
        fail($sformatf("ring_out beat %h withdrawn or changed before it was taken", ring_hold_beat));
      end
      in_now = ring_in_valid && in_ready === 1'b1;
      out_now = out_valid === 1'b1 && ring_out_ready;
      if (out_now) begin
        ring_leave(ring_out_data);
      end else if (out_valid === 1'b1 && ring_expected.size() == 0) begin
        fail($sformatf("ring_out_valid with no beat in the node (%h)", ring_out_data));
      end
      if (in_now) begin
        ring_entry_edge[ring_offer.serial % RING_SERIALS] = at;
        ring_enter(ring_in_data, int'(ring_offer.serial), at);
        if (ring_first_entry < 0) begin
          ring_first_entry = at;
        end
      end
      if (ring_expected.size() > 0 && !out_now && ring_out_ready) begin
        ring_stall++;
        if (ring_stall == 4) begin
          fail("a ring beat is held in the node although the next node is ready");
        end
      end else begin
        ring_stall = 0;
      end
      ring_hold_previous = out_valid === 1'b1 && !ring_out_ready;
      ring_hold_beat = ring_out_data;
    end else begin
      ring_hold_previous = 1'b0;
    end
    ring_out_ready_run = ring_out_ready ? ring_out_ready_run + 1 : 0;
    ring_taken = in_now;
  endfunction

  function automatic void ring_drive();
    if (ring_offered && ring_taken) ring_offered = 1'b0;
    ring_taken = 1'b0;
    if (!ring_offered && ring_queue.size() > 0) begin
      ring_offer = ring_queue.pop_front();
      ring_offered = 1'b1;
    end
    ring_in_valid = ring_offered;
    if (ring_offered) begin
      ring_in_data = ring_offer.beat;
    end
    ring_out_ready = ring_out_percent >= 100 || chance(ring_out_percent);
  endfunction

  // sample and drive points: a quarter period before and after each edge
  task automatic run_monitors();
    fork
      forever begin
        @(posedge clk);
        core_edge++;
        last_core_edge_time = $realtime;
        #(period_ns / 4.0);
        core_drive();
        #(period_ns / 2.0);
        core_sample();
      end
      forever begin
        @(posedge ring_side_clk);
        ring_edge++;
        last_ring_edge_time = $realtime;
        #(ring_period / 4.0);
        ring_drive();
        #(ring_period / 2.0);
        ring_sample();
      end
    join_none
  endtask

  // resets as the tests apply them

  task automatic core_reset_begin();
    rst_n = 1'b0;
    core_reset_edge = core_edge;
    core_fall_time = $realtime;
    core_reset_activity_time = $realtime;
    core_recovering = 1'b1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      last_defined[slot] = 1'b0;
    end
  endtask

  task automatic core_reset_end();
    rst_n = 1'b1;
    core_release_time = $realtime;
    core_reset_activity_time = $realtime;
    window_floor = snapshot_count - 1;
  endtask

  task automatic ring_reset_begin();
    ring_rst_n = 1'b0;
    ring_reset_edge = ring_edge;
    ring_fall_time = $realtime;
    ring_recovering = 1'b1;
    while (ring_expected.size() > 0) begin
      drop_ring_serial(int'(ring_expected[0].serial));
      void'(ring_expected.pop_front());
    end
    ring_segment = DEFAULT_SEGMENT;
    ring_mask_map = DEFAULT_MASK_MAP;
    ring_tile_enable = DEFAULT_TILE_ENABLE;
    push_snapshot(make_config(ring_segment, ring_mask_map, ring_tile_enable));
    last_write_ring_edge = -10;
    last_config_write_time = -1.0e9;
  endtask

  task automatic ring_reset_end();
    ring_rst_n = 1'b1;
    ring_release_time = $realtime;
    note_cause();
  endtask

  // the readies must be back within their stated times
  task automatic expect_ready_rise(bit core, bit ring);
    real released;
    released = $realtime;
    fork
      begin
        #(RING_READY_LIMIT + ring_period);
        if (ring && ring_recovering) begin
          fail($sformatf("ring_in_ready still low %0.1f ns after ring_rst_n rose", RING_READY_LIMIT + ring_period));
        end
      end
      begin
        #(CORE_READY_LIMIT * stretch + period_ns);
        if (core && core_recovering) begin
          fail($sformatf("token and weight readies still low %0.1f ns after rst_n rose",
                         CORE_READY_LIMIT * stretch + period_ns));
        end
        if (core && window_start_time < released) begin
          fail("no configuration was loaded in time after the reset's release");
        end
      end
    join
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_running();
    real start;
    start = $realtime;
    while (core_recovering || ring_recovering) begin
      @(posedge clk);
      if ($realtime - start > 2000.0 * stretch) begin
        fail("the core never started running after reset");
        finish_run();
      end
    end
  endtask

  // ring transactions
  task automatic ring_send(logic [47:0] beat, output int serial);
    ring_offer_t item;
    serial = ring_serial;
    ring_serial++;
    ring_response_serial[serial % RING_SERIALS] = -1;
    item.beat = beat;
    item.serial = serial;
    ring_queue.push_back(item);
  endtask

  task automatic ring_wait(int serial, output logic [47:0] beat, output bit dropped);
    real start;
    start = $realtime;
    while (ring_response_serial[serial % RING_SERIALS] != serial) begin
      @(posedge ring_side_clk);
      if ($realtime - start > 5000.0 * stretch) begin
        fail($sformatf("ring beat %0d never came back", serial));
        beat = '0;
        dropped = 1'b1;
        return;
      end
    end
    beat = ring_response[serial % RING_SERIALS];
    dropped = ring_response_dropped[serial % RING_SERIALS];
  endtask

  task automatic ring_write(int address, logic [31:0] data);
    int serial;
    logic [47:0] beat;
    bit dropped;
    ring_send(ring_beat(1'b0, 0, 1'b1, address, data), serial);
    ring_wait(serial, beat, dropped);
  endtask

  task automatic ring_read(int address, output logic [31:0] data);
    int serial;
    logic [47:0] beat;
    bit dropped;
    ring_send(ring_beat(1'b0, 0, 1'b0, address, 32'd0), serial);
    ring_wait(serial, beat, dropped);
    data = beat[31:0];
  endtask

  task automatic wait_not_busy();
    logic [31:0] status;
    real start;
    start = $realtime;
    status = 32'd1;
    while (status[0]) begin
      ring_read(ADDR_STATUS, status);
      if ($realtime - start > 3000.0 * stretch) begin
        fail("STATUS.busy did not clear");
        return;
      end
    end
  endtask

  task automatic configure(logic [3:0] segment, logic [23:0] mask_map, logic [15:0] tile_enable);
    ring_write(ADDR_SEGMENT, {28'd0, segment});
    ring_write(ADDR_MASK_MAP, {8'd0, mask_map});
    ring_write(ADDR_TILE_ENABLE, {16'd0, tile_enable});
    wait_not_busy();
    pin_latest("after STATUS.busy cleared");
  endtask

  task automatic check_counters_idle();
    logic [31:0] value;
    wait_cycles(100);
    for (int counter = 0; counter < 4; counter++) begin
      ring_read(ADDR_COUNT_A + counter, value);
      if (value !== counts[counter][31:0]) begin
        fail($sformatf("counter %0d reads %0d when idle, expected %0d", counter, value, counts[counter]));
      end
    end
  endtask

  // weights and traffic
  function automatic bit last_of_segment(config_t setting, int tile);
    for (int other = tile + 1; other < 4 * (tile / 4) + 4; other++) begin
      if (slot_of_tile(setting, other) == slot_of_tile(setting, tile)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_weights_done();
    real start;
    start = $realtime;
    while (w_queue.size() > 0 || w_offered || weight_pending.size() > 0) begin
      @(posedge clk);
      if ($realtime - start > 3000.0 * stretch) begin
        fail("weight beats not taken");
        return;
      end
    end
    wait_cycles(2);
  endtask

  task automatic queue_all_weights();
    config_t setting;
    setting = latest_config();
    for (int tile = 0; tile < TILES; tile++) begin
      w_queue.push_back(make_weight(tile, last_of_segment(setting, tile), 0));
    end
  endtask

  task automatic load_weights();
    queue_all_weights();
    wait_weights_done();
  endtask

  task automatic stop_traffic();
    real start;
    auto_tokens = 1'b0;
    auto_weights = 1'b0;
    start = $realtime;
    while (a_queue.size() > 0 || b_queue.size() > 0 || a_offered || b_offered) begin
      @(posedge clk);
      if ($realtime - start > 3000.0 * stretch) begin
        fail("token beats not taken");
        return;
      end
    end
    wait_weights_done();
    wait_cycles(LATENCY + 2);
  endtask

  task automatic traffic(int a_chance, int b_chance, int mode);
    a_percent = a_chance;
    b_percent = b_chance;
    mask_mode = mode;
    auto_tokens = 1'b1;
  endtask

  // every variable of the bench gets its value here, before any clock runs
  task automatic init_bench();
    errors = 0;
    core_edge = 0;
    ring_edge = 0;
    ring_shift = 0.0;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'd0, seed};
    void'(random32());

    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    tok_a_valid = 1'b0;
    tok_a_data = '0;
    tok_a_mask = '0;
    tok_a_tag = '0;
    tok_b_valid = 1'b0;
    tok_b_data = '0;
    tok_b_mask = '0;
    tok_b_tag = '0;
    wt_valid = 1'b0;
    wt_data = '0;
    wt_tile = '0;
    wt_swap = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_out_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = 4'd0;

    snapshot_count = 0;
    push_snapshot(make_config(DEFAULT_SEGMENT, DEFAULT_MASK_MAP, DEFAULT_TILE_ENABLE));
    window_id = 0;
    window_floor = 0;
    for (int window = 0; window < 4; window++) begin
      window_candidates[window][0] = 0;
      window_candidate_count[window] = 1;
    end
    window_start_time = 0.0;
    open_choices = 0;

    for (int tile = 0; tile < TILES; tile++) begin
      for (int index = 0; index < WEIGHTS; index++) begin
        shadow[tile][index] = 8'd0;
        active[tile][index] = 8'd0;
      end
    end
    forget_weights();
    for (int index = 0; index < 16; index++) begin
      expect_edge[index] = -1;
    end
    for (int index = 0; index < 64; index++) begin
      observed_edge[index] = -1;
      observed_valid[index] = '0;
      observed_tag[index] = '0;
      observed_sum[index] = '0;
    end
    weight_accept_log.delete();
    for (int counter = 0; counter < 4; counter++) begin
      counts[counter] = 0;
      for (int index = 0; index < HISTORY; index++) begin
        history_count[counter][index] = 0;
      end
    end
    for (int index = 0; index < HISTORY; index++) begin
      history_time[index] = 0.0;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      last_defined[slot] = 1'b0;
      last_tag[slot] = '0;
      last_sum[slot] = '0;
    end
    for (int tag = 0; tag < 256; tag++) begin
      tag_edge[tag] = 0;
    end
    for (int row = 0; row < 4; row++) begin
      for (int distance = 0; distance < 3; distance++) begin
        swap_boundary_seen[row][distance] = 1'b0;
      end
    end
    results_seen = 0;
    transfer_length_errors = 0;
    slowest_core_rise = 0.0;
    slowest_ring_rise = 0.0;
    unknown_sums_seen = 0;

    core_recovering = 1'b1;
    initial_reset = 1'b1;
    core_reset_edge = 0;
    core_fall_time = 0.0;
    core_release_time = 0.0;
    core_ready_rise_time = 0.0;
    core_rise_edge = 0;
    core_reset_activity_time = 0.0;
    ready_previous = 1'b0;
    weight_taken_previous = 1'b0;
    low_cycles = 0;
    cause_times.delete();
    last_config_write_time = -1.0e9;
    last_core_edge_time = 0.0;

    measuring = 1'b0;
    measure_first = 0;
    measure_last = 0;
    mac_total = 0;
    latency_low = 1000;
    latency_high = -1;

    a_queue.delete();
    b_queue.delete();
    w_queue.delete();
    a_offered = 1'b0;
    b_offered = 1'b0;
    w_offered = 1'b0;
    a_taken = 1'b0;
    b_taken = 1'b0;
    w_taken = 1'b0;
    a_taken_edge = 0;
    b_taken_edge = 0;
    w_taken_edge = 0;
    a_first_edge = 0;
    w_first_edge = 0;
    auto_tokens = 1'b0;
    a_percent = 0;
    b_percent = 0;
    mask_mode = MASKS_RANDOM;
    extreme_percent = 3;
    auto_weights = 1'b0;
    weight_percent = 0;
    swap_percent = 0;
    next_tag = 8'd0;

    ring_queue.delete();
    ring_expected.delete();
    ring_offered = 1'b0;
    ring_taken = 1'b0;
    ring_serial = 0;
    ring_out_percent = 100;
    for (int index = 0; index < RING_SERIALS; index++) begin
      ring_response[index] = '0;
      ring_response_serial[index] = -1;
      ring_response_dropped[index] = 1'b0;
      ring_entry_edge[index] = 0;
    end
    ring_segment = DEFAULT_SEGMENT;
    ring_mask_map = DEFAULT_MASK_MAP;
    ring_tile_enable = DEFAULT_TILE_ENABLE;
    last_write_ring_edge = -10;
    ring_recovering = 1'b1;
    ring_reset_edge = 0;
    ring_fall_time = 0.0;
    ring_release_time = 0.0;
    ring_ready_rise_time = 0.0;
    last_ring_edge_time = 0.0;
    ring_hold_previous = 1'b0;
    ring_hold_beat = '0;
    ring_out_ready_run = 0;
    ring_stall = 0;
    ring_beats_passed = 0;
    ring_rise_edge = 0;
    ring_first_entry = 0;
    ring_background = 1'b0;
  endtask

  // Shift cycles in the first reset leave the flops of the netlist's chains
  // at random values and make the RTL's clock gates load every register, so
  // nothing is judged while they run, and both resets are timed again from
  // their end.
  task automatic shift_in_reset();
    core_phase();
    scan_in = 4'(random32());
    scan_en = 1'b1;
    wait_cycles(16);
    core_phase();
    scan_en = 1'b0;
    scan_in = 4'd0;
    core_reset_begin();
    ring_reset_begin();
  endtask

  // both resets from time zero, then the defaults are in force
  task automatic start_up();
    if (test_mode) begin
      shift_in_reset();
    end
    #(reset_length);
    ring_reset_end();
    core_reset_end();
    expect_ready_rise(1'b1, 1'b1);
    wait_running();
    pin_latest("after the first reset");
  endtask

  // sustained traffic: A and B both valid every cycle on disjoint halves of the masks
  task automatic run_workload();
    longint window;
    longint peak;
    real start_ns;
    real end_ns;
    config_t setting;
    load_weights();
    extreme_percent = 2;
    traffic(100, 100, MASKS_SPLIT);
    auto_weights = 1'b1;
    weight_percent = 3;
    swap_percent = 50;
    wait_cycles(40);

    window = 4000;
    measure_first = core_edge + 2;
    measure_last = measure_first + window - 1;
    measuring = 1'b1;
    wait (core_edge >= measure_first);
    start_ns = last_core_edge_time;
    wait (core_edge >= measure_last + 1);
    end_ns = last_core_edge_time;
    measuring = 1'b0;
    stop_traffic();
    check_counters_idle();

    setting = latest_config();
    peak = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_exists(setting, slot)) begin
        peak += enabled_tiles(setting, slot) * LANES * COLUMNS;
      end
    end
    if (mac_total % window == 0) begin
      $display("FIGURE macs_per_cycle %0d", mac_total / window);
    end else begin
      $display("FIGURE macs_per_cycle %0.2f", real'(mac_total) / real'(window));
    end
    if (mac_total != peak * window) begin
      fail($sformatf("%0d MACs in %0d cycles, expected %0d per cycle", mac_total, window, peak));
    end
    if (latency_high < 0 || latency_low != latency_high) begin
      fail($sformatf("latency varied from %0d to %0d cycles", latency_low, latency_high));
    end else begin
      $display("FIGURE latency_cycles %0d", latency_low);
    end
    $display("FIGURE window_start_ns %0.1f", start_ns);
    $display("FIGURE window_end_ns %0.1f", end_ns);
    $display("FIGURE cycles %0d", core_edge);
  endtask

  // random masks that often name one segment together
  task automatic run_collisions();
    logic [31:0] value;
    load_weights();
    traffic(70, 85, MASKS_FEW);
    for (int round = 0; round < 10; round++) begin
      wait_cycles(120);
      ring_read(ADDR_COUNT_CONFLICT, value);
      ring_read(ADDR_COUNT_B, value);
    end
    traffic(80, 80, MASKS_RANDOM);
    wait_cycles(300);
    stop_traffic();
    check_counters_idle();

    // collisions on live segments only: tiles 8 and 9 are off, so half-row 4
    // is not live, and half-rows 4 to 7 share mask bits
    configure(4'b0010, {3'd3, 3'd3, 3'd2, 3'd2, 3'd4, 3'd5, 3'd1, 3'd0}, 16'hFFFF & ~16'h0300);
    traffic(75, 75, MASKS_FEW);
    wait_cycles(400);
    stop_traffic();
    check_counters_idle();
    if (counts[3] < 40) begin
      fail($sformatf("only %0d collisions in the last part of the run", counts[3]));
    end
  endtask

  // the largest sums of a whole-row segment: every product at -128 x -128, then 127 x -128
  task automatic extreme_sums();
    weight_t weight;
    token_t token;
    configure(4'b0010, DEFAULT_MASK_MAP, DEFAULT_TILE_ENABLE);
    for (int tile = 4; tile < 8; tile++) begin
      weight.data = {WEIGHTS{8'h80}};
      weight.tile = tile;
      weight.swap = tile == 7;
      weight.earliest = 0;
      w_queue.push_back(weight);
    end
    wait_weights_done();
    token = make_token(8'h04, 0);
    token.data = {32{8'h80}};
    a_queue.push_back(token);
    token = make_token(8'h04, 0);
    token.data = {32{8'h7F}};
    a_queue.push_back(token);
    stop_traffic();
    load_weights();
  endtask

  // half-row, whole-row and mixed segments under several mask maps
  task automatic run_segments();
    logic [3:0] segments [8];
    logic [23:0] maps [8];
    segments[0] = 4'hF;
    maps[0] = DEFAULT_MASK_MAP;
    segments[1] = 4'h0;
    maps[1] = {3'd0, 3'd1, 3'd2, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7};
    segments[2] = 4'h5;
    maps[2] = {3'd3, 3'd2, 3'd3, 3'd2, 3'd1, 3'd1, 3'd0, 3'd0};
    segments[3] = 4'hA;
    maps[3] = 24'd0;
    segments[4] = 4'h3;
    maps[4] = {3'd7, 3'd7, 3'd6, 3'd6, 3'd5, 3'd5, 3'd4, 3'd4};
    segments[5] = 4'hC;
    maps[5] = {3'd1, 3'd6, 3'd1, 3'd6, 3'd2, 3'd2, 3'd7, 3'd5};
    segments[6] = random32() % 16;
    maps[6] = random32() % (1 << 24);
    segments[7] = random32() % 16;
    maps[7] = random32() % (1 << 24);
    extreme_sums();
    extreme_percent = 10;
    for (int setting = 0; setting < 8; setting++) begin
      configure(segments[setting], maps[setting], DEFAULT_TILE_ENABLE);
      traffic(80, 80, setting % 2 == 0 ? MASKS_RANDOM : MASKS_FEW);
      wait_cycles(250);
      stop_traffic();
    end
    check_counters_idle();
  endtask

  // A swap beat accepted at a known edge W, with tokens on A for its segment
  // at W - 1 to W + 3 and on B for the rest.
  task automatic swap_boundary(int tile);
    config_t setting;
    logic [7:0] named;
    longint swap_at;
    setting = latest_config();
    named = 8'h01 << slot_mask_bit(setting, slot_of_tile(setting, tile));
    swap_at = core_edge + 4;
    w_queue.push_back(make_weight(tile, 1'b1, swap_at));
    for (longint at = swap_at - 1; at <= swap_at + 3; at++) begin
      a_queue.push_back(make_token(named | (random32() % 256 & ~used_bits(setting)), at));
      b_queue.push_back(make_token(~named & random32() % 256, at));
    end
    stop_traffic();
    if (weight_accept_log[weight_accept_log.size() - 1] != swap_at) begin
      fail($sformatf("swap beat taken at edge %0d, offered from %0d", weight_accept_log[weight_accept_log.size() - 1],
                     swap_at));
    end
  endtask

  // a swap beat followed at once by a beat for the same tile
  task automatic swap_then_write(int tile);
    config_t setting;
    logic [7:0] named;
    longint first_at;
    int partner;
    setting = latest_config();
    named = 8'h01 << slot_mask_bit(setting, slot_of_tile(setting, tile));
    partner = tile % 2 == 0 ? tile + 1 : tile - 1;
    first_at = core_edge + 4;
    w_queue.push_back(make_weight(tile, 1'b1, first_at));
    w_queue.push_back(make_weight(tile, 1'b0, first_at));
    for (longint at = first_at; at <= first_at + 8; at++) begin
      a_queue.push_back(make_token(named, at));
    end
    stop_traffic();
    if (weight_accept_log[weight_accept_log.size() - 1] != first_at + 2) begin
      fail($sformatf("second beat taken at edge %0d, expected %0d", weight_accept_log[weight_accept_log.size() - 1],
                     first_at + 2));
    end

    // a later swap from the partner tile brings the second beat in
    w_queue.push_back(make_weight(partner, 1'b1, 0));
    wait_weights_done();
    for (int count = 0; count < 4; count++) begin
      a_queue.push_back(make_token(named, 0));
    end
    stop_traffic();
  endtask

  task automatic run_weights();
    load_weights();
    traffic(60, 60, MASKS_RANDOM);
    auto_weights = 1'b1;
    weight_percent = 40;
    swap_percent = 40;
    wait_cycles(500);
    stop_traffic();

    swap_boundary(1);
    swap_boundary(14);
    configure(4'b1001, DEFAULT_MASK_MAP, DEFAULT_TILE_ENABLE);
    swap_boundary(2);
    swap_boundary(13);
    configure(DEFAULT_SEGMENT, DEFAULT_MASK_MAP, DEFAULT_TILE_ENABLE);
    for (int row = 0; row < 4; row += 3) begin
      for (int distance = 1; distance <= 2; distance++) begin
        if (!swap_boundary_seen[row][distance]) begin
          fail($sformatf("no token was accepted %0d cycles after a swap in row %0d", distance, row));
        end
      end
    end

    swap_then_write(5);
    swap_then_write(12);

    // writes and swaps reach a disabled tile and are used once it is enabled
    configure(DEFAULT_SEGMENT, DEFAULT_MASK_MAP, DEFAULT_TILE_ENABLE & ~16'h0040);
    w_queue.push_back(make_weight(6, 1'b1, 0));
    traffic(70, 70, MASKS_RANDOM);
    wait_cycles(60);
    configure(DEFAULT_SEGMENT, DEFAULT_MASK_MAP, DEFAULT_TILE_ENABLE);
    wait_cycles(60);
    stop_traffic();
    check_counters_idle();
  endtask

  function automatic logic [31:0] random_register(int address);
    if (address == ADDR_SEGMENT) return random32();
    if (address == ADDR_MASK_MAP) return random32();
    return random32() | (32'h1 << random_below(16));
  endfunction

  // One write per transfer after the configuration is pinned, so the beats
  // accepted before the readies fall have a single configuration to match in
  // every stage: slots, sums and the zero of a disabled tile.
  task automatic single_write_transfers();
    logic [31:0] values [6];
    int addresses [6];
    int opened;
    values[0] = 32'h5A5A;
    addresses[0] = ADDR_TILE_ENABLE;
    values[1] = 32'hF;
    addresses[1] = ADDR_SEGMENT;
    values[2] = 32'hA5F0;
    addresses[2] = ADDR_TILE_ENABLE;
    values[3] = 32'h6;
    addresses[3] = ADDR_SEGMENT;
    values[4] = 32'hFFFF;
    addresses[4] = ADDR_TILE_ENABLE;
    values[5] = 32'h0;
    addresses[5] = ADDR_SEGMENT;
    configure(DEFAULT_SEGMENT, DEFAULT_MASK_MAP, DEFAULT_TILE_ENABLE);
    traffic(100, 100, MASKS_RANDOM);
    for (int index = 0; index < 6; index++) begin
      wait_cycles(20 + random_below(10));
      opened = window_id;
      if (window_candidate_count[opened % 4] != 1) begin
        fail("bench: the configuration is not pinned before a single write");
      end
      ring_write(addresses[index], values[index]);
      wait_not_busy();
      if (window_id != opened + 1) begin
        fail($sformatf("one configuration write stopped the core %0d times", window_id - opened));
      end
      pin_latest("after a single configuration write");
    end
    stop_traffic();
  endtask

  task automatic run_config();
    int address;
    int first;
    int second;
    logic [47:0] beat;
    bit dropped;
    logic [3:0] dead;
    longint conflicts_before;
    load_weights();
    traffic(70, 70, MASKS_RANDOM);

    // writes during traffic, without waiting for busy
    for (int count = 0; count < 12; count++) begin
      address = random_below(3);
      ring_write(address, random_register(address));
      wait_cycles(random_below(80));
    end
    wait_not_busy();
    pin_latest("after STATUS.busy cleared");
    wait_cycles(50);

    // segment sizes and then the mask map one ring cycle later, at several
    // phases of the ring clock against the core clock
    for (int phase = 0; phase < 16; phase++) begin
      shift_ring_phase(period_ns * (0.1 + 0.011 * phase));
      ring_send(ring_beat(1'b0, 0, 1'b1, ADDR_SEGMENT, random32()), first);
      ring_send(ring_beat(1'b0, 0, 1'b1, ADDR_MASK_MAP, random32()), second);
      ring_wait(first, beat, dropped);
      ring_wait(second, beat, dropped);
      if (ring_entry_edge[second % RING_SERIALS] != ring_entry_edge[first % RING_SERIALS] + 1) begin
        fail("bench: the two configuration writes did not enter in successive ring cycles");
      end
      wait_not_busy();
      pin_latest("after back-to-back writes");
      wait_cycles(30);
    end

    // a tile that holds a nonzero partial sum is disabled and must add zero
    configure(DEFAULT_SEGMENT, DEFAULT_MASK_MAP, DEFAULT_TILE_ENABLE);
    wait_cycles(40);
    configure(DEFAULT_SEGMENT, DEFAULT_MASK_MAP, DEFAULT_TILE_ENABLE & ~16'h0102);
    wait_cycles(120);
    configure(4'b0100, DEFAULT_MASK_MAP, DEFAULT_TILE_ENABLE & ~16'h0E00);
    wait_cycles(120);
    stop_traffic();

    // half-row 1 and row 3 have no enabled tile: no result and no collision
    dead = 4'b1000;
    configure(dead, DEFAULT_MASK_MAP, DEFAULT_TILE_ENABLE & ~16'hF00C);
    conflicts_before = counts[3];
    for (int count = 0; count < 6; count++) begin
      a_queue.push_back(make_token(8'h42, 0));
      b_queue.push_back(make_token(count % 2 == 0 ? 8'h42 : 8'h02, 0));
    end
    stop_traffic();
    if (counts[3] != conflicts_before) begin
      fail("beats that meet only on segments that are not live were held");
    end
    a_queue.push_back(make_token(8'h45, 0));
    b_queue.push_back(make_token(8'h44, 0));
    stop_traffic();
    if (counts[3] != conflicts_before + 1) begin
      fail("beats that meet on a live segment were not held");
    end
    single_write_transfers();
    configure(DEFAULT_SEGMENT, DEFAULT_MASK_MAP, DEFAULT_TILE_ENABLE);
    check_counters_idle();
  endtask

  // reads and writes at this node and past it, with the next node stalling
  task automatic run_ring();
    logic [31:0] value;
    logic [47:0] beat;
    bit dropped;
    int serials [$];
    int serial;
    int address;
    load_weights();
    traffic(40, 40, MASKS_FEW);

    // this node
    ring_write(ADDR_SEGMENT, 32'hFFFF_FFF5);
    ring_read(ADDR_SEGMENT, value);
    if (value !== 32'h5) begin
      fail($sformatf("SEGMENT reads %h after writing FFFFFFF5", value));
    end
    for (address = 0; address < 64; address += (address < 9 ? 1 : 7)) begin
      ring_read(address, value);
    end
    ring_write(ADDR_STATUS, 32'hFFFF_FFFF);
    ring_write(ADDR_COUNT_A, 32'h1234_5678);
    ring_write(ADDR_COUNT_CONFLICT, 32'hFFFF_FFFF);
    ring_write(6'h21, 32'hFFFF_FFFF);
    ring_write(6'h3F, 32'hFFFF_FFFF);
    for (address = 0; address < 8; address++) begin
      ring_read(address, value);
    end
    ring_read(6'h21, value);
    wait_not_busy();
    pin_latest("after STATUS.busy cleared");

    // beats for later nodes, and beats already done, leave this node's registers alone
    for (int count = 0; count < 40; count++) begin
      if (count % 3 == 0) begin
        beat = ring_beat(1'b1, random_below(256), random32() % 2, random_below(3), random32());
      end else begin
        beat = ring_beat(1'b0, 1 + random_below(255), random32() % 2, random_below(8), random32());
      end
      ring_send(beat, serial);
      serials.push_back(serial);
    end
    while (serials.size() > 0) begin
      ring_wait(serials.pop_front(), beat, dropped);
    end
    done_beats_at_hop_zero();

    // back-to-back beats while the next node toggles its ready
    ring_out_percent = 50;
    for (int count = 0; count < 80; count++) begin
      address = random_below(10);
      if (count % 7 == 3) begin
        beat = ring_beat(1'b0, 0, 1'b1, random_below(3), random32());
      end else if (count % 5 == 1) begin
        beat = ring_beat(1'b0, 1 + random_below(8), random32() % 2, address, random32());
      end else begin
        beat = ring_beat(count % 11 == 0, 0, 1'b0, address, random32());
      end
      ring_send(beat, serial);
      serials.push_back(serial);
    end
    while (serials.size() > 0) begin
      ring_wait(serials.pop_front(), beat, dropped);
    end
    ring_out_percent = 100;

    // a write and a read of one register in successive ring cycles
    for (int count = 0; count < 4; count++) begin
      address = count % 3;
      ring_send(ring_beat(1'b0, 0, 1'b1, address, random32()), serial);
      ring_send(ring_beat(1'b0, 0, 1'b0, address, 32'd0), serial);
      ring_wait(serial, beat, dropped);
    end
    wait_not_busy();
    pin_latest("after STATUS.busy cleared");

    // counters read while they count
    traffic(70, 70, MASKS_FEW);
    for (int count = 0; count < 40; count++) begin
      ring_read(ADDR_COUNT_A + count % 4, value);
      wait_cycles(random_below(30));
    end
    stop_traffic();
    check_counters_idle();
    if (ring_beats_passed < 150) begin
      fail($sformatf("only %0d ring beats passed the node", ring_beats_passed));
    end
  endtask

  // Beats with the done flag set and a hop count of zero are passed on as
  // they are. The writes carry values that differ from the registers, and
  // the registers are read back afterwards.
  task automatic done_beats_at_hop_zero();
    int serials [$];
    int serial;
    logic [47:0] beat;
    bit dropped;
    logic [31:0] value;
    logic [31:0] current [3];
    current[0] = {28'd0, ring_segment};
    current[1] = {8'd0, ring_mask_map};
    current[2] = {16'd0, ring_tile_enable};
    for (int count = 0; count < 16; count++) begin
      if (count < 6) begin
        value = ~current[count % 3];
        beat = ring_beat(1'b1, 0, 1'b1, count % 3, value);
      end else begin
        beat = ring_beat(1'b1, 0, count % 2, random_below(8), random32());
      end
      ring_send(beat, serial);
      serials.push_back(serial);
    end
    while (serials.size() > 0) begin
      ring_wait(serials.pop_front(), beat, dropped);
    end
    for (int address = ADDR_SEGMENT; address <= ADDR_STATUS; address++) begin
      ring_read(address, value);
      if (address < ADDR_STATUS && value !== current[address]) begin
        fail($sformatf("register %0d reads %h after done beats, expected %h", address, value, current[address]));
      end
      if (address == ADDR_STATUS && value !== 32'd0) begin
        fail($sformatf("STATUS reads %h after done beats with no configuration write", value));
      end
    end
  endtask

  // reads on the ring in the background, so that resets meet ring traffic

  task automatic background_reads();
    logic [31:0] value;
    ring_background = 1'b1;
    fork
      while (ring_background) begin
        ring_read(random_below(10), value);
      end
    join_none
  endtask

  task automatic end_background_reads();
    ring_background = 1'b0;
    repeat (10) @(posedge ring_side_clk);
  endtask

  // a point in the core cycle away from both edges
  task automatic core_phase();
    @(posedge clk);
    #(period_ns * 0.3);
  endtask

  task automatic reset_core_alone();
    core_phase();
    core_reset_begin();
    fork
      begin
        #(reset_length);
        core_reset_end();
      end
      begin
        wait_cycles(5);
        queue_all_weights();
      end
    join
    expect_ready_rise(1'b1, 1'b0);
    wait_running();
    pin_latest("after rst_n");
  endtask

  task automatic reset_ring_alone();
    int serial;
    core_phase();
    ring_reset_begin();
    for (int count = 0; count < 3; count++) begin
      ring_send(ring_beat(1'b0, 0, 1'b0, ADDR_MASK_MAP, 32'd0), serial);
    end
    #(reset_length);
    ring_reset_end();
    expect_ready_rise(1'b1, 1'b1);
    wait_running();
    pin_latest("after ring_rst_n");
  endtask

  task automatic reset_both();
    core_phase();
    core_reset_begin();
    ring_reset_begin();
    fork
      begin
        #(reset_length);
        core_reset_end();
        ring_reset_end();
      end
      begin
        wait_cycles(5);
        queue_all_weights();
      end
    join
    expect_ready_rise(1'b1, 1'b1);
    wait_running();
    pin_latest("after both resets");
  endtask

  // a configuration write enters the node, and a reset falls a given number
  // of core cycles later
  task automatic write_then_wait(int offset);
    int serial;
    int address;
    real entered;
    address = random_below(3);
    entered = last_config_write_time;
    ring_send(ring_beat(1'b0, 0, 1'b1, address, random_register(address)), serial);
    while (last_config_write_time == entered) begin
      @(posedge clk);
    end
    @(posedge ring_side_clk);
    wait_cycles(offset);
    #(period_ns * 0.3);
  endtask

  task automatic pulse_core_reset_with_write();
    logic [31:0] value;
    core_phase();
    core_reset_begin();
    fork
      begin
        #(reset_length);
        core_reset_end();
      end
      begin
        #(8.0);
        ring_write(ADDR_MASK_MAP, random32());
      end
    join
    if (last_config_write_time >= core_release_time) begin
      fail("bench: the ring write was not made while rst_n was held");
    end
    expect_ready_rise(1'b1, 1'b0);
    wait_running();
    pin_latest("a ring write made while rst_n was held");
    wait_not_busy();
  endtask

  task automatic single_transfers(int count);
    int address;
    for (int index = 0; index < count; index++) begin
      address = random_below(3);
      ring_write(address, random_register(address));
      wait_not_busy();
      pin_latest("after STATUS.busy cleared");
    end
  endtask

  // A ring reset several times the minimum length while every counter moves,
  // then counter reads from the first ring edge that takes a beat. The mirror
  // must not show a snapshot taken before or during the reset.
  task automatic mirror_after_ring_reset(real length_factor);
    int serials [$];
    int serial;
    logic [47:0] beat;
    bit dropped;
    int address;
    int zeros;
    traffic(100, 100, MASKS_RANDOM);
    auto_weights = 1'b1;
    weight_percent = 100;
    swap_percent = 0;
    wait_cycles(60);
    core_phase();
    ring_reset_begin();
    repeat (4) @(posedge ring_side_clk);
    for (int count = 0; count < 24; count++) begin
      address = count % 2 == 0 ? ADDR_COUNT_WEIGHT : ADDR_COUNT_A + (count / 2) % 4;
      ring_send(ring_beat(1'b0, 0, 1'b0, address, 32'd0), serial);
      serials.push_back(serial);
    end
    #(length_factor * reset_length);
    ring_reset_end();
    expect_ready_rise(1'b1, 1'b1);
    wait_running();
    pin_latest("after a long ring_rst_n");
    zeros = 0;
    while (serials.size() > 0) begin
      ring_wait(serials.pop_front(), beat, dropped);
      if (dropped) begin
        fail("a counter read queued during ring_rst_n was dropped");
      end else if (beat[31:0] == 32'd0) begin
        zeros++;
      end
    end
    if (ring_first_entry != ring_rise_edge) begin
      fail("bench: the counter reads did not start at the rise of ring_in_ready");
    end
    if (zeros == 24) begin
      fail("every counter read after the ring reset returned zero");
    end
    stop_traffic();
    check_counters_idle();
  endtask

  task automatic run_resets();

    // each reset alone in mid-traffic; every port is offered a beat throughout
    load_weights();
    traffic(100, 100, MASKS_RANDOM);
    auto_weights = 1'b1;
    weight_percent = 50;
    swap_percent = 30;
    background_reads();
    wait_cycles(60);
    reset_core_alone();
    if (a_first_edge != core_rise_edge || w_first_edge != core_rise_edge) begin
      fail($sformatf("first A beat taken at edge %0d and weight beat at %0d, the readies rose for edge %0d",
                     a_first_edge, w_first_edge, core_rise_edge));
    end
    wait_weights_done();
    wait_cycles(80);

    configure(4'b0101, {3'd1, 3'd0, 3'd3, 3'd2, 3'd5, 3'd4, 3'd7, 3'd6}, 16'hFFFF);
    wait_cycles(40);
    reset_ring_alone();
    repeat (2) @(posedge ring_side_clk);
    if (ring_first_entry != ring_rise_edge) begin
      fail($sformatf("ring beat taken at ring edge %0d, ring_in_ready rose for edge %0d", ring_first_entry,
                     ring_rise_edge));
    end
    wait_cycles(80);

    reset_both();
    if (a_first_edge != core_rise_edge || w_first_edge != core_rise_edge) begin
      fail($sformatf("first A beat taken at edge %0d and weight beat at %0d, the readies rose for edge %0d",
                     a_first_edge, w_first_edge, core_rise_edge));
    end
    wait_weights_done();
    wait_cycles(80);
    end_background_reads();
    stop_traffic();
    check_counters_idle();
    mirror_after_ring_reset(4.0);
    mirror_after_ring_reset(6.3);

    // odd and even numbers of transfers before each reset
    traffic(50, 50, MASKS_RANDOM);
    for (int transfers = 1; transfers <= 4; transfers++) begin
      single_transfers(transfers);
      pulse_core_reset_with_write();
      wait_cycles(30);
    end
    for (int transfers = 1; transfers <= 4; transfers++) begin
      single_transfers(transfers);
      reset_ring_alone();
      wait_cycles(30);
    end

    // a reset in each core cycle of a configuration transfer
    for (int offset = 0; offset < 72; offset++) begin
      write_then_wait(offset);
      core_reset_begin();
      #(reset_length);
      core_reset_end();
      expect_ready_rise(1'b1, 1'b0);
      wait_running();
      pin_latest("rst_n during a configuration transfer");
      wait_not_busy();
    end
    for (int offset = 0; offset < 72; offset++) begin
      write_then_wait(offset);
      ring_reset_begin();
      #(reset_length);
      ring_reset_end();
      expect_ready_rise(1'b1, 1'b1);
      wait_running();
      pin_latest("ring_rst_n during a configuration transfer");
    end
    stop_traffic();
    load_weights();
    traffic(60, 60, MASKS_RANDOM);
    wait_cycles(100);
    stop_traffic();
    check_counters_idle();
  endtask

  // Configuration transfers with the core clock slower than the ring: writes
  // in successive ring cycles and at growing gaps, each followed by a STATUS
  // poll, with tokens flowing so that those after busy clears are checked
  // against the new configuration alone.
  task automatic run_transfers();
    int serials [$];
    int serial;
    int address;
    logic [47:0] beat;
    bit dropped;
    load_weights();
    traffic(80, 80, MASKS_RANDOM);
    single_transfers(4);

    for (int round = 0; round < 20; round++) begin
      shift_ring_phase(period_ns * 0.071 * round);
      for (int count = 0; count < 2 + round % 2; count++) begin
        address = (round + count) % 3;
        ring_send(ring_beat(1'b0, 0, 1'b1, address, random_register(address)), serial);
        serials.push_back(serial);
      end
      while (serials.size() > 0) begin
        ring_wait(serials.pop_front(), beat, dropped);
      end
      wait_not_busy();
      pin_latest("after writes in successive ring cycles");
      wait_cycles(random_below(6));
    end

    for (int gap = 1; gap <= 8; gap++) begin
      address = random_below(3);
      ring_send(ring_beat(1'b0, 0, 1'b1, address, random_register(address)), serial);
      repeat (gap) @(posedge ring_side_clk);
      address = random_below(3);
      ring_send(ring_beat(1'b0, 0, 1'b1, address, random_register(address)), serial);
      ring_wait(serial, beat, dropped);
      wait_not_busy();
      pin_latest("after two writes a few ring cycles apart");
    end
    configure(DEFAULT_SEGMENT, DEFAULT_MASK_MAP, DEFAULT_TILE_ENABLE);
    stop_traffic();
    check_counters_idle();
  endtask

  // With test_mode high the ring side runs on clk, which the bench drives at
  // the capture period while ring_clk stays low.
  task automatic run_testmode();
    logic [31:0] value;
    load_weights();
    traffic(60, 60, MASKS_RANDOM);
    configure(4'b0110, {3'd0, 3'd1, 3'd2, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7}, 16'hF7EF);
    wait_cycles(30);
    ring_write(ADDR_SEGMENT, 32'hFFFF_FFF9);
    ring_read(ADDR_SEGMENT, value);
    if (value !== 32'h9) begin
      fail($sformatf("SEGMENT reads %h after writing FFFFFFF9", value));
    end
    wait_not_busy();
    pin_latest("after STATUS.busy cleared");
    done_beats_at_hop_zero();
    for (int count = 0; count < 12; count++) begin
      ring_read(ADDR_COUNT_A + count % 4, value);
      wait_cycles(random_below(4));
    end
    configure(DEFAULT_SEGMENT, DEFAULT_MASK_MAP, DEFAULT_TILE_ENABLE);
    wait_cycles(20);
    reset_core_alone();
    wait_weights_done();
    wait_cycles(20);
    reset_ring_alone();
    wait_cycles(20);
    stop_traffic();
    check_counters_idle();
  endtask

  // replay of the case that the reference model wrote
  string words [$];

  function automatic void split_words(string line);
    string word;
    words.delete();
    word = "";
    for (int index = 0; index < line.len(); index++) begin
      if (line[index] == 8'h20 || line[index] == 8'h09 || line[index] == 8'h0A || line[index] == 8'h0D) begin
        if (word.len() > 0) begin
          words.push_back(word);
        end
        word = "";
      end else begin
        word = {word, line.substr(index, index)};
      end
    end
    if (word.len() > 0) begin
      words.push_back(word);
    end
  endfunction

  function automatic logic [511:0] hex_value(string word);
    logic [511:0] value;
    value = '0;
    if ($sscanf(word, "%h", value) != 1) begin
      fail($sformatf("case file: '%s' is not a hex number", word));
    end
    return value;
  endfunction

  task automatic run_model();
    int file;
    int record;
    string line;
    string path;
    logic [3:0] case_segment;
    logic [23:0] case_map;
    logic [15:0] case_enable;
    weight_t case_weights [$];
    longint weight_accepts [$];
    token_t case_a [$];
    token_t case_b [$];
    longint token_accept [256];
    bit token_listed [256];
    longint result_cycle [$];
    int result_slot [$];
    logic [7:0] result_tag [$];
    logic [COLUMNS*SUM_BITS-1:0] result_sums [$];
    logic [COLUMNS*SUM_BITS-1:0] sums;
    longint case_counts [4];
    longint last_cycle;
    longint base;
    int logged;
    int next;
    bit have_config;
    bit have_counters;
    bit have_end;
    logic [SLOTS-1:0] expected_valid;
    weight_t weight;
    token_t token;

    have_config = 1'b0;
    have_counters = 1'b0;
    have_end = 1'b0;
    last_cycle = 0;
    for (int tag = 0; tag < 256; tag++) begin
      token_listed[tag] = 1'b0;
      token_accept[tag] = 0;
    end
    if (!$value$plusargs("case=%s", path)) begin
      path = "tests/cases/mxu_replay.hex";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open the case file %s", path));
      return;
    end
    while (!have_end && $fgets(line, file) != 0) begin
      split_words(line);
      if (words.size() == 0 || words[0].substr(0, 0) == "#") begin
        continue;
      end
      record = int'(hex_value(words[0]));
      if ((record == 1 && words.size() != 4) || (record == 2 && words.size() != 6) ||
          ((record == 3 || record == 4) && words.size() != 6) || (record == 5 && words.size() != 4 + COLUMNS) ||
          (record == 6 && words.size() != 6) || record > 6) begin
        fail($sformatf("case file: malformed line '%s'", line));
        continue;
      end
      case (record)
        0: have_end = 1'b1;
        1: begin
          case_segment = hex_value(words[1]);
          case_map = hex_value(words[2]);
          case_enable = hex_value(words[3]);
          have_config = 1'b1;
        end
        2: begin
          weight.earliest = hex_value(words[1]);
          weight.tile = hex_value(words[2]);
          weight.swap = hex_value(words[3]);
          weight.data = hex_value(words[5]);
          case_weights.push_back(weight);
          weight_accepts.push_back(longint'(hex_value(words[4])));
        end
        3, 4: begin
          token.earliest = hex_value(words[1]);
          token.mask = hex_value(words[2]);
          token.tag = hex_value(words[3]);
          token.data = hex_value(words[5]);
          token_listed[token.tag] = 1'b1;
          token_accept[token.tag] = longint'(hex_value(words[4]));
          if (record == 3) begin
            case_a.push_back(token);
          end else begin
            case_b.push_back(token);
          end
        end
        5: begin
          result_cycle.push_back(longint'(hex_value(words[1])));
          result_slot.push_back(int'(hex_value(words[2])));
          result_tag.push_back(hex_value(words[3]));
          for (int column = 0; column < COLUMNS; column++) begin
            sums[column*SUM_BITS +: SUM_BITS] = hex_value(words[4 + column]);
          end
          result_sums.push_back(sums);
          if (result_cycle[result_cycle.size() - 1] > last_cycle) begin
            last_cycle = result_cycle[result_cycle.size() - 1];
          end
        end
        6: begin
          for (int counter = 0; counter < 4; counter++) begin
            case_counts[counter] = longint'(hex_value(words[1 + counter]));
          end
          have_counters = 1'b1;
        end
        default: ;
      endcase
    end
    $fclose(file);
    if (!have_config || !have_counters || !have_end || result_cycle.size() == 0) begin
      fail($sformatf("case file %s is incomplete", path));
      return;
    end

    configure(case_segment, case_map, case_enable);
    base = core_edge + 10;
    logged = weight_accept_log.size();
    foreach (case_weights[index]) begin
      weight = case_weights[index];
      weight.earliest = base + longint'(weight.earliest);
      w_queue.push_back(weight);
    end
    foreach (case_a[index]) begin
      token = case_a[index];
      token.earliest = base + longint'(token.earliest);
      a_queue.push_back(token);
    end
    foreach (case_b[index]) begin
      token = case_b[index];
      token.earliest = base + longint'(token.earliest);
      b_queue.push_back(token);
    end

    // every edge of the case against the model's results
    next = 0;
    for (longint at = base; at <= base + last_cycle + 2; at++) begin
      wait (core_edge >= at);
      if (observed_edge[at % 64] != at) begin
        fail("bench: replay fell behind the simulation");
        return;
      end
      expected_valid = '0;
      while (next < result_cycle.size() && base + result_cycle[next] == at) begin
        expected_valid[result_slot[next]] = 1'b1;
        if (observed_tag[at % 64][8*result_slot[next] +: 8] !== result_tag[next] ||
            observed_sum[at % 64][result_slot[next]*COLUMNS*SUM_BITS +: COLUMNS*SUM_BITS] !== result_sums[next]) begin
          fail($sformatf("case cycle %0d slot %0d: tag %h sums %h, the model gives tag %h sums %h", result_cycle[next],
                         result_slot[next], observed_tag[at % 64][8*result_slot[next] +: 8],
                         observed_sum[at % 64][result_slot[next]*COLUMNS*SUM_BITS +: COLUMNS*SUM_BITS],
                         result_tag[next], result_sums[next]));
        end
        next++;
      end
      if (observed_valid[at % 64] !== expected_valid) begin
        fail($sformatf("case cycle %0d: res_valid %b, the model gives %b", at - base, observed_valid[at % 64],
                       expected_valid));
      end
    end
    stop_traffic();

    for (int tag = 0; tag < 256; tag++) begin
      if (token_listed[tag] && tag_edge[tag] != base + token_accept[tag]) begin
        fail($sformatf("case token %0d accepted at cycle %0d, the model gives %0d", tag, tag_edge[tag] - base,
                       token_accept[tag]));
      end
    end
    if (weight_accept_log.size() - logged != weight_accepts.size()) begin
      fail($sformatf("%0d weight beats accepted, the case has %0d", weight_accept_log.size() - logged,
                     weight_accepts.size()));
    end else begin
      foreach (weight_accepts[index]) begin
        if (weight_accept_log[logged + index] != base + weight_accepts[index]) begin
          fail($sformatf("case weight beat %0d accepted at cycle %0d, the model gives %0d", index,
                         weight_accept_log[logged + index] - base, weight_accepts[index]));
        end
      end
    end
    for (int counter = 0; counter < 4; counter++) begin
      if (counts[counter] != case_counts[counter]) begin
        fail($sformatf("counter %0d is %0d after the case, the model gives %0d", counter, counts[counter],
                       case_counts[counter]));
      end
    end
    check_counters_idle();
    $display("case %s: %0d results over %0d cycles", path, result_cycle.size(), last_cycle);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    core_clock_given = $value$plusargs("core_ns=%f", period_ns);
    test_mode = test_name == "testmode";
    ring_period = test_mode ? period_ns : RING_PERIOD;
    stretch = period_ns > 1.0 ? period_ns : 1.0;
    reset_length = RESET_RING_CYCLES * ring_period + RESET_CORE_CYCLES * period_ns;
    init_bench();
    if (core_clock_given && test_name == "workload") begin
      fail("the workload must run at the stated core clock period");
    end
    run_clocks();
    run_monitors();
    fork
      begin
        #(100000.0 * stretch);
        fail("watchdog: the run did not end in time");
        finish_run();
      end
    join_none

    start_up();
    case (test_name)
      "workload": run_workload();
      "collisions": run_collisions();
      "segments": run_segments();
      "weights": run_weights();
      "config": run_config();
      "ring": run_ring();
      "resets": run_resets();
      "model": run_model();
      "transfers": run_transfers();
      "testmode": run_testmode();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    if (transfer_length_errors > 1) begin
      $display("%0d configuration transfers stopped the core for a time out of range", transfer_length_errors);
    end
    $display("run %s: %0d results checked, %0d with unknown sums, %0d core edges, %0d ring beats", test_name,
             results_seen, unknown_sums_seen, core_edge, ring_beats_passed);
    $display("%0d configuration windows opened with more than one possible configuration", open_choices);
    $display("readies rose at most %0.1f ns after rst_n and %0.1f ns after ring_rst_n", slowest_core_rise,
             slowest_ring_rise);
    finish_run();
  end

endmodule
