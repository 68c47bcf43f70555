// Issue logic of the two token ports. The core configuration is decoded into a
// one-hot mask bit for each live half-row, so the collision check that drives
// tok_b_ready is only an AND-OR of the two masks and tok_a_valid. At the
// acceptance edge we register every tile's operand select and valid and every
// slot's valid and source, and carry them with both tags to the result stage.

module mxu_issue (
    input  wire        clk,
    input  wire        reset,
    input  wire        run,
    input  wire [3:0]  segment,
    input  wire [23:0] mask_map,
    input  wire [15:0] tile_enable,
    input  wire        tok_a_valid,
    input  wire [7:0]  tok_a_mask,
    input  wire [7:0]  tok_a_tag,
    input  wire        tok_b_valid,
    input  wire [7:0]  tok_b_mask,
    input  wire [7:0]  tok_b_tag,
    input  wire        accept_a,
    input  wire        accept_b,
    output wire        b_blocked,
    output reg  [15:0] tile_select_b,
    output reg  [15:0] tile_valid,
    output wire [3:0]  capture_enable,
    output wire [3:0]  half_enable,
    output wire [3:0]  sum_enable,
    output wire [7:0]  slot_valid,
    output wire [7:0]  slot_source,
    output wire [7:0]  slot_tag_a,
    output wire [7:0]  slot_tag_b,
    output reg         count_a_inc,
    output reg         count_b_inc,
    output reg         count_conflict_inc
);

    localparam STAGES = 7;

    wire [63:0] half_name;
    wire [7:0]  take_a;
    wire [7:0]  take_b;
    wire [7:0]  slot_next;

    // Half-row decode
    // A whole-row segment uses the map entry and liveness of its west half on
    // both halves, so its east tiles get the beat but only the west slot reports.
    genvar half;
    generate
        for (half = 0; half < 8; half = half + 1) begin : g_half
            localparam ROW = half / 2;
            localparam WEST = 2 * ROW;

            wire       whole_row = segment[ROW];
            wire       row_live = |tile_enable[4*ROW +: 4];
            wire       half_live = |tile_enable[2*half +: 2];
            wire       live = whole_row ? row_live : half_live;
            wire [2:0] entry = whole_row ? mask_map[3*WEST +: 3] : mask_map[3*half +: 3];
            wire       reports = (half % 2 == 0) | ~whole_row;

            assign half_name[8*half +: 8] = live ? (8'b1 << entry) : 8'b0;
            assign take_a[half] = accept_a & (|(tok_a_mask & half_name[8*half +: 8]));
            assign take_b[half] = accept_b & (|(tok_b_mask & half_name[8*half +: 8]));
            assign slot_next[half] = (take_a[half] | take_b[half]) & reports;
        end
    endgenerate

    // Mask bits in use
    reg [7:0] used;
    integer index;

    always @(*) begin
        used = 8'b0;
        for (index = 0; index < 8; index = index + 1) begin
            used = used | half_name[8*index +: 8];
        end
    end

    // Collision
    wire collide = |(tok_a_mask & tok_b_mask & used);

    assign b_blocked = tok_a_valid & collide;

    // Counter increments
    // Registered so the counter adders start from a flop rather than from the
    // token port inputs.
    always @(posedge clk) begin
        if (reset) begin
            count_a_inc <= 1'b0;
            count_b_inc <= 1'b0;
            count_conflict_inc <= 1'b0;
        end else begin
            count_a_inc <= accept_a;
            count_b_inc <= accept_b;
            count_conflict_inc <= tok_a_valid & run & tok_b_valid & collide;
        end
    end

    // Tile selects and valids
    integer tile;

    always @(posedge clk) begin
        for (tile = 0; tile < 16; tile = tile + 1) begin
            tile_select_b[tile] <= take_b[tile/2];
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            tile_valid <= 16'b0;
        end else begin
            for (tile = 0; tile < 16; tile = tile + 1) begin
                tile_valid[tile] <= take_a[tile/2] | take_b[tile/2];
            end
        end
    end

    // Slot pipeline
    reg [7:0] valid_stage [1:STAGES];
    reg [7:0] source_stage [1:STAGES];
    reg [7:0] tag_a_stage [1:STAGES];
    reg [7:0] tag_b_stage [1:STAGES];
    integer stage;

    always @(posedge clk) begin
        if (reset) begin
            for (stage = 1; stage <= STAGES; stage = stage + 1) begin
                valid_stage[stage] <= 8'b0;
            end
        end else begin
            valid_stage[1] <= slot_next;
            for (stage = 2; stage <= STAGES; stage = stage + 1) begin
                valid_stage[stage] <= valid_stage[stage-1];
            end
        end
    end

    always @(posedge clk) begin
        source_stage[1] <= take_b;
        tag_a_stage[1] <= tok_a_tag;
        tag_b_stage[1] <= tok_b_tag;
        for (stage = 2; stage <= STAGES; stage = stage + 1) begin
            source_stage[stage] <= source_stage[stage-1];
            tag_a_stage[stage] <= tag_a_stage[stage-1];
            tag_b_stage[stage] <= tag_b_stage[stage-1];
        end
    end

    // Spine and result enables
    genvar row;
    generate
        for (row = 0; row < 4; row = row + 1) begin : g_row
            assign capture_enable[row] = |valid_stage[4][2*row +: 2];
            assign half_enable[row] = |valid_stage[5][2*row +: 2];
            assign sum_enable[row] = |valid_stage[6][2*row +: 2];
        end
    endgenerate

    assign slot_valid = valid_stage[STAGES];
    assign slot_source = source_stage[STAGES];
    assign slot_tag_a = tag_a_stage[STAGES];
    assign slot_tag_b = tag_b_stage[STAGES];

endmodule
