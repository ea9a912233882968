// AHB-Lite slave with the host registers of the demapper.
module sdm_ahb_slave (
    input  logic         hclk,
    input  logic         reset_n,
    input  logic         scan_en,

    input  logic         hsel,
    input  logic [11:0]  haddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]   htrans,        // IDLE and BUSY differ only in bit 0
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         hwrite,
    input  logic [2:0]   hsize,
    input  logic [31:0]  hwdata,
    input  logic         hready,
    output logic [31:0]  hrdata,
    output logic         hreadyout,
    output logic         hresp,

    output logic [127:0] stage_coord,
    output logic [63:0]  stage_label,
    output logic [7:0]   region,
    output logic [11:0]  config_scale,
    output logic         config_enable,

    output logic         command_start,
    output logic [1:0]   command_code,
    input  logic         command_busy,
    input  logic         command_done,
    input  logic         command_error,
    input  logic         core_in_reset,
    input  logic [31:0]  snapshot_status,
    input  logic [17:0]  snapshot_noise
);

    localparam logic [1:0] COMMAND_COMMIT = 2'd0;
    localparam logic [1:0] COMMAND_COPY = 2'd1;
    localparam logic [1:0] COMMAND_LOAD = 2'd2;
    localparam logic [1:0] COMMAND_SNAPSHOT = 2'd3;

    localparam int CONFIG_INDEX = 6;

    typedef enum logic [2:0] {
        IDLE,
        WRITE_WAIT,
        COMMAND_ISSUE,
        COMMAND_WAIT,
        ERROR
    } state_t;

    state_t      state;
    state_t      state_next;
    logic        ready_next;
    logic        resp_next;
    logic        write_next;
    logic        read_load;
    logic        status_load;

    logic        write_pending;
    logic [2:0]  write_index;
    logic [1:0]  pending_code;
    logic [17:0] noise;            // window valid and mean from the last snapshot

    // ADDRESS DECODE
    logic        transfer;
    logic [9:0]  word;
    logic        mapped;
    logic        read_only;
    logic        write_command;
    logic [1:0]  decoded_code;
    logic        access_error;
    logic        starts_command;
    logic        storage;
    logic [2:0]  word_index;
    logic [31:0] stored_word;
    logic [31:0] read_word;

    assign transfer = hsel && hready && htrans[1];
    assign word = haddr[11:2];

    always_comb begin
        mapped = 1'b1;
        storage = 1'b0;
        read_only = 1'b0;
        write_command = 1'b0;
        decoded_code = COMMAND_SNAPSHOT;
        case (word)
            10'h000, 10'h001, 10'h002, 10'h003, 10'h004, 10'h005, 10'h008: storage = 1'b1;
            10'h006: begin
                write_command = 1'b1;
                decoded_code = COMMAND_COMMIT;
            end
            10'h007: begin
                write_command = 1'b1;
                decoded_code = COMMAND_COPY;
            end
            10'h009: begin
                write_command = 1'b1;
                decoded_code = COMMAND_LOAD;
            end
            10'h00C, 10'h00D, 10'h00E: read_only = 1'b1;
            default: mapped = 1'b0;
        endcase
    end

    assign access_error = hsize != 3'b010 || haddr[1:0] != 2'b00 || !mapped || (hwrite && read_only);
    assign starts_command = hwrite ? write_command : word == 10'h00C;

    assign word_index = word[3] ? 3'(CONFIG_INDEX) : word[2:0];

    // Write-only registers read as zero
    always_comb begin
        case (word)
            10'h000: stored_word = stage_coord[31:0];
            10'h001: stored_word = stage_coord[63:32];
            10'h002: stored_word = stage_coord[95:64];
            10'h003: stored_word = stage_coord[127:96];
            10'h004: stored_word = stage_label[31:0];
            10'h005: stored_word = stage_label[63:32];
            10'h008: stored_word = {15'd0, config_enable, 4'd0, config_scale};
            10'h00D: stored_word = {noise[17], 14'd0, noise[16:0]};
            10'h00E: stored_word = {30'd0, command_busy, core_in_reset};
            default: stored_word = 32'd0;
        endcase
    end

    // A write ends at the edge that samples the next address, so a read of the same register in that address
    // phase takes the write data.
    always_comb begin
        read_word = stored_word;
        if (write_pending && storage && word_index == write_index) begin
            read_word = word[3] ? {15'd0, hwdata[16], 4'd0, hwdata[11:0]} : hwdata;
        end
    end

    // TRANSFER STATE
    always_comb begin
        state_next = state;
        ready_next = hreadyout;
        resp_next = hresp;
        write_next = 1'b0;
        read_load = 1'b0;
        status_load = 1'b0;
        command_start = 1'b0;

        case (state)
            IDLE: begin
                ready_next = 1'b1;
                resp_next = 1'b0;
                if (transfer) begin
                    if (access_error) begin
                        state_next = ERROR;
                        ready_next = 1'b0;
                        resp_next = 1'b1;
                    end else if (starts_command) begin
                        state_next = COMMAND_ISSUE;
                        ready_next = 1'b0;
                    end else if (hwrite && command_busy) begin
                        state_next = WRITE_WAIT;
                        ready_next = 1'b0;
                    end else if (hwrite) begin
                        write_next = 1'b1;
                    end else begin
                        read_load = 1'b1;
                    end
                end
            end

            WRITE_WAIT: begin
                if (!command_busy) begin
                    state_next = IDLE;
                    ready_next = 1'b1;
                    write_next = 1'b1;
                end
            end

            COMMAND_ISSUE: begin
                if (core_in_reset) begin
                    state_next = ERROR;
                    resp_next = 1'b1;
                end else if (!command_busy) begin
                    state_next = COMMAND_WAIT;
                    command_start = 1'b1;
                end
            end

            COMMAND_WAIT: begin
                if (command_error) begin
                    state_next = ERROR;
                    resp_next = 1'b1;
                end else if (command_done) begin
                    state_next = IDLE;
                    ready_next = 1'b1;
                    status_load = pending_code == COMMAND_SNAPSHOT;
                end
            end

            ERROR: begin
                state_next = IDLE;
                ready_next = 1'b1;
                resp_next = 1'b1;
            end

            default: begin
                state_next = IDLE;
                ready_next = 1'b1;
                resp_next = 1'b0;
            end
        endcase
    end

    always_ff @(posedge hclk) begin
        if (!reset_n) begin
            state <= IDLE;
            hreadyout <= 1'b1;
            hresp <= 1'b0;
            write_pending <= 1'b0;
        end else begin
            state <= state_next;
            hreadyout <= ready_next;
            hresp <= resp_next;
            write_pending <= write_next;
        end
    end

    always_ff @(posedge hclk) begin
        if (state == IDLE && transfer) begin
            write_index <= word_index;
            pending_code <= decoded_code;
        end
    end

    assign command_code = pending_code;

    // STAGING AND CONFIG
    // These have no reset and change only while no command is in flight, so the core can read them at any time
    // during its own handshake.
    for (genvar index = 0; index < 6; index++) begin : g_stage
        logic        word_clk;
        logic [31:0] value;

        sdm_clock_gate u_gate (
            .clk(hclk),
            .enable(write_pending && write_index == 3'(index)),
            .test_enable(scan_en),
            .gated_clk(word_clk)
        );

        always_ff @(posedge word_clk) begin
            value <= hwdata;
        end
    end

    assign stage_coord = {g_stage[3].value, g_stage[2].value, g_stage[1].value, g_stage[0].value};
    assign stage_label = {g_stage[5].value, g_stage[4].value};

    logic config_clk;

    sdm_clock_gate u_config_gate (
        .clk(hclk),
        .enable(write_pending && write_index == 3'(CONFIG_INDEX)),
        .test_enable(scan_en),
        .gated_clk(config_clk)
    );

    always_ff @(posedge config_clk) begin
        config_scale <= hwdata[11:0];
        config_enable <= hwdata[16];
    end

    // COMMIT REGION
    logic region_clk;

    sdm_clock_gate u_region_gate (
        .clk(hclk),
        .enable(command_start && pending_code == COMMAND_COMMIT),
        .test_enable(scan_en),
        .gated_clk(region_clk)
    );

    always_ff @(posedge region_clk) begin
        region <= hwdata[7:0];
    end

    // READ DATA
    logic read_clk;

    sdm_clock_gate u_read_gate (
        .clk(hclk),
        .enable(read_load || status_load),
        .test_enable(scan_en),
        .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk) begin
        hrdata <= status_load ? snapshot_status : read_word;
    end

    logic noise_clk;

    sdm_clock_gate u_noise_gate (
        .clk(hclk),
        .enable(status_load || !reset_n),
        .test_enable(scan_en),
        .gated_clk(noise_clk)
    );

    always_ff @(posedge noise_clk) begin
        if (!reset_n) begin
            noise <= 18'd0;
        end else begin
            noise <= snapshot_noise;
        end
    end

endmodule
