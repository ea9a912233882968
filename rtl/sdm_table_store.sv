// Shadow tables and the copy burst that loads them into every lane.
module sdm_table_store (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         run_commit,
    input  logic         run_copy,
    input  logic [7:0]   region,
    input  logic [127:0] stage_coord,
    input  logic [63:0]  stage_label,
    output logic         copy_reading,
    output logic         copy_busy,
    output logic         tables_loaded,

    output logic         tbl_busy,
    output logic         tbl_we,
    output logic [7:0]   tbl_addr,
    output logic [127:0] tbl_coord,
    output logic [63:0]  tbl_label
);

    logic         copy_active;      // a shadow read is issued this cycle
    logic         commit_write;
    logic [7:0]   table_addr;
    logic         read_valid;       // shadow read data is on the SRAM outputs
    logic         last_read;
    logic         loaded_next;
    logic [127:0] coord_rdata;
    logic [63:0]  label_rdata;

    // SHADOW SRAMS
    sdm_sram_coord u_coord (
        .clk(clk),
        .ce(copy_active || commit_write),
        .we(commit_write),
        .addr(table_addr),
        .wdata(stage_coord),
        .rdata(coord_rdata)
    );

    sdm_sram_label u_label (
        .clk(clk),
        .ce(copy_active || commit_write),
        .we(commit_write),
        .addr(table_addr),
        .wdata(stage_label),
        .rdata(label_rdata)
    );

    // SEQUENCING
    // The staged words come straight from the host registers. They are held there until the acknowledge
    // has fallen, long after the one write cycle.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            copy_active <= 1'b0;
            commit_write <= 1'b0;
            read_valid <= 1'b0;
            last_read <= 1'b0;
        end else begin
            if (run_copy) begin
                copy_active <= 1'b1;
            end else if (table_addr == 8'd255) begin
                copy_active <= 1'b0;
            end
            commit_write <= run_commit;
            read_valid <= copy_active;
            last_read <= copy_active && table_addr == 8'd255;
        end
    end

    logic address_clk;

    sdm_clock_gate u_address_gate (
        .clk(clk),
        .enable(run_copy || run_commit || copy_active),
        .test_enable(scan_en),
        .gated_clk(address_clk)
    );

    always_ff @(posedge address_clk) begin
        if (run_copy) begin
            table_addr <= 8'd0;
        end else if (run_commit) begin
            table_addr <= region;
        end else begin
            table_addr <= table_addr + 8'd1;
        end
    end

    assign copy_reading = copy_active;
    assign copy_busy = copy_active || read_valid || tbl_we;

    // TABLES LOADED AND BUS BUSY
    // Busy is computed from the next write enable and flag, so that it sits in the same register stage as the
    // write it covers.
    always_comb begin
        loaded_next = tables_loaded;
        if (run_copy) begin
            loaded_next = 1'b0;
        end else if (last_read) begin
            loaded_next = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tables_loaded <= 1'b0;
            tbl_we <= 1'b0;
            tbl_busy <= 1'b1;
        end else begin
            tables_loaded <= loaded_next;
            tbl_we <= read_valid;
            tbl_busy <= read_valid || !loaded_next;
        end
    end

    // BROADCAST WORD
    logic broadcast_clk;

    sdm_clock_gate u_broadcast_gate (
        .clk(clk),
        .enable(read_valid),
        .test_enable(scan_en),
        .gated_clk(broadcast_clk)
    );

    // The read address has already moved on by one.
    always_ff @(posedge broadcast_clk) begin
        tbl_addr <= table_addr - 8'd1;
        tbl_coord <= coord_rdata;
        tbl_label <= label_rdata;
    end

endmodule
