// Lane input registers, table SRAMs and the read word, stages 1 to 3.
module sdm_lane_front #(
    parameter int K = 8
) (
    input  logic               clk,
    input  logic               table_clk,
    input  logic               stage2_clk,
    input  logic               stage3_clk,
    input  logic               reset_n,
    input  logic               sym_valid,
    input  logic [7:0]         sym_i,
    input  logic [7:0]         sym_q,
    input  logic               tbl_we,
    input  logic [7:0]         tbl_addr,
    input  logic [127:0]       tbl_coord,
    input  logic [63:0]        tbl_label,
    input  logic               tbl_busy,
    output logic               accepted,
    output logic [7:0]         symbol_i,
    output logic [7:0]         symbol_q,
    output logic [K-1:0][15:0] candidate_coord,
    output logic [K-1:0]       candidate_valid,
    output logic [K-1:0][5:0]  candidate_label
);

    // STAGE 1: SYMBOL PORT
    logic       sym_valid_q;
    logic [7:0] sym_i_q;
    logic [7:0] sym_q_q;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            sym_valid_q <= 1'b0;
        end else begin
            sym_valid_q <= sym_valid;
        end
    end

    always_ff @(posedge clk) begin
        sym_i_q <= sym_i;
        sym_q_q <= sym_q;
    end

    // STAGE 1: TABLE BUS
    logic         tbl_we_q;
    logic         tbl_busy_q;
    logic [7:0]   tbl_addr_q;
    logic [127:0] tbl_coord_q;
    logic [63:0]  tbl_label_q;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            tbl_we_q <= 1'b0;
        end else begin
            tbl_we_q <= tbl_we;
        end
    end

    always_ff @(posedge clk) begin
        tbl_busy_q <= tbl_busy;
    end

    always_ff @(posedge table_clk) begin
        tbl_addr_q <= tbl_addr;
        tbl_coord_q <= tbl_coord;
        tbl_label_q <= tbl_label;
    end

    // REGION AND ACCEPT
    logic [7:0] region;

    assign region = {sym_i_q[7:4] ^ 4'h8, sym_q_q[7:4] ^ 4'h8};
    assign accepted = sym_valid_q & ~tbl_busy_q;

    // STAGE 2: SRAM READ
    // A copy write takes the port. The top raises tbl_busy with tbl_we, so no accepted symbol is lost to it.
    logic         ram_ce;
    logic [7:0]   ram_addr;
    logic [127:0] coord_word;
    logic [63:0]  label_word;

    assign ram_ce = accepted | tbl_we_q;
    assign ram_addr = tbl_we_q ? tbl_addr_q : region;

    sdm_sram_coord u_coord (
        .clk(clk),
        .ce(ram_ce),
        .we(tbl_we_q),
        .addr(ram_addr),
        .wdata(tbl_coord_q),
        .rdata(coord_word)
    );

    sdm_sram_label u_label (
        .clk(clk),
        .ce(ram_ce),
        .we(tbl_we_q),
        .addr(ram_addr),
        .wdata(tbl_label_q),
        .rdata(label_word)
    );

    logic [7:0] symbol_i_s2;
    logic [7:0] symbol_q_s2;

    always_ff @(posedge stage2_clk) begin
        symbol_i_s2 <= sym_i_q;
        symbol_q_s2 <= sym_q_q;
    end

    // STAGE 3: READ WORD
    always_ff @(posedge stage3_clk) begin
        symbol_i <= symbol_i_s2;
        symbol_q <= symbol_q_s2;
        for (int slot = 0; slot < K; slot++) begin
            candidate_coord[slot] <= coord_word[16 * slot +: 16];
            candidate_valid[slot] <= label_word[8 * slot + 7];
            candidate_label[slot] <= label_word[8 * slot +: 6];
        end
    end

endmodule
