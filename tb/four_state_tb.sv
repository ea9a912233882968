`timescale 1ns/1ps
module four_state_tb;

  // CONSTANTS

  localparam real CLK_PERIOD = 0.888889;
  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_OFFSET = 0.3;        // keeps the two clocks' edges apart
  localparam real DRIVE_DELAY = 0.1;
  localparam int CORE_RESET_MINIMUM = 48;
  localparam int HOST_RESET_MINIMUM = 8;
  localparam int CORE_RESET_ACTS = 4;       // rst_n low before edge e1: valids are low from edge e4
  localparam int HOST_RESET_ACTS = 3;       // hresetn low at h1 and h2: in reset from edge h3
  localparam int WAIT_LIMIT = 2000;
  localparam real TIME_LIMIT = 20000.0;     // ns
  localparam int REPORT_LIMIT = 20;

  localparam logic [11:0] ADDR_CONFIG = 12'h020;
  localparam logic [11:0] ADDR_LOAD = 12'h024;
  localparam logic [11:0] ADDR_STATUS = 12'h030;
  localparam logic [11:0] ADDR_NOISE = 12'h034;
  localparam logic [11:0] ADDR_HOST = 12'h038;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // DESIGN

  logic          clk = 1'b0;
  logic          rst_n;
  logic          sym_valid = 1'b0;
  logic [63:0]   sym_data = '0;
  logic [3:0]    dec_valid;
  logic [63:0]   dec_data;
  logic          llr_valid;
  logic [143:0]  llr_data;

  logic          hclk = 1'b0;
  logic          hresetn;
  logic          hsel = 1'b0;
  logic [11:0]   haddr = '0;
  logic [1:0]    htrans = IDLE;
  logic          hwrite = 1'b0;
  logic [2:0]    hsize = 3'b010;
  logic [31:0]   hwdata = '0;
  logic          hready;
  logic [31:0]   hrdata;
  logic          hreadyout;
  logic          hresp;

  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [51:0]   scan_in = '0;
  logic [51:0]   scan_out;

  // A lone slave: the bus ready is its own
  assign hready = hreadyout;

  sdm_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .sym_valid(sym_valid),
    .sym_data(sym_data),
    .dec_valid(dec_valid),
    .dec_data(dec_data),
    .llr_valid(llr_valid),
    .llr_data(llr_data),
    .hclk(hclk),
    .hresetn(hresetn),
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #HCLK_OFFSET;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // RESET TRACKING

  int core_reset_edges = 0;
  int host_reset_edges = 0;
  bit core_checked = 1'b0;
  bit host_checked = 1'b0;

  // Checks start where a reset has acted, or at its release if it was too short to act
  always @(posedge clk) begin
    core_reset_edges = rst_n === 1'b0 ? core_reset_edges + 1 : 0;
    if (core_reset_edges >= CORE_RESET_ACTS)
      core_checked = 1'b1;
  end

  always @(posedge rst_n)
    core_checked = 1'b1;

  always @(posedge hclk) begin
    host_reset_edges = hresetn === 1'b0 ? host_reset_edges + 1 : 0;
    if (host_reset_edges >= HOST_RESET_ACTS)
      host_checked = 1'b1;
  end

  always @(posedge hresetn)
    host_checked = 1'b1;

  // OUTPUT CHECKS

  int core_cycles = 0;
  int host_cycles = 0;
  int unknown_count = 0;
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= REPORT_LIMIT)
      $error("%s", message);
  endfunction

  always @(negedge clk) begin
    if (core_checked) begin
      core_cycles++;
      if ($isunknown({dec_valid, llr_valid})) begin
        unknown_count++;
        fail($sformatf("dec_valid %b llr_valid %b at %0t", dec_valid, llr_valid, $realtime));
      end else if (|dec_valid || llr_valid) begin
        // No copy is ever started, so every symbol must be dropped
        fail($sformatf("a valid result before the first copy at %0t", $realtime));
      end
    end
  end

  always @(negedge hclk) begin
    if (host_checked) begin
      host_cycles++;
      if ($isunknown({hreadyout, hresp})) begin
        unknown_count++;
        fail($sformatf("hreadyout %b hresp %b at %0t", hreadyout, hresp, $realtime));
      end
    end
  end

  // TRAFFIC

  bit traffic = 1'b0;
  int symbols = 0;

  always @(posedge clk) begin
    symbols += sym_valid === 1'b1;
    #DRIVE_DELAY;
    sym_valid <= traffic ? 1'($urandom) : 1'b0;
    sym_data <= traffic ? {$urandom, $urandom} : '0;
  end

  // AHB MASTER

  logic [31:0] data_seen;
  logic        response_seen;
  int          transfers = 0;
  int          error_responses = 0;

  // Waits for the edge that ends a phase, and keeps the slave's outputs as they were just before it.
  task automatic wait_ready(string what);
    int waited = 0;
    logic ready;
    do begin
      @(negedge hclk);
      ready = hready;
      data_seen = hrdata;
      response_seen = hresp;
      @(posedge hclk);
      waited++;
    end while (ready !== 1'b1 && waited < WAIT_LIMIT);
    if (ready !== 1'b1) begin
      fail($sformatf("%s: no ready in %0d hclk cycles", what, WAIT_LIMIT));
      finish_run();
    end
  endtask

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input bit known_data);
    string what = $sformatf("%s 0x%03h", write ? "write" : "read", address);
    @(posedge hclk);
    #DRIVE_DELAY;
    hsel = 1'b1;
    haddr = address;
    htrans = NONSEQ;
    hwrite = write;
    hsize = 3'b010;
    wait_ready(what);

    #DRIVE_DELAY;
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hwdata = write ? data : '0;
    wait_ready(what);
    transfers++;
    error_responses += response_seen === 1'b1;
    if (known_data && !write && response_seen === 1'b0 && $isunknown(data_seen))
      fail($sformatf("%s returned %h", what, data_seen));
  endtask

  task automatic host_traffic(int count);
    repeat (count) begin
      transfer(1'b0, ADDR_HOST, '0, 1'b1);
      transfer(1'b0, ADDR_STATUS, '0, 1'b1);
      transfer(1'b1, ADDR_LOAD, '0, 1'b0);
    end
  endtask

  // RESETS

  task automatic core_reset();
    @(posedge clk);
    #DRIVE_DELAY;
    rst_n = 1'b0;
    repeat (CORE_RESET_MINIMUM) @(posedge clk);
    #DRIVE_DELAY;
    rst_n = 1'b1;
  endtask

  task automatic host_reset();
    @(posedge hclk);
    #DRIVE_DELAY;
    hresetn = 1'b0;
    repeat (HOST_RESET_MINIMUM) @(posedge hclk);
    #DRIVE_DELAY;
    hresetn = 1'b1;
  endtask

  // SEQUENCE

  int core_reset_length = CORE_RESET_MINIMUM;
  int host_reset_length = HOST_RESET_MINIMUM;

  task automatic finish_run();
    bit good = error_count == 0 && core_cycles > 0 && host_cycles > 0;
    $display("four-state: %0d symbols, %0d transfers (%0d ERROR), %0d clk and %0d hclk cycles, %0d unknown: %s",
             symbols, transfers, error_responses, core_cycles, host_cycles, unknown_count, good ? "PASS" : "FAIL");
    $finish;
  endtask

  initial begin
    #TIME_LIMIT;
    fail($sformatf("time-out at %0t", $realtime));
    finish_run();
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("core_reset_cycles=%d", core_reset_length));
    void'($value$plusargs("host_reset_cycles=%d", host_reset_length));

    // Both resets from power-up, asserted out of x so that they fall before the first edges
    #DRIVE_DELAY;
    rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        repeat (core_reset_length) @(posedge clk);
        #DRIVE_DELAY;
        rst_n = 1'b1;
      end
      begin
        repeat (host_reset_length) @(posedge hclk);
        #DRIVE_DELAY;
        hresetn = 1'b1;
      end
    join
    repeat (8) @(posedge hclk);

    // Registers with a reset value, and commands to an idle core
    transfer(1'b0, ADDR_HOST, '0, 1'b1);
    transfer(1'b0, ADDR_NOISE, '0, 1'b1);
    transfer(1'b1, ADDR_CONFIG, 32'h0001_0100, 1'b0);
    transfer(1'b1, ADDR_LOAD, '0, 1'b0);
    transfer(1'b0, ADDR_STATUS, '0, 1'b1);
    transfer(1'b0, ADDR_NOISE, '0, 1'b1);

    // Symbols before the first copy, with commands beside them
    traffic = 1'b1;
    host_traffic(4);

    // A core reset under traffic, with commands while the core is held
    fork
      core_reset();
      begin
        repeat (10) @(posedge clk);
        host_traffic(3);
      end
    join
    host_traffic(2);

    // A host reset alone under traffic
    host_reset();
    host_traffic(2);
    repeat (200) @(posedge clk);
    traffic = 1'b0;
    repeat (20) @(posedge clk);
    finish_run();
  end

endmodule
