// Pipelined argmin over the valid candidates, carrying the winner's coordinates.
module sdm_nearest #(
    parameter int K = 8
) (
    input  logic                stage6_clk,
    input  logic                stage7_clk,
    input  logic                stage8_clk,
    input  logic [K-1:0][16:0]  distance,
    input  logic [K-1:0][15:0]  coord,
    input  logic [K-1:0]        valid,
    output logic [16:0]         nearest_distance,
    output logic [15:0]         nearest_coord,
    output logic                found
);

    // The left entry always holds the lower slots, so keeping it on a tie gives the lowest slot.
    function automatic logic left_wins(
        input logic        left_valid,
        input logic [16:0] left_distance,
        input logic        right_valid,
        input logic [16:0] right_distance
    );
        return left_valid && (!right_valid || left_distance <= right_distance);
    endfunction

    // LEAVES
    logic [7:0][16:0] leaf_distance;
    logic [7:0][15:0] leaf_coord;
    logic [7:0]       leaf_valid;

    for (genvar slot = 0; slot < 8; slot++) begin : g_leaf
        if (slot < K) begin : g_used
            assign leaf_distance[slot] = distance[slot];
            assign leaf_coord[slot] = coord[slot];
            assign leaf_valid[slot] = valid[slot];
        end else begin : g_unused
            assign leaf_distance[slot] = '0;
            assign leaf_coord[slot] = '0;
            assign leaf_valid[slot] = 1'b0;
        end
    end

    // LEVEL 1
    logic [3:0][16:0] level1_distance;
    logic [3:0][15:0] level1_coord;
    logic [3:0]       level1_valid;

    always_ff @(posedge stage6_clk) begin
        for (int node = 0; node < 4; node++) begin
            if (left_wins(leaf_valid[2 * node], leaf_distance[2 * node], leaf_valid[2 * node + 1], leaf_distance[2 * node + 1])) begin
                level1_distance[node] <= leaf_distance[2 * node];
                level1_coord[node] <= leaf_coord[2 * node];
            end else begin
                level1_distance[node] <= leaf_distance[2 * node + 1];
                level1_coord[node] <= leaf_coord[2 * node + 1];
            end
            level1_valid[node] <= leaf_valid[2 * node] | leaf_valid[2 * node + 1];
        end
    end

    // LEVEL 2
    logic [1:0][16:0] level2_distance;
    logic [1:0][15:0] level2_coord;
    logic [1:0]       level2_valid;

    always_ff @(posedge stage7_clk) begin
        for (int node = 0; node < 2; node++) begin
            if (left_wins(level1_valid[2 * node], level1_distance[2 * node], level1_valid[2 * node + 1], level1_distance[2 * node + 1])) begin
                level2_distance[node] <= level1_distance[2 * node];
                level2_coord[node] <= level1_coord[2 * node];
            end else begin
                level2_distance[node] <= level1_distance[2 * node + 1];
                level2_coord[node] <= level1_coord[2 * node + 1];
            end
            level2_valid[node] <= level1_valid[2 * node] | level1_valid[2 * node + 1];
        end
    end

    // LEVEL 3
    always_ff @(posedge stage8_clk) begin
        if (left_wins(level2_valid[0], level2_distance[0], level2_valid[1], level2_distance[1])) begin
            nearest_distance <= level2_distance[0];
            nearest_coord <= level2_coord[0];
        end else begin
            nearest_distance <= level2_distance[1];
            nearest_coord <= level2_coord[1];
        end
        found <= level2_valid[0] | level2_valid[1];
    end

endmodule
