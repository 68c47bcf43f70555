// Four-state reset check of mxu
`timescale 1ns/1ps

module xcheck_tb;

    localparam real CORE_PERIOD = 1.0;
    localparam real RING_PERIOD = 10.0;
    localparam real RESET_LENGTH = 4 * RING_PERIOD + 4 * CORE_PERIOD;
    localparam real CORE_READY_RELEASE = 70.0;
    localparam real RING_READY_RELEASE = 60.0;
    localparam real END_TIME = 1000.0;
    localparam int  RESET_EDGES = 4;
    localparam int  REPORTED = 10;

    // Ring edges fall between core edges, so a crossing never samples on the
    // edge at which its source changes.
    localparam real RING_OFFSET = 2.3;

    // Stimulus
    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n = 1'b0;
    reg ring_rst_n = 1'b0;

    always #(CORE_PERIOD / 2) clk = ~clk;

    initial begin
        #(RING_OFFSET);
        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end

    initial begin
        #(RESET_LENGTH);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
    end

    // Outputs
    wire         tok_a_ready;
    wire         tok_b_ready;
    wire         wt_ready;
    wire [7:0]   res_valid;
    wire [63:0]  res_tag;
    wire [1007:0] res_sum;
    wire         ring_in_ready;
    wire         ring_out_valid;
    wire [47:0]  ring_out_data;
    wire [3:0]   scan_out;

    // Inputs idle
    mxu dut (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .tok_a_valid    (1'b0),
        .tok_a_ready    (tok_a_ready),
        .tok_a_data     (256'd0),
        .tok_a_mask     (8'd0),
        .tok_a_tag      (8'd0),
        .tok_b_valid    (1'b0),
        .tok_b_ready    (tok_b_ready),
        .tok_b_data     (256'd0),
        .tok_b_mask     (8'd0),
        .tok_b_tag      (8'd0),
        .wt_valid       (1'b0),
        .wt_ready       (wt_ready),
        .wt_data        (384'd0),
        .wt_tile        (4'd0),
        .wt_swap        (1'b0),
        .res_valid      (res_valid),
        .res_tag        (res_tag),
        .res_sum        (res_sum),
        .ring_in_valid  (1'b0),
        .ring_in_ready  (ring_in_ready),
        .ring_in_data   (48'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_ready (1'b1),
        .ring_out_data  (ring_out_data),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (4'd0)
    );

    // Edges since the resets fell
    int core_edges = 0;
    int ring_edges = 0;

    always @(posedge clk) core_edges <= core_edges + 1;
    always @(posedge ring_clk) ring_edges <= ring_edges + 1;

    // Mid-cycle samples
    // A valid must be known once its domain's reset has acted. A ready may
    // stay unknown until the specification's release time, since only then
    // is it due to rise, but a known-low ready passes at once.
    string names[6] = '{"tok_a_ready", "tok_b_ready", "wt_ready", "res_valid", "ring_in_ready", "ring_out_valid"};
    real   last_unknown[6] = '{6{-1.0}};
    int    failures = 0;

    task automatic sample(input int index, input bit unknown, input bit due);
        if (unknown) begin
            last_unknown[index] = $realtime;
            if (due) begin
                failures++;
                if (failures <= REPORTED) begin
                    $display("%8.1f ns: %s is unknown", $realtime, names[index]);
                end
            end
        end
    endtask

    always @(negedge clk) begin
        automatic real core_due = RESET_LENGTH + CORE_READY_RELEASE;
        automatic real ring_due = RESET_LENGTH + RING_READY_RELEASE;
        sample(0, $isunknown(tok_a_ready), $realtime >= core_due);
        sample(1, $isunknown(tok_b_ready), $realtime >= core_due);
        sample(2, $isunknown(wt_ready), $realtime >= core_due);
        sample(3, $isunknown(res_valid), core_edges >= RESET_EDGES);
        sample(4, $isunknown(ring_in_ready), $realtime >= ring_due);
        sample(5, $isunknown(ring_out_valid), ring_edges >= RESET_EDGES);
    end

    // Verdict
    initial begin
        #(END_TIME);
        foreach (names[index]) begin
            if (last_unknown[index] >= END_TIME - CORE_PERIOD) begin
                $display("%s still unknown at the end", names[index]);
            end else begin
                $display("%s known from %0.1f ns", names[index], last_unknown[index] + CORE_PERIOD);
            end
        end
        if (failures > 0) begin
            $display("XCHECK FAIL: %0d unknown samples after reset", failures);
            $error("control outputs unknown after reset");
        end else begin
            $display("XCHECK PASS");
        end
        $finish;
    end

endmodule
