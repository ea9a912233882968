// Squared distance from the symbol to one candidate, with its label enables.
module sdm_distance (
    input  logic        stage4_clk,
    input  logic        stage5_clk,
    input  logic [7:0]  symbol_i,
    input  logic [7:0]  symbol_q,
    input  logic [15:0] candidate_coord,  // {ci, cq}
    input  logic        candidate_valid,
    input  logic [5:0]  candidate_label,
    output logic [16:0] distance,
    output logic [15:0] coord,
    output logic        valid,
    output logic [5:0]  enable_one,       // valid and label bit set
    output logic [5:0]  enable_zero       // valid and label bit clear
);

    // CARRY-SAVE HELPERS
    function automatic logic [31:0] add3(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
        logic [15:0] sum;
        logic [15:0] carry;
        sum = a ^ b ^ c;
        carry = ((a & b) | (a & c) | (b & c)) << 1;
        return {carry, sum};
    endfunction

    // The square of a 9-bit difference d is taken as (v + s)^2 = v^2 + s(2v + 1), where s is the sign and v the
    // low byte of d inverted when s is set. Every row is then positive, so the two vectors add to d^2 exactly and
    // 16 bits hold them.
    function automatic logic [31:0] square(input logic [8:0] difference);
        logic        sign;
        logic [7:0]  magnitude;
        logic [15:0] rows [9];
        logic [31:0] level_a0;
        logic [31:0] level_a1;
        logic [31:0] level_a2;
        logic [31:0] level_b0;
        logic [31:0] level_b1;
        logic [31:0] level_c;
        logic [31:0] level_d;
        sign = difference[8];
        magnitude = difference[7:0] ^ {8{sign}};

        // folded partial products
        for (int row = 0; row < 8; row++) begin
            rows[row] = '0;
            rows[row][2 * row] = magnitude[row];
            for (int column = row + 1; column < 8; column++) begin
                rows[row][row + column + 1] = magnitude[row] & magnitude[column];
            end
        end
        rows[8] = {7'b0, magnitude & {8{sign}}, sign};

        // three-to-two levels
        level_a0 = add3(rows[0], rows[1], rows[2]);
        level_a1 = add3(rows[3], rows[4], rows[5]);
        level_a2 = add3(rows[6], rows[7], rows[8]);
        level_b0 = add3(level_a0[15:0], level_a0[31:16], level_a1[15:0]);
        level_b1 = add3(level_a1[31:16], level_a2[15:0], level_a2[31:16]);
        level_c = add3(level_b0[15:0], level_b0[31:16], level_b1[15:0]);
        level_d = add3(level_c[15:0], level_c[31:16], level_b1[31:16]);
        return level_d;
    endfunction

    // Sum bit 1 and carry bits 0, 1, 3 and 15 of a square are zero for every 9-bit difference, so stage 4 drops
    // them and stage 5 puts zeros back in their place.
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic logic [26:0] pack_square(input logic [31:0] vectors);
        return {vectors[30:20], vectors[18], vectors[15:2], vectors[0]};
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    function automatic logic [31:0] unpack_square(input logic [26:0] kept);
        return {1'b0, kept[26:16], 1'b0, kept[15], 2'b00, kept[14:1], 1'b0, kept[0]};
    endfunction

    // STAGE 4: DIFFERENCES AND SQUARES
    logic [8:0]  difference_i;
    logic [8:0]  difference_q;
    logic [31:0] square_i;
    logic [31:0] square_q;

    assign difference_i = {symbol_i[7], symbol_i} - {candidate_coord[15], candidate_coord[15:8]};
    assign difference_q = {symbol_q[7], symbol_q} - {candidate_coord[7], candidate_coord[7:0]};
    assign square_i = square(difference_i);
    assign square_q = square(difference_q);

    logic [26:0] square_i_s4;      // {carry[14:4], carry[2], sum[15:2], sum[0]}
    logic [26:0] square_q_s4;
    logic [15:0] coord_s4;
    logic        valid_s4;
    logic [5:0]  label_s4;

    always_ff @(posedge stage4_clk) begin
        square_i_s4 <= pack_square(square_i);
        square_q_s4 <= pack_square(square_q);
        coord_s4 <= candidate_coord;
        valid_s4 <= candidate_valid;
        label_s4 <= candidate_label;
    end

    // STAGE 5: DISTANCE AND LABEL ENABLES
    logic [31:0] vectors_i;
    logic [31:0] vectors_q;
    logic [16:0] total;

    assign vectors_i = unpack_square(square_i_s4);
    assign vectors_q = unpack_square(square_q_s4);
    assign total = {1'b0, vectors_i[15:0]} + {1'b0, vectors_i[31:16]}
                 + {1'b0, vectors_q[15:0]} + {1'b0, vectors_q[31:16]};

    always_ff @(posedge stage5_clk) begin
        distance <= total;
        coord <= coord_s4;
        valid <= valid_s4;
        enable_one <= label_s4 & {6{valid_s4}};
        enable_zero <= ~label_s4 & {6{valid_s4}};
    end

endmodule
