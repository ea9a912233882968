// Four-phase command handshake between the host registers and the core.
module sdm_host_cdc (
    input  logic        hclk,
    input  logic        host_reset_n,
    input  logic        command_start,
    input  logic [1:0]  command_code,
    output logic        command_busy,
    output logic        command_done,
    output logic        command_error,
    output logic        core_in_reset,
    output logic [31:0] snapshot_status,
    output logic [17:0] snapshot_noise,

    input  logic        clk,
    input  logic        core_reset_n,
    input  logic        scan_en,
    input  logic        copy_reading,
    output logic        run_commit,
    output logic        run_copy,
    output logic        run_load,

    input  logic [11:0] scale,
    input  logic        override_enable,
    input  logic        copy_busy,
    input  logic        tables_loaded,
    input  logic [16:0] mean,
    input  logic        mean_valid
);

    localparam logic [1:0] COMMAND_COMMIT = 2'd0;
    localparam logic [1:0] COMMAND_COPY = 2'd1;
    localparam logic [1:0] COMMAND_LOAD = 2'd2;
    localparam logic [1:0] COMMAND_SNAPSHOT = 2'd3;

    logic       request;
    logic [1:0] code;
    logic       ack;
    logic       ack_seen;
    logic       core_ready;
    logic       request_seen;
    logic       armed;
    logic       accept;
    logic       run_snapshot;

    // HOST SIDE
    sdm_sync u_ack_sync (
        .clk(hclk),
        .d(ack),
        .q(ack_seen)
    );

    sdm_sync u_core_reset_sync (
        .clk(hclk),
        .d(core_reset_n),
        .q(core_ready)
    );

    assign core_in_reset = !core_ready;

    // A request is withdrawn as soon as the core is seen in reset, so that it cannot run after the reset ends.
    always_ff @(posedge hclk) begin
        if (!host_reset_n) begin
            request <= 1'b0;
        end else if (command_start) begin
            request <= 1'b1;
        end else if (ack_seen || core_in_reset) begin
            request <= 1'b0;
        end
    end

    // The code has no reset because the core may still read it after hresetn drops the request.
    always_ff @(posedge hclk) begin
        if (command_start) begin
            code <= command_code;
        end
    end

    assign command_busy = request || ack_seen;
    assign command_done = request && ack_seen && !core_in_reset;
    assign command_error = request && core_in_reset;

    // CORE SIDE
    sdm_sync u_request_sync (
        .clk(clk),
        .d(request),
        .q(request_seen)
    );

    // Only a request that rises after the core has seen it low since reset is taken.
    always_ff @(posedge clk) begin
        if (!core_reset_n) begin
            armed <= 1'b0;
            ack <= 1'b0;
        end else begin
            if (!request_seen) begin
                armed <= 1'b1;
            end
            if (accept) begin
                ack <= 1'b1;
            end else if (!request_seen) begin
                ack <= 1'b0;
            end
        end
    end

    // Table commands wait for the last shadow read of a running copy
    assign accept = armed && request_seen && !ack && !(copy_reading && (code == COMMAND_COMMIT || code == COMMAND_COPY));

    assign run_commit = accept && code == COMMAND_COMMIT;
    assign run_copy = accept && code == COMMAND_COPY;
    assign run_load = accept && code == COMMAND_LOAD;
    assign run_snapshot = accept && code == COMMAND_SNAPSHOT;

    // SNAPSHOT
    logic        snapshot_clk;
    logic [11:0] snapshot_scale;
    logic        snapshot_override;
    logic        snapshot_copy_busy;
    logic        snapshot_loaded;
    logic [16:0] snapshot_mean;
    logic        snapshot_mean_valid;

    sdm_clock_gate u_snapshot_gate (
        .clk(clk),
        .enable(run_snapshot),
        .test_enable(scan_en),
        .gated_clk(snapshot_clk)
    );

    // The mean reads zero until the first window has closed.
    always_ff @(posedge snapshot_clk) begin
        snapshot_scale <= scale;
        snapshot_override <= override_enable;
        snapshot_copy_busy <= copy_busy;
        snapshot_loaded <= tables_loaded;
        snapshot_mean <= mean_valid ? mean : 17'd0;
        snapshot_mean_valid <= mean_valid;
    end

    assign snapshot_status = {6'd0, snapshot_loaded, snapshot_copy_busy, 7'd0, snapshot_override, 4'd0, snapshot_scale};
    assign snapshot_noise = {snapshot_mean_valid, snapshot_mean};

endmodule
