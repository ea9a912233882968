module sdm_lane_tb;

  // CONSTANTS

  localparam int CANDIDATES = 8;
  localparam int REGIONS = 6;                // loaded regions, the last one with no valid candidate
  localparam int HISTORY = 64;
  localparam int DECISION_LATENCY = 9;
  localparam int LLR_LATENCY = 12;
  localparam int CHECK_FROM = 2;             // the lane's own reset register, then the clear
  localparam int MAX_ERRORS_SHOWN = 10;

  // PORTS

  logic         clk;
  logic         rst_n;
  logic         sym_valid;
  logic [7:0]   sym_i;
  logic [7:0]   sym_q;
  logic         dec_valid;
  logic [7:0]   dec_i;
  logic [7:0]   dec_q;
  logic         llr_valid;
  logic [35:0]  llr;
  logic         tbl_we;
  logic [7:0]   tbl_addr;
  logic [127:0] tbl_coord;
  logic [63:0]  tbl_label;
  logic         tbl_busy;
  logic [11:0]  scale;
  logic         err_valid;
  logic [16:0]  err_dist;
  logic [15:0]  spare_in;
  logic         scan_en;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  sdm_lane dut (
      .clk(clk),
      .rst_n(rst_n),
      .sym_valid(sym_valid),
      .sym_i(sym_i),
      .sym_q(sym_q),
      .dec_valid(dec_valid),
      .dec_i(dec_i),
      .dec_q(dec_q),
      .llr_valid(llr_valid),
      .llr(llr),
      .tbl_we(tbl_we),
      .tbl_addr(tbl_addr),
      .tbl_coord(tbl_coord),
      .tbl_label(tbl_label),
      .tbl_busy(tbl_busy),
      .scale(scale),
      .err_valid(err_valid),
      .err_dist(err_dist),
      .spare_in(spare_in),
      .scan_en(scan_en),
      .scan_in(scan_in),
      .scan_out(scan_out)
  );

  // BENCH STATE

  int        seed;
  real       clock_period;
  real       clock_high;
  real       clock_low;
  longint    edge_count;
  int        errors;
  logic [7:0] region_list [REGIONS];
  bit        region_found [REGIONS];

  // Inputs as sampled at each edge
  bit        history_rst_n [HISTORY];
  bit        history_symbol [HISTORY];
  bit        history_found [HISTORY];

  int        tally_accepted;
  int        tally_decisions;
  int        tally_llrs;
  int        tally_resets;
  int        tally_reset_symbols;

  function automatic int slot_of(longint e);
    return int'(e % HISTORY);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS_SHOWN)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // rst_n high at every edge from first to last, as the lane sampled it
  function automatic bit reset_high(longint first, longint last);
    for (longint e = first; e <= last; e++)
      if (e < 0 || !history_rst_n[slot_of(e)])
        return 0;
    return 1;
  endfunction

  // A symbol sampled at edge t is accepted when the lane was out of reset before t. Its valids need the lane out
  // of reset at every edge up to the one that sets them.
  function automatic bit accepted_at(longint t);
    return t >= 0 && history_symbol[slot_of(t)] && reset_high(t - 1, t - 1);
  endfunction

  function automatic bit expect_decision(longint x);
    longint t = x - (DECISION_LATENCY - 1);
    return accepted_at(t) && reset_high(t, x - 1) && history_found[slot_of(t)];
  endfunction

  function automatic bit expect_llr(longint x);
    longint t = x - (LLR_LATENCY - 1);
    return accepted_at(t) && reset_high(t, x - 1);
  endfunction

  // CLOCK

  task automatic core_clock();
    forever begin
      #(clock_low);
      clk = 1;
      #(clock_high);
      clk = 0;
    end
  endtask

  // MONITOR
  // Inputs are recorded at each edge, and outputs are read half a period later, where the bench also drives.

  task automatic monitor();
    forever begin
      @(posedge clk);
      edge_count++;
      history_rst_n[slot_of(edge_count)] = rst_n;
      history_symbol[slot_of(edge_count)] = sym_valid;
      history_found[slot_of(edge_count)] = found_of(sym_i, sym_q);
      if (sym_valid && !reset_high(edge_count - 1, edge_count - 1))
        tally_reset_symbols++;
      @(negedge clk);
      if (edge_count >= CHECK_FROM) begin
        bit want_decision = expect_decision(edge_count);
        bit want_llr = expect_llr(edge_count);
        if (dec_valid !== want_decision)
          fail($sformatf("dec_valid %b after edge %0d, expected %b", dec_valid, edge_count, want_decision));
        if (err_valid !== want_decision)
          fail($sformatf("err_valid %b after edge %0d, expected %b", err_valid, edge_count, want_decision));
        if (llr_valid !== want_llr)
          fail($sformatf("llr_valid %b after edge %0d, expected %b", llr_valid, edge_count, want_llr));
        tally_decisions += int'(want_decision);
        tally_llrs += int'(want_llr);
        if (accepted_at(edge_count))
          tally_accepted++;
      end
    end
  endtask

  // TABLES

  function automatic bit found_of(logic [7:0] i, logic [7:0] q);
    logic [7:0] region = {i[7:4] ^ 4'h8, q[7:4] ^ 4'h8};
    foreach (region_list[index])
      if (region_list[index] == region)
        return region_found[index];
    return 0;
  endfunction

  function automatic void pick_regions();
    foreach (region_list[index]) begin
      bit fresh;
      do begin
        region_list[index] = 8'($urandom);
        fresh = 1;
        for (int other = 0; other < index; other++)
          if (region_list[other] == region_list[index])
            fresh = 0;
      end while (!fresh);
      region_found[index] = index != REGIONS - 1;
    end
  endfunction

  task automatic write_tables();
    foreach (region_list[index]) begin
      tbl_we = 1;
      tbl_addr = region_list[index];
      tbl_coord = {$urandom, $urandom, $urandom, $urandom};
      tbl_label = {$urandom, $urandom} & 64'h7F7F_7F7F_7F7F_7F7F;
      if (region_found[index])
        tbl_label[8 * $urandom_range(CANDIDATES - 1) + 7] = 1'b1;
      @(negedge clk);
    end
    tbl_we = 0;
    tbl_addr = '0;
    tbl_coord = '0;
    tbl_label = '0;
  endtask

  // SYMBOLS

  // Mostly from the regions with candidates, sometimes from the empty one
  task automatic drive_symbol(bit valid);
    int index = ($urandom_range(9) == 0) ? REGIONS - 1 : $urandom_range(REGIONS - 2);
    sym_valid = valid;
    sym_i = {region_list[index][7:4] ^ 4'h8, 4'($urandom)};
    sym_q = {region_list[index][3:0] ^ 4'h8, 4'($urandom)};
  endtask

  task automatic traffic(int cycles, int percent);
    repeat (cycles) begin
      drive_symbol($urandom_range(99) < percent);
      @(negedge clk);
    end
  endtask

  // A reset of the given length in a full stream, so that symbols are in flight when it falls and one is offered
  // at every edge while the lane is in reset and right after it leaves
  task automatic reset_in_traffic(int cycles);
    traffic(14, 100);
    rst_n = 0;
    traffic(cycles, 100);
    rst_n = 1;
    traffic(4, 100);
    tally_resets++;
  endtask

  // RUN

  task automatic finish_run();
    $display("checked %0d edges: %0d accepted symbols, %0d decisions, %0d LLR results, %0d resets, %0d symbols offered in reset",
             edge_count, tally_accepted, tally_decisions, tally_llrs, tally_resets, tally_reset_symbols);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  task automatic watchdog(real limit_ns);
    #(limit_ns);
    fail($sformatf("watchdog: still running after %0.0f ns", limit_ns));
    finish_run();
  endtask

  initial begin
    int period_ps;
    int lengths [$];

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clock_period))
      clock_period = 0.8889;
    void'($urandom(seed));
    period_ps = int'(clock_period * 1000.0 + 0.5);
    clock_high = real'(period_ps / 2) / 1000.0;
    clock_low = real'(period_ps - period_ps / 2) / 1000.0;
    $display("lane bench, seed %0d, clk %0.4f ns", seed, clock_period);

    // Known inputs from time zero, also from a random start
    clk = 0;
    rst_n = 0;
    sym_valid = 0;
    sym_i = '0;
    sym_q = '0;
    tbl_we = 0;
    tbl_addr = '0;
    tbl_coord = '0;
    tbl_label = '0;
    tbl_busy = 0;
    scale = 12'($urandom_range(1, 4095));
    spare_in = '0;                           // the base's tie, and threshold 4095 in ECO 2
    scan_en = 0;
    scan_in = '0;
    edge_count = 0;
    errors = 0;
    tally_accepted = 0;
    tally_decisions = 0;
    tally_llrs = 0;
    tally_resets = 0;
    tally_reset_symbols = 0;
    foreach (history_rst_n[slot]) begin
      history_rst_n[slot] = 0;
      history_symbol[slot] = 0;
      history_found[slot] = 0;
    end
    pick_regions();

    fork
      core_clock();
      monitor();
      watchdog(20000.0);
    join_none

    // Power-up reset with symbols offered
    @(negedge clk);
    traffic(16, 50);
    rst_n = 1;
    traffic(2, 0);

    write_tables();
    traffic(4, 0);
    traffic(60, 80);

    // Core resets in mid-traffic, short ones in both orders and one of the minimum length at the top
    for (int cycles = 1; cycles <= 12; cycles++)
      lengths.push_back(cycles);
    lengths.shuffle();
    lengths.push_back(48);
    foreach (lengths[index]) begin
      reset_in_traffic(lengths[index]);
      traffic($urandom_range(10, 30), 85);
    end

    // One beat back to back with a reset and a lone symbol after it
    reset_in_traffic(1);
    traffic(1, 100);
    traffic(20, 0);
    traffic(1, 100);
    traffic(20, 0);

    if (tally_decisions == 0 || tally_llrs == 0 || tally_reset_symbols == 0)
      fail("the run delivered no decision, no LLR result or offered no symbol in reset");
    finish_run();
  end

endmodule
