// Noise estimator that turns the decision error of the four lanes into the LLR scale.
module sdm_noise_est (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [3:0]  err_valid,
    input  logic [67:0] err_dist,          // lane k at [17k+16:17k]
    input  logic        run_load,
    input  logic [11:0] config_scale,
    input  logic        config_enable,
    output logic [11:0] scale,
    output logic        override_enable,
    output logic [16:0] mean,
    output logic        mean_valid
);

    localparam logic [11:0] SCALE_RESET = 12'd256;
    localparam logic [11:0] SCALE_MAX = 12'd4095;
    localparam logic [3:0]  QUOTIENT_BITS = 4'd12;

    // LANE ERROR REGISTERS
    logic [3:0]  lane_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_valid <= 4'd0;
        end else begin
            lane_valid <= err_valid;
        end
    end

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        logic        distance_clk;
        logic [16:0] distance;

        sdm_clock_gate u_gate (
            .clk(clk),
            .enable(err_valid[lane]),
            .test_enable(scan_en),
            .gated_clk(distance_clk)
        );

        always_ff @(posedge distance_clk) begin
            distance <= err_dist[17 * lane +: 17];
        end
    end

    // PAIR SUMS
    logic [17:0] pair_sum [2];
    logic [2:0]  cycle_count;

    always_ff @(posedge clk) begin
        pair_sum[0] <= (lane_valid[0] ? 18'(g_lane[0].distance) : 18'd0)
                     + (lane_valid[1] ? 18'(g_lane[1].distance) : 18'd0);
        pair_sum[1] <= (lane_valid[2] ? 18'(g_lane[2].distance) : 18'd0)
                     + (lane_valid[3] ? 18'(g_lane[3].distance) : 18'd0);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cycle_count <= 3'd0;
        end else begin
            cycle_count <= 3'(lane_valid[0]) + 3'(lane_valid[1]) + 3'(lane_valid[2]) + 3'(lane_valid[3]);
        end
    end

    // WINDOW
    // At most 1027 decisions of at most 130050 each, so 27 bits hold the sum.
    logic [26:0] window_sum;
    logic [10:0] window_count;
    logic [26:0] sum_next;
    logic [10:0] count_next;
    logic        window_close;

    assign sum_next = window_sum + 27'(pair_sum[0]) + 27'(pair_sum[1]);
    assign count_next = window_count + 11'(cycle_count);
    assign window_close = count_next[10];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            window_sum <= 27'd0;
            window_count <= 11'd0;
        end else if (window_close) begin
            window_sum <= 27'd0;
            window_count <= 11'd0;
        end else begin
            window_sum <= sum_next;
            window_count <= count_next;
        end
    end

    logic mean_clk;

    sdm_clock_gate u_mean_gate (
        .clk(clk),
        .enable(window_close),
        .test_enable(scan_en),
        .gated_clk(mean_clk)
    );

    always_ff @(posedge mean_clk) begin
        mean <= sum_next[26:10];
    end

    // DIVIDER
    // The remainder starts at 2, which is 8192 after its top two quotient bits, both zero for a mean of 3 or more.
    // It never exceeds 8192, so 14 bits hold it and a mean of 2^15 or more never fits. Twelve steps end one
    // cycle before the scale loads, 13 cycles after the window closes.
    logic [3:0]  steps_left;
    logic        quotient_ready;
    logic        apply_quotient;
    logic [13:0] remainder;
    logic [11:0] quotient;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] trial;             // bit 14 is zero whenever the step fits
    /* verilator lint_on UNUSEDSIGNAL */
    logic        fits;
    logic        divide_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mean_valid <= 1'b0;
            steps_left <= 4'd0;
            quotient_ready <= 1'b0;
            apply_quotient <= 1'b0;
        end else begin
            if (window_close) begin
                mean_valid <= 1'b1;
                steps_left <= QUOTIENT_BITS;
                apply_quotient <= !override_enable;
            end else if (steps_left != 4'd0) begin
                steps_left <= steps_left - 4'd1;
            end
            quotient_ready <= steps_left == 4'd1;
        end
    end

    assign trial = {1'b0, remainder, 1'b0} - {1'b0, mean[14:0]};
    assign fits = !trial[15] && mean[16:15] == 2'b00;

    sdm_clock_gate u_divide_gate (
        .clk(clk),
        .enable(window_close || steps_left != 4'd0),
        .test_enable(scan_en),
        .gated_clk(divide_clk)
    );

    always_ff @(posedge divide_clk) begin
        if (window_close) begin
            remainder <= 14'd2;
        end else if (fits) begin
            remainder <= trial[13:0];
        end else begin
            remainder <= {remainder[12:0], 1'b0};
        end
        quotient <= {quotient[10:0], fits};
    end

    // SCALE
    // A window that closed while the override was on never sets the scale, even when the override is turned
    // off before its quotient is ready.
    logic        scale_load;
    logic [11:0] scale_next;
    logic        scale_clk;

    assign scale_load = !rst_n || (run_load && config_enable) || (quotient_ready && apply_quotient && !override_enable);

    always_comb begin
        if (run_load && config_enable) begin
            scale_next = config_scale;
        end else if (mean < 17'd3) begin
            scale_next = SCALE_MAX;
        end else begin
            scale_next = quotient;
        end
    end

    sdm_clock_gate u_scale_gate (
        .clk(clk),
        .enable(scale_load),
        .test_enable(scan_en),
        .gated_clk(scale_clk)
    );

    always_ff @(posedge scale_clk) begin
        if (!rst_n) begin
            scale <= SCALE_RESET;
        end else begin
            scale <= scale_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            override_enable <= 1'b0;
        end else if (run_load) begin
            override_enable <= config_enable;
        end
    end

endmodule
