// Scaled and saturated max-log LLR of one bit.
module sdm_llr (
    input  logic        stage9_clk,
    input  logic        stage10_clk,
    input  logic        stage11_clk,
    input  logic        stage12_clk,
    input  logic [16:0] minimum_one,
    input  logic        empty_one,
    input  logic [16:0] minimum_zero,
    input  logic        empty_zero,
    input  logic [11:0] scale,
    output logic [5:0]  llr
);

    localparam logic signed [17:0] LLR_MAX = 18'sd31;

    // STAGE 9: DIFFERENCE
    logic signed [17:0] difference;
    logic               empty_one_s9;
    logic               empty_zero_s9;

    always_ff @(posedge stage9_clk) begin
        difference <= $signed({1'b0, minimum_one}) - $signed({1'b0, minimum_zero});
        empty_one_s9 <= empty_one;
        empty_zero_s9 <= empty_zero;
    end

    // STAGE 10: PARTIAL PRODUCTS
    // Each row takes the sign bit of the difference inverted, and the constant 2^29 + 2^17 makes up for all twelve,
    // so no row needs sign extension. The rows are reduced to a sum and a carry, and stage 11 adds them.
    function automatic logic [59:0] add3(input logic [29:0] a, input logic [29:0] b, input logic [29:0] c);
        logic [29:0] sum;
        logic [29:0] carry;
        sum = a ^ b ^ c;
        carry = ((a & b) | (a & c) | (b & c)) << 1;
        return {carry, sum};
    endfunction

    logic [29:0] rows [13];
    logic [59:0] level1 [4];
    logic [59:0] level2 [3];
    logic [59:0] level3 [2];
    logic [59:0] level4;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [59:0] level5;            // bits 59, 35 to 30 and 5 to 0 are not registered
    /* verilator lint_on UNUSEDSIGNAL */

    always_comb begin
        for (int row = 0; row < 12; row++) begin
            rows[row] = '0;
            rows[row][row +: 17] = difference[16:0] & {17{scale[row]}};
            rows[row][row + 17] = ~(difference[17] & scale[row]);
        end
        rows[12] = 30'h2002_0000;
    end

    always_comb begin
        for (int group = 0; group < 4; group++) begin
            level1[group] = add3(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
        end
        level2[0] = add3(level1[0][29:0], level1[0][59:30], level1[1][29:0]);
        level2[1] = add3(level1[1][59:30], level1[2][29:0], level1[2][59:30]);
        level2[2] = add3(level1[3][29:0], level1[3][59:30], rows[12]);
        level3[0] = add3(level2[0][29:0], level2[0][59:30], level2[1][29:0]);
        level3[1] = add3(level2[1][59:30], level2[2][29:0], level2[2][59:30]);
        level4 = add3(level3[0][29:0], level3[0][59:30], level3[1][29:0]);
        level5 = add3(level4[29:0], level4[59:30], level3[1][59:30]);
    end

    // Carry bits 29 and 5 to 0 are zero for every difference and scale, so they are not registered. With nothing
    // to add below bit 6, the low six sum bits can never carry into bit 6, and they are dropped as well.
    logic [29:6] product_sum;
    logic [28:6] product_carry;
    logic        empty_one_s10;
    logic        empty_zero_s10;

    always_ff @(posedge stage10_clk) begin
        product_sum <= level5[29:6];
        product_carry <= level5[58:36];
        empty_one_s10 <= empty_one_s9;
        empty_zero_s10 <= empty_zero_s9;
    end

    // STAGE 11: PRODUCT
    // Only bits 29 to 12 of the product are kept, which is the arithmetic shift.
    logic signed [17:0] shifted;
    logic               empty_one_s11;
    logic               empty_zero_s11;

    always_ff @(posedge stage11_clk) begin
        shifted <= 18'((product_sum + {1'b0, product_carry}) >> 6);
        empty_one_s11 <= empty_one_s10;
        empty_zero_s11 <= empty_zero_s10;
    end

    // STAGE 12: SATURATION AND LLR PORT
    logic [5:0] limited;

    always_comb begin
        if (shifted > LLR_MAX) begin
            limited = LLR_MAX[5:0];
        end else if (shifted < -LLR_MAX) begin
            limited = 6'(-LLR_MAX);
        end else begin
            limited = shifted[5:0];
        end
    end

    always_ff @(posedge stage12_clk) begin
        if (empty_one_s11 && empty_zero_s11) begin
            llr <= '0;
        end else if (empty_one_s11) begin
            llr <= LLR_MAX[5:0];
        end else if (empty_zero_s11) begin
            llr <= 6'(-LLR_MAX);
        end else begin
            llr <= limited;
        end
    end

endmodule
