// Pipelined minimum of the enabled distances, one tree level a stage.
module sdm_min_tree #(
    parameter int K = 8
) (
    input  logic                stage6_clk,
    input  logic                stage7_clk,
    input  logic                stage8_clk,
    input  logic [K-1:0][16:0]  distance,
    input  logic [K-1:0]        enable,
    output logic [16:0]         minimum,
    output logic                empty
);

    function automatic logic left_wins(
        input logic        left_empty,
        input logic [16:0] left_distance,
        input logic        right_empty,
        input logic [16:0] right_distance
    );
        return right_empty || (!left_empty && left_distance <= right_distance);
    endfunction

    // LEAVES
    logic [7:0][16:0] leaf_distance;
    logic [7:0]       leaf_empty;

    for (genvar slot = 0; slot < 8; slot++) begin : g_leaf
        if (slot < K) begin : g_used
            assign leaf_distance[slot] = distance[slot];
            assign leaf_empty[slot] = ~enable[slot];
        end else begin : g_unused
            assign leaf_distance[slot] = '0;
            assign leaf_empty[slot] = 1'b1;
        end
    end

    // LEVEL 1
    logic [3:0][16:0] level1_distance;
    logic [3:0]       level1_empty;

    always_ff @(posedge stage6_clk) begin
        for (int node = 0; node < 4; node++) begin
            if (left_wins(leaf_empty[2 * node], leaf_distance[2 * node], leaf_empty[2 * node + 1], leaf_distance[2 * node + 1])) begin
                level1_distance[node] <= leaf_distance[2 * node];
            end else begin
                level1_distance[node] <= leaf_distance[2 * node + 1];
            end
            level1_empty[node] <= leaf_empty[2 * node] & leaf_empty[2 * node + 1];
        end
    end

    // LEVEL 2
    logic [1:0][16:0] level2_distance;
    logic [1:0]       level2_empty;

    always_ff @(posedge stage7_clk) begin
        for (int node = 0; node < 2; node++) begin
            if (left_wins(level1_empty[2 * node], level1_distance[2 * node], level1_empty[2 * node + 1], level1_distance[2 * node + 1])) begin
                level2_distance[node] <= level1_distance[2 * node];
            end else begin
                level2_distance[node] <= level1_distance[2 * node + 1];
            end
            level2_empty[node] <= level1_empty[2 * node] & level1_empty[2 * node + 1];
        end
    end

    // LEVEL 3
    always_ff @(posedge stage8_clk) begin
        if (left_wins(level2_empty[0], level2_distance[0], level2_empty[1], level2_distance[1])) begin
            minimum <= level2_distance[0];
        end else begin
            minimum <= level2_distance[1];
        end
        empty <= level2_empty[0] & level2_empty[1];
    end

endmodule
