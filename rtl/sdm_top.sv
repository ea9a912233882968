// Top level of the four-lane soft demapper.
module sdm_top (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         sym_valid,
    input  logic [63:0]  sym_data,
    output logic [3:0]   dec_valid,
    output logic [63:0]  dec_data,
    output logic         llr_valid,
    output logic [143:0] llr_data,

    input  logic         hclk,
    input  logic         hresetn,
    input  logic         hsel,
    input  logic [11:0]  haddr,
    input  logic [1:0]   htrans,
    input  logic         hwrite,
    input  logic [2:0]   hsize,
    input  logic [31:0]  hwdata,
    input  logic         hready,
    output logic [31:0]  hrdata,
    output logic         hreadyout,
    output logic         hresp,

    input  logic         scan_en,
    input  logic         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [51:0]  scan_in,       // 48 to 51 are stitched in the layout flow
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [51:0]  scan_out
);

    // RESETS
    logic core_reset_n;
    logic hresetn_synced;
    logic host_reset_n;

    sdm_reset_sync u_core_reset (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .rst_sync_n(core_reset_n)
    );

    sdm_sync u_host_reset_sync (
        .clk(hclk),
        .d(hresetn),
        .q(hresetn_synced)
    );

    // Assertion waits for the synchronized copy, release acts at once because AMBA already releases hresetn
    // on an hclk edge. This keeps the first transfer after release.
    assign host_reset_n = hresetn || hresetn_synced;

    // HOST REGISTERS
    logic [127:0] stage_coord;
    logic [63:0]  stage_label;
    logic [7:0]   region;
    logic [11:0]  config_scale;
    logic         config_enable;
    logic         command_start;
    logic [1:0]   command_code;
    logic         command_busy;
    logic         command_done;
    logic         command_error;
    logic         core_in_reset;
    logic [31:0]  snapshot_status;
    logic [17:0]  snapshot_noise;

    sdm_ahb_slave u_ahb (
        .hclk(hclk),
        .reset_n(host_reset_n),
        .scan_en(scan_en),
        .hsel(hsel),
        .haddr(haddr),
        .htrans(htrans),
        .hwrite(hwrite),
        .hsize(hsize),
        .hwdata(hwdata),
        .hready(hready),
        .hrdata(hrdata),
        .hreadyout(hreadyout),
        .hresp(hresp),
        .stage_coord(stage_coord),
        .stage_label(stage_label),
        .region(region),
        .config_scale(config_scale),
        .config_enable(config_enable),
        .command_start(command_start),
        .command_code(command_code),
        .command_busy(command_busy),
        .command_done(command_done),
        .command_error(command_error),
        .core_in_reset(core_in_reset),
        .snapshot_status(snapshot_status),
        .snapshot_noise(snapshot_noise)
    );

    // COMMAND CROSSING
    logic        copy_reading;
    logic        copy_busy;
    logic        tables_loaded;
    logic        run_commit;
    logic        run_copy;
    logic        run_load;
    logic [11:0] scale;
    logic        override_enable;
    logic [16:0] mean;
    logic        mean_valid;

    sdm_host_cdc u_cdc (
        .hclk(hclk),
        .host_reset_n(host_reset_n),
        .command_start(command_start),
        .command_code(command_code),
        .command_busy(command_busy),
        .command_done(command_done),
        .command_error(command_error),
        .core_in_reset(core_in_reset),
        .snapshot_status(snapshot_status),
        .snapshot_noise(snapshot_noise),
        .clk(clk),
        .core_reset_n(core_reset_n),
        .scan_en(scan_en),
        .copy_reading(copy_reading),
        .run_commit(run_commit),
        .run_copy(run_copy),
        .run_load(run_load),
        .scale(scale),
        .override_enable(override_enable),
        .copy_busy(copy_busy),
        .tables_loaded(tables_loaded),
        .mean(mean),
        .mean_valid(mean_valid)
    );

    // TABLE STORE
    logic         tbl_busy;
    logic         tbl_we;
    logic [7:0]   tbl_addr;
    logic [127:0] tbl_coord;
    logic [63:0]  tbl_label;

    sdm_table_store u_tables (
        .clk(clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .run_commit(run_commit),
        .run_copy(run_copy),
        .region(region),
        .stage_coord(stage_coord),
        .stage_label(stage_label),
        .copy_reading(copy_reading),
        .copy_busy(copy_busy),
        .tables_loaded(tables_loaded),
        .tbl_busy(tbl_busy),
        .tbl_we(tbl_we),
        .tbl_addr(tbl_addr),
        .tbl_coord(tbl_coord),
        .tbl_label(tbl_label)
    );

    // NOISE ESTIMATOR
    logic [3:0]  err_valid;
    logic [67:0] err_dist;

    sdm_noise_est u_noise (
        .clk(clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .err_valid(err_valid),
        .err_dist(err_dist),
        .run_load(run_load),
        .config_scale(config_scale),
        .config_enable(config_enable),
        .scale(scale),
        .override_enable(override_enable),
        .mean(mean),
        .mean_valid(mean_valid)
    );

    // LANES
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0] lane_llr_valid;     // lanes 1 to 3 equal lane 0
    /* verilator lint_on UNUSEDSIGNAL */

    sdm_lane u_lane0 (
        .clk(clk),
        .rst_n(core_reset_n),
        .sym_valid(sym_valid),
        .sym_i(sym_data[15:8]),
        .sym_q(sym_data[7:0]),
        .dec_valid(dec_valid[0]),
        .dec_i(dec_data[15:8]),
        .dec_q(dec_data[7:0]),
        .llr_valid(lane_llr_valid[0]),
        .llr(llr_data[35:0]),
        .tbl_we(tbl_we),
        .tbl_addr(tbl_addr),
        .tbl_coord(tbl_coord),
        .tbl_label(tbl_label),
        .tbl_busy(tbl_busy),
        .scale(scale),
        .err_valid(err_valid[0]),
        .err_dist(err_dist[16:0]),
        .spare_in(16'h0000),
        .scan_en(scan_en),
        .scan_in(scan_in[11:0]),
        .scan_out(scan_out[11:0])
    );

    sdm_lane u_lane1 (
        .clk(clk),
        .rst_n(core_reset_n),
        .sym_valid(sym_valid),
        .sym_i(sym_data[31:24]),
        .sym_q(sym_data[23:16]),
        .dec_valid(dec_valid[1]),
        .dec_i(dec_data[31:24]),
        .dec_q(dec_data[23:16]),
        .llr_valid(lane_llr_valid[1]),
        .llr(llr_data[71:36]),
        .tbl_we(tbl_we),
        .tbl_addr(tbl_addr),
        .tbl_coord(tbl_coord),
        .tbl_label(tbl_label),
        .tbl_busy(tbl_busy),
        .scale(scale),
        .err_valid(err_valid[1]),
        .err_dist(err_dist[33:17]),
        .spare_in(16'h0000),
        .scan_en(scan_en),
        .scan_in(scan_in[23:12]),
        .scan_out(scan_out[23:12])
    );

    sdm_lane u_lane2 (
        .clk(clk),
        .rst_n(core_reset_n),
        .sym_valid(sym_valid),
        .sym_i(sym_data[47:40]),
        .sym_q(sym_data[39:32]),
        .dec_valid(dec_valid[2]),
        .dec_i(dec_data[47:40]),
        .dec_q(dec_data[39:32]),
        .llr_valid(lane_llr_valid[2]),
        .llr(llr_data[107:72]),
        .tbl_we(tbl_we),
        .tbl_addr(tbl_addr),
        .tbl_coord(tbl_coord),
        .tbl_label(tbl_label),
        .tbl_busy(tbl_busy),
        .scale(scale),
        .err_valid(err_valid[2]),
        .err_dist(err_dist[50:34]),
        .spare_in(16'h0000),
        .scan_en(scan_en),
        .scan_in(scan_in[35:24]),
        .scan_out(scan_out[35:24])
    );

    sdm_lane u_lane3 (
        .clk(clk),
        .rst_n(core_reset_n),
        .sym_valid(sym_valid),
        .sym_i(sym_data[63:56]),
        .sym_q(sym_data[55:48]),
        .dec_valid(dec_valid[3]),
        .dec_i(dec_data[63:56]),
        .dec_q(dec_data[55:48]),
        .llr_valid(lane_llr_valid[3]),
        .llr(llr_data[143:108]),
        .tbl_we(tbl_we),
        .tbl_addr(tbl_addr),
        .tbl_coord(tbl_coord),
        .tbl_label(tbl_label),
        .tbl_busy(tbl_busy),
        .scale(scale),
        .err_valid(err_valid[3]),
        .err_dist(err_dist[67:51]),
        .spare_in(16'h0000),
        .scan_en(scan_en),
        .scan_in(scan_in[47:36]),
        .scan_out(scan_out[47:36])
    );

    // Every lane accepts and drops the same cycles, so the four LLR valids are equal and lane 0 drives the port.
    assign llr_valid = lane_llr_valid[0];

    // TOP SCAN CHAINS
    assign scan_out[51:48] = 4'b0000;

endmodule
