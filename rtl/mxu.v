// Top level of the matrix engine

`include "mxu_columns.vh"

module mxu (
    input  wire                         clk,
    input  wire                         ring_clk,
    input  wire                         rst_n,
    input  wire                         ring_rst_n,
    input  wire                         tok_a_valid,
    output wire                         tok_a_ready,
    input  wire [255:0]                 tok_a_data,
    input  wire [7:0]                   tok_a_mask,
    input  wire [7:0]                   tok_a_tag,
    input  wire                         tok_b_valid,
    output wire                         tok_b_ready,
    input  wire [255:0]                 tok_b_data,
    input  wire [7:0]                   tok_b_mask,
    input  wire [7:0]                   tok_b_tag,
    input  wire                         wt_valid,
    output wire                         wt_ready,
    input  wire [64*`MXU_COLUMNS-1:0]   wt_data,
    input  wire [3:0]                   wt_tile,
    input  wire                         wt_swap,
    output wire [7:0]                   res_valid,
    output wire [63:0]                  res_tag,
    output wire [8*21*`MXU_COLUMNS-1:0] res_sum,
    input  wire                         ring_in_valid,
    output wire                         ring_in_ready,
    input  wire [47:0]                  ring_in_data,
    output wire                         ring_out_valid,
    input  wire                         ring_out_ready,
    output wire [47:0]                  ring_out_data,
    input  wire                         test_mode,
    input  wire                         scan_en,
    input  wire [3:0]                   scan_in,
    output wire [3:0]                   scan_out
);

    // Columns per tile come from a macro that every tile reads as well,
    // because a hard block is instantiated without parameter overrides.
    localparam COLUMNS = `MXU_COLUMNS;
    localparam PSUM_BITS = 19 * COLUMNS;
    localparam SLOT_BITS = 21 * COLUMNS;

    // Clocks and resets
    wire ring_clock;
    wire core_hold;
    wire core_reset;
    wire ring_hold;
    wire ring_reset;

    cell_clock_mux u_ring_clock_mux (
        .clk0    (ring_clk),
        .clk1    (clk),
        .select  (test_mode),
        .clk_out (ring_clock)
    );

    mxu_reset_sync u_core_reset_sync (
        .clk         (clk),
        .reset_n_pin (rst_n),
        .hold        (core_hold),
        .reset       (core_reset)
    );

    mxu_reset_sync u_ring_reset_sync (
        .clk         (ring_clock),
        .reset_n_pin (ring_rst_n),
        .hold        (ring_hold),
        .reset       (ring_reset)
    );

    // Register ring and configuration
    wire [3:0]  ring_segment;
    wire [23:0] ring_mask_map;
    wire [15:0] ring_tile_enable;
    wire        config_written;
    wire        config_busy;
    wire [31:0] mirror_a;
    wire [31:0] mirror_b;
    wire [31:0] mirror_weight;
    wire [31:0] mirror_conflict;
    wire        run;
    wire [3:0]  segment;
    wire [23:0] mask_map;
    wire [15:0] tile_enable;
    wire [31:0] count_a;
    wire [31:0] count_b;
    wire [31:0] count_weight;
    wire [31:0] count_conflict;

    mxu_ring_node u_ring_node (
        .clk             (ring_clock),
        .reset           (ring_reset),
        .hold            (ring_hold),
        .ring_in_valid   (ring_in_valid),
        .ring_in_ready   (ring_in_ready),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_ready  (ring_out_ready),
        .ring_out_data   (ring_out_data),
        .segment         (ring_segment),
        .mask_map        (ring_mask_map),
        .tile_enable     (ring_tile_enable),
        .config_written  (config_written),
        .busy            (config_busy),
        .count_a         (mirror_a),
        .count_b         (mirror_b),
        .count_weight    (mirror_weight),
        .count_conflict  (mirror_conflict)
    );

    mxu_ring_bridge u_ring_bridge (
        .ring_clk         (ring_clock),
        .ring_reset       (ring_reset),
        .ring_segment     (ring_segment),
        .ring_mask_map    (ring_mask_map),
        .ring_tile_enable (ring_tile_enable),
        .config_written   (config_written),
        .busy             (config_busy),
        .mirror_a         (mirror_a),
        .mirror_b         (mirror_b),
        .mirror_weight    (mirror_weight),
        .mirror_conflict  (mirror_conflict),
        .clk              (clk),
        .core_reset       (core_reset),
        .core_hold        (core_hold),
        .count_a          (count_a),
        .count_b          (count_b),
        .count_weight     (count_weight),
        .count_conflict   (count_conflict),
        .run              (run),
        .segment          (segment),
        .mask_map         (mask_map),
        .tile_enable      (tile_enable)
    );

    // Token ports
    wire         accept_a;
    wire         accept_b;
    wire         b_blocked;
    wire [255:0] operand_a;
    wire [255:0] operand_b;

    mxu_token_port u_port_a (
        .clk     (clk),
        .scan_en (scan_en),
        .run     (run),
        .blocked (1'b0),
        .valid   (tok_a_valid),
        .data    (tok_a_data),
        .ready   (tok_a_ready),
        .accept  (accept_a),
        .data_q  (operand_a)
    );

    mxu_token_port u_port_b (
        .clk     (clk),
        .scan_en (scan_en),
        .run     (run),
        .blocked (b_blocked),
        .valid   (tok_b_valid),
        .data    (tok_b_data),
        .ready   (tok_b_ready),
        .accept  (accept_b),
        .data_q  (operand_b)
    );

    // Issue
    wire [15:0] tile_select_b;
    wire [15:0] tile_valid;
    wire [3:0]  capture_enable;
    wire [3:0]  half_enable;
    wire [3:0]  sum_enable;
    wire [7:0]  slot_valid;
    wire [7:0]  slot_source;
    wire [7:0]  slot_tag_a;
    wire [7:0]  slot_tag_b;
    wire        count_a_inc;
    wire        count_b_inc;
    wire        count_weight_inc;
    wire        count_conflict_inc;

    mxu_issue u_issue (
        .clk                (clk),
        .reset              (core_reset),
        .run                (run),
        .segment            (segment),
        .mask_map           (mask_map),
        .tile_enable        (tile_enable),
        .tok_a_valid        (tok_a_valid),
        .tok_a_mask         (tok_a_mask),
        .tok_a_tag          (tok_a_tag),
        .tok_b_valid        (tok_b_valid),
        .tok_b_mask         (tok_b_mask),
        .tok_b_tag          (tok_b_tag),
        .accept_a           (accept_a),
        .accept_b           (accept_b),
        .b_blocked          (b_blocked),
        .tile_select_b      (tile_select_b),
        .tile_valid         (tile_valid),
        .capture_enable     (capture_enable),
        .half_enable        (half_enable),
        .sum_enable         (sum_enable),
        .slot_valid         (slot_valid),
        .slot_source        (slot_source),
        .slot_tag_a         (slot_tag_a),
        .slot_tag_b         (slot_tag_b),
        .count_a_inc        (count_a_inc),
        .count_b_inc        (count_b_inc),
        .count_conflict_inc (count_conflict_inc)
    );

    // Weight port
    wire [32*COLUMNS-1:0] weight_bus;
    wire [15:0]           load_low;
    wire [15:0]           load_high;
    wire [15:0]           swap;

    mxu_weight_port #(
        .COLUMNS (COLUMNS)
    ) u_weight_port (
        .clk        (clk),
        .reset      (core_reset),
        .scan_en    (scan_en),
        .run        (run),
        .segment    (segment),
        .wt_valid   (wt_valid),
        .wt_data    (wt_data),
        .wt_tile    (wt_tile),
        .wt_swap    (wt_swap),
        .wt_ready   (wt_ready),
        .count_inc  (count_weight_inc),
        .weight_bus (weight_bus),
        .load_low   (load_low),
        .load_high  (load_high),
        .swap       (swap)
    );

    // Counters
    mxu_counters u_counters (
        .clk                (clk),
        .reset              (core_reset),
        .count_a_inc        (count_a_inc),
        .count_b_inc        (count_b_inc),
        .count_weight_inc   (count_weight_inc),
        .count_conflict_inc (count_conflict_inc),
        .count_a            (count_a),
        .count_b            (count_b),
        .count_weight       (count_weight),
        .count_conflict     (count_conflict)
    );

    // Spine rows
    wire [8*SLOT_BITS-1:0] slot_sum;
    wire [255:0]           act_r0;
    wire [4*PSUM_BITS-1:0] psum_r0;
    wire [255:0]           act_r1;
    wire [4*PSUM_BITS-1:0] psum_r1;
    wire [255:0]           act_r2;
    wire [4*PSUM_BITS-1:0] psum_r2;
    wire [255:0]           act_r3;
    wire [4*PSUM_BITS-1:0] psum_r3;

    mxu_spine_row #(
        .COLUMNS (COLUMNS)
    ) u_spine_row_r0 (
        .clk            (clk),
        .scan_en        (scan_en),
        .whole_row      (segment[0]),
        .tile_enable    (tile_enable[0 +: 4]),
        .operand_a      (operand_a),
        .operand_b      (operand_b),
        .select_b       (tile_select_b[0 +: 4]),
        .act_data       (act_r0),
        .psum           (psum_r0),
        .capture_enable (capture_enable[0]),
        .half_enable    (half_enable[0]),
        .sum_enable     (sum_enable[0]),
        .west_sum       (slot_sum[SLOT_BITS*0 +: SLOT_BITS]),
        .east_sum       (slot_sum[SLOT_BITS*1 +: SLOT_BITS])
    );

    mxu_spine_row #(
        .COLUMNS (COLUMNS)
    ) u_spine_row_r1 (
        .clk            (clk),
        .scan_en        (scan_en),
        .whole_row      (segment[1]),
        .tile_enable    (tile_enable[4 +: 4]),
        .operand_a      (operand_a),
        .operand_b      (operand_b),
        .select_b       (tile_select_b[4 +: 4]),
        .act_data       (act_r1),
        .psum           (psum_r1),
        .capture_enable (capture_enable[1]),
        .half_enable    (half_enable[1]),
        .sum_enable     (sum_enable[1]),
        .west_sum       (slot_sum[SLOT_BITS*2 +: SLOT_BITS]),
        .east_sum       (slot_sum[SLOT_BITS*3 +: SLOT_BITS])
    );

    mxu_spine_row #(
        .COLUMNS (COLUMNS)
    ) u_spine_row_r2 (
        .clk            (clk),
        .scan_en        (scan_en),
        .whole_row      (segment[2]),
        .tile_enable    (tile_enable[8 +: 4]),
        .operand_a      (operand_a),
        .operand_b      (operand_b),
        .select_b       (tile_select_b[8 +: 4]),
        .act_data       (act_r2),
        .psum           (psum_r2),
        .capture_enable (capture_enable[2]),
        .half_enable    (half_enable[2]),
        .sum_enable     (sum_enable[2]),
        .west_sum       (slot_sum[SLOT_BITS*4 +: SLOT_BITS]),
        .east_sum       (slot_sum[SLOT_BITS*5 +: SLOT_BITS])
    );

    mxu_spine_row #(
        .COLUMNS (COLUMNS)
    ) u_spine_row_r3 (
        .clk            (clk),
        .scan_en        (scan_en),
        .whole_row      (segment[3]),
        .tile_enable    (tile_enable[12 +: 4]),
        .operand_a      (operand_a),
        .operand_b      (operand_b),
        .select_b       (tile_select_b[12 +: 4]),
        .act_data       (act_r3),
        .psum           (psum_r3),
        .capture_enable (capture_enable[3]),
        .half_enable    (half_enable[3]),
        .sum_enable     (sum_enable[3]),
        .west_sum       (slot_sum[SLOT_BITS*6 +: SLOT_BITS]),
        .east_sum       (slot_sum[SLOT_BITS*7 +: SLOT_BITS])
    );

    // Result registers
    mxu_result #(
        .COLUMNS (COLUMNS)
    ) u_result (
        .clk         (clk),
        .reset       (core_reset),
        .scan_en     (scan_en),
        .slot_valid  (slot_valid),
        .slot_source (slot_source),
        .slot_tag_a  (slot_tag_a),
        .slot_tag_b  (slot_tag_b),
        .slot_sum    (slot_sum),
        .res_valid   (res_valid),
        .res_tag     (res_tag),
        .res_sum     (res_sum)
    );

    // Tiles
    // The scan links follow the chain order through the array. Each link
    // carries all four chains.
    wire [3:0] scan_r0_c1;
    wire [3:0] scan_r0_c0;
    wire [3:0] scan_r1_c0;
    wire [3:0] scan_r1_c1;
    wire [3:0] scan_r2_c1;
    wire [3:0] scan_r2_c0;
    wire [3:0] scan_r3_c0;
    wire [3:0] scan_r3_c1;
    wire [3:0] scan_r3_c2;
    wire [3:0] scan_r3_c3;
    wire [3:0] scan_r2_c3;
    wire [3:0] scan_r2_c2;
    wire [3:0] scan_r1_c2;
    wire [3:0] scan_r1_c3;
    wire [3:0] scan_r0_c3;
    wire [3:0] scan_r0_c2;

    mxu_tile u_tile_r0_c0 (
        .clk       (clk),
        .rst       (core_reset),
        .enable    (tile_enable[0]),
        .act_valid (tile_valid[0]),
        .act_data  (act_r0[0 +: 64]),
        .wt_data   (weight_bus),
        .wt_load   ({load_high[0], load_low[0]}),
        .wt_swap   (swap[0]),
        .psum      (psum_r0[PSUM_BITS*0 +: PSUM_BITS]),
        .scan_en   (scan_en),
        .scan_in   (scan_r0_c1),
        .scan_out  (scan_r0_c0)
    );

    mxu_tile u_tile_r0_c1 (
        .clk       (clk),
        .rst       (core_reset),
        .enable    (tile_enable[1]),
        .act_valid (tile_valid[1]),
        .act_data  (act_r0[64 +: 64]),
        .wt_data   (weight_bus),
        .wt_load   ({load_high[1], load_low[1]}),
        .wt_swap   (swap[1]),
        .psum      (psum_r0[PSUM_BITS*1 +: PSUM_BITS]),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_r0_c1)
    );

    mxu_tile u_tile_r0_c2 (
        .clk       (clk),
        .rst       (core_reset),
        .enable    (tile_enable[2]),
        .act_valid (tile_valid[2]),
        .act_data  (act_r0[128 +: 64]),
        .wt_data   (weight_bus),
        .wt_load   ({load_high[2], load_low[2]}),
        .wt_swap   (swap[2]),
        .psum      (psum_r0[PSUM_BITS*2 +: PSUM_BITS]),
        .scan_en   (scan_en),
        .scan_in   (scan_r0_c3),
        .scan_out  (scan_r0_c2)
    );

    mxu_tile u_tile_r0_c3 (
        .clk       (clk),
        .rst       (core_reset),
        .enable    (tile_enable[3]),
        .act_valid (tile_valid[3]),
        .act_data  (act_r0[192 +: 64]),
        .wt_data   (weight_bus),
        .wt_load   ({load_high[3], load_low[3]}),
        .wt_swap   (swap[3]),
        .psum      (psum_r0[PSUM_BITS*3 +: PSUM_BITS]),
        .scan_en   (scan_en),
        .scan_in   (scan_r1_c3),
        .scan_out  (scan_r0_c3)
    );

    mxu_tile u_tile_r1_c0 (
        .clk       (clk),
        .rst       (core_reset),
        .enable    (tile_enable[4]),
        .act_valid (tile_valid[4]),
        .act_data  (act_r1[0 +: 64]),
        .wt_data   (weight_bus),
        .wt_load   ({load_high[4], load_low[4]}),
        .wt_swap   (swap[4]),
        .psum      (psum_r1[PSUM_BITS*0 +: PSUM_BITS]),
        .scan_en   (scan_en),
        .scan_in   (scan_r0_c0),
        .scan_out  (scan_r1_c0)
    );

    mxu_tile u_tile_r1_c1 (
        .clk       (clk),
        .rst       (core_reset),
        .enable    (tile_enable[5]),
        .act_valid (tile_valid[5]),
        .act_data  (act_r1[64 +: 64]),
        .wt_data   (weight_bus),
        .wt_load   ({load_high[5], load_low[5]}),
        .wt_swap   (swap[5]),
        .psum      (psum_r1[PSUM_BITS*1 +: PSUM_BITS]),
        .scan_en   (scan_en),
        .scan_in   (scan_r1_c0),
        .scan_out  (scan_r1_c1)
    );

    mxu_tile u_tile_r1_c2 (
        .clk       (clk),
        .rst       (core_reset),
        .enable    (tile_enable[6]),
        .act_valid (tile_valid[6]),
        .act_data  (act_r1[128 +: 64]),
        .wt_data   (weight_bus),
        .wt_load   ({load_high[6], load_low[6]}),
        .wt_swap   (swap[6]),
        .psum      (psum_r1[PSUM_BITS*2 +: PSUM_BITS]),
        .scan_en   (scan_en),
        .scan_in   (scan_r2_c2),
        .scan_out  (scan_r1_c2)
    );

    mxu_tile u_tile_r1_c3 (
        .clk       (clk),
        .rst       (core_reset),
        .enable    (tile_enable[7]),
        .act_valid (tile_valid[7]),
        .act_data  (act_r1[192 +: 64]),
        .wt_data   (weight_bus),
        .wt_load   ({load_high[7], load_low[7]}),
        .wt_swap   (swap[7]),
        .psum      (psum_r1[PSUM_BITS*3 +: PSUM_BITS]),
        .scan_en   (scan_en),
        .scan_in   (scan_r1_c2),
        .scan_out  (scan_r1_c3)
    );

    mxu_tile u_tile_r2_c0 (
        .clk       (clk),
        .rst       (core_reset),
        .enable    (tile_enable[8]),
        .act_valid (tile_valid[8]),
        .act_data  (act_r2[0 +: 64]),
        .wt_data   (weight_bus),
        .wt_load   ({load_high[8], load_low[8]}),
        .wt_swap   (swap[8]),
        .psum      (psum_r2[PSUM_BITS*0 +: PSUM_BITS]),
        .scan_en   (scan_en),
        .scan_in   (scan_r2_c1),
        .scan_out  (scan_r2_c0)
    );

    mxu_tile u_tile_r2_c1 (
        .clk       (clk),
        .rst       (core_reset),
        .enable    (tile_enable[9]),
        .act_valid (tile_valid[9]),
        .act_data  (act_r2[64 +: 64]),
        .wt_data   (weight_bus),
        .wt_load   ({load_high[9], load_low[9]}),
        .wt_swap   (swap[9]),
        .psum      (psum_r2[PSUM_BITS*1 +: PSUM_BITS]),
        .scan_en   (scan_en),
        .scan_in   (scan_r1_c1),
        .scan_out  (scan_r2_c1)
    );

    mxu_tile u_tile_r2_c2 (
        .clk       (clk),
        .rst       (core_reset),
        .enable    (tile_enable[10]),
        .act_valid (tile_valid[10]),
        .act_data  (act_r2[128 +: 64]),
        .wt_data   (weight_bus),
        .wt_load   ({load_high[10], load_low[10]}),
        .wt_swap   (swap[10]),
        .psum      (psum_r2[PSUM_BITS*2 +: PSUM_BITS]),
        .scan_en   (scan_en),
        .scan_in   (scan_r2_c3),
        .scan_out  (scan_r2_c2)
    );

    mxu_tile u_tile_r2_c3 (
        .clk       (clk),
        .rst       (core_reset),
        .enable    (tile_enable[11]),
        .act_valid (tile_valid[11]),
        .act_data  (act_r2[192 +: 64]),
        .wt_data   (weight_bus),
        .wt_load   ({load_high[11], load_low[11]}),
        .wt_swap   (swap[11]),
        .psum      (psum_r2[PSUM_BITS*3 +: PSUM_BITS]),
        .scan_en   (scan_en),
        .scan_in   (scan_r3_c3),
        .scan_out  (scan_r2_c3)
    );

    mxu_tile u_tile_r3_c0 (
        .clk       (clk),
        .rst       (core_reset),
        .enable    (tile_enable[12]),
        .act_valid (tile_valid[12]),
        .act_data  (act_r3[0 +: 64]),
        .wt_data   (weight_bus),
        .wt_load   ({load_high[12], load_low[12]}),
        .wt_swap   (swap[12]),
        .psum      (psum_r3[PSUM_BITS*0 +: PSUM_BITS]),
        .scan_en   (scan_en),
        .scan_in   (scan_r2_c0),
        .scan_out  (scan_r3_c0)
    );

    mxu_tile u_tile_r3_c1 (
        .clk       (clk),
        .rst       (core_reset),
        .enable    (tile_enable[13]),
        .act_valid (tile_valid[13]),
        .act_data  (act_r3[64 +: 64]),
        .wt_data   (weight_bus),
        .wt_load   ({load_high[13], load_low[13]}),
        .wt_swap   (swap[13]),
        .psum      (psum_r3[PSUM_BITS*1 +: PSUM_BITS]),
        .scan_en   (scan_en),
        .scan_in   (scan_r3_c0),
        .scan_out  (scan_r3_c1)
    );

    mxu_tile u_tile_r3_c2 (
        .clk       (clk),
        .rst       (core_reset),
        .enable    (tile_enable[14]),
        .act_valid (tile_valid[14]),
        .act_data  (act_r3[128 +: 64]),
        .wt_data   (weight_bus),
        .wt_load   ({load_high[14], load_low[14]}),
        .wt_swap   (swap[14]),
        .psum      (psum_r3[PSUM_BITS*2 +: PSUM_BITS]),
        .scan_en   (scan_en),
        .scan_in   (scan_r3_c1),
        .scan_out  (scan_r3_c2)
    );

    mxu_tile u_tile_r3_c3 (
        .clk       (clk),
        .rst       (core_reset),
        .enable    (tile_enable[15]),
        .act_valid (tile_valid[15]),
        .act_data  (act_r3[192 +: 64]),
        .wt_data   (weight_bus),
        .wt_load   ({load_high[15], load_low[15]}),
        .wt_swap   (swap[15]),
        .psum      (psum_r3[PSUM_BITS*3 +: PSUM_BITS]),
        .scan_en   (scan_en),
        .scan_in   (scan_r3_c2),
        .scan_out  (scan_r3_c3)
    );

    assign scan_out = scan_r0_c2;

endmodule
