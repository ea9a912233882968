// Active-low reset synchronizer, with assertion and release both taken through plain flops.
module sdm_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_sync_n
);

    logic chain_reset_n;
    logic release_meta;
    logic release_n;
    logic assert_meta;

    // Shift mode holds the asynchronous flops out of reset, so the tester's rst_n never clears them mid-shift.
    assign chain_reset_n = rst_n | test_mode;

    // RELEASE
    always_ff @(posedge clk or negedge chain_reset_n) begin
        if (!chain_reset_n) begin
            release_meta <= 1'b0;
            release_n <= 1'b0;
        end else begin
            release_meta <= 1'b1;
            release_n <= release_meta;
        end
    end

    // The asynchronous assertion above must not reach synchronous-reset logic directly: flops that see it
    // mid-cycle would disagree. Two plain flops retime it.
    always_ff @(posedge clk) begin
        assert_meta <= release_n;
        rst_sync_n <= assert_meta;
    end

endmodule
