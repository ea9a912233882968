// Active-low reset synchronizer, with assertion and release both taken through plain flops.
module sdm_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_sync_n
);

    logic release_meta;
    logic release_n;
    logic assert_meta;
    logic assert_n;

    // RELEASE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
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
        assert_n <= assert_meta;
    end

    // TEST BYPASS
    assign rst_sync_n = test_mode ? rst_n : assert_n;

endmodule
