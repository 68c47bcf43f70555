// One row of the spine. Each of the row's four tiles takes its 64-bit chunk of
// port A or port B through a 2:1 mux, by the select registered at issue. The
// tiles' partial sums come back into capture registers, with disabled tiles
// forced to zero. One edge later each half-row's sum is registered, and one
// edge after that the row's two slot sums, where a whole-row segment adds the
// two halves.

module mxu_spine_row #(
    parameter COLUMNS = 4
) (
    input  wire                    clk,
    input  wire                    scan_en,
    input  wire                    whole_row,
    input  wire [3:0]              tile_enable,
    input  wire [255:0]            operand_a,
    input  wire [255:0]            operand_b,
    input  wire [3:0]              select_b,
    output wire [255:0]            act_data,
    input  wire [4*19*COLUMNS-1:0] psum,
    input  wire                    capture_enable,
    input  wire                    half_enable,
    input  wire                    sum_enable,
    output reg  [21*COLUMNS-1:0]   west_sum,
    output reg  [21*COLUMNS-1:0]   east_sum
);

    localparam PSUM_BITS = 19 * COLUMNS;

    // Local copy of the row's configuration
    // The configuration only changes at the end of a drain, with no beat in
    // flight, so reading it one edge late is safe. The copy takes the long
    // route from the bridge out of the capture and sum paths.
    reg       whole_row_q;
    reg [3:0] tile_enable_q;

    always @(posedge clk) begin
        whole_row_q <= whole_row;
        tile_enable_q <= tile_enable;
    end

    // Operand muxes
    genvar tile;
    generate
        for (tile = 0; tile < 4; tile = tile + 1) begin : g_operand
            assign act_data[64*tile +: 64] = select_b[tile] ? operand_b[64*tile +: 64] : operand_a[64*tile +: 64];
        end
    endgenerate

    // Partial-sum capture
    wire                   capture_clock;
    wire [4*PSUM_BITS-1:0] capture_next;
    reg  [4*PSUM_BITS-1:0] captured;

    generate
        for (tile = 0; tile < 4; tile = tile + 1) begin : g_capture
            assign capture_next[PSUM_BITS*tile +: PSUM_BITS] = tile_enable_q[tile] ? psum[PSUM_BITS*tile +: PSUM_BITS] : {PSUM_BITS{1'b0}};
        end
    endgenerate

    cell_clock_gate u_gate_capture (
        .clk         (clk),
        .enable      (capture_enable),
        .test_enable (scan_en),
        .gated_clk   (capture_clock)
    );

    always @(posedge capture_clock) begin
        captured <= capture_next;
    end

    // Half-row sums
    // Each half adds the partial sums of its own two tiles, which stand side
    // by side, so no adder spans the row.
    wire                  half_clock;
    wire [21*COLUMNS-1:0] west_half_next;
    wire [21*COLUMNS-1:0] east_half_next;
    reg  [21*COLUMNS-1:0] west_half;
    reg  [21*COLUMNS-1:0] east_half;

    genvar column;
    generate
        for (column = 0; column < COLUMNS; column = column + 1) begin : g_half
            wire [18:0] term0 = captured[PSUM_BITS*0 + 19*column +: 19];
            wire [18:0] term1 = captured[PSUM_BITS*1 + 19*column +: 19];
            wire [18:0] term2 = captured[PSUM_BITS*2 + 19*column +: 19];
            wire [18:0] term3 = captured[PSUM_BITS*3 + 19*column +: 19];

            assign west_half_next[21*column +: 21] = {{2{term0[18]}}, term0} + {{2{term1[18]}}, term1};
            assign east_half_next[21*column +: 21] = {{2{term2[18]}}, term2} + {{2{term3[18]}}, term3};
        end
    endgenerate

    cell_clock_gate u_gate_half (
        .clk         (clk),
        .enable      (half_enable),
        .test_enable (scan_en),
        .gated_clk   (half_clock)
    );

    always @(posedge half_clock) begin
        west_half <= west_half_next;
        east_half <= east_half_next;
    end

    // Segment sums
    // A whole-row segment reports the sum of both halves in its west slot.
    // Each half sum fits 21 bits, and so does their total, as the partial
    // sums are 19 bits wide.
    wire                  sum_clock;
    wire [21*COLUMNS-1:0] west_next;

    generate
        for (column = 0; column < COLUMNS; column = column + 1) begin : g_column
            wire [20:0] row_total = west_half[21*column +: 21] + east_half[21*column +: 21];

            assign west_next[21*column +: 21] = whole_row_q ? row_total : west_half[21*column +: 21];
        end
    endgenerate

    cell_clock_gate u_gate_sum (
        .clk         (clk),
        .enable      (sum_enable),
        .test_enable (scan_en),
        .gated_clk   (sum_clock)
    );

    always @(posedge sum_clock) begin
        west_sum <= west_next;
        east_sum <= east_half;
    end

endmodule
