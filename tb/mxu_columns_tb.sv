// Weight and result layout of mxu at a tile width other than four columns,
// set for the top, every tile and this bench by the macro MXU_COLUMNS
`timescale 1ns/1ps

`include "mxu_columns.vh"

module mxu_columns_tb;

  localparam int COLUMNS = `MXU_COLUMNS;
  localparam int TILES = 16;
  localparam int SLOTS = 8;
  localparam int LANES = 8;
  localparam int LATENCY = 8;
  localparam int SUM_BITS = 21;
  localparam int WEIGHT_BITS = 64 * COLUMNS;
  localparam int RESULT_BITS = SLOTS * COLUMNS * SUM_BITS;
  localparam int WAIT_LIMIT = 200;
  localparam int ERROR_LIMIT = 20;
  localparam real TIMEOUT_NS = 20000.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic tok_a_valid = 1'b0;
  wire tok_a_ready;
  logic [255:0] tok_a_data = '0;
  logic [7:0] tok_a_mask = '0;
  logic [7:0] tok_a_tag = '0;
  wire tok_b_ready;
  logic wt_valid = 1'b0;
  wire wt_ready;
  logic [WEIGHT_BITS-1:0] wt_data = '0;
  logic [3:0] wt_tile = '0;
  logic wt_swap = 1'b0;
  wire [SLOTS-1:0] res_valid;
  wire [8*SLOTS-1:0] res_tag;
  wire [RESULT_BITS-1:0] res_sum;
  wire ring_in_ready;
  wire ring_out_valid;
  wire [47:0] ring_out_data;
  wire [3:0] scan_out;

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
    .tok_b_valid(1'b0),
    .tok_b_ready(tok_b_ready),
    .tok_b_data(256'd0),
    .tok_b_mask(8'd0),
    .tok_b_tag(8'd0),
    .wt_valid(wt_valid),
    .wt_ready(wt_ready),
    .wt_data(wt_data),
    .wt_tile(wt_tile),
    .wt_swap(wt_swap),
    .res_valid(res_valid),
    .res_tag(res_tag),
    .res_sum(res_sum),
    .ring_in_valid(1'b0),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(48'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(1'b1),
    .ring_out_data(ring_out_data),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  // clocks
  always #0.5 clk = ~clk;

  initial begin
    #2.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  longint core_edge = 0;

  always @(posedge clk) begin
    core_edge <= core_edge + 1;
  end

  initial begin
    #(TIMEOUT_NS);
    $fatal(1, "COLUMNS FAIL: timeout at %0.1f ns", $realtime);
  end

  // reporting
  int errors = 0;
  int checks = 0;
  int product_checks = 0;
  int tokens = 0;

  function automatic void fail(input string message);
    errors++;
    $error("%s", message);
    if (errors >= ERROR_LIMIT) begin
      $fatal(1, "COLUMNS FAIL: stopped after %0d errors", errors);
    end
  endfunction

  // test values
  // Maps a code to a nonzero byte, one to one over 254 codes.
  function automatic int spread(input int code);
    code = code % 254;
    return code < 127 ? code - 127 : code - 126;
  endfunction

  // Tile 0 meets -128 with -128 at w(0,0) and lane 0, the largest product.
  function automatic int weight_value(input int tile, input int lane, input int column);
    int index;
    index = (tile * LANES + lane) * COLUMNS + column;
    return index == 0 ? -128 : spread(index * 37 + 11);
  endfunction

  function automatic int activation_value(input int chunk, input int lane);
    return chunk == 0 && lane == 0 ? -128 : spread((chunk * LANES + lane) * 53 + 7);
  endfunction

  // weight model
  int shadow [TILES][LANES][COLUMNS];
  int active [TILES][LANES][COLUMNS];

  task automatic send_weight(input int tile, input logic [WEIGHT_BITS-1:0] data, input bit swap);
    int segment_start;
    wt_valid = 1'b1;
    wt_tile = tile;
    wt_data = data;
    wt_swap = swap;
    for (int waited = 0; wt_ready !== 1'b1; waited++) begin
      if (waited == WAIT_LIMIT) begin
        $fatal(1, "COLUMNS FAIL: wt_ready low for %0d cycles", WAIT_LIMIT);
      end
      @(negedge clk);
    end

    for (int lane = 0; lane < LANES; lane++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        shadow[tile][lane][column] = $signed(data[(lane * COLUMNS + column) * 8 +: 8]);
      end
    end
    if (swap) begin
      segment_start = tile - tile % 2;
      active[segment_start] = shadow[segment_start];
      active[segment_start + 1] = shadow[segment_start + 1];
    end

    @(negedge clk);
    wt_valid = 1'b0;
  endtask

  // token bookkeeping
  typedef struct {
    longint accept_edge;
    logic [7:0] tag;
    int group;
    int lane;
    int weight_lane;
    int weight_column;
    int sums [SLOTS][COLUMNS];
  } entry_t;

  entry_t pending [$];

  // Every row is two half-row segments under the reset configuration, and
  // half-row h reports in slot h.
  function automatic void predict(input logic [255:0] data, ref entry_t entry);
    int tile;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        entry.sums[slot][column] = 0;
        for (int chunk = 2 * (slot % 2); chunk < 2 * (slot % 2) + 2; chunk++) begin
          tile = 4 * (slot / 2) + chunk;
          for (int lane = 0; lane < LANES; lane++) begin
            entry.sums[slot][column] += $signed(data[64 * chunk + 8 * lane +: 8]) * active[tile][lane][column];
          end
        end
      end
    end
  endfunction

  task automatic send_token(input int group, input int lane, input int weight_lane, input int weight_column);
    entry_t entry;
    logic [255:0] data;
    data = '0;
    for (int chunk = group; chunk < 4; chunk += 2) begin
      data[64 * chunk + 8 * lane +: 8] = activation_value(chunk, lane);
    end

    tok_a_valid = 1'b1;
    tok_a_data = data;
    tok_a_mask = 8'hFF;
    tok_a_tag = tokens[7:0];
    for (int waited = 0; tok_a_ready !== 1'b1; waited++) begin
      if (waited == WAIT_LIMIT) begin
        $fatal(1, "COLUMNS FAIL: tok_a_ready low for %0d cycles", WAIT_LIMIT);
      end
      @(negedge clk);
    end

    entry.accept_edge = core_edge + 1;
    entry.tag = tokens[7:0];
    entry.group = group;
    entry.lane = lane;
    entry.weight_lane = weight_lane;
    entry.weight_column = weight_column;
    predict(data, entry);
    pending.push_back(entry);
    tokens++;

    @(negedge clk);
    tok_a_valid = 1'b0;
  endtask

  // result checks
  // Outputs are read mid-cycle. A beat taken at edge n shows its sums
  // between edges n + 7 and n + 8.
  bit watching = 1'b0;

  function automatic void check_entry(input entry_t entry);
    logic [SUM_BITS-1:0] field;
    int tile;
    string source;
    if (res_valid !== 8'hFF) begin
      fail($sformatf("res_valid %b for tag %0d, expected all slots", res_valid, entry.tag));
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (res_tag[8 * slot +: 8] !== entry.tag) begin
        fail($sformatf("slot %0d tag %h, expected %h", slot, res_tag[8 * slot +: 8], entry.tag));
      end
      tile = 4 * (slot / 2) + 2 * (slot % 2) + entry.group;
      source = $sformatf("tile %0d (r%0d c%0d) w(%0d,%0d), lane %0d", tile, tile / 4, tile % 4,
                         entry.weight_lane, entry.weight_column, entry.lane);
      for (int column = 0; column < COLUMNS; column++) begin
        field = res_sum[(slot * COLUMNS + column) * SUM_BITS +: SUM_BITS];
        checks++;
        if (entry.sums[slot][column] != 0) begin
          product_checks++;
        end
        if ($isunknown(field)) begin
          fail($sformatf("%s: slot %0d column %0d sum has unknown bits (%b)", source, slot, column, field));
        end else if (int'($signed(field)) != entry.sums[slot][column]) begin
          fail($sformatf("%s: slot %0d column %0d sum %0d, expected %0d", source, slot, column,
                         int'($signed(field)), entry.sums[slot][column]));
        end
      end
    end
  endfunction

  always @(negedge clk) begin
    if (watching) begin
      if (pending.size() > 0 && pending[0].accept_edge + LATENCY - 1 == core_edge) begin
        check_entry(pending.pop_front());
      end else if (res_valid !== '0) begin
        fail($sformatf("res_valid %b with no result due", res_valid));
      end
    end
  end

  // test
  initial begin
    logic [WEIGHT_BITS-1:0] beat;

    // Both resets are held for over twice their 44 ns minimum.
    #100;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    @(negedge clk);
    for (int waited = 0; tok_a_ready !== 1'b1 || wt_ready !== 1'b1; waited++) begin
      if (waited == WAIT_LIMIT) begin
        $fatal(1, "COLUMNS FAIL: readies low %0d cycles after the resets", WAIT_LIMIT);
      end
      @(negedge clk);
    end
    watching = 1'b1;

    // One weight byte a tile, swapped in by the second tile of each half-row
    for (int weight_lane = 0; weight_lane < LANES; weight_lane++) begin
      for (int weight_column = 0; weight_column < COLUMNS; weight_column++) begin
        for (int tile = 0; tile < TILES; tile++) begin
          beat = '0;
          beat[(weight_lane * COLUMNS + weight_column) * 8 +: 8] = weight_value(tile, weight_lane, weight_column);
          send_weight(tile, beat, tile % 2 == 1);
        end
        repeat (2) @(negedge clk);

        // Chunks 0 and 2 and then 1 and 3, so one tile of each half-row is fed.
        for (int group = 0; group < 2; group++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            send_token(group, lane, weight_lane, weight_column);
          end
        end
      end
    end

    repeat (LATENCY + 2) @(negedge clk);
    if (pending.size() != 0) begin
      fail($sformatf("%0d results never arrived", pending.size()));
    end
    if (product_checks != TILES * LANES * COLUMNS) begin
      fail($sformatf("bench: %0d nonzero sums checked, expected %0d", product_checks, TILES * LANES * COLUMNS));
    end
    if (errors != 0) begin
      $fatal(1, "COLUMNS FAIL at COLUMNS = %0d: %0d errors in %0d checks", COLUMNS, errors, checks);
    end
    $display("COLUMNS PASS at COLUMNS = %0d: %0d sums checked (%0d products) from %0d tokens", COLUMNS, checks,
             product_checks, tokens);
    $finish;
  end

endmodule
