// One tile of the matrix engine, with 8 signed INT8 lanes and COLUMNS output columns.
// A token's activations are registered, multiplied by the active weights at the next
// edge and summed per column at the edge after that, so psum follows act_valid by
// three edges. Weights are written in halves into a shadow set while the active set
// serves the multipliers, and wt_swap copies the whole shadow set across at one edge.
// Every register group has its own clock gate, and a low enable holds the compute
// pipeline while weight writes go on.

`include "mxu_columns.vh"

module mxu_tile #(
    parameter COLUMNS = `MXU_COLUMNS
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  enable,
    input  wire                  act_valid,
    input  wire [63:0]           act_data,
    input  wire [32*COLUMNS-1:0] wt_data,
    input  wire [1:0]            wt_load,
    input  wire                  wt_swap,
    output wire [19*COLUMNS-1:0] psum,
    input  wire                  scan_en,
    // Chains are stitched into the netlist after placement.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3:0]            scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [3:0]            scan_out
);

    localparam LANES = 8;
    localparam HALF_BITS = 32 * COLUMNS;
    localparam WEIGHT_BITS = 64 * COLUMNS;
    localparam PRODUCT_BITS = 16 * LANES * COLUMNS;
    localparam SUM_BITS = 19 * COLUMNS;

    reg                    op_valid;
    reg                    prod_valid;
    reg [63:0]             op_data;
    reg [PRODUCT_BITS-1:0] product_data;
    reg [SUM_BITS-1:0]     psum_data;
    reg [HALF_BITS-1:0]    shadow_low;
    reg [HALF_BITS-1:0]    shadow_high;
    reg [WEIGHT_BITS-1:0]  active_weight;

    // Gate enables
    // The valid flops also open on rst, so a reset clears them while enable is low.
    wire valid_enable = enable | rst;
    wire operand_enable = enable & act_valid;
    wire product_enable = enable & op_valid;
    wire psum_enable = enable & prod_valid;

    // Clock gates
    wire valid_clock;
    wire operand_clock;
    wire product_clock;
    wire psum_clock;
    wire shadow_low_clock;
    wire shadow_high_clock;
    wire active_clock;

    cell_clock_gate u_gate_valid (
        .clk         (clk),
        .enable      (valid_enable),
        .test_enable (scan_en),
        .gated_clk   (valid_clock)
    );

    cell_clock_gate u_gate_operand (
        .clk         (clk),
        .enable      (operand_enable),
        .test_enable (scan_en),
        .gated_clk   (operand_clock)
    );

    cell_clock_gate u_gate_product (
        .clk         (clk),
        .enable      (product_enable),
        .test_enable (scan_en),
        .gated_clk   (product_clock)
    );

    cell_clock_gate u_gate_psum (
        .clk         (clk),
        .enable      (psum_enable),
        .test_enable (scan_en),
        .gated_clk   (psum_clock)
    );

    cell_clock_gate u_gate_shadow_low (
        .clk         (clk),
        .enable      (wt_load[0]),
        .test_enable (scan_en),
        .gated_clk   (shadow_low_clock)
    );

    cell_clock_gate u_gate_shadow_high (
        .clk         (clk),
        .enable      (wt_load[1]),
        .test_enable (scan_en),
        .gated_clk   (shadow_high_clock)
    );

    cell_clock_gate u_gate_active (
        .clk         (clk),
        .enable      (wt_swap),
        .test_enable (scan_en),
        .gated_clk   (active_clock)
    );

    // Valid pipeline
    always @(posedge valid_clock) begin
        if (rst) begin
            op_valid <= 1'b0;
            prod_valid <= 1'b0;
        end else begin
            op_valid <= act_valid;
            prod_valid <= op_valid;
        end
    end

    // Operand register
    always @(posedge operand_clock) begin
        op_data <= act_data;
    end

    // Weight sets
    always @(posedge shadow_low_clock) begin
        shadow_low <= wt_data;
    end

    always @(posedge shadow_high_clock) begin
        shadow_high <= wt_data;
    end

    always @(posedge active_clock) begin
        active_weight <= {shadow_high, shadow_low};
    end

    // Multipliers
    wire [PRODUCT_BITS-1:0] product_next;

    genvar lane;
    genvar column;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            for (column = 0; column < COLUMNS; column = column + 1) begin : g_column
                wire signed [7:0] activation = op_data[8*lane +: 8];
                wire signed [7:0] weight = active_weight[8*(lane*COLUMNS + column) +: 8];
                assign product_next[16*(lane*COLUMNS + column) +: 16] = activation * weight;
            end
        end
    endgenerate

    always @(posedge product_clock) begin
        product_data <= product_next;
    end

    // Adder trees
    // All eight terms go into one sum, so synthesis can build a carry-save tree
    // with a single carry-propagate adder at the end.
    wire [SUM_BITS-1:0] psum_next;

    generate
        for (column = 0; column < COLUMNS; column = column + 1) begin : g_tree
            wire [18:0] term [0:LANES-1];

            for (lane = 0; lane < LANES; lane = lane + 1) begin : g_term
                wire [15:0] product = product_data[16*(lane*COLUMNS + column) +: 16];
                assign term[lane] = {{3{product[15]}}, product};
            end

            assign psum_next[19*column +: 19] = term[0] + term[1] + term[2] + term[3] + term[4] + term[5] + term[6] + term[7];
        end
    endgenerate

    always @(posedge psum_clock) begin
        psum_data <= psum_next;
    end

    assign psum = psum_data;
    assign scan_out = 4'b0000;

endmodule
