// One demapper lane, symbol pins to decision and LLR pins.
module sdm_lane #(
    parameter int K = 8  // candidates per region, 6 to 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         sym_valid,
    input  logic [7:0]   sym_i,
    input  logic [7:0]   sym_q,
    output logic         dec_valid,
    output logic [7:0]   dec_i,
    output logic [7:0]   dec_q,
    output logic         llr_valid,
    output logic [35:0]  llr,
    input  logic         tbl_we,
    input  logic [7:0]   tbl_addr,
    input  logic [127:0] tbl_coord,
    input  logic [63:0]  tbl_label,
    input  logic         tbl_busy,
    input  logic [11:0]  scale,
    output logic         err_valid,
    output logic [16:0]  err_dist,
    input  logic [15:0]  spare_in,
    input  logic         scan_en,
    input  logic [11:0]  scan_in,
    output logic [11:0]  scan_out
);

    // RESET AND SCALE
    logic        reset_n_q;
    logic [11:0] scale_q;

    always_ff @(posedge clk) begin
        reset_n_q <= rst_n;
        scale_q <= scale;
    end

    // VALID PIPELINE
    logic        accepted;
    logic [11:2] stage_valid;
    logic [11:1] bank_enable;
    logic        found;

    always_ff @(posedge clk) begin
        if (!reset_n_q) begin
            stage_valid <= '0;
            dec_valid <= 1'b0;
            err_valid <= 1'b0;
            llr_valid <= 1'b0;
        end else begin
            stage_valid <= {stage_valid[10:2], accepted};
            dec_valid <= stage_valid[8] & found;
            err_valid <= stage_valid[8] & found;
            llr_valid <= stage_valid[11];
        end
    end

    // The banks also hold at the edge that clears the valids, so the output data keep the last result delivered.
    assign bank_enable = {stage_valid, accepted} & {11{reset_n_q}};

    // CLOCK GATES
    // The table bank is gated by the write enable at the pin, one edge before the SRAM write that uses it.
    logic        table_clk;
    logic [12:2] stage_clk;

    sdm_clock_gate u_table_gate (
        .clk(clk),
        .enable(tbl_we),
        .test_enable(scan_en),
        .gated_clk(table_clk)
    );

    for (genvar stage = 2; stage <= 12; stage++) begin : g_stage
        sdm_clock_gate u_gate (
            .clk(clk),
            .enable(bank_enable[stage - 1]),
            .test_enable(scan_en),
            .gated_clk(stage_clk[stage])
        );
    end

    // STAGES 1 TO 3
    logic [7:0]         symbol_i;
    logic [7:0]         symbol_q;
    logic [K-1:0][15:0] candidate_coord;
    logic [K-1:0]       candidate_valid;
    logic [K-1:0][5:0]  candidate_label;

    sdm_lane_front #(
        .K(K)
    ) u_front (
        .clk(clk),
        .table_clk(table_clk),
        .stage2_clk(stage_clk[2]),
        .stage3_clk(stage_clk[3]),
        .reset_n(reset_n_q),
        .sym_valid(sym_valid),
        .sym_i(sym_i),
        .sym_q(sym_q),
        .tbl_we(tbl_we),
        .tbl_addr(tbl_addr),
        .tbl_coord(tbl_coord),
        .tbl_label(tbl_label),
        .tbl_busy(tbl_busy),
        .accepted(accepted),
        .symbol_i(symbol_i),
        .symbol_q(symbol_q),
        .candidate_coord(candidate_coord),
        .candidate_valid(candidate_valid),
        .candidate_label(candidate_label)
    );

    // STAGES 4 AND 5: DISTANCES
    logic [K-1:0][16:0] distance;
    logic [K-1:0][15:0] coord;
    logic [K-1:0]       coord_valid;
    logic [K-1:0][5:0]  enable_one;
    logic [K-1:0][5:0]  enable_zero;

    for (genvar k = 0; k < K; k++) begin : g_distance
        sdm_distance u_distance (
            .stage4_clk(stage_clk[4]),
            .stage5_clk(stage_clk[5]),
            .symbol_i(symbol_i),
            .symbol_q(symbol_q),
            .candidate_coord(candidate_coord[k]),
            .candidate_valid(candidate_valid[k]),
            .candidate_label(candidate_label[k]),
            .distance(distance[k]),
            .coord(coord[k]),
            .valid(coord_valid[k]),
            .enable_one(enable_one[k]),
            .enable_zero(enable_zero[k])
        );
    end

    // STAGES 6 TO 8: MINIMUM TREES
    logic [5:0][1:0][16:0] minimum;
    logic [5:0][1:0]       empty;

    for (genvar b = 0; b < 6; b++) begin : g_bit
        logic [K-1:0] tree_enable_one;
        logic [K-1:0] tree_enable_zero;

        for (genvar k = 0; k < K; k++) begin : g_slot
            assign tree_enable_one[k] = enable_one[k][b];
            assign tree_enable_zero[k] = enable_zero[k][b];
        end

        sdm_min_tree #(
            .K(K)
        ) u_tree_zero (
            .stage6_clk(stage_clk[6]),
            .stage7_clk(stage_clk[7]),
            .stage8_clk(stage_clk[8]),
            .distance(distance),
            .enable(tree_enable_zero),
            .minimum(minimum[b][0]),
            .empty(empty[b][0])
        );

        sdm_min_tree #(
            .K(K)
        ) u_tree_one (
            .stage6_clk(stage_clk[6]),
            .stage7_clk(stage_clk[7]),
            .stage8_clk(stage_clk[8]),
            .distance(distance),
            .enable(tree_enable_one),
            .minimum(minimum[b][1]),
            .empty(empty[b][1])
        );
    end

    // STAGES 6 TO 8: NEAREST CANDIDATE
    logic [16:0] nearest_distance;
    logic [15:0] nearest_coord;

    sdm_nearest #(
        .K(K)
    ) u_nearest (
        .stage6_clk(stage_clk[6]),
        .stage7_clk(stage_clk[7]),
        .stage8_clk(stage_clk[8]),
        .distance(distance),
        .coord(coord),
        .valid(coord_valid),
        .nearest_distance(nearest_distance),
        .nearest_coord(nearest_coord),
        .found(found)
    );

    // STAGE 9: DECISION AND ERROR PORTS
    always_ff @(posedge stage_clk[9]) begin
        dec_i <= found ? nearest_coord[15:8] : 8'd0;
        dec_q <= found ? nearest_coord[7:0] : 8'd0;
        err_dist <= nearest_distance;
    end

    // STAGES 9 TO 12: LLRS
    for (genvar b = 0; b < 6; b++) begin : g_llr
        sdm_llr u_llr (
            .stage9_clk(stage_clk[9]),
            .stage10_clk(stage_clk[10]),
            .stage11_clk(stage_clk[11]),
            .stage12_clk(stage_clk[12]),
            .minimum_one(minimum[b][1]),
            .empty_one(empty[b][1]),
            .minimum_zero(minimum[b][0]),
            .empty_zero(empty[b][0]),
            .scale(scale_q),
            .llr(llr[6 * b +: 6])
        );
    end

    // SCAN
    // The chains are stitched after placement, which connects these ports.
    assign scan_out = '0;

endmodule
