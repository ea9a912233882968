module sdm_tb;

  // CONSTANTS

  localparam int CANDIDATES = 8;             // K of the lane, which the test tables also assume
  localparam int HISTORY = 4096;
  localparam longint FAR = 64'sd1 << 60;
  localparam int BURST_DROPS = 258;
  localparam int SCALE_DELAY = 17;
  localparam int CLOSE_DELAY = 11;           // closing symbol to the edge at which the estimator closes the window
  localparam int WINDOW_SIZE = 1024;
  localparam int DECISION_LATENCY = 9;
  localparam int LLR_LATENCY = 12;
  localparam int RESET_CUT = 4;
  localparam int TOP_RELEASE = 5;
  localparam int CORE_RESET_MINIMUM = 48;
  localparam int HOST_RESET_MINIMUM = 8;
  localparam real HOST_PERIOD = 2.5;

  localparam logic [11:0] ADDR_COORD0 = 12'h000;
  localparam logic [11:0] ADDR_LABEL0 = 12'h010;
  localparam logic [11:0] ADDR_COMMIT = 12'h018;
  localparam logic [11:0] ADDR_COPY = 12'h01C;
  localparam logic [11:0] ADDR_CONFIG = 12'h020;
  localparam logic [11:0] ADDR_LOAD = 12'h024;
  localparam logic [11:0] ADDR_STATUS = 12'h030;
  localparam logic [11:0] ADDR_NOISE = 12'h034;
  localparam logic [11:0] ADDR_HOST = 12'h038;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  // Where a burst start lies against a symbol edge s
  localparam int LATER = 1;                  // at s or after
  localparam int RUNNING = 2;                // s-258 to s-1
  localparam int DONE = 4;                   // s-259 or before
  localparam int NEVER = 8;                  // the command did not run

  localparam int KIND_BAD = 0;
  localparam int KIND_REGISTER = 1;
  localparam int KIND_COMMAND = 2;

  localparam int EXPECT_OKAY = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_EITHER = 2;

  localparam int NOISE_ZERO = 0;
  localparam int NOISE_SNAPSHOT = 1;
  localparam int NOISE_UNKNOWN = 2;

  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_UNIFORM = 1;
  localparam int TRAFFIC_POINTS = 2;
  localparam int TRAFFIC_OFFSET = 3;
  localparam int TRAFFIC_VECTORS = 4;

  // MODEL CLASSES

  class TableSet;
    logic [127:0] coord [256];
    logic [63:0] label [256];
    logic [127:0] alt_coord [256];
    logic [63:0] alt_label [256];
    bit has_alt [256];
    bit known [256];

    function new();
      for (int region = 0; region < 256; region++) begin
        coord[region] = '0;
        label[region] = '0;
        alt_coord[region] = '0;
        alt_label[region] = '0;
        has_alt[region] = 0;
        known[region] = 0;
      end
    endfunction

    function TableSet duplicate();
      TableSet other = new();
      for (int region = 0; region < 256; region++) begin
        other.coord[region] = coord[region];
        other.label[region] = label[region];
        other.alt_coord[region] = alt_coord[region];
        other.alt_label[region] = alt_label[region];
        other.has_alt[region] = has_alt[region];
        other.known[region] = known[region];
      end
      return other;
    endfunction

    function void store(int region, logic [127:0] coord_word, logic [63:0] label_word);
      coord[region] = coord_word;
      label[region] = label_word;
      has_alt[region] = 0;
      known[region] = 1;
    endfunction

    // The region holds either its current words or these
    function void store_maybe(int region, logic [127:0] coord_word, logic [63:0] label_word);
      if (!known[region] || (coord[region] == coord_word && label[region] == label_word))
        return;
      alt_coord[region] = coord_word;
      alt_label[region] = label_word;
      has_alt[region] = 1;
    endfunction

    function void settle(int region, bit use_alt, logic [127:0] alt_coord_word, logic [63:0] alt_label_word);
      if (!has_alt[region] || alt_coord[region] != alt_coord_word || alt_label[region] != alt_label_word)
        return;
      if (use_alt) begin
        coord[region] = alt_coord[region];
        label[region] = alt_label[region];
      end
      has_alt[region] = 0;
    endfunction
  endclass

  class Burst;
    int number;
    longint lo;                              // bounds on the edge at which the core starts it
    longint hi;
    bit maybe;                               // refused or cut off, so it may never have run
    bit never;
    bit start_checked;
    int allowed;
    int chosen;
    TableSet tables;
  endclass

  class Change;
    longint lo;                              // first symbol edge that may see the value
    longint hi;                              // first symbol edge that must see it
    int value;
  endclass

  class CoreReset;
    longint fall_edge;                       // e0
    longint cut_edge;                        // e4
    longint rise_edge;                       // r0, or FAR while low
    realtime fall_time;
    realtime rise_time;
    bit applied;
  endclass

  class Closure;
    longint symbol_edge;
    int mean;
    int generation;
  endclass

  class Transfer;
    bit select = 1;
    logic [1:0] trans = NONSEQ;
    bit write;
    logic [11:0] address;
    logic [2:0] size = 3'b010;
    logic [31:0] data;
    int other_waits;
    bit issued;
    bit done;
    bit aborted;
    bit error;
    logic [31:0] read_data;
    int waits;
    realtime time_address;
    realtime time_end;
    longint edge_address;
    longint edge_end;
    Burst burst;
    Change scale_change;
    Change override_change;
    logic [191:0] staged;
    bit staged_known;
  endclass

  class Deferred;
    bit is_status;
    longint due;
    longint first;                           // snapshot window in clk edges
    longint last;
    logic [31:0] value;
  endclass

  // PINS

  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;
  logic sym_valid;
  logic [63:0] sym_data;
  wire [3:0] dec_valid;
  wire [63:0] dec_data;
  wire llr_valid;
  wire [143:0] llr_data;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  wire hready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  logic scan_en;
  logic test_mode;
  logic [51:0] scan_in;
  wire [51:0] scan_out;
  logic data_to_dut;                         // the data phase on the bus is the block's
  logic other_ready;                         // HREADY of the other slave

  assign hready = data_to_dut ? hreadyout : other_ready;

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

  // RUN STATE

  string test_name;
  string cases_dir;
  int seed;
  real clock_period;
  realtime clock_high;
  realtime clock_low;
  realtime host_phase;
  int errors;
  longint edge_count;
  longint check_from;
  longint evaluated;

  // Sampled pins, one slot per clk edge
  bit history_sym_valid [HISTORY];
  logic [63:0] history_sym_data [HISTORY];
  logic [3:0] history_dec_valid [HISTORY];
  logic [63:0] history_dec_data [HISTORY];
  bit history_llr_valid [HISTORY];
  logic [143:0] history_llr_data [HISTORY];

  // Core model
  TableSet shadow;
  Burst bursts[$];
  Change scale_changes[$];
  Change override_changes[$];
  int scale_base;
  int override_base;
  CoreReset core_resets[$];
  Closure closures[$];
  int generation;
  int window_count;
  longint window_sum;
  longint last_closure_edge;
  int burst_number;
  longint dec_loaded_edge;                   // last edge at which a result loaded the data outputs
  longint llr_loaded_edge;

  // Host model
  logic [31:0] staging [6];
  bit staging_known [6];
  logic [31:0] config_value;
  bit config_known;
  bit command_maybe_in_flight;
  int noise_state;
  longint snapshot_first;
  longint snapshot_last;
  Deferred deferred[$];
  realtime host_reset_fall_time;
  realtime host_reset_rise_time;
  realtime reset_change_time[$];
  bit reset_change_level[$];

  // AHB master
  Transfer request_queue[$];
  int host_reset_request;
  Transfer address_phase;
  Transfer data_phase;
  bit error_first;
  bit sampled_ready;
  bit sampled_readyout;
  bit sampled_resp;
  bit sampled_resetn;
  logic [31:0] sampled_rdata;
  int low_edges;
  int other_waits_left;
  logic reset_readyout [16];                 // hreadyout sampled at the edges with hresetn low

  // Traffic
  int traffic_mode;
  int traffic_percent;
  int noise_tenths;
  int offset_i;
  int offset_q;
  int focus_region;
  int focus_percent;
  longint region255_from;
  longint region255_to;
  bit scramble_idle;
  logic [15:0] points[$];
  logic [15:0] vector_symbols[$];
  int vector_next;
  bit oneshot_request;
  longint oneshot_edge;

  // Counts for the closing summary
  int tally_accepted;
  int tally_dropped;
  int tally_closures;
  int tally_status;
  int tally_noise;
  int tally_refused;
  int tally_bad;
  int tally_transfers;

  // Figures
  longint count_llr_valid;
  longint count_sym_valid;
  longint measure_start;
  longint measure_end;
  longint start_llr_valid;
  longint start_sym_valid;
  longint end_llr_valid;
  longint end_sym_valid;
  longint measured_latency;
  longint measured_llr_latency;

  // Test tables
  TableSet table_gs64;
  TableSet table_alt;
  TableSet table_edge;
  logic [127:0] read_coord [256];
  logic [63:0] read_label [256];
  logic [95:0] vector_words [8192];

  // REPORTING

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors == 40)
      $display("ERROR further errors are only counted");
  endfunction

  function automatic longint smaller(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  function automatic longint larger(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  // LANE MODEL

  function automatic int region_of(logic [15:0] symbol);
    return {symbol[15:12] ^ 4'h8, symbol[7:4] ^ 4'h8};
  endfunction

  function automatic void demap(input logic [127:0] coord_word, input logic [63:0] label_word,
                                input logic [15:0] symbol, input int scale,
                                output bit valid, output logic [15:0] decision,
                                output logic [35:0] llrs, output int distance);
    int symbol_i = $signed(symbol[15:8]);
    int symbol_q = $signed(symbol[7:0]);
    int best = -1;
    int best_distance = 0;
    int tree_minimum [6][2];
    bit tree_used [6][2];

    for (int b = 0; b < 6; b++) begin
      tree_used[b][0] = 0;
      tree_used[b][1] = 0;
      tree_minimum[b][0] = 0;
      tree_minimum[b][1] = 0;
    end

    for (int k = 0; k < CANDIDATES; k++) begin
      logic [7:0] label = label_word[8*k +: 8];
      int point_i = $signed(coord_word[16*k+8 +: 8]);
      int point_q = $signed(coord_word[16*k +: 8]);
      int d = (symbol_i - point_i) * (symbol_i - point_i) + (symbol_q - point_q) * (symbol_q - point_q);
      if (!label[7])
        continue;
      if (best < 0 || d < best_distance) begin
        best = k;
        best_distance = d;
      end
      for (int b = 0; b < 6; b++) begin
        int h = label[b];
        if (!tree_used[b][h] || d < tree_minimum[b][h]) begin
          tree_used[b][h] = 1;
          tree_minimum[b][h] = d;
        end
      end
    end

    llrs = '0;
    if (best < 0) begin
      valid = 0;
      decision = '0;
      distance = 0;
      return;
    end
    valid = 1;
    decision = coord_word[16*best +: 16];
    distance = best_distance;
    for (int b = 0; b < 6; b++) begin
      longint value;
      if (!tree_used[b][1])
        value = 31;
      else if (!tree_used[b][0])
        value = -31;
      else begin
        value = longint'(tree_minimum[b][1] - tree_minimum[b][0]) * scale;
        value = value >>> 12;
        if (value > 31)
          value = 31;
        if (value < -31)
          value = -31;
      end
      llrs[6*b +: 6] = value[5:0];
    end
  endfunction

  function automatic int quotient_of(int mean);
    if (mean == 0)
      return 4095;
    return (8192 / mean > 4095) ? 4095 : 8192 / mean;
  endfunction

  // TEST FILES

  function automatic int count_words(string path);
    int file;
    int count = 0;
    string line;
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    while ($fgets(line, file) > 0) begin
      int first = 0;
      while (first < line.len() && (line[first] == " " || line[first] == "\t"))
        first++;
      if (first >= line.len() || line[first] == "\n" || line[first] == "\r")
        continue;
      if (line[first] == "/" && first + 1 < line.len() && line[first+1] == "/")
        continue;
      count++;
    end
    $fclose(file);
    return count;
  endfunction

  function automatic TableSet read_tables(string name);
    TableSet tables = new();
    string coord_path = {cases_dir, "/", name, "_coord.hex"};
    string label_path = {cases_dir, "/", name, "_label.hex"};
    if (count_words(coord_path) != 256 || count_words(label_path) != 256) begin
      fail($sformatf("table %s: %s or %s is missing or does not hold 256 words", name, coord_path, label_path));
      return tables;
    end
    $readmemh(coord_path, read_coord);
    $readmemh(label_path, read_label);
    for (int region = 0; region < 256; region++)
      tables.store(region, read_coord[region], read_label[region]);
    return tables;
  endfunction

  function automatic int read_vectors(string name);
    string path = {cases_dir, "/vectors_", name, ".hex"};
    int count = count_words(path);
    if (count <= 0 || count > 8192) begin
      fail($sformatf("vectors %s: %s is missing or empty", name, path));
      return 0;
    end
    for (int index = 0; index < 8192; index++)
      vector_words[index] = '1;
    $readmemh(path, vector_words);
    for (int index = 0; index < count; index++)
      if (vector_words[index] === '1) begin
        fail($sformatf("vectors %s: word %0d was not read", name, index));
        return 0;
      end
    return count;
  endfunction

  // The bench's lane model must give the reference model's results
  function automatic void check_vectors(string name, TableSet tables);
    int count = read_vectors(name);
    int mismatches = 0;
    for (int index = 0; index < count; index++) begin
      logic [95:0] word = vector_words[index];
      logic [15:0] symbol = word[95:80];
      int region = region_of(symbol);
      bit valid;
      logic [15:0] decision;
      logic [35:0] llrs;
      int distance;
      demap(tables.coord[region], tables.label[region], symbol, int'(word[75:64]), valid, decision, llrs, distance);
      if (valid !== word[52] || decision !== word[51:36] || llrs !== word[35:0]) begin
        mismatches++;
        fail($sformatf("vectors %s line %0d: symbol %h scale %0d gives %b %h %h, the file says %b %h %h",
                       name, index, symbol, word[75:64], valid, decision, llrs, word[52], word[51:36], word[35:0]));
      end
    end
    $display("vectors %s: %0d checked, %0d differ", name, count, mismatches);
  endfunction

  // SCALE AND OVERRIDE TIMELINES

  function automatic void insert_change(ref Change list[$], input Change change);
    int position = list.size();
    while (position > 0 && list[position-1].lo > change.lo)
      position--;
    list.insert(position, change);
  endfunction

  function automatic Change new_change(longint lo, longint hi, int value);
    Change change = new();
    change.lo = lo;
    change.hi = hi;
    change.value = value;
    return change;
  endfunction

  // The one or two values that a symbol sampled at edge s may see
  function automatic void timeline_values(ref Change list[$], input int base, input longint s,
                                          output int first, output int second, output int index);
    int value = base;
    index = -1;
    foreach (list[i]) begin
      if (list[i].hi <= s) begin
        value = list[i].value;
      end else if (list[i].lo <= s) begin
        if (index >= 0)
          fail($sformatf("bench: two scale or override changes overlap at edge %0d", s));
        else
          index = i;
      end else begin
        break;
      end
    end
    first = value;
    second = (index >= 0) ? list[index].value : value;
  endfunction

  function automatic void scale_values(longint s, output int first, output int second, output int index);
    timeline_values(scale_changes, scale_base, s, first, second, index);
  endfunction

  function automatic void override_values(longint s, output int first, output int second, output int index);
    timeline_values(override_changes, override_base, s, first, second, index);
  endfunction

  // Fold changes that no check can reach any more into the base values
  function automatic void prune_timelines(longint s);
    while (scale_changes.size() > 1 && scale_changes[0].hi < s - 2000 && scale_changes[1].hi < s - 2000) begin
      scale_base = scale_changes[0].value;
      void'(scale_changes.pop_front());
    end
    while (override_changes.size() > 1 && override_changes[0].hi < s - 2000 && override_changes[1].hi < s - 2000) begin
      override_base = override_changes[0].value;
      void'(override_changes.pop_front());
    end
  endfunction

  // CORE RESETS

  function automatic void core_reset_fell();
    CoreReset reset = new();
    reset.fall_edge = edge_count;
    reset.cut_edge = edge_count + RESET_CUT;
    reset.rise_edge = FAR;
    reset.fall_time = $realtime;
    reset.rise_time = 0;
    core_resets.push_back(reset);
    reset_change_time.push_back($realtime);
    reset_change_level.push_back(0);

    // A burst that has not started by e4 never runs
    foreach (bursts[i])
      if (!bursts[i].never && bursts[i].lo < reset.cut_edge)
        bursts[i].hi = smaller(bursts[i].hi, reset.cut_edge - 1);

    // Pending window results die with the divider, loads in flight end at e4
    for (int i = scale_changes.size() - 1; i >= 0; i--)
      if (scale_changes[i].lo >= reset.cut_edge)
        scale_changes.delete(i);
      else if (scale_changes[i].hi > reset.cut_edge)
        scale_changes[i].hi = reset.cut_edge;
    for (int i = override_changes.size() - 1; i >= 0; i--)
      if (override_changes[i].lo >= reset.cut_edge)
        override_changes.delete(i);
      else if (override_changes[i].hi > reset.cut_edge)
        override_changes[i].hi = reset.cut_edge;
    insert_change(scale_changes, new_change(reset.cut_edge, reset.cut_edge, 256));
    insert_change(override_changes, new_change(reset.cut_edge, reset.cut_edge, 0));
  endfunction

  function automatic void core_reset_rose();
    if (core_resets.size() == 0)
      return;
    core_resets[core_resets.size()-1].rise_edge = edge_count;
    core_resets[core_resets.size()-1].rise_time = $realtime;
    reset_change_time.push_back($realtime);
    reset_change_level.push_back(1);
  endfunction

  // A reset took effect after edge a and at or before edge b
  function automatic bit cut_between(longint a, longint b);
    foreach (core_resets[i])
      if (core_resets[i].cut_edge > a && core_resets[i].cut_edge <= b)
        return 1;
    return 0;
  endfunction

  // The lanes clear their output valids at e4, so the pins are low as sampled from e5 on
  function automatic bit output_cut(longint s, longint x);
    foreach (core_resets[i])
      if (core_resets[i].cut_edge >= s && core_resets[i].cut_edge < x)
        return 1;
    return 0;
  endfunction

  function automatic bit core_reset_low_throughout(realtime first, realtime last);
    bit level = 0;
    foreach (reset_change_time[i]) begin
      if (reset_change_time[i] <= first)
        level = reset_change_level[i];
      else if (reset_change_time[i] <= last)
        return 0;
    end
    return !level;
  endfunction

  function automatic bit core_reset_high_throughout(realtime first, realtime last);
    bit level = 0;
    foreach (reset_change_time[i]) begin
      if (reset_change_time[i] <= first)
        level = reset_change_level[i];
      else if (reset_change_time[i] <= last)
        return 0;
    end
    return level;
  endfunction

  function automatic bit host_reset_near(realtime first, realtime last);
    return (host_reset_fall_time <= last && host_reset_rise_time >= first) ||
           (host_reset_fall_time > host_reset_rise_time && host_reset_fall_time <= last);
  endfunction

  // A refused command can only have run before a reset that took hold after its address phase
  function automatic bit could_have_run(Transfer transfer);
    foreach (core_resets[i])
      if (core_resets[i].cut_edge > transfer.edge_address && core_resets[i].fall_time <= transfer.time_end)
        return 1;
    return 0;
  endfunction

  function automatic void apply_resets(longint s);
    foreach (core_resets[i])
      if (!core_resets[i].applied && core_resets[i].cut_edge <= s) begin
        core_resets[i].applied = 1;
        window_count = 0;
        window_sum = 0;
        generation++;
      end
  endfunction

  // NOISE ESTIMATOR

  function automatic void count_decisions(longint s, int valid_lanes, longint distance_sum);
    if (valid_lanes == 0)
      return;
    window_count += valid_lanes;
    window_sum += distance_sum;
    if (window_count >= WINDOW_SIZE) begin
      Closure closure = new();
      int mean = int'((window_sum >> 10) & 64'h1FFFF);
      int first;
      int second;
      int index;
      closure.symbol_edge = s;
      closure.mean = mean;
      closure.generation = generation;
      closures.push_back(closure);
      tally_closures++;
      if (closures.size() > 64)
        void'(closures.pop_front());
      window_count = 0;
      window_sum = 0;
      last_closure_edge = s;
      if (cut_between(s, s + SCALE_DELAY))
        return;
      // A window closed with the override on never loads its quotient, so a LOAD that starts after the close
      // cannot change the scale it leaves
      override_values(s, first, second, index);
      foreach (override_changes[i])
        if (override_changes[i].lo <= s + SCALE_DELAY && override_changes[i].hi > s &&
            !(first == 1 && index < 0 && override_changes[i].lo >= s + CLOSE_DELAY))
          fail($sformatf("bench: a LOAD overlapped the end of the window closed by the symbol at edge %0d", s));
      if (first == 0)
        insert_change(scale_changes, new_change(s + SCALE_DELAY, s + SCALE_DELAY, quotient_of(mean)));
    end
  endfunction

  // BURST BOOKKEEPING

  function automatic int allowed_classes(Burst burst, longint s);
    int mask = 0;
    if (burst.never)
      return NEVER;
    if (burst.hi >= s)
      mask |= LATER;
    if (burst.lo <= s - 1 && burst.hi >= s - BURST_DROPS)
      mask |= RUNNING;
    if (burst.lo <= s - BURST_DROPS - 1)
      mask |= DONE;
    if (burst.maybe)
      mask |= NEVER;
    return mask;
  endfunction

  function automatic int lowest_class(int mask);
    for (int bit_value = 1; bit_value <= NEVER; bit_value <<= 1)
      if (mask & bit_value)
        return bit_value;
    return 0;
  endfunction

  function automatic bit next_combination(ref int ambiguous[$]);
    foreach (ambiguous[n]) begin
      Burst burst = bursts[ambiguous[n]];
      int next = burst.chosen << 1;
      while (next <= NEVER && !(burst.allowed & next))
        next <<= 1;
      if (next <= NEVER) begin
        burst.chosen = next;
        return 1;
      end
      burst.chosen = lowest_class(burst.allowed);
    end
    return 0;
  endfunction

  // Bursts start in the order of their commands
  function automatic bit order_holds();
    int previous = -1;
    foreach (bursts[i]) begin
      int rank;
      if (bursts[i].chosen == NEVER)
        continue;
      rank = (bursts[i].chosen == DONE) ? 0 : (bursts[i].chosen == RUNNING) ? 1 : 2;
      if (rank < previous)
        return 0;
      previous = rank;
    end
    return 1;
  endfunction

  // -1: the symbol is dropped, else the burst whose tables it reads; running is set while a burst writes
  function automatic int outcome_of(longint s, output bit running);
    running = 0;
    for (int i = bursts.size() - 1; i >= 0; i--)
      if (bursts[i].chosen == RUNNING || bursts[i].chosen == DONE) begin
        if (cut_between(bursts[i].hi, s))
          return -1;
        running = (bursts[i].chosen == RUNNING);
        return running ? -1 : i;
      end
    return -1;
  endfunction

  function automatic void prepare_classes(longint s, ref int ambiguous[$]);
    ambiguous.delete();
    foreach (bursts[i]) begin
      bursts[i].allowed = allowed_classes(bursts[i], s);
      bursts[i].chosen = lowest_class(bursts[i].allowed);
      if (bursts[i].allowed == 0)
        fail($sformatf("bench: burst %0d has no possible start at edge %0d", bursts[i].number, s));
      else if ($countones(bursts[i].allowed) > 1)
        ambiguous.push_back(i);
    end
  endfunction

  function automatic void narrow(Burst burst, int classes, longint s);
    longint lo = FAR;
    longint hi = -FAR;
    if (classes & DONE) begin
      lo = -FAR;
      hi = larger(hi, s - BURST_DROPS - 1);
    end
    if (classes & RUNNING) begin
      lo = smaller(lo, s - BURST_DROPS);
      hi = larger(hi, s - 1);
    end
    if (classes & LATER) begin
      lo = smaller(lo, s);
      hi = FAR;
    end
    if (classes & (DONE | RUNNING | LATER)) begin
      burst.lo = larger(burst.lo, lo);
      burst.hi = smaller(burst.hi, hi);
    end
    if (!(classes & NEVER))
      burst.maybe = 0;
    if (classes == NEVER)
      burst.never = 1;
    if (!burst.start_checked && !burst.maybe && !burst.never && burst.lo == burst.hi) begin
      burst.start_checked = 1;
      foreach (core_resets[i])
        if (core_resets[i].cut_edge <= burst.lo && core_resets[i].rise_edge + TOP_RELEASE > burst.lo)
          fail($sformatf("burst %0d started at edge %0d, before the top left the reset released after edge %0d",
                         burst.number, burst.lo, core_resets[i].rise_edge));
    end
  endfunction

  // Possible {loaded, busy, idle} states of the table store at edge y
  function automatic int store_states(longint y);
    int ambiguous[$];
    int states = 0;
    prepare_classes(y, ambiguous);
    do begin
      if (order_holds()) begin
        bit running;
        int source = outcome_of(y, running);
        if (source >= 0)
          states |= 4;
        else if (running)
          states |= 2;
        else
          states |= 1;
      end
    end while (next_combination(ambiguous));
    return states;
  endfunction

  // SCOREBOARD

  function automatic int slot_of(longint e);
    return int'(e % HISTORY);
  endfunction

  // Bit 0: the region's words match the pins, bit 1: its alternative words do
  function automatic int lane_match(TableSet tables, longint s, int lane, int scale, bit see_dec, bit see_llr);
    logic [15:0] symbol = history_sym_data[slot_of(s)][16*lane +: 16];
    int region = region_of(symbol);
    int dec_slot = slot_of(s + DECISION_LATENCY);
    int llr_slot = slot_of(s + LLR_LATENCY);
    int result = 0;
    if (!tables.known[region]) begin
      fail($sformatf("bench: the symbol %h at edge %0d reads region %0d, which was never loaded", symbol, s, region));
      return 3;
    end
    for (int alternative = 0; alternative < 2; alternative++) begin
      bit valid;
      logic [15:0] decision;
      logic [35:0] llrs;
      int distance;
      bit ok = 1;
      if (alternative == 1 && !tables.has_alt[region])
        break;
      if (alternative == 0)
        demap(tables.coord[region], tables.label[region], symbol, scale, valid, decision, llrs, distance);
      else
        demap(tables.alt_coord[region], tables.alt_label[region], symbol, scale, valid, decision, llrs, distance);
      if (see_dec)
        ok &= (history_dec_valid[dec_slot][lane] === valid) && (history_dec_data[dec_slot][16*lane +: 16] === decision);
      if (see_llr)
        ok &= (history_llr_data[llr_slot][36*lane +: 36] === llrs);
      if (ok)
        result |= 1 << alternative;
    end
    return result;
  endfunction

  // Bit 0: every lane matches with the first scale, bit 1: with the second
  function automatic int source_match(TableSet tables, longint s, int first_scale, int second_scale,
                                      bit see_dec, bit see_llr);
    int result = 0;
    if (see_llr && !history_llr_valid[slot_of(s + LLR_LATENCY)])
      return 0;
    for (int option = 0; option < 2; option++) begin
      int scale = option ? second_scale : first_scale;
      bit ok = 1;
      for (int lane = 0; lane < 4; lane++)
        ok &= lane_match(tables, s, lane, scale, see_dec, see_llr) != 0;
      if (ok)
        result |= 1 << option;
    end
    if (first_scale == second_scale && result != 0)
      result = 3;
    return result;
  endfunction

  // The data outputs have no reset, so they need not hold from a reset until the next result loads them
  function automatic bit outputs_idle(longint edge_number, bit decision_side);
    int now = slot_of(edge_number);
    int previous = slot_of(edge_number - 1);
    longint loaded = decision_side ? dec_loaded_edge : llr_loaded_edge;
    bit hold = edge_number - 1 >= check_from;
    foreach (core_resets[i])
      if (core_resets[i].fall_edge >= loaded && core_resets[i].fall_edge < edge_number)
        hold = 0;
    if (decision_side)
      return history_dec_valid[now] == 0 && (!hold || history_dec_data[now] === history_dec_data[previous]);
    return history_llr_valid[now] == 0 && (!hold || history_llr_data[now] === history_llr_data[previous]);
  endfunction

  function automatic string drop_reason(longint s);
    int ambiguous[$];
    bit running;
    int source;
    prepare_classes(s, ambiguous);
    source = outcome_of(s, running);
    if (running)
      return "a table copy is writing the lanes";
    foreach (core_resets[i])
      if (core_resets[i].cut_edge <= s && core_resets[i].rise_edge + TOP_RELEASE + BURST_DROPS > s)
        return "the core is in reset";
    if (source < 0)
      return "no table copy has completed since reset";
    return "";
  endfunction

  function automatic void report_mismatch(longint s, bit see_dec, bit see_llr, int first_scale, int second_scale);
    int ambiguous[$];
    bit running;
    int source = -1;
    int dec_slot = slot_of(s + DECISION_LATENCY);
    int llr_slot = slot_of(s + LLR_LATENCY);
    prepare_classes(s, ambiguous);
    do begin
      if (order_holds()) begin
        source = outcome_of(s, running);
        if (source >= 0)
          break;
      end
    end while (next_combination(ambiguous));

    if (source < 0) begin
      fail($sformatf("symbol sampled at edge %0d should be dropped (%s), but dec_valid %b at edge %0d, llr_valid %b at edge %0d",
                     s, drop_reason(s), history_dec_valid[dec_slot], s + DECISION_LATENCY,
                     history_llr_valid[llr_slot], s + LLR_LATENCY));
      return;
    end
    if (see_llr && !history_llr_valid[llr_slot]) begin
      fail($sformatf("symbol sampled at edge %0d should be accepted (tables of copy %0d), but llr_valid is low at edge %0d",
                     s, bursts[source].number, s + LLR_LATENCY));
      return;
    end
    for (int lane = 0; lane < 4; lane++) begin
      logic [15:0] symbol = history_sym_data[slot_of(s)][16*lane +: 16];
      int region = region_of(symbol);
      bit valid;
      logic [15:0] decision;
      logic [35:0] llrs;
      int distance;
      demap(bursts[source].tables.coord[region], bursts[source].tables.label[region], symbol, first_scale,
            valid, decision, llrs, distance);
      if ((see_dec && (history_dec_valid[dec_slot][lane] !== valid || history_dec_data[dec_slot][16*lane +: 16] !== decision)) ||
          (see_llr && history_llr_data[llr_slot][36*lane +: 36] !== llrs))
        fail($sformatf("symbol sampled at edge %0d, lane %0d, %h in region %0d (copy %0d, scale %0d or %0d): expected decision %b %h, LLRs %h; got %b %h at edge %0d, LLRs %h at edge %0d",
                       s, lane, symbol, region, bursts[source].number, first_scale, second_scale, valid, decision, llrs,
                       history_dec_valid[dec_slot][lane], history_dec_data[dec_slot][16*lane +: 16], s + DECISION_LATENCY,
                       history_llr_data[llr_slot][36*lane +: 36], s + LLR_LATENCY));
    end
  endfunction

  function automatic void settle_alternatives(int source, longint s, int scale, bit see_dec, bit see_llr);
    TableSet tables = bursts[source].tables;
    for (int lane = 0; lane < 4; lane++) begin
      int region = region_of(history_sym_data[slot_of(s)][16*lane +: 16]);
      int result;
      logic [127:0] alt_coord_word;
      logic [63:0] alt_label_word;
      if (!tables.has_alt[region])
        continue;
      result = lane_match(tables, s, lane, scale, see_dec, see_llr);
      if (result == 3 || result == 0)
        continue;
      alt_coord_word = tables.alt_coord[region];
      alt_label_word = tables.alt_label[region];
      foreach (bursts[i])
        bursts[i].tables.settle(region, result == 2, alt_coord_word, alt_label_word);
      shadow.settle(region, result == 2, alt_coord_word, alt_label_word);
    end
  endfunction

  // The estimator counts what the lanes decided, so a wrong decision does not shift its windows too
  function automatic void count_observed(longint s);
    int dec_slot = slot_of(s + DECISION_LATENCY);
    int valid_lanes = 0;
    longint distance_sum = 0;
    for (int lane = 0; lane < 4; lane++)
      if (history_dec_valid[dec_slot][lane]) begin
        logic [15:0] symbol = history_sym_data[slot_of(s)][16*lane +: 16];
        logic [15:0] decision = history_dec_data[dec_slot][16*lane +: 16];
        int delta_i = $signed(symbol[15:8]) - $signed(decision[15:8]);
        int delta_q = $signed(symbol[7:0]) - $signed(decision[7:0]);
        valid_lanes++;
        distance_sum += delta_i * delta_i + delta_q * delta_q;
      end
    count_decisions(s, valid_lanes, distance_sum);
  endfunction

  function automatic longint last_fall_before(longint e);
    longint fall = -1;
    foreach (core_resets[i])
      if (core_resets[i].fall_edge < e)
        fall = core_resets[i].fall_edge;
    return fall;
  endfunction

  function automatic void evaluate(longint s);
    longint dec_edge = s + DECISION_LATENCY;
    longint llr_edge = s + LLR_LATENCY;
    bit check_dec = dec_edge >= check_from;
    bit check_llr = llr_edge >= check_from;
    bit dec_cut = output_cut(s, dec_edge);
    bit llr_cut = output_cut(s, llr_edge);
    bit see_dec = check_dec && !dec_cut;
    bit see_llr = check_llr && !llr_cut;
    bit dec_idle = outputs_idle(dec_edge, 1);
    bit llr_idle = outputs_idle(llr_edge, 0);
    int ambiguous[$];
    int classes_seen[$];
    int survivors = 0;
    int agreed_source = -2;
    int scale_seen = 0;
    int scale_first;
    int scale_second;
    int scale_index;
    int cached_source[$];
    int cached_result[$];

    apply_resets(s);
    prune_timelines(s);
    evaluated = s;

    // Outputs that a reset cut off stay low
    if (check_dec && dec_cut && !dec_idle)
      fail($sformatf("dec_valid %b or a change of dec_data at edge %0d, after the core reset that fell after edge %0d",
                     history_dec_valid[slot_of(dec_edge)], dec_edge, last_fall_before(dec_edge)));
    if (check_llr && llr_cut && !llr_idle)
      fail($sformatf("llr_valid %b or a change of llr_data at edge %0d, after the core reset that fell after edge %0d",
                     history_llr_valid[slot_of(llr_edge)], llr_edge, last_fall_before(llr_edge)));

    if (!history_sym_valid[slot_of(s)]) begin
      if (see_dec && !dec_idle)
        fail($sformatf("dec_valid %b or a change of dec_data at edge %0d, but sym_valid was low at edge %0d",
                       history_dec_valid[slot_of(dec_edge)], dec_edge, s));
      if (see_llr && !llr_idle)
        fail($sformatf("llr_valid %b or a change of llr_data at edge %0d, but sym_valid was low at edge %0d",
                       history_llr_valid[slot_of(llr_edge)], llr_edge, s));
      return;
    end

    // Every start of the bursts in doubt that agrees with the pins
    scale_values(s, scale_first, scale_second, scale_index);
    prepare_classes(s, ambiguous);
    foreach (ambiguous[n])
      classes_seen.push_back(0);
    do begin
      if (order_holds()) begin
        bit running;
        int source = outcome_of(s, running);
        int result = 0;
        if (source < 0) begin
          result = ((!see_dec || dec_idle) && (!see_llr || llr_idle)) ? 3 : 0;
        end else begin
          int found = -1;
          foreach (cached_source[n])
            if (cached_source[n] == source)
              found = n;
          if (found < 0) begin
            cached_source.push_back(source);
            cached_result.push_back(source_match(bursts[source].tables, s, scale_first, scale_second, see_dec, see_llr));
            found = cached_source.size() - 1;
          end
          result = cached_result[found];
        end
        if (result != 0) begin
          survivors++;
          foreach (ambiguous[n])
            classes_seen[n] |= bursts[ambiguous[n]].chosen;
          if (agreed_source == -2)
            agreed_source = source;
          else if (agreed_source != source)
            agreed_source = -3;
          if (source >= 0)
            scale_seen |= result;
        end
      end
    end while (next_combination(ambiguous));

    if (survivors == 0) begin
      report_mismatch(s, see_dec, see_llr, scale_first, scale_second);
      if (see_dec && see_llr && history_llr_valid[slot_of(llr_edge)]) begin
        count_observed(s);
        dec_loaded_edge = dec_edge;
        llr_loaded_edge = llr_edge;
      end
      return;
    end
    foreach (ambiguous[n])
      narrow(bursts[ambiguous[n]], classes_seen[n], s);
    if (agreed_source == -1 && see_llr)
      tally_dropped++;
    if (agreed_source < 0)
      return;
    if (see_llr)
      tally_accepted++;
    if (see_dec)
      dec_loaded_edge = dec_edge;
    if (see_llr)
      llr_loaded_edge = llr_edge;

    // The scale in use tells when a LOAD took effect
    if (scale_index >= 0 && scale_first != scale_second && see_llr) begin
      Change change = scale_changes[scale_index];
      if (scale_seen == 2)
        change.hi = smaller(change.hi, s);
      else if (scale_seen == 1)
        change.lo = larger(change.lo, s + 1);
      if (change.lo > change.hi)
        fail($sformatf("the scale went back to %0d at the symbol sampled at edge %0d after %0d was in use",
                       scale_first, s, scale_second));
    end
    settle_alternatives(agreed_source, s, (scale_seen == 2) ? scale_second : scale_first, see_dec, see_llr);

    if (see_dec)
      count_observed(s);
  endfunction

  // HOST REGISTER CHECKS

  function automatic void check_status(Deferred check);
    bit scale_ok = 0;
    bit override_ok = 0;
    int states = 0;
    for (longint y = check.first - 30; y <= check.last + 30; y++) begin
      int first;
      int second;
      int index;
      scale_values(y, first, second, index);
      if (check.value[11:0] == first || check.value[11:0] == second)
        scale_ok = 1;
    end
    for (longint y = check.first - 2; y <= check.last + 2; y++) begin
      int first;
      int second;
      int index;
      override_values(y, first, second, index);
      if (check.value[16] == first || check.value[16] == second)
        override_ok = 1;
    end
    for (longint y = check.first - 1; y <= check.last + 1; y++)
      states |= store_states(y);
    if (!scale_ok)
      fail($sformatf("STATUS read between edges %0d and %0d shows scale %0d", check.first, check.last, check.value[11:0]));
    if (!override_ok)
      fail($sformatf("STATUS read between edges %0d and %0d shows override enable %b", check.first, check.last, check.value[16]));

    // Busy covers c0+1 to c0+258 and loaded may rise in the same snapshot, so each flag is checked alone
    if (!(states & (check.value[24] ? 2 : 5)) || !(states & (check.value[25] ? 4 : 3)))
      fail($sformatf("STATUS read between edges %0d and %0d shows copy busy %b, tables loaded %b (possible:%s%s%s)",
                     check.first, check.last, check.value[24], check.value[25],
                     (states & 1) ? " idle" : "", (states & 2) ? " busy" : "", (states & 4) ? " loaded" : ""));
  endfunction

  function automatic void check_noise(Deferred check);
    int candidates[$];
    bit definite = 0;
    int snapshot_generation = generation;
    foreach (core_resets[i])
      if (core_resets[i].cut_edge > check.first - 4 && core_resets[i].cut_edge <= check.last + 4)
        return;
    snapshot_generation = 0;
    foreach (core_resets[i])
      if (core_resets[i].cut_edge <= check.first)
        snapshot_generation++;
    foreach (closures[i]) begin
      if (closures[i].generation != snapshot_generation)
        continue;
      if (closures[i].symbol_edge + 40 < check.first) begin
        definite = 1;
        candidates.delete();
      end
      if (closures[i].symbol_edge + DECISION_LATENCY <= check.last + 2)
        candidates.push_back(closures[i].mean);
    end
    if (!check.value[31] && check.value[16:0] != 0)
      fail($sformatf("NOISE shows mean %0d with no closed window, for the snapshot between edges %0d and %0d",
                     check.value[16:0], check.first, check.last));
    if (candidates.size() == 0) begin
      if (check.value[31])
        fail($sformatf("NOISE shows a closed window for the snapshot between edges %0d and %0d, but none had closed",
                       check.first, check.last));
      return;
    end
    if (!check.value[31]) begin
      if (definite)
        fail($sformatf("NOISE shows no closed window for the snapshot between edges %0d and %0d", check.first, check.last));
      return;
    end
    foreach (candidates[i])
      if (candidates[i] == check.value[16:0])
        return;
    fail($sformatf("NOISE shows mean %0d for the snapshot between edges %0d and %0d, expected %0d",
                   check.value[16:0], check.first, check.last, candidates[candidates.size()-1]));
  endfunction

  function automatic void run_deferred(bit all);
    while (deferred.size() > 0 && (all || deferred[0].due <= evaluated)) begin
      Deferred check = deferred.pop_front();
      if (check.is_status) begin
        check_status(check);
        tally_status++;
      end else begin
        check_noise(check);
        tally_noise++;
      end
    end
  endfunction

  function automatic int kind_of(Transfer transfer);
    if (transfer.size != 3'b010 || transfer.address[1:0] != 2'b00)
      return KIND_BAD;
    case (transfer.address)
      12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, ADDR_CONFIG:
        return KIND_REGISTER;
      ADDR_COMMIT, ADDR_COPY, ADDR_LOAD:
        return transfer.write ? KIND_COMMAND : KIND_REGISTER;
      ADDR_STATUS:
        return transfer.write ? KIND_BAD : KIND_COMMAND;
      ADDR_NOISE, ADDR_HOST:
        return transfer.write ? KIND_BAD : KIND_REGISTER;
      default:
        return KIND_BAD;
    endcase
  endfunction

  function automatic int command_expectation(Transfer transfer);
    if (host_reset_near(transfer.time_address - 15, transfer.time_end))
      return EXPECT_EITHER;
    if (core_reset_high_throughout(transfer.time_address - 40, transfer.time_end))
      return EXPECT_OKAY;
    if (core_reset_low_throughout(transfer.time_address - 15, transfer.time_end))
      return EXPECT_ERROR;
    return EXPECT_EITHER;
  endfunction

  // Model effects that start with the address phase
  function automatic void address_taken(Transfer transfer);
    if (!transfer.select || !transfer.trans[1] || kind_of(transfer) != KIND_COMMAND)
      return;
    case (transfer.address)
      ADDR_COPY: begin
        Burst burst = new();
        burst.number = ++burst_number;
        burst.lo = transfer.edge_address;
        burst.hi = FAR;
        burst.tables = shadow.duplicate();
        foreach (core_resets[i])
          if (core_resets[i].cut_edge > burst.lo && core_resets[i].rise_edge == FAR)
            burst.hi = core_resets[i].cut_edge - 1;
        bursts.push_back(burst);
        transfer.burst = burst;
      end
      ADDR_LOAD: begin
        if (!config_known) begin
          fail("bench: LOAD with CONFIG unknown to the bench");
          return;
        end
        transfer.override_change = new_change(transfer.edge_address, FAR, config_value[16]);
        insert_change(override_changes, transfer.override_change);
        if (config_value[16]) begin
          transfer.scale_change = new_change(transfer.edge_address - LLR_LATENCY, FAR, config_value[11:0]);
          insert_change(scale_changes, transfer.scale_change);
        end
      end
      ADDR_COMMIT: begin
        transfer.staged = {staging[5], staging[4], staging[3], staging[2], staging[1], staging[0]};
        transfer.staged_known = staging_known[0] && staging_known[1] && staging_known[2] &&
                                staging_known[3] && staging_known[4] && staging_known[5];
      end
      default: ;
    endcase
  endfunction

  function automatic void drop_change(ref Change list[$], input Change change);
    foreach (list[i])
      if (list[i] == change) begin
        list.delete(i);
        return;
      end
  endfunction

  // Effects of a command that may or may not have run
  function automatic void command_in_doubt(Transfer transfer, bit cannot_have_run, longint last_edge);
    case (transfer.address)
      ADDR_COPY:
        if (transfer.burst != null) begin
          transfer.burst.maybe = 1;
          transfer.burst.hi = smaller(transfer.burst.hi, last_edge);
          if (cannot_have_run)
            transfer.burst.never = 1;
        end
      ADDR_LOAD: begin
        if (cannot_have_run) begin
          if (transfer.scale_change != null)
            drop_change(scale_changes, transfer.scale_change);
          if (transfer.override_change != null)
            drop_change(override_changes, transfer.override_change);
        end else if (!cut_between(transfer.edge_address, last_edge + 1)) begin
          fail("bench: a LOAD in doubt is left without a core reset after it");
        end
      end
      ADDR_COMMIT:
        if (!cannot_have_run) begin
          if (!transfer.staged_known)
            fail("bench: COMMIT with staging registers unknown to the bench");
          shadow.store_maybe(transfer.data[7:0], transfer.staged[127:0], transfer.staged[191:128]);
        end
      ADDR_STATUS:
        if (!cannot_have_run)
          noise_state = NOISE_UNKNOWN;
      default: ;
    endcase
  endfunction

  function automatic void check_host_register(Transfer transfer);
    if (core_reset_low_throughout(transfer.time_address - 15, transfer.time_end) &&
        !host_reset_near(transfer.time_address - 15, transfer.time_end) && !transfer.read_data[0])
      fail("HOST[0] is clear while the core has been in reset");
    if (core_reset_high_throughout(transfer.time_address - 40, transfer.time_end) && transfer.read_data[0])
      fail("HOST[0] is set while the core has been out of reset");
    if (!command_maybe_in_flight && transfer.read_data[1])
      fail("HOST[1] is set with no command in flight");
  endfunction

  function automatic void finish_transfer(Transfer transfer, bit error, logic [31:0] read_data);
    int kind;
    int expectation;
    transfer.error = error;
    transfer.read_data = read_data;
    transfer.time_end = $realtime;
    transfer.edge_end = edge_count;
    transfer.done = 1;
    if (!transfer.select)
      return;
    if (!transfer.trans[1]) begin
      if (transfer.waits != 0 || error)
        fail($sformatf("%s at %h got %0d wait states and response %b, expected a zero-wait OKAY",
                       transfer.trans == IDLE ? "IDLE" : "BUSY", transfer.address, transfer.waits, error));
      return;
    end

    kind = kind_of(transfer);
    tally_transfers++;
    if (kind == KIND_BAD) begin
      tally_bad++;
      if (!error)
        fail($sformatf("%s of size %0d at %h answered OKAY, expected ERROR",
                       transfer.write ? "write" : "read", transfer.size, transfer.address));
      return;
    end

    if (kind == KIND_REGISTER) begin
      if (error) begin
        fail($sformatf("%s at %h answered ERROR", transfer.write ? "write" : "read", transfer.address));
        return;
      end
      if (transfer.write) begin
        if (transfer.address <= 12'h014) begin
          staging[transfer.address[4:2]] = transfer.data;
          staging_known[transfer.address[4:2]] = 1;
        end else if (transfer.address == ADDR_CONFIG) begin
          config_value = transfer.data;
          config_known = 1;
        end
        command_maybe_in_flight = 0;
        return;
      end
      case (transfer.address)
        12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014:
          if (staging_known[transfer.address[4:2]] && read_data !== staging[transfer.address[4:2]])
            fail($sformatf("staging register at %h reads %h, %h was written", transfer.address, read_data,
                           staging[transfer.address[4:2]]));
        ADDR_CONFIG:
          if (config_known && (read_data[16] !== config_value[16] || read_data[11:0] !== config_value[11:0]))
            fail($sformatf("CONFIG reads %h, %h was written", read_data, config_value));
        ADDR_COMMIT, ADDR_COPY, ADDR_LOAD:
          if (read_data !== '0)
            fail($sformatf("write-only register at %h reads %h", transfer.address, read_data));
        ADDR_HOST:
          check_host_register(transfer);
        ADDR_NOISE:
          if (noise_state == NOISE_ZERO) begin
            if (read_data !== '0)
              fail($sformatf("NOISE reads %h before any STATUS since hresetn", read_data));
          end else if (noise_state == NOISE_SNAPSHOT) begin
            Deferred check = new();
            check.is_status = 0;
            check.first = snapshot_first;
            check.last = snapshot_last;
            check.due = snapshot_last + 60;
            check.value = read_data;
            deferred.push_back(check);
          end
        default: ;
      endcase
      return;
    end

    // Commands
    expectation = command_expectation(transfer);
    if (expectation == EXPECT_OKAY && error)
      fail($sformatf("command at %h answered ERROR with the core out of reset", transfer.address));
    if (expectation == EXPECT_ERROR && !error)
      fail($sformatf("command at %h answered OKAY while the core was in reset", transfer.address));
    command_maybe_in_flight = 1;
    if (error) begin
      tally_refused++;
      command_in_doubt(transfer, !could_have_run(transfer), transfer.edge_end);
      return;
    end
    case (transfer.address)
      ADDR_COPY:
        transfer.burst.hi = smaller(transfer.burst.hi, transfer.edge_end);
      ADDR_LOAD: begin
        if (transfer.override_change != null)
          transfer.override_change.hi = smaller(transfer.override_change.hi, transfer.edge_end + 1);
        if (transfer.scale_change != null)
          transfer.scale_change.hi = smaller(transfer.scale_change.hi, transfer.edge_end + 1);
      end
      ADDR_COMMIT: begin
        if (!transfer.staged_known)
          fail("bench: COMMIT with staging registers unknown to the bench");
        shadow.store(transfer.data[7:0], transfer.staged[127:0], transfer.staged[191:128]);
      end
      ADDR_STATUS: begin
        Deferred check = new();
        check.is_status = 1;
        check.first = transfer.edge_address;
        check.last = transfer.edge_end;
        check.due = transfer.edge_end + 60;
        check.value = read_data;
        deferred.push_back(check);
        noise_state = NOISE_SNAPSHOT;
        snapshot_first = transfer.edge_address;
        snapshot_last = transfer.edge_end;
      end
      default: ;
    endcase
  endfunction

  // A transfer that hresetn cut off
  function automatic void abort_transfer(Transfer transfer);
    transfer.aborted = 1;
    transfer.done = 1;
    transfer.time_end = $realtime;
    transfer.edge_end = edge_count;
    if (!transfer.issued || !transfer.select || !transfer.trans[1])
      return;
    case (kind_of(transfer))
      KIND_COMMAND:
        if (transfer.address == ADDR_LOAD)
          fail("bench: a LOAD cut off by hresetn is not modelled");
        else
          command_in_doubt(transfer, 0, edge_count + 16);
      KIND_REGISTER:
        if (transfer.write && transfer.address <= 12'h014)
          staging_known[transfer.address[4:2]] = 0;
        else if (transfer.write && transfer.address == ADDR_CONFIG)
          config_known = 0;
      default: ;
    endcase
  endfunction

  // CLOCKS

  task automatic core_clock();
    forever begin
      #(clock_low);
      edge_count++;
      clk = 1;
      #(clock_high);
      clk = 0;
    end
  endtask

  // hclk starts at a phase drawn from the seed, and 2.5 ns is no multiple of the clk period
  task automatic host_clock();
    #(host_phase);
    forever begin
      hclk = 1;
      #(HOST_PERIOD / 2);
      hclk = 0;
      #(HOST_PERIOD / 2);
    end
  endtask

  // SYMBOL DRIVER

  function automatic int clamp_byte(int value);
    return (value > 127) ? 127 : (value < -128) ? -128 : value;
  endfunction

  function automatic int gaussian(int tenths);
    int total = 0;
    real value;
    repeat (4)
      total += $urandom_range(1000);
    value = (real'(total) - 2000.0) / 577.35 * real'(tenths) / 10.0;
    return (value < 0) ? -int'(-value + 0.5) : int'(value + 0.5);
  endfunction

  function automatic logic [15:0] symbol_in_region(int region);
    logic [3:0] high_i = region[7:4] ^ 4'h8;
    logic [3:0] high_q = region[3:0] ^ 4'h8;
    logic [3:0] low_i = $urandom_range(15);
    logic [3:0] low_q = $urandom_range(15);
    return {high_i, low_i, high_q, low_q};
  endfunction

  function automatic logic [15:0] next_symbol(longint next_edge);
    logic [15:0] point;
    int value_i;
    int value_q;
    if (next_edge >= region255_from && next_edge <= region255_to)
      return symbol_in_region(255);
    if (focus_region >= 0 && $urandom_range(99) < focus_percent)
      return symbol_in_region(focus_region);
    case (traffic_mode)
      TRAFFIC_POINTS, TRAFFIC_OFFSET: begin
        if (points.size() == 0)
          return 16'h0000;
        point = points[$urandom_range(points.size() - 1)];
        value_i = $signed(point[15:8]);
        value_q = $signed(point[7:0]);
        if (traffic_mode == TRAFFIC_POINTS) begin
          value_i += gaussian(noise_tenths);
          value_q += gaussian(noise_tenths);
        end else begin
          value_i += offset_i;
          value_q += offset_q;
        end
        value_i = clamp_byte(value_i);
        value_q = clamp_byte(value_q);
        return {value_i[7:0], value_q[7:0]};
      end
      TRAFFIC_VECTORS: begin
        if (vector_symbols.size() == 0)
          return 16'h0000;
        point = vector_symbols[vector_next % vector_symbols.size()];
        vector_next++;
        return point;
      end
      default:
        return 16'($urandom);
    endcase
  endfunction

  function automatic void drive_symbols(longint next_edge);
    logic [63:0] data = sym_data;
    bit valid;
    if (oneshot_request) begin
      valid = 1;
      oneshot_request = 0;
      oneshot_edge = next_edge;
    end else begin
      valid = traffic_mode != TRAFFIC_OFF && $urandom_range(99) < traffic_percent;
    end
    if (valid) begin
      for (int lane = 0; lane < 4; lane++)
        data[16*lane +: 16] = next_symbol(next_edge);
    end else if (scramble_idle) begin
      data = {$urandom, $urandom};
    end
    sym_valid = valid;
    sym_data = data;
  endfunction

  task automatic symbol_driver();
    forever begin
      @(posedge clk);
      #0.1;
      drive_symbols(edge_count + 1);
    end
  endtask

  // MONITOR

  function automatic void sample_edge(longint e);
    int slot = slot_of(e);
    history_sym_valid[slot] = sym_valid;
    history_sym_data[slot] = sym_data;
    history_dec_valid[slot] = dec_valid;
    history_dec_data[slot] = dec_data;
    history_llr_valid[slot] = llr_valid;
    history_llr_data[slot] = llr_data;

    if (e >= check_from && scan_out !== '0)
      fail($sformatf("scan_out is %h in functional mode at edge %0d", scan_out, e));

    count_llr_valid += llr_valid;
    count_sym_valid += sym_valid;
    if (e == measure_start) begin
      start_llr_valid = count_llr_valid;
      start_sym_valid = count_sym_valid;
    end
    if (e == measure_end) begin
      end_llr_valid = count_llr_valid;
      end_sym_valid = count_sym_valid;
    end
    if (oneshot_edge > 0 && e > oneshot_edge) begin
      if (measured_latency < 0 && dec_valid != 0)
        measured_latency = e - oneshot_edge;
      if (measured_llr_latency < 0 && llr_valid)
        measured_llr_latency = e - oneshot_edge;
    end

    if (e > LLR_LATENCY)
      evaluate(e - LLR_LATENCY);
    run_deferred(0);
  endfunction

  task automatic monitor();
    forever begin
      @(posedge clk);
      #(clock_period - 0.05);
      sample_edge(edge_count + 1);
    end
  endtask

  task automatic reset_watch();
    forever begin
      @(rst_n);
      if (rst_n === 1'b0)
        core_reset_fell();
      else if (rst_n === 1'b1)
        core_reset_rose();
    end
  endtask

  // AHB MASTER

  function automatic Transfer next_request();
    Transfer transfer = null;
    if (request_queue.size() > 0) begin
      transfer = request_queue[0];
      request_queue.delete(0);
    end
    return transfer;
  endfunction

  // Drives 0.1 ns after each hclk edge and samples 50 ps before the next
  task automatic master();
    address_phase = null;
    data_phase = null;
    error_first = 0;
    sampled_ready = 1;
    sampled_readyout = 1;
    sampled_resp = 0;
    sampled_resetn = 0;
    sampled_rdata = '0;
    low_edges = 0;
    other_waits_left = 0;
    for (int edge_number = 0; edge_number < 16; edge_number++)
      reset_readyout[edge_number] = 1'b1;

    forever begin
      @(posedge hclk);

      if (!sampled_resetn) begin
        low_edges++;
        if (low_edges < 16)
          reset_readyout[low_edges] = sampled_readyout;
        if (low_edges >= 4 && sampled_readyout !== 1'b1)
          fail($sformatf("hreadyout is %b with hresetn low for %0d edges", sampled_readyout, low_edges));
      end else begin
        low_edges = 0;
        if (data_phase != null) begin
          if (data_phase.select) begin
            if (!sampled_ready) begin
              data_phase.waits++;
              if (sampled_resp) begin
                if (error_first)
                  fail("ERROR response held low for more than one cycle");
                error_first = 1;
              end else if (error_first) begin
                fail("ERROR response without its second cycle");
                error_first = 0;
              end
              if (data_phase.waits == 5000)
                fail($sformatf("transfer at %h held for 5000 hclk cycles", data_phase.address));
            end else begin
              if (sampled_resp && !error_first)
                fail($sformatf("one-cycle ERROR response at %h", data_phase.address));
              if (!sampled_resp && error_first)
                fail($sformatf("ERROR response at %h without its second cycle", data_phase.address));
              error_first = 0;
              finish_transfer(data_phase, sampled_resp, sampled_rdata);
            end
          end else if (sampled_ready) begin
            finish_transfer(data_phase, 0, '0);
          end
        end
        if (sampled_ready) begin
          data_phase = null;
          if (address_phase != null) begin
            address_phase.issued = 1;
            address_phase.time_address = $realtime;
            address_phase.edge_address = edge_count;
            address_taken(address_phase);
            data_phase = address_phase;
            other_waits_left = address_phase.other_waits;
          end
          address_phase = next_request();
        end
      end

      #0.1;
      if (host_reset_request > 0) begin
        if (hresetn !== 1'b0) begin
          host_reset_fall_time = $realtime;
          if (address_phase != null)
            abort_transfer(address_phase);
          if (data_phase != null)
            abort_transfer(data_phase);
          address_phase = null;
          data_phase = null;
          error_first = 0;
        end
        hresetn = 0;
        host_reset_request--;
      end else if (hresetn !== 1'b1) begin
        hresetn = 1;
        host_reset_rise_time = $realtime;
        noise_state = NOISE_ZERO;
        command_maybe_in_flight = 0;
      end
      // A handle test inside a wider condition is miscompiled by the simulator, so each stands alone
      if (address_phase == null)
        if (hresetn)
          address_phase = next_request();

      hsel = 0;
      htrans = IDLE;
      haddr = 12'($urandom);
      hwrite = 0;
      hsize = 3'b010;
      if (address_phase != null) begin
        hsel = address_phase.select;
        haddr = address_phase.address;
        htrans = address_phase.trans;
        hwrite = address_phase.write;
        hsize = address_phase.size;
      end
      hwdata = $urandom;
      data_to_dut = 0;
      other_ready = 1;
      if (data_phase != null) begin
        if (data_phase.write)
          hwdata = data_phase.data;
        data_to_dut = data_phase.select;
        if (!data_phase.select) begin
          other_ready = other_waits_left == 0;
          if (other_waits_left > 0)
            other_waits_left--;
        end
      end

      #(HOST_PERIOD - 0.15);
      sampled_ready = hready;
      sampled_readyout = hreadyout;
      sampled_resp = hresp;
      sampled_rdata = hrdata;
      sampled_resetn = hresetn;
    end
  endtask

  // HOST SEQUENCES

  function automatic Transfer queue_transfer(bit write, logic [11:0] address, logic [31:0] data);
    Transfer transfer = new();
    transfer.write = write;
    transfer.address = address;
    transfer.data = data;
    request_queue.push_back(transfer);
    return transfer;
  endfunction

  task automatic wait_transfer(Transfer transfer);
    while (!transfer.done)
      @(posedge hclk);
  endtask

  task automatic host_write(logic [11:0] address, logic [31:0] data);
    Transfer transfer = queue_transfer(1, address, data);
    wait_transfer(transfer);
  endtask

  task automatic host_read(logic [11:0] address, output logic [31:0] data, output bit error);
    Transfer transfer = queue_transfer(0, address, '0);
    wait_transfer(transfer);
    data = transfer.read_data;
    error = transfer.error || transfer.aborted;
  endtask

  task automatic wait_core_ready();
    logic [31:0] value;
    bit error;
    for (int poll = 0; poll < 400; poll++) begin
      host_read(ADDR_HOST, value, error);
      if (!error && !value[0])
        return;
      repeat (3)
        @(posedge hclk);
    end
    fail("HOST[0] stayed set");
  endtask

  // Repeats a command that the core's reset refused, as a host must
  task automatic command(bit write, logic [11:0] address, logic [31:0] data, output Transfer transfer);
    for (int attempt = 0; attempt < 40; attempt++) begin
      transfer = queue_transfer(write, address, data);
      wait_transfer(transfer);
      if (!transfer.error && !transfer.aborted)
        return;
      wait_core_ready();
    end
    fail($sformatf("command at %h refused 40 times", address));
  endtask

  task automatic commit_region(TableSet tables, int region);
    Transfer transfer;
    for (int attempt = 0; attempt < 40; attempt++) begin
      for (int word = 0; word < 4; word++)
        void'(queue_transfer(1, ADDR_COORD0 + 12'(4 * word), tables.coord[region][32*word +: 32]));
      void'(queue_transfer(1, ADDR_LABEL0, tables.label[region][31:0]));
      void'(queue_transfer(1, ADDR_LABEL0 + 12'h4, tables.label[region][63:32]));
      transfer = queue_transfer(1, ADDR_COMMIT, 32'(region) | ($urandom & 32'hFFFF_FF00));
      wait_transfer(transfer);
      if (!transfer.error && !transfer.aborted)
        return;
      wait_core_ready();
    end
    fail($sformatf("COMMIT of region %0d refused 40 times", region));
  endtask

  task automatic load_tables(TableSet tables);
    for (int region = 0; region < 256; region++)
      commit_region(tables, region);
  endtask

  task automatic read_status(output logic [31:0] value);
    Transfer transfer;
    command(0, ADDR_STATUS, '0, transfer);
    value = transfer.read_data;
  endtask

  task automatic read_noise();
    logic [31:0] value;
    bit error;
    host_read(ADDR_NOISE, value, error);
  endtask

  task automatic start_copy(output Burst burst);
    Transfer transfer;
    command(1, ADDR_COPY, $urandom, transfer);
    burst = transfer.burst;
  endtask

  task automatic wait_copy_done();
    logic [31:0] value;
    for (int poll = 0; poll < 400; poll++) begin
      read_status(value);
      if (!value[24] && value[25])
        return;
      repeat (4)
        @(posedge hclk);
    end
    fail("STATUS did not show the tables loaded");
  endtask

  task automatic copy_tables();
    Burst burst;
    start_copy(burst);
    wait_copy_done();
  endtask

  task automatic wait_resolved(Burst burst);
    for (int cycle = 0; cycle < 4000; cycle++) begin
      if (burst.lo == burst.hi && !burst.maybe)
        return;
      @(posedge clk);
    end
    fail($sformatf("bench: the start of copy %0d was not seen", burst.number));
  endtask

  // A LOAD must not overlap the end of a noise window, which would leave the scale in doubt
  task automatic wait_scale_quiet();
    for (int cycle = 0; cycle < 6000; cycle++) begin
      int in_flight = 0;
      longint earliest;
      for (longint e = evaluated + 1; e <= edge_count; e++)
        in_flight += history_sym_valid[slot_of(e)];
      earliest = evaluated + 1 + (WINDOW_SIZE - window_count - 4 * in_flight + 3) / 4;
      if (traffic_mode == TRAFFIC_OFF && window_count + 4 * in_flight < WINDOW_SIZE)
        earliest = FAR;
      if (bursts.size() > 0) begin
        Burst last = bursts[bursts.size() - 1];
        if (!last.maybe && !last.never && last.hi <= edge_count && !cut_between(last.hi, edge_count + 200))
          earliest = larger(earliest, last.lo + BURST_DROPS + 1);
      end
      if (earliest >= edge_count + 100 && evaluated - last_closure_edge >= 40)
        return;
      @(posedge clk);
    end
    fail("bench: found no time for a LOAD away from the noise windows");
  endtask

  task automatic load_config(bit enable, int scale_value);
    Transfer transfer;
    host_write(ADDR_CONFIG, ($urandom & 32'hFFFE_F000) | (32'(enable) << 16) | 32'(scale_value[11:0]));
    wait_scale_quiet();
    command(1, ADDR_LOAD, $urandom, transfer);
  endtask

  task automatic clock_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  function automatic void use_points(TableSet tables);
    bit seen [logic [15:0]];
    points.delete();
    for (int region = 0; region < 256; region++)
      for (int k = 0; k < CANDIDATES; k++)
        if (tables.known[region] && tables.label[region][8*k+7] && !seen.exists(tables.coord[region][16*k +: 16])) begin
          seen[tables.coord[region][16*k +: 16]] = 1;
          points.push_back(tables.coord[region][16*k +: 16]);
        end
  endfunction

  function automatic void traffic(int mode, int percent);
    traffic_mode = mode;
    traffic_percent = percent;
  endfunction

  // RESETS

  // Low for exactly the given number of clk periods, away from the clk edges
  task automatic pulse_core_reset(int cycles);
    @(posedge clk);
    #0.3;
    rst_n = 0;
    repeat (cycles)
      @(posedge clk);
    #0.3;
    rst_n = 1;
  endtask

  task automatic pulse_host_reset(int cycles);
    host_reset_request = cycles;
    while (host_reset_request > 0 || hresetn !== 1'b1)
      @(posedge hclk);
  endtask

  // Both resets low from time zero
  task automatic power_up(int core_cycles, int host_cycles);
    host_reset_request = host_cycles - 1;
    fork
      begin
        repeat (core_cycles)
          @(posedge clk);
        #0.3;
        rst_n = 1;
      end
    join_none
    while (host_reset_request > 0 || hresetn !== 1'b1 || rst_n !== 1'b1)
      @(posedge hclk);
    wait_core_ready();
  endtask

  // After a core reset the host loads its configuration again and copies the tables
  task automatic recover_core(bit enable, int scale_value);
    wait_core_ready();
    load_config(enable, scale_value);
    copy_tables();
  endtask

  // TESTS

  task automatic status_and_noise();
    logic [31:0] value;
    read_status(value);
    read_noise();
  endtask

  task automatic expect_store_idle(string when);
    logic [31:0] value;
    read_status(value);
    if (value[24] || value[25])
      fail($sformatf("STATUS %s shows copy busy %b, tables loaded %b, expected both clear", when, value[24], value[25]));
    if (value[16] || value[11:0] != 12'd256)
      fail($sformatf("STATUS %s shows override %b and scale %0d, expected the reset values", when, value[16], value[11:0]));
  endtask

  task automatic stage_and_commit(TableSet tables, int region, output Transfer transfer);
    for (int word = 0; word < 4; word++)
      void'(queue_transfer(1, ADDR_COORD0 + 12'(4 * word), tables.coord[region][32*word +: 32]));
    void'(queue_transfer(1, ADDR_LABEL0, tables.label[region][31:0]));
    void'(queue_transfer(1, ADDR_LABEL0 + 12'h4, tables.label[region][63:32]));
    transfer = queue_transfer(1, ADDR_COMMIT, 32'(region));
  endtask

  task automatic test_workload();
    real symbols_rate;
    real llrs_rate;
    realtime stream_start;

    check_vectors("gs64", table_gs64);
    check_vectors("edge", table_edge);

    traffic(TRAFFIC_UNIFORM, 100);
    power_up(60, 10);
    load_tables(table_gs64);
    copy_tables();
    use_points(table_gs64);
    noise_tenths = 15 + $urandom_range(35);
    traffic(TRAFFIC_POINTS, 100);
    clock_cycles(100);

    // Latency of a lone symbol
    traffic(TRAFFIC_OFF, 0);
    clock_cycles(30);
    oneshot_request = 1;
    clock_cycles(30);

    // Sustained stream, with the host reading status now and then
    traffic(TRAFFIC_POINTS, 100);
    clock_cycles(60);
    stream_start = $realtime;
    measure_start = edge_count + 20;
    measure_end = measure_start + 3000;
    while (edge_count < measure_end + 4) begin
      clock_cycles(300 + $urandom_range(300));
      status_and_noise();
    end
    $display("FIGURE stream_start_ns %0.1f", stream_start);
    $display("FIGURE stream_end_ns %0.1f", $realtime);
    traffic(TRAFFIC_OFF, 0);
    clock_cycles(40);
    status_and_noise();

    if (end_sym_valid - start_sym_valid != measure_end - measure_start)
      fail("sym_valid was not high through the measured stream");
    symbols_rate = 4.0 * real'(end_llr_valid - start_llr_valid) / real'(measure_end - measure_start);
    llrs_rate = 24.0 * real'(end_llr_valid - start_llr_valid) / real'(measure_end - measure_start);
    $display("FIGURE symbols_per_cycle %0.3f", symbols_rate);
    $display("FIGURE llrs_per_cycle %0.3f", llrs_rate);
    if (measured_latency > 0)
      $display("FIGURE decision_latency %0d", measured_latency);
    else
      fail("no decision came out for the latency probe");
    if (measured_latency != DECISION_LATENCY || measured_llr_latency != LLR_LATENCY)
      fail($sformatf("latency probe: decision after %0d cycles, LLRs after %0d", measured_latency, measured_llr_latency));
  endtask

  task automatic test_copy();
    Transfer copy_transfer;
    Transfer second_copy;
    Transfer status_transfer;
    Transfer load_transfer;
    Transfer commit_transfer;
    Burst first_burst;
    Burst running_burst;
    int region = $urandom_range(254);

    traffic(TRAFFIC_UNIFORM, 100);
    scramble_idle = 1;
    power_up(60, 10);
    load_tables(table_gs64);
    copy_tables();
    use_points(table_gs64);
    noise_tenths = 30;
    traffic(TRAFFIC_POINTS, 100);
    focus_region = region;
    focus_percent = 25;

    // The shadow tables change under traffic
    load_tables(table_alt);

    // Symbols in region 255 meet the end of the burst
    command(1, ADDR_COPY, $urandom, copy_transfer);
    first_burst = copy_transfer.burst;

    // STATUS and LOAD do not wait for the copy
    command(0, ADDR_STATUS, '0, status_transfer);
    if (status_transfer.edge_end - status_transfer.edge_address > 40)
      fail($sformatf("STATUS during a copy took %0d cycles", status_transfer.edge_end - status_transfer.edge_address));
    if (!status_transfer.read_data[24] || status_transfer.read_data[25])
      fail($sformatf("STATUS during a copy shows busy %b, loaded %b", status_transfer.read_data[24], status_transfer.read_data[25]));
    host_write(ADDR_CONFIG, 32'd300);
    wait_scale_quiet();
    command(1, ADDR_LOAD, $urandom, load_transfer);
    if (load_transfer.edge_end - load_transfer.edge_address > 40)
      fail($sformatf("LOAD during a copy took %0d cycles", load_transfer.edge_end - load_transfer.edge_address));

    wait_resolved(first_burst);
    region255_from = first_burst.lo + BURST_DROPS - 12;
    region255_to = first_burst.lo + BURST_DROPS + 14;

    // A COMMIT during the copy lands after the copy's last shadow read
    stage_and_commit(table_gs64, region, commit_transfer);
    wait_transfer(commit_transfer);
    if (commit_transfer.error || commit_transfer.edge_end < first_burst.lo + 257)
      fail($sformatf("COMMIT issued during the copy that started at edge %0d ended at edge %0d, response %b",
                     first_burst.lo, commit_transfer.edge_end, commit_transfer.error));

    // The next COPY carries the committed region
    copy_tables();
    clock_cycles(300);

    // A COPY issued during a running copy starts a second burst after the first one's reads
    copy_transfer = queue_transfer(1, ADDR_COPY, $urandom);
    second_copy = queue_transfer(1, ADDR_COPY, $urandom);
    wait_transfer(second_copy);
    running_burst = copy_transfer.burst;
    wait_resolved(running_burst);
    if (copy_transfer.error || second_copy.error || second_copy.edge_end < running_burst.lo + 257)
      fail($sformatf("second COPY ended at edge %0d, during the copy that started at edge %0d", second_copy.edge_end, running_burst.lo));
    region255_from = running_burst.lo + 257 + BURST_DROPS - 12;
    region255_to = running_burst.lo + 257 + BURST_DROPS + 32;
    wait_copy_done();
    wait_resolved(second_copy.burst);
    if (second_copy.burst.lo < running_burst.lo + 257)
      fail($sformatf("second burst started at edge %0d, %0d cycles after the first", second_copy.burst.lo,
                     second_copy.burst.lo - running_burst.lo));
    clock_cycles(300);
    traffic(TRAFFIC_OFF, 0);
    clock_cycles(40);
    status_and_noise();
  endtask

  task automatic test_noise();
    int override_scale = 1 + $urandom_range(4093);

    traffic(TRAFFIC_UNIFORM, 100);
    power_up(60, 10);
    load_tables(table_gs64);
    copy_tables();
    use_points(table_gs64);

    // Scales from noisy points
    noise_tenths = 20 + $urandom_range(30);
    traffic(TRAFFIC_POINTS, 100);
    clock_cycles(800);
    status_and_noise();

    // Exact distances: means of 0, 1, 2, 5 and 25
    traffic(TRAFFIC_OFFSET, 100);
    offset_i = 0;
    offset_q = 0;
    clock_cycles(560);
    status_and_noise();
    for (int step = 0; step < 4; step++) begin
      offset_i = (step == 0) ? 1 : (step == 1) ? 1 : (step == 2) ? 2 : 3;
      offset_q = (step == 0) ? 0 : (step == 1) ? -1 : (step == 2) ? 1 : 4;
      clock_cycles(300);
      status_and_noise();
    end

    // Irregular traffic, then symbols anywhere on the plane
    noise_tenths = 50;
    traffic(TRAFFIC_POINTS, 55);
    clock_cycles(900);
    status_and_noise();
    traffic(TRAFFIC_UNIFORM, 100);
    clock_cycles(600);
    status_and_noise();

    // Override: windows still close but only the reported mean moves
    noise_tenths = 30;
    traffic(TRAFFIC_POINTS, 100);
    load_config(1, override_scale);
    clock_cycles(700);
    status_and_noise();
    load_config(1, 0);
    clock_cycles(300);
    status_and_noise();
    load_config(1, 4095);
    clock_cycles(200);

    // Override off keeps 4095 until the next window closes
    load_config(0, $urandom_range(4095));
    clock_cycles(700);
    status_and_noise();

    // Override on when a window closes and off before its quotient is due: the override scale stays
    load_config(1, 5);
    close_window_before_load(0);
    traffic(TRAFFIC_OFFSET, 100);
    clock_cycles(60);
    status_and_noise();
    clock_cycles(100);
    status_and_noise();
    traffic(TRAFFIC_OFF, 0);
    clock_cycles(40);
  endtask

  // Fills the open window to three decisions short with exact points, closes it with one symbol and sends
  // CONFIG and LOAD so that the override changes after the close and before the quotient would load
  task automatic close_window_before_load(bit enable);
    Transfer transfer;
    longint closing_edge;

    traffic(TRAFFIC_OFFSET, 0);
    offset_i = 0;
    offset_q = 0;
    clock_cycles(30);
    host_write(ADDR_CONFIG, ($urandom & 32'hFFFE_F000) | (32'(enable) << 16) | 32'($urandom_range(4095)));
    repeat ((WINDOW_SIZE - 1 - window_count) / 4) begin
      oneshot_request = 1;
      @(posedge clk);
      #0.2;
    end
    clock_cycles(20);
    if (window_count + 4 < WINDOW_SIZE)
      fail($sformatf("bench: the window holds %0d decisions before the closing symbol", window_count));

    @(posedge hclk);
    oneshot_request = 1;
    @(posedge clk);
    #0.2;
    closing_edge = oneshot_edge;
    clock_cycles(9);
    transfer = queue_transfer(1, ADDR_LOAD, $urandom);
    wait_transfer(transfer);
    if (transfer.error || transfer.edge_address < closing_edge + CLOSE_DELAY ||
        transfer.edge_address > closing_edge + CLOSE_DELAY + 3)
      fail($sformatf("bench: LOAD at edge %0d, response %b, for the window closed by the symbol at edge %0d",
                     transfer.edge_address, transfer.error, closing_edge));
  endtask

  task automatic test_edge();
    int count;
    int first;

    traffic(TRAFFIC_UNIFORM, 100);
    power_up(60, 10);
    load_tables(table_edge);
    copy_tables();

    // The reference vectors, one block of equal scale at a time
    count = read_vectors("edge");
    first = 0;
    while (first < count) begin
      int last = first;
      while (last + 1 < count && vector_words[last + 1][75:64] == vector_words[first][75:64])
        last++;
      traffic(TRAFFIC_OFF, 0);
      load_config(1, vector_words[first][75:64]);
      vector_symbols.delete();
      for (int index = first; index <= last; index++)
        vector_symbols.push_back(vector_words[index][95:80]);
      vector_next = 0;
      traffic(TRAFFIC_VECTORS, 100);
      clock_cycles((last - first + 4) / 4);
      first = last + 1;
    end
    traffic(TRAFFIC_OFF, 0);
    clock_cycles(20);
    status_and_noise();

    // The estimator with empty regions and far candidates
    load_config(0, 0);
    traffic(TRAFFIC_UNIFORM, 100);
    clock_cycles(900);
    status_and_noise();
    traffic(TRAFFIC_UNIFORM, 70);
    clock_cycles(500);
    status_and_noise();
    traffic(TRAFFIC_OFF, 0);
    clock_cycles(40);
  endtask

  task automatic test_ahb();
    Transfer transfers[$];
    Transfer transfer;
    logic [2:0] sizes[$] = '{3'b000, 3'b001, 3'b011, 3'b100, 3'b101, 3'b110, 3'b111};
    logic [11:0] unmapped[$] = '{12'h028, 12'h02C, 12'h03C, 12'h040, 12'h100, 12'h7FC, 12'hFFC};
    logic [11:0] misaligned[$] = '{12'h001, 12'h002, 12'h003, 12'h019, 12'h01D, 12'h025, 12'h031};
    logic [11:0] readable[$] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, ADDR_CONFIG,
                                 ADDR_COMMIT, ADDR_COPY, ADDR_LOAD, ADDR_HOST, ADDR_NOISE};

    traffic(TRAFFIC_UNIFORM, 100);
    power_up(60, 10);
    read_noise();
    load_tables(table_gs64);
    copy_tables();
    use_points(table_gs64);
    noise_tenths = 30;
    traffic(TRAFFIC_POINTS, 100);

    // Back-to-back writes and reads
    for (int n = 0; n < 80; n++) begin
      if ($urandom_range(1))
        transfers.push_back(queue_transfer(1, ($urandom_range(1) ? ADDR_CONFIG : 12'(4 * $urandom_range(5))), $urandom));
      else
        transfers.push_back(queue_transfer(0, readable[$urandom_range(readable.size() - 1)], '0));
    end
    wait_transfer(transfers[transfers.size() - 1]);

    // Wrong size, alignment or address, and writes to read-only registers, each next to a good transfer
    transfers.delete();
    foreach (sizes[n]) begin
      transfer = queue_transfer(1, ($urandom_range(1) ? ADDR_COORD0 : ADDR_COPY), $urandom);
      transfer.size = sizes[n];
      void'(queue_transfer(1, 12'h004, $urandom));
      transfer = queue_transfer(0, ($urandom_range(1) ? ADDR_COORD0 : ADDR_STATUS), '0);
      transfer.size = sizes[n];
      transfers.push_back(queue_transfer(0, 12'h004, '0));
    end
    foreach (misaligned[n]) begin
      void'(queue_transfer($urandom_range(1), misaligned[n], $urandom));
      transfers.push_back(queue_transfer(0, ADDR_CONFIG, '0));
    end
    foreach (unmapped[n]) begin
      void'(queue_transfer(1, unmapped[n], $urandom));
      void'(queue_transfer(0, unmapped[n], '0));
      transfers.push_back(queue_transfer(1, 12'h008, $urandom));
    end
    void'(queue_transfer(1, ADDR_STATUS, $urandom));
    void'(queue_transfer(1, ADDR_NOISE, $urandom));
    void'(queue_transfer(1, ADDR_HOST, $urandom));
    transfers.push_back(queue_transfer(0, 12'h008, '0));
    wait_transfer(transfers[transfers.size() - 1]);

    // IDLE and BUSY get a zero-wait OKAY and start nothing
    transfer = queue_transfer(1, ADDR_COPY, $urandom);
    transfer.trans = IDLE;
    transfer = queue_transfer(1, ADDR_COMMIT, 32'd7);
    transfer.trans = BUSY;
    transfer = queue_transfer(1, ADDR_LOAD, $urandom);
    transfer.trans = IDLE;
    transfer = queue_transfer(0, ADDR_STATUS, '0);
    transfer.trans = BUSY;
    void'(queue_transfer(1, ADDR_COORD0, 32'h1111_0000));
    transfer = queue_transfer(1, 12'h004, 32'h2222_0000);
    transfer.trans = BUSY;
    transfer = queue_transfer(1, 12'h004, 32'h3333_0000);
    transfer.trans = SEQ;
    transfer = queue_transfer(1, 12'h008, 32'h4444_0000);
    transfer.trans = SEQ;
    transfer = queue_transfer(1, 12'h00C, 32'h5555_0000);
    transfer.trans = BUSY;
    transfer = queue_transfer(1, 12'h00C, 32'h6666_0000);
    transfer.trans = SEQ;
    for (int word = 0; word < 4; word++)
      transfer = queue_transfer(0, 12'(4 * word), '0);
    wait_transfer(transfer);

    // The block ignores other slaves' transfers and samples its own only with hready high
    transfer = queue_transfer(1, ADDR_COORD0, 32'hDEAD_0001);
    transfer.select = 0;
    transfer.other_waits = 3;
    void'(queue_transfer(1, ADDR_COORD0, 32'hBEEF_0002));
    transfer = queue_transfer(1, ADDR_COPY, $urandom);
    transfer.select = 0;
    transfer.other_waits = 2;
    void'(queue_transfer(0, ADDR_COORD0, '0));
    transfer = queue_transfer(0, ADDR_STATUS, '0);
    transfer.select = 0;
    transfer.other_waits = 1;
    transfer = queue_transfer(0, ADDR_COORD0, '0);
    wait_transfer(transfer);

    // A register write after a command waits for the acknowledge to fall
    for (int round = 0; round < 4; round++) begin
      if (round == 0)
        void'(queue_transfer(1, ADDR_COPY, $urandom));
      else if (round == 1)
        stage_and_commit(table_gs64, $urandom_range(255), transfer);
      else
        void'(queue_transfer(0, ADDR_STATUS, '0));
      void'(queue_transfer(0, ADDR_HOST, '0));
      void'(queue_transfer(1, 12'h010, $urandom));
      transfer = queue_transfer(0, ADDR_HOST, '0);
      wait_transfer(transfer);
      if (round == 0)
        wait_copy_done();
    end
    copy_tables();

    // CONFIG fields
    host_write(ADDR_CONFIG, 32'hFFFF_FFFF);
    void'(queue_transfer(0, ADDR_CONFIG, '0));
    host_write(ADDR_CONFIG, 32'h0000_0000);
    void'(queue_transfer(0, ADDR_CONFIG, '0));
    status_and_noise();
    clock_cycles(200);
    traffic(TRAFFIC_OFF, 0);
    clock_cycles(40);
    status_and_noise();
  endtask

  task automatic test_powerup();
    traffic(TRAFFIC_UNIFORM, 100);
    scramble_idle = 1;
    power_up(60, 10);
    read_noise();
    clock_cycles(300);
    expect_store_idle("after power-up");
    read_noise();
    load_tables(table_gs64);
    clock_cycles(100);
    expect_store_idle("with the shadow tables written");
    copy_tables();
    use_points(table_gs64);
    noise_tenths = 30;
    traffic(TRAFFIC_POINTS, 100);
    clock_cycles(400);
    status_and_noise();
    traffic(TRAFFIC_OFF, 0);
    clock_cycles(40);
  endtask

  task automatic test_core_reset();
    Transfer transfer;
    Transfer copy_transfer;
    Burst burst;
    logic [31:0] value;
    bit error;
    logic [11:0] commands[$] = '{ADDR_COPY, ADDR_LOAD, ADDR_COMMIT, ADDR_STATUS};

    traffic(TRAFFIC_UNIFORM, 100);
    power_up(60, 10);
    load_tables(table_gs64);
    copy_tables();
    load_config(1, 1 + $urandom_range(4000));
    use_points(table_gs64);
    noise_tenths = 30;
    traffic(TRAFFIC_POINTS, 100);
    clock_cycles(50 + $urandom_range(250));

    // rst_n alone in mid-traffic, long enough for four refused commands
    fork
      pulse_core_reset(3 * CORE_RESET_MINIMUM + $urandom_range(30));
    join_none
    while (rst_n !== 1'b0)
      @(posedge hclk);
    clock_cycles(25);
    host_read(ADDR_HOST, value, error);
    foreach (commands[n]) begin
      transfer = queue_transfer(commands[n] != ADDR_STATUS, commands[n], $urandom & 32'hFF);
      wait_transfer(transfer);
      if (!transfer.error)
        fail($sformatf("command at %h, issued %0d cycles into a core reset, answered OKAY", commands[n],
                       transfer.edge_address - core_resets[core_resets.size() - 1].fall_edge));
    end
    host_write(12'h00C, $urandom);
    host_read(12'h00C, value, error);
    read_noise();

    // Accesses in the first cycle after the reset ends
    while (rst_n !== 1'b1)
      @(posedge hclk);
    copy_transfer = queue_transfer(1, ADDR_COPY, $urandom);
    void'(queue_transfer(0, ADDR_HOST, '0));
    void'(queue_transfer(1, 12'h008, $urandom));
    transfer = queue_transfer(0, 12'h008, '0);
    wait_transfer(transfer);
    if (copy_transfer.error)
      copy_tables();
    else
      wait_copy_done();
    clock_cycles(300);
    status_and_noise();
    load_config(1, 1 + $urandom_range(4000));
    clock_cycles(100);

    // rst_n during a copy
    load_tables(table_alt);
    start_copy(burst);
    wait_resolved(burst);
    clock_cycles(5 + $urandom_range(235));
    pulse_core_reset(CORE_RESET_MINIMUM + $urandom_range(12));
    wait_core_ready();
    expect_store_idle("after a reset during a copy");
    clock_cycles(300);
    expect_store_idle("300 cycles later");
    copy_tables();
    clock_cycles(300);
    status_and_noise();
    traffic(TRAFFIC_OFF, 0);
    clock_cycles(40);
  endtask

  task automatic host_reset_during(Transfer transfer, int delay, int length);
    while (!transfer.issued && !transfer.done)
      @(posedge hclk);
    repeat (delay)
      @(posedge hclk);
    pulse_host_reset(length);
  endtask

  task automatic host_reset_with_accesses(int length);
    Transfer transfer;
    fork
      pulse_host_reset(length);
    join_none
    while (hresetn !== 1'b0)
      @(posedge hclk);
    void'(queue_transfer(1, 12'h004, $urandom));
    void'(queue_transfer(0, 12'h004, '0));
    void'(queue_transfer(0, ADDR_NOISE, '0));
    void'(queue_transfer(0, ADDR_HOST, '0));
    transfer = queue_transfer(0, ADDR_STATUS, '0);
    wait_transfer(transfer);
    if (transfer.error)
      status_and_noise();
    read_noise();
  endtask

  task automatic test_host_reset();
    Transfer transfer;
    Burst burst;
    int region;

    traffic(TRAFFIC_UNIFORM, 100);
    power_up(60, 10);
    load_tables(table_gs64);
    copy_tables();
    load_config(1, 1 + $urandom_range(4000));
    use_points(table_gs64);
    noise_tenths = 30;
    traffic(TRAFFIC_POINTS, 100);
    clock_cycles(100 + $urandom_range(200));

    // hresetn alone in mid-traffic, with a write and a read in the first cycle after it
    host_reset_with_accesses(HOST_RESET_MINIMUM + $urandom_range(4));
    clock_cycles(100);

    // hresetn during a COMMIT in flight: the region holds the old or the new words
    region = $urandom_range(255);
    focus_region = region;
    focus_percent = 30;
    stage_and_commit(table_alt, region, transfer);
    host_reset_during(transfer, $urandom_range(3), HOST_RESET_MINIMUM);
    copy_tables();
    clock_cycles(400);

    // hresetn during a COPY in flight: the copy runs whole or not at all
    transfer = queue_transfer(1, ADDR_COPY, $urandom);
    host_reset_during(transfer, $urandom_range(4), HOST_RESET_MINIMUM + $urandom_range(3));
    clock_cycles(400);
    status_and_noise();
    copy_tables();
    clock_cycles(300);

    // hresetn during a COMMIT that waits behind a copy
    region = $urandom_range(255);
    focus_region = region;
    start_copy(burst);
    stage_and_commit(table_alt, region, transfer);
    clock_cycles(40 + $urandom_range(150));
    pulse_host_reset(HOST_RESET_MINIMUM + $urandom_range(3));

    // The held COMMIT keeps hreadyout low until the reset acts at h3
    if (reset_readyout[1] !== 1'b0)
      fail("bench: the COMMIT behind the copy was not held when hresetn fell");
    if (reset_readyout[2] !== 1'b0 || reset_readyout[3] !== 1'b0)
      fail($sformatf("hreadyout rose before the hclk domain entered reset at h3 (sampled %b at h2, %b at h3)",
                     reset_readyout[2], reset_readyout[3]));
    wait_copy_done();
    copy_tables();
    clock_cycles(400);

    // Both resets, with accesses in the first cycle after hresetn
    fork
      pulse_core_reset(CORE_RESET_MINIMUM + $urandom_range(20));
    join_none
    clock_cycles($urandom_range(30));
    host_reset_with_accesses(HOST_RESET_MINIMUM + $urandom_range(4));
    while (rst_n !== 1'b1)
      @(posedge hclk);
    recover_core(1, 1 + $urandom_range(4000));
    clock_cycles(300);
    traffic(TRAFFIC_OFF, 0);
    clock_cycles(40);
    status_and_noise();
  endtask

  task automatic test_handshake();
    int during = 0;
    int refused = 0;
    int after = 0;

    traffic(TRAFFIC_UNIFORM, 100);
    power_up(60, 10);
    load_tables(table_gs64);
    copy_tables();
    use_points(table_gs64);
    noise_tenths = 30;
    traffic(TRAFFIC_POINTS, 100);

    // rst_n at its minimum, from the address phase of a command on, one clk cycle later each trial
    for (int trial = 0; trial < 28; trial++) begin
      int kind = (trial + seed) % 4;
      int region = $urandom_range(255);
      TableSet tables = (trial % 2) ? table_alt : table_gs64;
      Transfer transfer;
      bit reset_done = 0;

      if (kind == 0) begin
        transfer = queue_transfer(1, ADDR_COPY, $urandom);
      end else if (kind == 1) begin
        host_write(ADDR_CONFIG, 32'h0001_0000 | 32'($urandom_range(4095)));
        wait_scale_quiet();
        transfer = queue_transfer(1, ADDR_LOAD, $urandom);
      end else if (kind == 2) begin
        stage_and_commit(tables, region, transfer);
      end else begin
        transfer = queue_transfer(0, ADDR_STATUS, '0);
      end
      fork
        begin
          while (!transfer.issued)
            @(posedge clk);
          clock_cycles(trial);
          pulse_core_reset(CORE_RESET_MINIMUM);
          reset_done = 1;
        end
      join_none
      wait_transfer(transfer);
      while (!reset_done)
        @(posedge hclk);
      if (transfer.error)
        refused++;
      else if (core_resets[core_resets.size() - 1].fall_time < transfer.time_end)
        during++;
      else
        after++;

      // The core comes back idle and the next commands work
      if (kind == 2 && transfer.error)
        commit_region(tables, region);
      wait_core_ready();
      expect_store_idle($sformatf("after trial %0d", trial));
      clock_cycles(100);
      expect_store_idle($sformatf("100 cycles after trial %0d", trial));
      load_config(1, 1 + $urandom_range(4000));
      copy_tables();
      clock_cycles(40);
      load_config(0, 0);
    end
    $display("handshake: the reset fell during %0d refused and %0d completed commands, and after %0d",
             refused, during, after);
    clock_cycles(100);
    traffic(TRAFFIC_OFF, 0);
    clock_cycles(40);
    status_and_noise();
  endtask

  task automatic test_min_resets();
    int offset;

    // Both at their minimum from a random start
    traffic(TRAFFIC_UNIFORM, 100);
    scramble_idle = 1;
    power_up(CORE_RESET_MINIMUM, HOST_RESET_MINIMUM);
    clock_cycles(50);
    expect_store_idle("after power-up");
    load_tables(table_gs64);
    recover_core(1, 1 + $urandom_range(4000));
    use_points(table_gs64);
    noise_tenths = 30;
    traffic(TRAFFIC_POINTS, 100);
    clock_cycles(200);

    // rst_n alone
    pulse_core_reset(CORE_RESET_MINIMUM);
    wait_core_ready();
    expect_store_idle("after rst_n alone");
    recover_core(1, 1 + $urandom_range(4000));
    clock_cycles(300);

    // hresetn alone
    host_reset_with_accesses(HOST_RESET_MINIMUM);
    clock_cycles(200);

    // Together, hresetn starting up to 40 clk cycles after rst_n
    offset = $urandom_range(40);
    fork
      pulse_core_reset(CORE_RESET_MINIMUM);
      begin
        clock_cycles(offset);
        pulse_host_reset(HOST_RESET_MINIMUM);
      end
    join
    wait_core_ready();
    expect_store_idle("after both resets");
    recover_core(1, 1 + $urandom_range(4000));
    clock_cycles(300);

    // Together, released in the same hclk cycle
    fork
      pulse_core_reset(CORE_RESET_MINIMUM + 3);
      begin
        clock_cycles(CORE_RESET_MINIMUM + 3 - 23);
        host_reset_with_accesses(HOST_RESET_MINIMUM);
      end
    join
    wait_core_ready();
    expect_store_idle("after both resets released together");
    recover_core(0, 0);
    clock_cycles(300);
    traffic(TRAFFIC_OFF, 0);
    clock_cycles(40);
    status_and_noise();
  endtask

  // RUN

  task automatic finish_run();
    int resolved = 0;
    int skipped = 0;
    run_deferred(1);
    foreach (bursts[i])
      if (bursts[i].never)
        skipped++;
      else if (bursts[i].lo == bursts[i].hi)
        resolved++;
    $display("checked %0d accepted and %0d dropped symbols, %0d noise windows, %0d STATUS and %0d NOISE reads",
             tally_accepted, tally_dropped, tally_closures, tally_status, tally_noise);
    $display("checked %0d transfers (%0d malformed, %0d commands refused), %0d copies seen to start, %0d not run, %0d unresolved",
             tally_transfers, tally_bad, tally_refused, resolved, skipped, bursts.size() - resolved - skipped);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  task automatic watchdog(real limit_ns);
    #(limit_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit_ns));
    finish_run();
  endtask

  initial begin
    int period_ps;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clock_period))
      clock_period = 0.8889;
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    void'($urandom(seed));
    period_ps = int'(clock_period * 1000.0 + 0.5);
    clock_high = real'(period_ps / 2) / 1000.0;
    clock_low = real'(period_ps - period_ps / 2) / 1000.0;
    host_phase = real'(1 + $urandom_range(2498)) / 1000.0;
    $display("test %s, seed %0d, clk %0.4f ns, hclk 2.5 ns from %0.3f ns", test_name, seed, clock_period, host_phase);

    // Everything the bench reads starts known, also from a random start
    clk = 0;
    hclk = 0;
    rst_n = 0;
    hresetn = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    hsel = 0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 0;
    hsize = 3'b010;
    hwdata = '0;
    data_to_dut = 0;
    other_ready = 1;
    errors = 0;
    tally_accepted = 0;
    tally_dropped = 0;
    tally_closures = 0;
    tally_status = 0;
    tally_noise = 0;
    tally_refused = 0;
    tally_bad = 0;
    tally_transfers = 0;
    edge_count = 0;
    check_from = RESET_CUT;
    evaluated = 0;
    for (int slot = 0; slot < HISTORY; slot++) begin
      history_sym_valid[slot] = 0;
      history_sym_data[slot] = '0;
      history_dec_valid[slot] = '0;
      history_dec_data[slot] = '0;
      history_llr_valid[slot] = 0;
      history_llr_data[slot] = '0;
    end
    shadow = new();
    scale_base = 256;
    override_base = 0;
    generation = 0;
    window_count = 0;
    window_sum = 0;
    last_closure_edge = -FAR;
    burst_number = 0;
    dec_loaded_edge = -1;
    llr_loaded_edge = -1;
    for (int word = 0; word < 6; word++) begin
      staging[word] = '0;
      staging_known[word] = 0;
    end
    config_value = '0;
    config_known = 0;
    command_maybe_in_flight = 0;
    noise_state = NOISE_ZERO;
    snapshot_first = 0;
    snapshot_last = 0;
    host_reset_fall_time = 0;
    host_reset_rise_time = 0;
    host_reset_request = 0;
    traffic_mode = TRAFFIC_OFF;
    traffic_percent = 0;
    noise_tenths = 30;
    offset_i = 0;
    offset_q = 0;
    focus_region = -1;
    focus_percent = 0;
    region255_from = FAR;
    region255_to = -FAR;
    scramble_idle = 0;
    vector_next = 0;
    oneshot_request = 0;
    oneshot_edge = 0;
    count_llr_valid = 0;
    count_sym_valid = 0;
    measure_start = -1;
    measure_end = -1;
    start_llr_valid = 0;
    start_sym_valid = 0;
    end_llr_valid = 0;
    end_sym_valid = 0;
    measured_latency = -1;
    measured_llr_latency = -1;

    // Power-up reset record, rst_n being low from time zero
    begin
      automatic CoreReset reset = new();
      reset.fall_edge = 0;
      reset.cut_edge = RESET_CUT;
      reset.rise_edge = FAR;
      reset.fall_time = 0;
      reset.rise_time = 0;
      reset.applied = 0;
      core_resets.push_back(reset);
      reset_change_time.push_back(0);
      reset_change_level.push_back(0);
    end

    table_gs64 = read_tables("gs64");
    table_alt = read_tables("alt");
    table_edge = read_tables("edge");

    // Symbols from the first edge on
    if (test_name == "powerup" || test_name == "min_resets") begin
      traffic_mode = TRAFFIC_UNIFORM;
      traffic_percent = 100;
    end
    drive_symbols(1);

    fork
      core_clock();
      host_clock();
      monitor();
      symbol_driver();
      master();
      reset_watch();
      watchdog(400000.0);
    join_none

    case (test_name)
      "workload": test_workload();
      "copy": test_copy();
      "noise": test_noise();
      "edge": test_edge();
      "ahb": test_ahb();
      "powerup": test_powerup();
      "core_reset": test_core_reset();
      "host_reset": test_host_reset();
      "handshake": test_handshake();
      "min_resets": test_min_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
