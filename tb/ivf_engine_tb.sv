module ivf_engine_tb;
  import ivf_tb_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_PHASE = 0.37;       // keeps the first edges of the two clocks apart
  localparam real DRIVE_SKEW = 0.1;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  FABRIC_RESET_CYCLES = 8;
  localparam int  FLUSH_EDGE = 5;          // units are in reset from the fourth edge after rst_n falls at the latest
  localparam int  FLIGHT_CYCLES = 1000;    // a query is in flight for at least its 1,024-cycle dot phase
  localparam int  PORT_GRACE = 4;          // cycles for the scheduler to see a port freed
  localparam int  ENABLE_DELAY = 2;        // a CTRL write acts on the ports within two cycles
  localparam int  LONG_STALL = 600;
  localparam int  QUERY_LIMIT = 1150;      // probe cycles a query at most, sustained
  localparam int  QUEUE_DEPTH = 32;
  localparam int  GAP_QUERIES = 4;
  localparam int  GAP_LEAD = 773;          // from a query's last beat to the release of the held tables
  localparam int  EDGE_MEMORY = 256;       // clk edges whose times are kept

  // RUN SELECTION
  string  test_name;
  string  case_name;
  int     seed;
  real    clk_period;
  logic [31:0] random_state;
  int     errors;
  longint watchdog_cycles;

  // CLOCKS AND RESETS
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  real  last_clk_edge;
  real  last_hclk_edge;
  real  last_reset_edge;
  real  core_reset_fall;
  int   reset_tally [4];    // sweep: sure OKAY, either with OKAY, either with ERROR, sure ERROR
  real  clk_edge_time [EDGE_MEMORY];

  initial begin
    int high_ps;
    int low_ps;
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 0.909;
    end
    high_ps = int'(clk_period * 1000.0) / 2;
    low_ps = int'(clk_period * 1000.0) - high_ps;
    clk = 1'b0;
    forever begin
      #(low_ps / 1000.0);
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_PHASE);
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
    end
  end

  always @(posedge clk) last_clk_edge = $realtime;
  always @(posedge hclk) last_hclk_edge = $realtime;
  always @(rst_n or hresetn) last_reset_edge = $realtime;
  always @(negedge rst_n) core_reset_fall = $realtime;

  // DESIGN
  logic [255:0] qry_data;
  logic [7:0]   qry_tag;
  logic         qry_valid;
  logic         qry_ready;
  logic [255:0] idx_data;
  logic [15:0]  idx_addr;
  logic         idx_valid;
  logic         idx_ready;
  logic [3:0][511:0] tbl_data;
  logic [3:0][15:0]  tbl_tag;
  logic [3:0][31:0]  tbl_dist;
  logic [3:0]   tbl_last;
  logic [3:0]   tbl_valid;
  logic [3:0]   tbl_ready;
  logic [63:0]  lf_data;
  logic         lf_valid;
  logic         lf_ready;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [23:0]  scan_out;

  ivf_engine dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .qry_data   (qry_data),
    .qry_tag    (qry_tag),
    .qry_valid  (qry_valid),
    .qry_ready  (qry_ready),
    .idx_data   (idx_data),
    .idx_addr   (idx_addr),
    .idx_valid  (idx_valid),
    .idx_ready  (idx_ready),
    .tbl0_data  (tbl_data[0]),
    .tbl0_tag   (tbl_tag[0]),
    .tbl0_dist  (tbl_dist[0]),
    .tbl0_last  (tbl_last[0]),
    .tbl0_valid (tbl_valid[0]),
    .tbl0_ready (tbl_ready[0]),
    .tbl1_data  (tbl_data[1]),
    .tbl1_tag   (tbl_tag[1]),
    .tbl1_dist  (tbl_dist[1]),
    .tbl1_last  (tbl_last[1]),
    .tbl1_valid (tbl_valid[1]),
    .tbl1_ready (tbl_ready[1]),
    .tbl2_data  (tbl_data[2]),
    .tbl2_tag   (tbl_tag[2]),
    .tbl2_dist  (tbl_dist[2]),
    .tbl2_last  (tbl_last[2]),
    .tbl2_valid (tbl_valid[2]),
    .tbl2_ready (tbl_ready[2]),
    .tbl3_data  (tbl_data[3]),
    .tbl3_tag   (tbl_tag[3]),
    .tbl3_dist  (tbl_dist[3]),
    .tbl3_last  (tbl_last[3]),
    .tbl3_valid (tbl_valid[3]),
    .tbl3_ready (tbl_ready[3]),
    .lf_data    (lf_data),
    .lf_valid   (lf_valid),
    .lf_ready   (lf_ready),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (24'h0),
    .scan_out   (scan_out)
  );

  ivf_tb_ahb u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  // CASE DATA
  logic [31:0]  meta       [8];
  logic [271:0] index_mem  [MAX_INDEX_BEATS];
  logic [263:0] query_mem  [4 * MAX_QUERIES];
  logic [47:0]  result_mem [MAX_RESULTS];
  logic [511:0] table_mem  [MAX_TABLE_BEATS];
  int index_beats;
  int query_count;
  int result_count;
  int table_beats;
  int expected_latency;

  function automatic int result_list(input int result);
    return int'(result_mem[result][46:40]);
  endfunction

  function automatic logic [7:0] result_tag(input int result);
    return result_mem[result][39:32];
  endfunction

  function automatic logic [31:0] result_dist(input int result);
    return result_mem[result][31:0];
  endfunction

  // result of the same query that names a given list, or -1
  function automatic int result_for_list(input int result, input int list);
    int base;
    base = (result / 16) * 16;
    for (int i = 0; i < 16; i++) begin
      if (result_list(base + i) == list) begin
        return base + i;
      end
    end
    return -1;
  endfunction

  // index beat that carries a given address, or -1
  function automatic int index_for_address(input logic [15:0] address);
    for (int i = 0; i < index_beats; i++) begin
      if (index_mem[i][271:256] == address) begin
        return i;
      end
    end
    return -1;
  endfunction

  // ERRORS AND END OF RUN
  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %s cycle %0d (%0.3f ns): %s", test_name, cycle, $realtime, message);
    end
  endfunction

  string figure_lines[$];

  task automatic finish_run();
    int total;
    total = errors + u_ahb.errors;
    $display("RESULT %s case %s seed %0d: %0d cycles, %0d queries, %0d requests, %0d index beats", test_name,
             case_name, seed, cycle, total_queries, issue_count, total_index);
    $display("RESULT %s: %0d table beats in %0d tables, %0d errors", test_name, total_beats, total_tables, total);
    foreach (figure_lines[i]) begin
      $display("%s", figure_lines[i]);
    end
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fatal(input string message);
    fail(message);
    finish_run();
  endtask

  function automatic int random_below(input int limit);
    random_state = random_step(random_state);
    return int'(random_state % limit);
  endfunction

  // CORE-SIDE STATE
  longint cycle;
  logic   checks_on;
  int     reset_edges;
  int     reset_epoch;
  logic   quiet_expected;
  logic   enable_off;
  longint enable_off_cycle;
  int     engine_now;
  int     engine_before;
  longint engine_window_end;

  // query source
  int     query_queue [$];
  logic   query_active;
  int     query_index;
  int     query_beat;
  logic   query_hold;
  int     query_beat_gap;      // cycles with qry_valid low between the beats of a query
  int     query_wait;
  int     query_started;
  longint query_first_cycle [MAX_ISSUES];
  longint query_last_cycle [MAX_ISSUES];
  longint total_queries;

  // index source
  logic [271:0] index_queue [$];
  logic [23:0]  index_action [$];        // {commit, target list, beat, source list}
  logic   index_active;
  logic   index_hold;
  int     index_trigger_beat;
  longint index_last_cycle;
  longint total_index;
  logic   idx_waited;

  // list fetch
  int       expect_result [$];
  int       expect_number [$];          // start order of the query since the last core reset
  lf_mode_t lf_mode;
  int       lf_percent;
  int       lf_rate_gap;
  logic     lf_hold;
  int       lf_credit;                  // handshakes still allowed while lf_hold is set
  int       lf_hold_after_query;
  longint   lf_last_fire;
  logic     lf_previous_valid;
  logic     lf_previous_fire;
  logic [63:0] lf_previous_data;
  longint   query_offer [MAX_ISSUES];   // first request of each query offered, by start order

  // table ports
  logic        port_busy [4];
  int          port_result [4];
  int          port_number [4];
  int          port_beat [4];
  int          port_issue [4];
  logic        port_seen [4];
  longint      port_free_cycle [4];
  logic        port_hold [4];
  logic [511:0] port_hold_data [4];
  logic [15:0] port_hold_tag [4];
  logic [31:0] port_hold_dist [4];
  logic        port_hold_last [4];
  ready_mode_t ready_mode [4];
  int          ready_percent [4];
  int          pattern_low;
  int          pattern_offset;
  logic        ready_force_low [4];
  int          refuse_bank;           // tables of this bank are refused at every port, -1 for none
  int          dip_beat [4];
  logic        dip_now [4];
  logic        hold_until_issue [4];
  int          hold_after_issue [4];
  int          hold_count [4];
  logic        hold_issue_seen [4];
  int          stall_beat [4];
  int          stall_left [4];
  longint      stall_start_cycle [4];
  longint      stall_end_cycle [4];
  logic        after_valid_ready [4];
  logic        after_valid_armed [4];
  int          after_valid_count [4];
  longint      total_tables;
  longint      total_beats;

  // term writes against bank stalls, in the cycles of the bank's macros
  logic   stall_watch;
  bit     term_write_at [longint];    // cycles in which a term write takes the macros
  int     stall_run [4];              // cycles so far of the stall in progress, from its first
  longint stall_first [4];
  logic   stall_sure [4];
  logic   stall_before_clear [4];
  logic   stall_was_clear [4];
  longint stall_scored;
  longint stall_hits [STALL_POSITIONS];

  // gaps in a watched table stream
  logic   gap_watch;
  logic   gap_started;
  longint gap_first_beat;
  int     gap_beats_left;
  longint gap_cycles [$];

  // issued tables
  int     issue_count;
  int     issue_result [MAX_ISSUES];
  int     issue_port [MAX_ISSUES];
  longint issue_cycle [MAX_ISSUES];
  longint issue_first [MAX_ISSUES];
  longint last_table_end;

  // Word w of list l holds the cross terms of list alias_now[l][w] once the arbitration run has moved it.
  int alias_now [128][16];
  int alias_before [128][16];
  int alias_number [128][16];

  // counters as the registers define them, since the last core reset
  longint count_query;
  longint count_table;
  longint count_index;
  longint count_stall;

  // next input values
  logic         next_qry_valid;
  logic [255:0] next_qry_data;
  logic [7:0]   next_qry_tag;
  logic         next_idx_valid;
  logic [255:0] next_idx_data;
  logic [15:0]  next_idx_addr;
  logic         next_lf_ready;
  logic [3:0]   next_tbl_ready;

  initial begin
    errors = 0;
    cycle = 0;
    checks_on = 1'b0;
    reset_edges = 0;
    reset_epoch = 0;
    quiet_expected = 1'b0;
    enable_off = 1'b0;
    enable_off_cycle = 0;
    engine_now = 0;
    engine_before = 0;
    engine_window_end = 0;
    query_active = 1'b0;
    query_index = 0;
    query_beat = 0;
    query_hold = 1'b0;
    query_beat_gap = 0;
    query_wait = 0;
    query_started = 0;
    total_queries = 0;
    index_active = 1'b0;
    index_hold = 1'b0;
    index_trigger_beat = -1;
    index_last_cycle = 0;
    total_index = 0;
    idx_waited = 1'b0;
    lf_mode = LF_ALWAYS;
    lf_percent = 100;
    lf_rate_gap = 1;
    lf_hold = 1'b0;
    lf_credit = 0;
    lf_hold_after_query = -1;
    lf_last_fire = 0;
    lf_previous_valid = 1'b0;
    lf_previous_fire = 1'b0;
    lf_previous_data = 64'h0;
    pattern_low = 0;
    pattern_offset = 0;
    refuse_bank = -1;
    total_tables = 0;
    total_beats = 0;
    stall_watch = 1'b0;
    stall_scored = 0;
    for (int i = 0; i < STALL_POSITIONS; i++) begin
      stall_hits[i] = 0;
    end
    gap_watch = 1'b0;
    gap_started = 1'b0;
    gap_first_beat = 0;
    gap_beats_left = 0;
    issue_count = 0;
    last_table_end = 0;
    count_query = 0;
    count_table = 0;
    count_index = 0;
    count_stall = 0;
    for (int q = 0; q < MAX_ISSUES; q++) begin
      query_offer[q] = -1;
    end
    for (int p = 0; p < 4; p++) begin
      port_busy[p] = 1'b0;
      port_result[p] = 0;
      port_number[p] = 0;
      port_beat[p] = 0;
      port_issue[p] = 0;
      port_seen[p] = 1'b0;
      port_free_cycle[p] = 0;
      port_hold[p] = 1'b0;
      ready_mode[p] = READY_HIGH;
      ready_percent[p] = 100;
      ready_force_low[p] = 1'b0;
      dip_beat[p] = -1;
      dip_now[p] = 1'b0;
      hold_until_issue[p] = 1'b0;
      hold_after_issue[p] = 0;
      hold_count[p] = 0;
      hold_issue_seen[p] = 1'b0;
      stall_beat[p] = -1;
      stall_left[p] = 0;
      stall_start_cycle[p] = -1;
      stall_end_cycle[p] = -1;
      stall_run[p] = 0;
      stall_first[p] = 0;
      stall_sure[p] = 1'b0;
      stall_before_clear[p] = 1'b0;
      stall_was_clear[p] = 1'b0;
      after_valid_ready[p] = 1'b0;
      after_valid_armed[p] = 1'b0;
      after_valid_count[p] = 0;
    end
    for (int l = 0; l < 128; l++) begin
      for (int w = 0; w < 16; w++) begin
        alias_now[l][w] = l;
        alias_before[l][w] = l;
        alias_number[l][w] = 0;
      end
    end
    next_qry_valid = 1'b0;
    next_qry_data = 256'h0;
    next_qry_tag = 8'h0;
    next_idx_valid = 1'b0;
    next_idx_data = 256'h0;
    next_idx_addr = 16'h0;
    next_lf_ready = 1'b0;
    next_tbl_ready = 4'h0;
    qry_valid = 1'b0;
    qry_data = 256'h0;
    qry_tag = 8'h0;
    idx_valid = 1'b0;
    idx_data = 256'h0;
    idx_addr = 16'h0;
    lf_ready = 1'b0;
    tbl_ready = 4'h0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    last_clk_edge = 0.0;
    last_hclk_edge = 0.0;
    last_reset_edge = 0.0;
    core_reset_fall = 0.0;
    for (int i = 0; i < EDGE_MEMORY; i++) begin
      clk_edge_time[i] = 0.0;
    end
  end

  // CORE CYCLE
  // Every clk-side check and source runs here in a fixed order. Outputs are sampled as they stood before the edge
  // and the next inputs are driven a little after it, so a path from an input to an output shows up as an output
  // change between edges.
  always @(posedge clk) begin
    cycle = cycle + 1;
    clk_edge_time[int'(cycle % EDGE_MEMORY)] = $realtime;
    core_monitor();
    core_sources();
    #(DRIVE_SKEW);
    qry_valid = next_qry_valid;
    qry_data = next_qry_data;
    qry_tag = next_qry_tag;
    idx_valid = next_idx_valid;
    idx_data = next_idx_data;
    idx_addr = next_idx_addr;
    lf_ready = next_lf_ready;
    tbl_ready = next_tbl_ready;
  end

  function automatic void core_monitor();
    logic qry_fire;
    logic idx_fire;
    logic lf_fire;
    logic lf_offer;
    logic mid_query;
    logic any_stall;

    qry_fire = qry_valid && qry_ready;
    idx_fire = idx_valid && idx_ready;
    lf_fire = lf_valid && lf_ready;
    mid_query = query_active && query_beat > 0;

    // reset tracking
    if (!rst_n) begin
      reset_edges++;
    end else begin
      reset_edges = 0;
    end

    // ports closed through reset and until ENABLE is written again
    if (quiet_expected || reset_edges >= FLUSH_EDGE) begin
      if (qry_ready || idx_ready || lf_valid || (tbl_valid != 4'h0)) begin
        fail($sformatf("handshake open in reset: qry_ready %0b idx_ready %0b lf_valid %0b tbl_valid %04b",
                       qry_ready, idx_ready, lf_valid, tbl_valid));
      end
    end

    // input arbitration
    if (checks_on && rst_n) begin
      if (qry_ready && idx_ready) begin
        fail("qry_ready and idx_ready high in the same cycle");
      end
      if (mid_query && qry_valid && !qry_ready) begin
        fail($sformatf("qry_ready low for beat %0d of a started query", query_beat));
      end
      if (idx_waited && !mid_query && qry_ready) begin
        fail("qry_ready high at a query boundary while an index beat waits");
      end
      if (enable_off && cycle > enable_off_cycle + ENABLE_DELAY) begin
        if (idx_ready) begin
          fail("idx_ready high while ENABLE is 0");
        end
        if (qry_ready && !mid_query) begin
          fail("qry_ready high for a new query while ENABLE is 0");
        end
      end
    end

    // query beats
    if (qry_fire) begin
      if (!query_active) begin
        fail("query beat taken that the bench did not offer");
      end else begin
        if (query_beat == 0) begin
          query_first_cycle[query_started] = cycle;
          query_started++;
        end
        if (query_beat == index_trigger_beat) begin
          index_hold = 1'b0;
          index_trigger_beat = -1;
        end
        if (query_beat == 3) begin
          query_last_cycle[query_started - 1] = cycle;
          for (int i = 0; i < 16; i++) begin
            expect_result.push_back(16 * query_index + i);
            expect_number.push_back(query_started - 1);
          end
          count_query++;
          total_queries++;
          query_active = 1'b0;
        end else begin
          query_beat++;
          query_wait = query_beat_gap;
        end
      end
    end

    // index beats
    if (idx_fire) begin
      if (!index_active) begin
        fail("index beat taken that the bench did not offer");
      end else begin
        if (query_started > 0 && !qry_fire && cycle < query_first_cycle[query_started - 1] + FLIGHT_CYCLES) begin
          fail($sformatf("index beat taken %0d cycles after the first beat of a query",
                         cycle - query_first_cycle[query_started - 1]));
        end
        if (index_action[0][23]) begin
          commit_alias(int'(index_action[0][22:16]), int'(index_action[0][11:8]), int'(index_action[0][6:0]));
        end
        void'(index_queue.pop_front());
        void'(index_action.pop_front());
        index_active = 1'b0;
        index_last_cycle = cycle;
        count_index++;
        total_index++;
      end
    end
    idx_waited = idx_valid && !idx_ready && rst_n;

    // list-fetch requests
    lf_offer = lf_valid && (!lf_previous_valid || lf_previous_fire);
    if (checks_on && rst_n && lf_previous_valid && !lf_previous_fire) begin
      if (!lf_valid) begin
        fail("lf_valid dropped before the transfer");
      end else if (lf_data != lf_previous_data) begin
        fail($sformatf("lf_data changed before the transfer: %016h to %016h", lf_previous_data, lf_data));
      end
    end
    if (lf_offer && checks_on) begin
      check_offer();
    end
    if (lf_fire && checks_on) begin
      issue_request();
      lf_last_fire = cycle;
    end
    lf_previous_valid = lf_valid;
    lf_previous_fire = lf_fire;
    lf_previous_data = lf_data;

    // table ports
    watch_bank_stalls();
    any_stall = 1'b0;
    for (int p = 0; p < 4; p++) begin
      monitor_port(p);
      if (tbl_valid[p] && !tbl_ready[p]) begin
        any_stall = 1'b1;
      end
    end
    if (any_stall) begin
      count_stall++;
    end
    watch_stream();

    // the units are in reset now, so the bench drops everything in flight
    if (reset_edges == FLUSH_EDGE) begin
      flush_for_reset();
    end
  endfunction

  // A cycle without a beat inside a watched stream is a gap, once its first beat has gone.
  function automatic void watch_stream();
    int beats;
    if (!gap_watch || gap_beats_left <= 0) begin
      return;
    end
    beats = 0;
    for (int p = 0; p < 4; p++) begin
      if (tbl_valid[p] && tbl_ready[p]) begin
        beats++;
      end
    end
    if (beats > 0) begin
      if (!gap_started) begin
        gap_first_beat = cycle;
      end
      gap_started = 1'b1;
      gap_beats_left -= beats;
    end else if (gap_started) begin
      gap_cycles.push_back(cycle);
    end
  endfunction

  // BANK STALLS
  // A beat refused at a port in cycle t raises the stall pin of the bank that sends it in cycle t+2, as long as
  // the table's last beat has not yet left the bank's stream station. A refused beat of SURE_BEAT or less makes
  // that certain, a later one leaves the cycle unknown, and a stall with an unknown cycle in it or next to it is
  // not scored. A scored stall is matched against the cycles of the term writes at the macros.
  function automatic void watch_bank_stalls();
    logic   sure;
    logic   maybe;
    longint now;
    int     offset;
    now = cycle + STALL_DELAY;
    for (int b = 0; b < 4; b++) begin
      sure = 1'b0;
      maybe = 1'b0;
      for (int p = 0; p < 4; p++) begin
        if (port_busy[p] && result_list(port_result[p]) / 32 == b && tbl_valid[p] && !tbl_ready[p]) begin
          maybe = 1'b1;
          if (port_beat[p] <= SURE_BEAT) begin
            sure = 1'b1;
          end
        end
      end
      if (!stall_watch || !checks_on || !rst_n) begin
        stall_run[b] = 0;
        stall_was_clear[b] = 1'b0;
        continue;
      end
      if (maybe) begin
        if (stall_run[b] == 0) begin
          stall_first[b] = now;
          stall_sure[b] = 1'b1;
          stall_before_clear[b] = stall_was_clear[b];
        end
        stall_sure[b] = stall_sure[b] && sure;
        stall_run[b]++;
      end else if (stall_run[b] > 0) begin
        if (stall_sure[b] && stall_before_clear[b] && stall_run[b] >= 2) begin
          stall_scored++;
          for (longint c = stall_first[b]; c <= now; c++) begin
            if (term_write_at.exists(c)) begin
              offset = int'(c - stall_first[b]);
              if (offset == 0) begin
                stall_hits[POSITION_FIRST]++;
              end else if (offset == stall_run[b] - 1) begin
                stall_hits[POSITION_LAST]++;
              end else if (offset == stall_run[b]) begin
                stall_hits[POSITION_AFTER]++;
              end else begin
                stall_hits[POSITION_MIDDLE]++;
              end
            end
          end
        end
        stall_run[b] = 0;
      end
      stall_was_clear[b] = !maybe;
    end
  endfunction

  function automatic void commit_alias(input int list, input int beat, input int source);
    alias_before[list][beat] = alias_now[list][beat];
    alias_now[list][beat] = source;
    alias_number[list][beat] = query_started;
  endfunction

  function automatic void check_offer();
    int result;
    int port;
    int engine;
    if (expect_result.size() == 0) begin
      fail($sformatf("list-fetch request %016h offered with no result due", lf_data));
      return;
    end
    result = expect_result[0];
    if (result % 16 == 0 && query_offer[expect_number[0]] < 0) begin
      query_offer[expect_number[0]] = cycle;
    end
    port = int'(lf_data[17:16]);
    engine = int'(lf_data[23:20]);
    if (port_busy[port]) begin
      fail($sformatf("request for list %0d offered on port %0d, which still serves a table", result_list(result),
                     port));
    end
    for (int q = 0; q < port; q++) begin
      if (!port_busy[q] && cycle - port_free_cycle[q] > PORT_GRACE) begin
        fail($sformatf("request for list %0d offered on port %0d while port %0d has been free since cycle %0d",
                       result_list(result), port, q, port_free_cycle[q]));
      end
    end
    if (!(engine == engine_now || (engine == engine_before && cycle <= engine_window_end))) begin
      fail($sformatf("request engine field %0d, expected %0d", engine, engine_now));
    end
    if (enable_off && cycle > enable_off_cycle + ENABLE_DELAY) begin
      fail("list-fetch request offered while ENABLE is 0");
    end
  endfunction

  function automatic void issue_request();
    int result;
    int number;
    int port;
    logic [63:0] expected;
    if (expect_result.size() == 0) begin
      fail($sformatf("list-fetch request %016h taken with no result due", lf_data));
      return;
    end
    result = expect_result.pop_front();
    number = expect_number.pop_front();
    port = int'(lf_data[17:16]);
    expected = 64'h0;
    expected[6:0] = 7'(result_list(result));
    expected[15:8] = result_tag(result);
    expected[17:16] = lf_data[17:16];
    expected[23:20] = lf_data[23:20];
    if (lf_data != expected) begin
      fail($sformatf("request %0d: lf_data %016h, expected list %0d tag %02h (%016h)", issue_count, lf_data,
                     result_list(result), result_tag(result), expected));
    end
    if (port_busy[port]) begin
      fail($sformatf("request for list %0d taken on port %0d, which still serves a table", result_list(result), port));
    end
    if (issue_count >= MAX_ISSUES) begin
      fatal_now("too many requests for the bench's records");
    end
    issue_result[issue_count] = result;
    issue_port[issue_count] = port;
    issue_cycle[issue_count] = cycle;
    issue_first[issue_count] = -1;
    port_busy[port] = 1'b1;
    port_result[port] = result;
    port_number[port] = number;
    port_beat[port] = 0;
    port_issue[port] = issue_count;
    port_seen[port] = 1'b0;
    if (hold_until_issue[port]) begin
      hold_issue_seen[port] = 1'b1;
      hold_count[port] = hold_after_issue[port];
    end
    if (lf_hold && lf_credit > 0) begin
      lf_credit--;
    end
    if (number == lf_hold_after_query) begin
      lf_hold = 1'b1;
      lf_hold_after_query = -1;
    end
    issue_count++;
  endfunction

  function automatic void fatal_now(input string message);
    fail(message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void monitor_port(input int p);
    logic [511:0] expected_now;
    logic [511:0] expected_before;
    int result;
    int list;
    int beat;
    int source_now;
    int source_before;
    logic strict;

    // valid and data held until the transfer
    if (checks_on && rst_n && port_hold[p]) begin
      if (!tbl_valid[p]) begin
        fail($sformatf("tbl%0d_valid dropped before the transfer", p));
      end else if (tbl_data[p] != port_hold_data[p] || tbl_tag[p] != port_hold_tag[p] ||
                   tbl_dist[p] != port_hold_dist[p] || tbl_last[p] != port_hold_last[p]) begin
        fail($sformatf("tbl%0d beat changed before the transfer", p));
      end
    end
    port_hold[p] = tbl_valid[p] && !tbl_ready[p];
    port_hold_data[p] = tbl_data[p];
    port_hold_tag[p] = tbl_tag[p];
    port_hold_dist[p] = tbl_dist[p];
    port_hold_last[p] = tbl_last[p];

    if (!tbl_valid[p] || !checks_on) begin
      return;
    end
    if (!port_busy[p]) begin
      fail($sformatf("tbl%0d_valid high with no table requested on the port (tag %04h)", p, tbl_tag[p]));
      return;
    end
    if (!port_seen[p]) begin
      port_seen[p] = 1'b1;
      issue_first[port_issue[p]] = cycle;
    end
    if (!tbl_ready[p]) begin
      return;
    end

    // a beat transfers
    total_beats++;
    result = port_result[p];
    list = result_list(result);
    beat = port_beat[p];
    source_now = result_for_list(result, alias_now[list][beat]);
    source_before = result_for_list(result, alias_before[list][beat]);
    if (source_now < 0 || source_before < 0) begin
      fail($sformatf("bench: no expected data for word %0d of list %0d in this query", beat, list));
      source_now = result;
      source_before = result;
    end
    expected_now = table_mem[16 * source_now + beat];
    expected_before = table_mem[16 * source_before + beat];
    strict = port_number[p] >= alias_number[list][beat];
    if (tbl_data[p] != expected_now && (strict || tbl_data[p] != expected_before)) begin
      report_data(p, result, beat, tbl_data[p], expected_now);
    end
    if (tbl_tag[p] != {result_tag(result), 1'b0, 7'(list)}) begin
      fail($sformatf("tbl%0d beat %0d of list %0d: tag %04h, expected %04h", p, beat, list, tbl_tag[p],
                     {result_tag(result), 1'b0, 7'(list)}));
    end
    if (tbl_dist[p] != result_dist(result)) begin
      fail($sformatf("tbl%0d beat %0d of list %0d: dist %08h, expected %08h", p, beat, list, tbl_dist[p],
                     result_dist(result)));
    end
    if (tbl_last[p] != (beat == 15)) begin
      fail($sformatf("tbl%0d beat %0d of list %0d: last %0b", p, beat, list, tbl_last[p]));
    end
    if (beat == 15) begin
      port_busy[p] = 1'b0;
      port_free_cycle[p] = cycle;
      last_table_end = cycle;
      count_table++;
      total_tables++;
    end else begin
      port_beat[p] = beat + 1;
    end
  endfunction

  function automatic void report_data(input int p, input int result, input int beat, input logic [511:0] seen,
                                      input logic [511:0] expected);
    int entry;
    entry = 0;
    for (int e = 31; e >= 0; e--) begin
      if (seen[16 * e +: 16] != expected[16 * e +: 16]) begin
        entry = e;
      end
    end
    fail($sformatf("tbl%0d beat %0d of list %0d (result %0d): entry %0d is %04h, expected %04h", p, beat,
                   result_list(result), result, 32 * beat + entry, seen[16 * entry +: 16],
                   expected[16 * entry +: 16]));
  endfunction

  function automatic void flush_for_reset();
    for (int p = 0; p < 4; p++) begin
      port_busy[p] = 1'b0;
      port_hold[p] = 1'b0;
      port_free_cycle[p] = cycle;
      after_valid_ready[p] = 1'b0;
      after_valid_armed[p] = 1'b0;
      stall_left[p] = 0;
      stall_beat[p] = -1;
      dip_beat[p] = -1;
    end
    expect_result.delete();
    expect_number.delete();
    query_queue.delete();
    query_active = 1'b0;
    index_queue.delete();
    index_action.delete();
    index_active = 1'b0;
    index_trigger_beat = -1;
    query_started = 0;
    for (int q = 0; q < MAX_ISSUES; q++) begin
      query_offer[q] = -1;
    end
    count_query = 0;
    count_table = 0;
    count_index = 0;
    count_stall = 0;
    lf_previous_valid = 1'b0;
    lf_previous_fire = 1'b0;
    idx_waited = 1'b0;
    enable_off = 1'b0;
    engine_now = 0;
    engine_before = 0;
    quiet_expected = 1'b1;
    checks_on = 1'b1;
    reset_epoch++;
  endfunction

  // SOURCES
  function automatic void core_sources();
    // query beats
    if (!rst_n) begin
      query_active = 1'b0;
      query_wait = 0;
    end else if (!query_active && query_queue.size() > 0 && !query_hold) begin
      query_index = query_queue.pop_front();
      query_active = 1'b1;
      query_beat = 0;
    end
    next_qry_valid = query_active && query_wait == 0;
    if (query_wait > 0) begin
      query_wait--;
    end
    if (query_active) begin
      next_qry_data = query_mem[4 * query_index + query_beat][255:0];
      next_qry_tag = query_mem[4 * query_index + query_beat][263:256];
    end

    // index beats
    if (!rst_n) begin
      index_active = 1'b0;
    end else if (!index_active && index_queue.size() > 0 && !index_hold) begin
      index_active = 1'b1;
    end
    next_idx_valid = index_active;
    if (index_active) begin
      next_idx_addr = index_queue[0][271:256];
      next_idx_data = index_queue[0][255:0];
    end

    // list-fetch ready
    case (lf_mode)
      LF_ALWAYS: next_lf_ready = 1'b1;
      LF_RANDOM: next_lf_ready = random_below(100) < lf_percent;
      LF_ALONE:  next_lf_ready = !(port_busy[0] || port_busy[1] || port_busy[2] || port_busy[3]) &&
                                 cycle - last_table_end >= 4;
      LF_RATE:   next_lf_ready = cycle - lf_last_fire >= lf_rate_gap;
      default:   next_lf_ready = 1'b1;
    endcase
    if (lf_hold) begin
      next_lf_ready = lf_credit > 0;
    end

    // table readies
    for (int p = 0; p < 4; p++) begin
      next_tbl_ready[p] = port_ready(p);
    end
  endfunction

  function automatic logic port_ready(input int p);
    logic ready;
    case (ready_mode[p])
      READY_HIGH:    ready = 1'b1;
      READY_RANDOM:  ready = random_below(100) < ready_percent[p];
      READY_PATTERN: ready = ((cycle + pattern_offset) % PATTERN_PERIOD) >= pattern_low;
      READY_AFTER_VALID: begin
        // raise ready only some cycles after valid was seen, and drop it after the last beat
        if (after_valid_ready[p]) begin
          if (!port_busy[p]) begin
            after_valid_ready[p] = 1'b0;
            after_valid_armed[p] = 1'b0;
          end
        end else if (after_valid_armed[p]) begin
          if (after_valid_count[p] == 0) begin
            after_valid_ready[p] = 1'b1;
          end else begin
            after_valid_count[p]--;
          end
        end else if (tbl_valid[p]) begin
          after_valid_armed[p] = 1'b1;
          after_valid_count[p] = random_below(4);
          after_valid_ready[p] = after_valid_count[p] == 0;
        end
        ready = after_valid_ready[p];
      end
      default:       ready = 1'b1;
    endcase

    // a single-cycle dip once the given beat has transferred
    if (dip_now[p]) begin
      dip_now[p] = 1'b0;
    end
    if (dip_beat[p] >= 0 && port_busy[p] && port_beat[p] == dip_beat[p]) begin
      dip_now[p] = 1'b1;
      dip_beat[p] = -1;
    end
    if (dip_now[p]) begin
      ready = 1'b0;
    end

    // a long stall once the given beat has transferred
    if (stall_beat[p] >= 0 && port_busy[p] && port_beat[p] == stall_beat[p]) begin
      stall_left[p] = LONG_STALL;
      stall_start_cycle[p] = cycle + 1;
      stall_beat[p] = -1;
    end
    if (stall_left[p] > 0) begin
      ready = 1'b0;
      stall_left[p]--;
      if (stall_left[p] == 0) begin
        stall_end_cycle[p] = cycle + 1;
      end
    end

    // ready held low from before a table is issued until some cycles after
    if (hold_until_issue[p]) begin
      if (hold_issue_seen[p]) begin
        if (hold_count[p] == 0) begin
          hold_until_issue[p] = 1'b0;
        end else begin
          hold_count[p]--;
        end
      end
      if (hold_until_issue[p]) begin
        ready = 1'b0;
      end
    end

    if (ready_force_low[p]) begin
      ready = 1'b0;
    end
    if (refuse_bank >= 0 && port_busy[p] && result_list(port_result[p]) / 32 == refuse_bank) begin
      ready = 1'b0;
    end
    return ready;
  endfunction

  // OUTPUTS CHANGE ONLY AT THEIR CLOCK EDGES
  always @(qry_ready or idx_ready or lf_valid or lf_data or tbl_valid or tbl_last or tbl_tag or tbl_dist or
           tbl_data) begin
    if (checks_on && $realtime != last_clk_edge && $realtime != last_reset_edge) begin
      fail("a clk-side output changed between clk edges");
    end
  end

  always @(hreadyout or hresp or hrdata) begin
    if (checks_on && $realtime != last_hclk_edge && $realtime != last_reset_edge) begin
      fail("an AHB output changed between hclk edges");
    end
  end

  // SEQUENCE HELPERS
  // Sequences act just after a falling edge of clk, away from the edge at which the core cycle runs.
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic logic work_idle();
    return query_queue.size() == 0 && !query_active && index_queue.size() == 0 && !index_active &&
           expect_result.size() == 0 && !(port_busy[0] || port_busy[1] || port_busy[2] || port_busy[3]);
  endfunction

  task automatic wait_idle(input int limit, input string what);
    int waited;
    waited = 0;
    while (!work_idle()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d requests due, ports busy %0b%0b%0b%0b", expect_result.size(), port_busy[3], port_busy[2],
                       port_busy[1], port_busy[0]));
        fatal($sformatf("%s did not finish within %0d cycles, %0d queries and %0d index beats still to send",
                        what, limit, query_queue.size() + query_active, index_queue.size()));
      end
    end
  endtask

  task automatic wait_tables(input longint count, input int limit, input string what);
    int waited;
    waited = 0;
    while (count_table < count) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fatal($sformatf("%s: %0d of %0d tables after %0d cycles", what, count_table, count, limit));
      end
    end
  endtask

  task automatic wait_offer(input int number, input int limit);
    int waited;
    waited = 0;
    while (query_offer[number] < 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fatal($sformatf("no request of query %0d within %0d cycles", number, limit));
      end
    end
  endtask

  task automatic wait_until(input longint target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  task automatic push_query(input int index);
    @(negedge clk);
    query_queue.push_back(index);
  endtask

  task automatic push_index_beat(input logic [271:0] beat, input logic [23:0] action);
    @(negedge clk);
    index_queue.push_back(beat);
    index_action.push_back(action);
  endtask

  task automatic load_index();
    longint start;
    @(negedge clk);
    start = count_index;
    for (int i = 0; i < index_beats; i++) begin
      index_queue.push_back(index_mem[i]);
      index_action.push_back(24'h0);
    end
    wait_idle(40 * index_beats + 1000, "index load");
    if (count_index - start != index_beats) begin
      fail($sformatf("index load took %0d beats, expected %0d", count_index - start, index_beats));
    end
  endtask

  task automatic run_queries(input int first, input int count, input int limit);
    for (int q = first; q < first + count; q++) begin
      push_query(q);
    end
    wait_idle(limit, "queries");
  endtask

  function automatic void set_ready_all(input ready_mode_t mode, input int percent);
    for (int p = 0; p < 4; p++) begin
      ready_mode[p] = mode;
      ready_percent[p] = percent;
    end
  endfunction

  function automatic void set_ready_random();
    for (int p = 0; p < 4; p++) begin
      ready_mode[p] = READY_RANDOM;
      ready_percent[p] = 50 + random_below(45);
    end
  endfunction

  // RESETS
  // rst_n is moved well away from a clk edge, so that the edge count after it is the one the design sees.
  task automatic away_from_clk_edge();
    real phase;
    phase = $realtime - last_clk_edge;
    if (phase < 0.03 || phase > clk_period - 0.03) begin
      #(0.06);
    end
  endtask

  task automatic away_from_hclk_edge();
    real phase;
    phase = $realtime - last_hclk_edge;
    if (phase < 0.03 || phase > HCLK_PERIOD - 0.03) begin
      #(0.06);
    end
  endtask

  task automatic core_reset(input int cycles);
    away_from_clk_edge();
    rst_n = 1'b0;
    #(cycles * clk_period);
    rst_n = 1'b1;
  endtask

  // The bus releases hresetn just after a rising edge of hclk.
  task automatic fabric_reset(input int cycles);
    away_from_hclk_edge();
    hresetn = 1'b0;
    #(cycles * HCLK_PERIOD);
    @(posedge hclk);
    #(DRIVE_SKEW);
    hresetn = 1'b1;
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_cycles(CORE_RESET_CYCLES + 14);
    @(posedge hclk);
    #(DRIVE_SKEW);
    hresetn = 1'b1;
    wait_cycles(3);
    // Every unit has been in reset for more than 20 cycles, so each register that an assertion reads holds its
    // reset value, and the checks that follow the local resets are still off.
    $asserton;
    away_from_clk_edge();
    rst_n = 1'b1;
    wait_cycles(30);
  endtask

  // AHB ACCESS
  task automatic ahb(input logic write, input logic [11:0] addr, input logic [31:0] wdata, input logic [2:0] size,
                     output logic [31:0] rdata, output logic error);
    int waits;
    u_ahb.single(write, addr, wdata, size, 1'b0, rdata, error, waits);
    if (u_ahb.timed_out) begin
      fatal($sformatf("AHB access to 0x%03h hangs", addr));
    end
  endtask

  task automatic ahb_read_check(input logic [11:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] data;
    logic error;
    ahb(1'b0, addr, 32'h0, 3'd2, data, error);
    if (error) begin
      fail($sformatf("read of %s got ERROR", name));
    end else if (data != expected) begin
      fail($sformatf("read of %s: %08h, expected %08h", name, data, expected));
    end
  endtask

  task automatic ahb_write_check(input logic [11:0] addr, input logic [31:0] data, input string name);
    logic [31:0] unused;
    logic error;
    ahb(1'b1, addr, data, 3'd2, unused, error);
    if (error) begin
      fail($sformatf("write of %s got ERROR", name));
    end
  endtask

  function automatic string access_name(input logic write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  task automatic ahb_expect_error(input logic write, input logic [11:0] addr, input logic [2:0] size,
                                  input string name);
    logic [31:0] data;
    logic error;
    ahb(write, addr, 32'hFFFF_FFFF, size, data, error);
    if (!error) begin
      fail($sformatf("%s of %s (size %0d) got OKAY, expected ERROR", access_name(write), name, size));
    end
  endtask

  task automatic check_counters(input string when);
    ahb_read_check(ADDR_QUERY_COUNT, 32'(count_query), {"QUERY_COUNT ", when});
    ahb_read_check(ADDR_TABLE_COUNT, 32'(count_table), {"TABLE_COUNT ", when});
    ahb_read_check(ADDR_INDEX_COUNT, 32'(count_index), {"INDEX_COUNT ", when});
    ahb_read_check(ADDR_STALL_COUNT, 32'(count_stall), {"STALL_COUNT ", when});
  endtask

  // Waits until a core register reads OKAY after a core reset, within the time the interface allows.
  task automatic wait_core_registers(input real released_at);
    logic [31:0] data;
    logic error;
    int attempts;
    real deadline;
    deadline = released_at + 6 * clk_period + 5 * HCLK_PERIOD;
    attempts = 0;
    do begin
      ahb(1'b0, ADDR_CTRL, 32'h0, 3'd2, data, error);
      attempts++;
      if (error && u_ahb.address_time > deadline) begin
        fail($sformatf("CTRL read still gets ERROR %0.1f ns after the core reset ended",
                       u_ahb.address_time - released_at));
      end
      if (attempts > 40) begin
        fatal("core registers never return after a core reset");
      end
    end while (error);
    if (data != 32'h0) begin
      fail($sformatf("CTRL reads %08h after a core reset, expected 0", data));
    end
  endtask

  // TESTS
  // CTRL WRITES
  // Keeps the bench's view of ENGINE_ID and ENABLE in step with a CTRL write. A request offered while the write
  // crosses may carry either engine number.
  task automatic write_ctrl(input logic [31:0] value, input logic retry, output logic error);
    logic [31:0] data;
    int attempts;
    @(negedge clk);
    quiet_expected = 1'b0;
    engine_before = engine_now;
    engine_now = int'(value[7:4]);
    engine_window_end = 64'h7FFF_FFFF_FFFF_FFFF;
    if (value[0]) begin
      enable_off = 1'b0;
    end
    attempts = 0;
    do begin
      ahb(1'b1, ADDR_CTRL, value, 3'd2, data, error);
      attempts++;
      if (attempts > 60) begin
        fatal("CTRL write still gets ERROR after 60 attempts");
      end
    end while (error && retry);
    @(negedge clk);
    engine_window_end = cycle + ENABLE_DELAY + 1;
    if (!value[0] && !error) begin
      enable_off = 1'b1;
      enable_off_cycle = cycle;
    end
  endtask

  task automatic program_ctrl(input int engine, input logic enable);
    logic [31:0] value;
    logic error;
    value = {24'h0, 4'(engine), 3'b000, enable};
    write_ctrl(value, 1'b1, error);
    ahb_read_check(ADDR_CTRL, value, "CTRL");
  endtask

  function automatic int random_engine();
    return 1 + random_below(15);
  endfunction

  // Starts the clocks with both resets applied, releases them, and enables the engine under a random ENGINE_ID.
  task automatic start_enabled();
    start_up();
    program_ctrl(random_engine(), 1'b1);
  endtask

  // WORKLOAD
  task automatic test_workload();
    int   last;
    real  per_query;
    start_enabled();
    set_ready_all(READY_HIGH, 100);
    lf_mode = LF_ALWAYS;
    load_index();
    run_queries(0, query_count, 2500 * query_count + 5000);
    check_counters("after the workload");
    if (query_count < 3) begin
      fatal("the workload case needs at least three queries");
    end

    // The steady-state rate is measured from the accepted last beat of the second query to that of the last query
    // and divided by the number of queries after the second, which leaves out the fill of both query buffers.
    last = query_count - 1;
    per_query = real'(query_last_cycle[last] - query_last_cycle[1]) / real'(last - 1);
    $display("workload: last query beats at cycles %0d and %0d, %0.1f cycles a query", query_last_cycle[1],
             query_last_cycle[last], per_query);
    figure_lines.push_back($sformatf("FIGURE query_cycles %0d", int'(per_query)));
  endtask

  // LATENCY
  // One query at a time and one table at a time, so that no term write, bank or port is shared.
  task automatic test_latency();
    int first;
    int latency;
    int bank;
    int lowest;
    int highest;
    int bank_count [4];
    int bank_high [4];
    start_enabled();
    set_ready_all(READY_HIGH, 100);
    lf_mode = LF_ALONE;
    load_index();
    first = issue_count;
    for (int q = 0; q < query_count; q++) begin
      push_query(q);
      wait_idle(4000, "latency query");
    end
    lowest = 1000;
    highest = 0;
    for (int b = 0; b < 4; b++) begin
      bank_count[b] = 0;
      bank_high[b] = 0;
    end
    for (int i = first; i < issue_count; i++) begin
      latency = int'(issue_first[i] - issue_cycle[i]);
      bank = result_list(issue_result[i]) / 32;
      bank_count[bank]++;
      if (latency > bank_high[bank]) begin
        bank_high[bank] = latency;
      end
      if (latency < lowest) begin
        lowest = latency;
      end
      if (latency > highest) begin
        highest = latency;
      end
      if (latency != expected_latency) begin
        fail($sformatf("list %0d in bank %0d: first beat %0d cycles after the request, expected %0d",
                       result_list(issue_result[i]), bank, latency, expected_latency));
      end
    end
    for (int b = 0; b < 4; b++) begin
      $display("latency: bank %0d, %0d tables, largest %0d cycles", b, bank_count[b], bank_high[b]);
      if (bank_count[b] == 0) begin
        fail($sformatf("the latency case reached no list in bank %0d", b));
      end
    end
    figure_lines.push_back($sformatf("FIGURE latency_cycles %0d", highest));
    figure_lines.push_back($sformatf("FIGURE latency_spread_cycles %0d", highest - lowest));
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    longint period;
    longint start;
    longint handover;
    longint first;
    int stalled;
    int number;
    int issued;
    logic [31:0] status;
    logic error;
    start_enabled();
    set_ready_random();
    lf_mode = LF_ALWAYS;
    load_index();
    for (int q = 0; q < 8; q++) begin
      push_query(q % query_count);
    end

    // one-cycle dips in mid-table while query 1 streams at full rate
    wait_tables(16, 6000, "query 0");
    @(negedge clk);
    set_ready_all(READY_HIGH, 100);
    dip_beat[0] = 3;
    dip_beat[1] = 7;
    dip_beat[2] = 11;
    dip_beat[3] = 14;
    wait_tables(32, 6000, "query 1");
    for (int p = 0; p < 4; p++) begin
      if (dip_beat[p] >= 0) begin
        fail($sformatf("bench: the ready dip on port %0d never happened", p));
      end
    end

    // tables issued to ports whose ready is already low
    @(negedge clk);
    set_ready_random();
    hold_until_issue[0] = 1'b1;
    hold_after_issue[0] = 40;
    hold_until_issue[2] = 1'b1;
    hold_after_issue[2] = 25;
    wait_tables(48, 6000, "query 2");
    if (!hold_issue_seen[0] || !hold_issue_seen[2]) begin
      fail("bench: no table was issued to a port held low");
    end

    // a long stall in mid-table across the term writes of the next query
    wait_offer(4, 6000);
    period = query_offer[4] - query_offer[3];
    wait_tables(80, 6000, "query 4");
    wait_until(query_offer[4] + period - 60);
    lf_hold = 1'b1;
    wait_cycles(2);
    if (expect_number.size() == 0 || expect_number[0] != 5 || expect_result[0] % 16 != 0) begin
      fatal("bench: query 5 was taken before the long stall could be set up");
    end
    wait_offer(5, 6000);
    start = query_offer[5] + period - 445;
    wait_until(start);
    ready_mode[0] = READY_HIGH;
    stall_beat[0] = 4;
    lf_hold = 1'b0;
    stalled = issue_count;
    wait_until(start + 30);
    if (issue_port[stalled] != 0 || stall_start_cycle[0] < 0) begin
      fail("bench: the long stall did not start on port 0");
    end
    while (stall_end_cycle[0] < 0) begin
      @(negedge clk);
    end
    ready_mode[0] = READY_RANDOM;
    // Query 6 leaves the probe one period after query 5, whatever the stall does to the requests behind it, and
    // its term writes fall in the 300 cycles before that.
    handover = query_offer[5] + period;
    $display("backpressure: stall on port 0 from cycle %0d to %0d, query 6 due from the probe at cycle %0d",
             stall_start_cycle[0], stall_end_cycle[0], handover);
    if (stall_start_cycle[0] > handover - 300 || stall_end_cycle[0] < handover) begin
      fail("bench: the long stall missed the term writes of query 6");
    end
    wait_idle(20000, "backpressure queries");
    check_counters("after backpressure");

    // a full request queue
    // With lf_ready low the queue takes the results of two queries, less the request held on lf. Fifteen handshakes
    // then leave 16 entries, so the results of the third query fill it, while those of the fourth wait in the probe
    // through that hand-over and the queue stays full.
    @(negedge clk);
    lf_hold = 1'b1;
    number = query_started;
    issued = issue_count;
    for (int q = 0; q < 4; q++) begin
      query_queue.push_back(q % query_count);
    end
    while (query_started == number) begin
      @(negedge clk);
    end
    first = query_first_cycle[number];
    wait_until(first + 4 * QUERY_LIMIT + 200);
    if (query_started != number + 4 || issue_count != issued || !lf_valid) begin
      fail($sformatf("bench: %0d of 4 queries started and %0d requests taken while lf_ready was low",
                     query_started - number, issue_count - issued));
    end
    lf_credit = QUEUE_DEPTH / 2 - 1;
    while (issue_count < issued + QUEUE_DEPTH / 2 - 1) begin
      @(negedge clk);
      if (cycle > first + 4 * QUERY_LIMIT + 3000) begin
        fatal($sformatf("only %0d requests taken from the full queue", issue_count - issued));
      end
    end
    wait_cycles(400);
    ahb(1'b0, ADDR_STATUS, 32'h0, 3'd2, status, error);
    if (error || status != {18'h0, 6'(QUEUE_DEPTH), 8'h0}) begin
      fail($sformatf("STATUS with the request queue full: %08h (error %0b), expected %08h", status, error,
                     {18'h0, 6'(QUEUE_DEPTH), 8'h0}));
    end
    if (issue_count != issued + QUEUE_DEPTH / 2 - 1) begin
      fail($sformatf("%0d requests taken while lf_ready allowed %0d", issue_count - issued, QUEUE_DEPTH / 2 - 1));
    end
    $display("backpressure: request queue filled by queries from cycle %0d, lf_ready back at cycle %0d", first, cycle);
    @(negedge clk);
    lf_hold = 1'b0;
    wait_idle(12000, "queries through a full queue");
    check_counters("after a full queue");
  endtask

  // ONE BANK
  task automatic test_onebank();
    int first;
    int k;
    longint spacing;
    start_enabled();
    set_ready_all(READY_HIGH, 100);
    lf_mode = LF_ALWAYS;
    load_index();
    first = issue_count;
    run_queries(0, query_count, 3000 * query_count);
    for (int i = 0; i < result_count; i++) begin
      if (result_list(i) >= 32) begin
        fail($sformatf("bench: the onebank case names list %0d outside bank 0", result_list(i)));
      end
    end
    for (int q = 0; q < query_count; q++) begin
      for (int i = 1; i < 16; i++) begin
        k = first + 16 * q + i;
        spacing = issue_first[k] - issue_first[k - 1];
        if (spacing != 16) begin
          fail($sformatf("tables %0d and %0d of query %0d in bank 0 start %0d cycles apart, expected 16", i - 1, i, q,
                         spacing));
        end
      end
    end
    test_term_gaps();
    check_counters("after the term writes in a table stream");
  endtask

  // TERM WRITES IN A TABLE STREAM
  // A query that reaches an idle probe starts its term phase with word 768 of its dot phase, so its 16 term writes
  // fall at fixed offsets from its last beat. The tables of the query before stream through bank 0 across them, and
  // each write shows there as a one-cycle gap. Queries arrive on odd and even cycles in turn, and every query must
  // show the same offsets.
  task automatic test_term_gaps();
    int number;
    int waited;
    longint last_beat;
    longint tables;
    longint offset;
    longint first_offset;
    first_offset = -1;
    @(negedge clk);
    lf_hold = 1'b1;
    lf_credit = 0;
    number = query_started;
    push_query(0);
    wait_offer(number, 6000);
    for (int k = 1; k <= GAP_QUERIES; k++) begin
      // the probe is idle once the results of the query before are offered
      number = query_started;
      @(negedge clk);
      if (cycle % 2 != k % 2) begin
        @(negedge clk);
      end
      query_queue.push_back(k % query_count);
      waited = 0;
      while (query_started == number || query_active) begin
        @(negedge clk);
        waited++;
        if (waited > 200) begin
          fatal($sformatf("query %0d not taken by an idle probe", number));
        end
      end
      last_beat = query_last_cycle[number];

      // release the 16 held tables just ahead of the first term write
      wait_until(last_beat + GAP_LEAD);
      tables = count_table;
      gap_cycles.delete();
      gap_started = 1'b0;
      gap_beats_left = 16 * 16;
      gap_watch = 1'b1;
      lf_credit = 16;
      wait_tables(tables + 16, 2000, "tables across term writes");
      gap_watch = 1'b0;

      if (gap_cycles.size() != 16) begin
        fail($sformatf("query %0d: %0d gaps in the table stream across its term writes, expected 16", number,
                       gap_cycles.size()));
      end
      foreach (gap_cycles[i]) begin
        if (i > 0 && gap_cycles[i] - gap_cycles[i - 1] != 16) begin
          fail($sformatf("query %0d: term-write gaps %0d and %0d are %0d cycles apart, expected 16", number, i - 1,
                         i, gap_cycles[i] - gap_cycles[i - 1]));
        end
      end
      if (gap_cycles.size() > 0) begin
        offset = gap_cycles[0] - last_beat;
        $display("onebank: query %0d, last beat at cycle %0d, stream from %0d, first term-write gap at %0d", number,
                 last_beat, gap_first_beat - last_beat, offset);
        if (first_offset < 0) begin
          first_offset = offset;
        end else if (offset != first_offset) begin
          fail($sformatf("query %0d: first term-write gap %0d cycles after its last beat, %0d for the first query",
                         number, offset, first_offset));
        end
      end
      wait_offer(number, 6000);
    end
    @(negedge clk);
    lf_hold = 1'b0;
    wait_idle(6000, "tables after the term-write stream");
  endtask

  // ARBITRATION
  function automatic logic [23:0] alias_action(input int target, input int beat, input int source);
    logic [23:0] action;
    action = 24'h0;
    action[23] = 1'b1;
    action[22:16] = 7'(target);
    action[11:8] = 4'(beat);
    action[6:0] = 7'(source);
    return action;
  endfunction

  function automatic logic [271:0] cross_beat(input int target, input int beat, input int half, input int source);
    int index;
    index = index_for_address(cross_address(source, beat, half));
    if (index < 0) begin
      fatal_now($sformatf("bench: case %s has no cross terms of list %0d", case_name, source));
    end
    return {cross_address(target, beat, half), index_mem[index][255:0]};
  endfunction

  // two lists of query 0 such that every query that names the second also names the first
  task automatic pick_lists(output int list_a, output int list_b);
    logic ok;
    for (int a = 0; a < 16; a++) begin
      for (int b = 0; b < 16; b++) begin
        if (a != b) begin
          ok = 1'b1;
          for (int q = 1; q < query_count; q++) begin
            if (result_for_list(16 * q, result_list(b)) >= 0 && result_for_list(16 * q, result_list(a)) < 0) begin
              ok = 1'b0;
            end
          end
          if (ok) begin
            list_a = result_list(a);
            list_b = result_list(b);
            return;
          end
        end
      end
    end
    fatal("bench: no pair of lists fits the arbitration run");
  endtask

  task automatic test_arbitration();
    int list_a;
    int list_b;
    int beat_one;
    int beat_two;
    int number;
    logic [271:0] beats [6];
    logic [23:0]  actions [6];
    start_enabled();
    set_ready_random();
    lf_mode = LF_ALWAYS;
    load_index();
    pick_lists(list_a, list_b);
    beat_one = 2;
    beat_two = 13;
    $display("arbitration: words %0d and %0d of list %0d take the cross terms of list %0d", beat_one, beat_two,
             list_b, list_a);

    // two words of list b from list a, then the second word back from list b itself
    beats[0] = cross_beat(list_b, beat_one, 0, list_a);
    beats[1] = cross_beat(list_b, beat_one, 1, list_a);
    beats[2] = cross_beat(list_b, beat_two, 0, list_a);
    beats[3] = cross_beat(list_b, beat_two, 1, list_a);
    beats[4] = cross_beat(list_b, beat_two, 0, list_b);
    beats[5] = cross_beat(list_b, beat_two, 1, list_b);
    actions[0] = 24'h0;
    actions[1] = alias_action(list_b, beat_one, list_a);
    actions[2] = 24'h0;
    actions[3] = alias_action(list_b, beat_two, list_a);
    actions[4] = 24'h0;
    actions[5] = alias_action(list_b, beat_two, list_b);

    // idx_valid rises right after each of the four query beats
    for (int j = 0; j < 4; j++) begin
      @(negedge clk);
      number = query_started;
      index_hold = 1'b1;
      index_queue.push_back(beats[j]);
      index_action.push_back(actions[j]);
      index_trigger_beat = j;
      query_queue.push_back(0);
      wait_idle(6000, $sformatf("index beat after query beat %0d", j));
      if (query_started != number + 1) begin
        fail($sformatf("query with an index beat after its beat %0d did not start once", j));
      end else if (index_last_cycle <= query_last_cycle[number]) begin
        fail($sformatf("index beat taken between the beats of a query (after beat %0d)", j));
      end
    end

    // idx_valid and the first query beat rise in the same cycle
    @(negedge clk);
    number = query_started;
    index_hold = 1'b1;
    query_hold = 1'b1;
    index_queue.push_back(beats[4]);
    index_action.push_back(actions[4]);
    query_queue.push_back(0);
    @(negedge clk);
    index_hold = 1'b0;
    query_hold = 1'b0;
    wait_idle(6000, "index beat and query together");
    $display("arbitration: same-cycle offer, index beat at cycle %0d, first query beat at cycle %0d", index_last_cycle,
             query_first_cycle[number]);

    // an index beat that waits behind a query in flight keeps the next query out
    push_query(0);
    wait_until(cycle + 200);
    number = query_started;
    push_index_beat(beats[5], actions[5]);
    wait_cycles(3);
    push_query(1 % query_count);
    wait_idle(8000, "index beat behind a query");
    if (query_started != number + 1) begin
      fail("the query offered behind a waiting index beat did not run once");
    end else if (query_first_cycle[number] <= index_last_cycle) begin
      fail("a query started while an index beat waited");
    end

    // the moved words are in place for a query that starts after them
    run_queries(0, 1, 5000);
    check_counters("after arbitration");
  endtask

  // SATURATION
  task automatic test_saturation();
    start_enabled();
    set_ready_random();
    lf_mode = LF_RANDOM;
    lf_percent = 80;
    query_beat_gap = 2;
    load_index();
    run_queries(0, query_count, 3000 * query_count);
    check_counters("after saturation");
  endtask

  // EMPTY PORT
  task automatic test_emptyport();
    start_enabled();
    set_ready_all(READY_AFTER_VALID, 0);
    lf_mode = LF_ALWAYS;
    load_index();
    run_queries(0, query_count, 3000 * query_count);
    check_counters("after empty ports");
  endtask

  // TERM WRITES IN STALLS
  // Each query reaches an idle probe, so its 16 term writes fall at a fixed offset from its last beat, 16 cycles
  // apart, while the held tables of the query before stream through bank 0. The first and last queries run with
  // ready high and measure that offset from the gaps in the stream. The queries between run under a ready pattern
  // of 17 cycles, which moves each write one cycle further into the pattern, and the run fails unless some term
  // write fell in each position of a bank stall.
  task automatic test_termstall();
    int lows [8];
    int number;
    int waited;
    longint last_beat;
    longint tables;
    longint offset;
    longint measured [2];
    int calibrations;
    lows = '{3, 5, 8, 12, 4, 6, 10, 7};
    calibrations = 0;
    offset = -1;
    start_enabled();
    set_ready_all(READY_HIGH, 100);
    lf_mode = LF_ALWAYS;
    load_index();
    stall_watch = 1'b1;
    @(negedge clk);
    lf_hold = 1'b1;
    lf_credit = 0;
    number = query_started;
    push_query(0);
    wait_offer(number, 6000);
    for (int k = 1; k <= 10; k++) begin
      number = query_started;
      @(negedge clk);
      if (cycle % 2 != k % 2) begin
        @(negedge clk);
      end
      query_queue.push_back(k % query_count);
      waited = 0;
      while (query_started == number || query_active) begin
        @(negedge clk);
        waited++;
        if (waited > 200) begin
          fatal($sformatf("query %0d not taken by an idle probe", number));
        end
      end
      last_beat = query_last_cycle[number];
      if (k > 1 && k < 10) begin
        for (int i = 0; i < 16; i++) begin
          term_write_at[last_beat + offset + TERM_SPACING * i] = 1'b1;
        end
      end

      // release the 16 held tables just ahead of the first term write
      wait_until(last_beat + GAP_LEAD);
      tables = count_table;
      if (k == 1 || k == 10) begin
        gap_cycles.delete();
        gap_started = 1'b0;
        gap_beats_left = 16 * 16;
        gap_watch = 1'b1;
      end else begin
        set_ready_all(READY_PATTERN, 0);
        pattern_low = lows[k - 2];
        pattern_offset = random_below(PATTERN_PERIOD);
      end
      lf_credit = 16;
      wait_tables(tables + 16, 3000, "tables across term writes");
      set_ready_all(READY_HIGH, 100);

      if (k == 1 || k == 10) begin
        gap_watch = 1'b0;
        if (gap_cycles.size() != 16) begin
          fatal($sformatf("query %0d: %0d gaps in the table stream across its term writes, expected 16", number,
                          gap_cycles.size()));
        end
        foreach (gap_cycles[i]) begin
          if (i > 0 && gap_cycles[i] - gap_cycles[i - 1] != TERM_SPACING) begin
            fail($sformatf("query %0d: term-write gaps %0d and %0d are %0d cycles apart", number, i - 1, i,
                           gap_cycles[i] - gap_cycles[i - 1]));
          end
        end
        measured[calibrations] = gap_cycles[0] - READ_TO_PORT - last_beat;
        offset = measured[0];
        calibrations++;
        $display("termstall: query %0d, term writes at the macros from %0d cycles after its last beat", number,
                 measured[calibrations - 1]);
      end else begin
        $display("termstall: query %0d, stalls of %0d cycles in %0d from cycle %0d", number, pattern_low,
                 PATTERN_PERIOD, last_beat + GAP_LEAD);
      end
      wait_offer(number, 6000);
    end
    if (measured[1] != measured[0]) begin
      fail($sformatf("term writes %0d cycles after the last beat of the last query, %0d for the first", measured[1],
                     measured[0]));
    end
    @(negedge clk);
    lf_hold = 1'b0;
    wait_idle(6000, "termstall queries");
    check_counters("after term stalls");
    check_stall_positions();
  endtask

  function automatic void check_stall_positions();
    $display("termstall: %0d bank stalls scored, term writes in the first cycle %0d, a middle cycle %0d, the last cycle %0d, the cycle after %0d",
             stall_scored, stall_hits[POSITION_FIRST], stall_hits[POSITION_MIDDLE], stall_hits[POSITION_LAST],
             stall_hits[POSITION_AFTER]);
    for (int i = 0; i < STALL_POSITIONS; i++) begin
      if (stall_hits[i] == 0) begin
        fail($sformatf("no term write fell in %s of any of %0d scored bank stalls", position_name(i), stall_scored));
      end
    end
  endfunction

  // AHB
  task automatic test_ahb();
    logic [11:0] unmapped [8];
    logic [2:0]  sizes [4];
    logic [31:0] data;
    logic [31:0] status;
    logic error;
    int engine;
    int issued;
    int issued_before;
    int pending;
    real released;
    unmapped = '{12'h00C, 12'h020, 12'h024, 12'h040, 12'h100, 12'h404, 12'h800, 12'hFFC};
    sizes = '{3'd0, 3'd1, 3'd3, 3'd4};
    start_up();

    // reset values
    ahb_read_check(ADDR_ID, ID_VALUE, "ID");
    ahb_read_check(ADDR_CTRL, 32'h0, "CTRL after reset");
    ahb_read_check(ADDR_STATUS, STATUS_RESET, "STATUS after reset");
    check_counters("after reset");

    // ENABLE at 0 keeps the index port closed
    push_index_beat(index_mem[0], 24'h0);
    wait_cycles(200);
    if (count_index != 0) begin
      fail("index beat taken before ENABLE was set");
    end

    // CTRL fields
    write_ctrl(32'hFFFF_FFFF, 1'b0, error);
    if (error) begin
      fail("CTRL write got ERROR");
    end
    ahb_read_check(ADDR_CTRL, 32'h0000_00F1, "CTRL after writing ones");
    wait_cycles(50);
    if (count_index != 1) begin
      fail("index beat not taken after ENABLE was set");
    end
    write_ctrl(32'h0000_0050, 1'b0, error);
    ahb_read_check(ADDR_CTRL, 32'h0000_0050, "CTRL with ENABLE 0");
    engine = random_engine();
    program_ctrl(engine, 1'b1);

    // read-only registers ignore writes
    ahb_write_check(ADDR_ID, 32'h0, "ID");
    ahb_write_check(ADDR_STATUS, 32'hFFFF_FFFF, "STATUS");
    ahb_write_check(ADDR_QUERY_COUNT, 32'hFFFF_FFFF, "QUERY_COUNT");
    ahb_write_check(ADDR_TABLE_COUNT, 32'hFFFF_FFFF, "TABLE_COUNT");
    ahb_write_check(ADDR_INDEX_COUNT, 32'hFFFF_FFFF, "INDEX_COUNT");
    ahb_write_check(ADDR_STALL_COUNT, 32'hFFFF_FFFF, "STALL_COUNT");
    ahb_read_check(ADDR_ID, ID_VALUE, "ID after a write");
    check_counters("after writes to them");

    // unmapped addresses and other sizes
    foreach (unmapped[i]) begin
      ahb_expect_error(1'b0, unmapped[i], 3'd2, $sformatf("0x%03h", unmapped[i]));
      ahb_expect_error(1'b1, unmapped[i], 3'd2, $sformatf("0x%03h", unmapped[i]));
    end
    foreach (sizes[i]) begin
      ahb_expect_error(1'b0, ADDR_ID, sizes[i], "ID");
      ahb_expect_error(1'b0, ADDR_CTRL, sizes[i], "CTRL");
      ahb_expect_error(1'b1, ADDR_CTRL, sizes[i], "CTRL");
    end
    ahb_read_check(ADDR_CTRL, {24'h0, 4'(engine), 4'h1}, "CTRL after refused writes");

    // transfers that are not for this slave
    u_ahb.set_item(0, 1'b1, ADDR_CTRL, 32'h0, 3'd2, TRANS_IDLE, 1'b1, 0);
    u_ahb.set_item(1, 1'b1, ADDR_CTRL, 32'h0, 3'd2, TRANS_BUSY, 1'b1, 0);
    u_ahb.set_item(2, 1'b1, ADDR_CTRL, 32'h0, 3'd2, TRANS_NONSEQ, 1'b0, 0);
    u_ahb.set_item(3, 1'b0, ADDR_ID, 32'h0, 3'd2, TRANS_NONSEQ, 1'b0, 0);
    u_ahb.run(4, 1'b0);
    for (int i = 0; i < 4; i++) begin
      if (u_ahb.item_error[i] || u_ahb.item_waits[i] != 0) begin
        fail($sformatf("transfer %0d not for this slave answered with %0d wait states, error %0b", i,
                       u_ahb.item_waits[i], u_ahb.item_error[i]));
      end
    end
    ahb_read_check(ADDR_CTRL, {24'h0, 4'(engine), 4'h1}, "CTRL after transfers not for this slave");

    // back-to-back transfers, an ERROR among them
    u_ahb.set_item(0, 1'b0, ADDR_ID, 32'h0, 3'd2, TRANS_NONSEQ, 1'b1, 0);
    u_ahb.set_item(1, 1'b0, ADDR_CTRL, 32'h0, 3'd2, TRANS_NONSEQ, 1'b1, 0);
    u_ahb.set_item(2, 1'b1, ADDR_CTRL, {24'h0, 4'(engine), 4'h1}, 3'd2, TRANS_NONSEQ, 1'b1, 0);
    u_ahb.set_item(3, 1'b0, ADDR_CTRL, 32'h0, 3'd2, TRANS_NONSEQ, 1'b1, 0);
    u_ahb.set_item(4, 1'b0, 12'h00C, 32'h0, 3'd2, TRANS_NONSEQ, 1'b1, 0);
    u_ahb.set_item(5, 1'b0, ADDR_STATUS, 32'h0, 3'd2, TRANS_NONSEQ, 1'b1, 0);
    u_ahb.set_item(6, 1'b0, ADDR_ID, 32'h0, 3'd2, TRANS_NONSEQ, 1'b1, 0);
    u_ahb.run(7, 1'b0);
    if (u_ahb.timed_out) begin
      fatal("back-to-back AHB transfers hang");
    end
    if (u_ahb.item_error[0] || u_ahb.item_rdata[0] != ID_VALUE) fail("back-to-back: ID read");
    if (u_ahb.item_error[1] || u_ahb.item_rdata[1] != {24'h0, 4'(engine), 4'h1}) fail("back-to-back: CTRL read");
    if (u_ahb.item_error[2]) fail("back-to-back: CTRL write");
    if (u_ahb.item_error[3] || u_ahb.item_rdata[3] != {24'h0, 4'(engine), 4'h1}) fail("back-to-back: CTRL read back");
    if (!u_ahb.item_error[4]) fail("back-to-back: unmapped read got OKAY");
    if (u_ahb.item_error[5] || u_ahb.item_rdata[5] != STATUS_RESET) fail("back-to-back: STATUS read");
    if (u_ahb.item_error[6] || u_ahb.item_rdata[6] != ID_VALUE) fail("back-to-back: final ID read");

    // an address phase held while another slave's data phase waits
    engine = random_engine();
    @(negedge clk);
    engine_before = engine_now;
    engine_now = engine;
    u_ahb.set_item(0, 1'b1, ADDR_CTRL, {24'h0, 4'(engine), 4'h1}, 3'd2, TRANS_NONSEQ, 1'b1, 3);
    u_ahb.run(1, 1'b0);
    if (u_ahb.item_error[0]) begin
      fail("CTRL write held by another slave got ERROR");
    end
    ahb_read_check(ADDR_CTRL, {24'h0, 4'(engine), 4'h1}, "CTRL after a held write");

    // traffic, with the request queue seen through STATUS
    set_ready_random();
    lf_mode = LF_ALWAYS;
    load_index();
    lf_hold = 1'b1;
    issued_before = issue_count;
    push_query(0);
    wait_offer(0, 6000);
    wait_cycles(40);
    ahb(1'b0, ADDR_STATUS, 32'h0, 3'd2, status, error);
    if (error || status[0] || status[1] || !(status[13:8] == 6'd15 || status[13:8] == 6'd16)) begin
      fail($sformatf("STATUS with one query queued: %08h (error %0b)", status, error));
    end
    ahb_read_check(ADDR_QUERY_COUNT, 32'(count_query), "QUERY_COUNT in traffic");

    // ENABLE cleared between the beats of a query, which still takes its last two beats
    @(negedge clk);
    query_beat_gap = 60;
    query_queue.push_back(1 % query_count);
    while (!(query_started == 2 && query_active && query_beat == 2)) begin
      @(negedge clk);
    end
    write_ctrl({24'h0, 4'(engine), 4'h0}, 1'b0, error);
    if (error) begin
      fail("CTRL write got ERROR");
    end
    wait_cycles(200);
    if (count_query != 2) begin
      fail("a query cut by clearing ENABLE did not take its last beats");
    end
    query_beat_gap = 0;
    push_index_beat(index_mem[index_beats - 1], 24'h0);
    issued = issue_count;
    @(negedge clk);
    lf_hold = 1'b0;
    wait_cycles(1500);
    if (issue_count > issued + 1) begin
      fail($sformatf("%0d requests taken after ENABLE was cleared", issue_count - issued));
    end
    // the request on lf, if not yet taken, may count in the level or not
    pending = 32 - (issue_count - issued_before);
    ahb(1'b0, ADDR_STATUS, 32'h0, 3'd2, status, error);
    if (error || status[0] || status[1] || !(status[13:8] == 6'(pending) || status[13:8] == 6'(pending - 1))) begin
      fail($sformatf("STATUS with ENABLE 0 and %0d requests held: %08h", pending, status));
    end
    engine = random_engine();
    program_ctrl(engine, 1'b1);
    wait_idle(6000, "queries after ENABLE returned");
    wait_cycles(20);
    ahb_read_check(ADDR_STATUS, STATUS_RESET, "STATUS when idle");
    check_counters("after traffic");

    // a core reset under AHB accesses
    fork
      begin
        ahb(1'b0, ADDR_CTRL, 32'h0, 3'd2, data, error);
        if (!error && data != {24'h0, 4'(engine), 4'h1}) begin
          fail($sformatf("CTRL read as the core reset arrived: %08h", data));
        end
      end
      begin
        #(1.0);
        core_reset(200);
        released = $realtime;
      end
      begin
        #(20.0);
        ahb_expect_error(1'b0, ADDR_CTRL, 3'd2, "CTRL in a core reset");
        ahb_expect_error(1'b1, ADDR_CTRL, 3'd2, "CTRL in a core reset");
        ahb_expect_error(1'b0, ADDR_STATUS, 3'd2, "STATUS in a core reset");
        ahb_expect_error(1'b0, ADDR_TABLE_COUNT, 3'd2, "TABLE_COUNT in a core reset");
        ahb_read_check(ADDR_ID, ID_VALUE, "ID in a core reset");
        ahb_expect_error(1'b0, 12'h00C, 3'd2, "0x00C in a core reset");
      end
    join
    wait_core_registers(released);
    ahb_read_check(ADDR_STATUS, STATUS_RESET, "STATUS after a core reset");
    check_counters("after a core reset");

    // the memories keep the index through the reset
    program_ctrl(random_engine(), 1'b1);
    run_queries(0, 1, 5000);
    check_counters("after a query without reload");
  endtask

  // CORE RESET
  // Number of the first clk edge later than a given time, waiting for it if it has not come yet.
  task automatic edge_after(input real moment, output longint number);
    while (clk_edge_time[int'(cycle % EDGE_MEMORY)] <= moment) begin
      @(negedge clk);
    end
    number = cycle;
    while (number > cycle - EDGE_MEMORY + 2 && clk_edge_time[int'((number - 1) % EDGE_MEMORY)] > moment) begin
      number--;
    end
    if (clk_edge_time[int'((number - 1) % EDGE_MEMORY)] > moment) begin
      fatal("bench: the clk edge record does not reach back to an access");
    end
  endtask

  // The take is not seen at the ports, so it is placed from the address phase. The fabric raises req at the first
  // hclk edge after the address phase, when the write data is on the bus, and the core takes it at the third clk
  // edge after that (two synchronizer stages and the take). The units enter reset at the third or fourth clk edge
  // after rst_n falls, so a take up to the first of those edges is three or more cycles ahead of the reset, and one
  // after the fourth comes too late.
  task automatic check_reset_response(input logic write, input logic error);
    longint request_edge;
    longint first_reset_edge;
    int take;
    edge_after(u_ahb.address_time + HCLK_PERIOD + 0.0005, request_edge);
    edge_after(core_reset_fall, first_reset_edge);
    take = int'(request_edge + 2 - first_reset_edge) + 1;
    if (take <= 1) begin
      reset_tally[0]++;
      if (error) begin
        fail($sformatf("CTRL %s taken at clk edge %0d after rst_n fell ended with ERROR", access_name(write), take));
      end
    end else if (take >= 5) begin
      reset_tally[3]++;
      if (!error) begin
        fail($sformatf("CTRL %s due at clk edge %0d after rst_n fell, in the reset, ended with OKAY",
                       access_name(write), take));
      end
    end else if (error) begin
      reset_tally[2]++;
    end else begin
      reset_tally[1]++;
    end
  endtask

  // Sweeps the assertion of a core reset across every clk cycle of a CTRL access, from before its address phase to
  // after its end.
  task automatic sweep_core_reset(input logic write, input logic both);
    logic [31:0] data;
    logic [31:0] value;
    logic error;
    int waits;
    int steps;
    int engine;
    real duration;
    real offset;
    real released;

    engine = random_engine();
    program_ctrl(engine, 1'b1);
    value = {24'h0, 4'(engine), 4'h1};
    ahb(write, ADDR_CTRL, value, 3'd2, data, error);
    duration = u_ahb.done_time - u_ahb.address_time;
    steps = int'(duration / clk_period) + 3;
    $display("%s: CTRL %s crossing takes %0.1f ns, %0d reset positions", test_name, access_name(write),
             duration, steps + 3);
    reset_tally = '{0, 0, 0, 0};
    for (int k = -2; k <= steps; k++) begin
      // Four hclk cycles come within a picosecond of eleven clk cycles, so a random start among four edges gives the
      // access a random phase against clk.
      repeat (1 + random_below(4)) begin
        @(posedge hclk);
      end
      #(DRIVE_SKEW + 0.01);
      offset = 2.0 * HCLK_PERIOD - DRIVE_SKEW - 0.01 + k * clk_period + 0.2;
      fork
        begin
          u_ahb.single(write, ADDR_CTRL, value, 3'd2, 1'b0, data, error, waits);
          if (u_ahb.timed_out) begin
            fatal("CTRL access hangs across a core reset");
          end
          if (!u_ahb.aborted && !error && !write && data != value) begin
            fail($sformatf("CTRL read across a core reset returned %08h, expected %08h or ERROR", data, value));
          end
        end
        begin
          #(offset);
          if (both) begin
            fork
              core_reset(CORE_RESET_CYCLES + random_below(12));
              fabric_reset(FABRIC_RESET_CYCLES + random_below(4));
            join
          end else begin
            core_reset(CORE_RESET_CYCLES);
          end
          released = $realtime;
        end
      join
      if (!u_ahb.aborted) begin
        check_reset_response(write, error);
      end
      if (both) begin
        ahb_read_check(ADDR_ID, ID_VALUE, "ID right after both resets");
      end
      wait_core_registers(released);
      engine = random_engine();
      program_ctrl(engine, 1'b1);
      value = {24'h0, 4'(engine), 4'h1};
    end
    $display("%s: CTRL %s taken three or more cycles before the reset %0d (OKAY), in the last two %0d OKAY and %0d ERROR, in the reset %0d (ERROR)",
             test_name, access_name(write), reset_tally[0], reset_tally[1], reset_tally[2], reset_tally[3]);
  endtask

  task automatic test_reset_core();
    int waited;
    start_enabled();
    set_ready_random();
    lf_mode = LF_ALWAYS;
    load_index();
    push_query(0);
    push_query(1 % query_count);

    // hold port 0 in mid-table, then reset the core under the stall
    waited = 0;
    while (!(count_table >= 4 && port_busy[0] && port_beat[0] >= 2 && port_beat[0] <= 12)) begin
      @(negedge clk);
      waited++;
      if (waited > 8000) begin
        fatal("bench: no table reached mid-stream on port 0");
      end
    end
    ready_force_low[0] = 1'b1;
    wait_cycles(20);
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        // restart the traffic so that the first beat is offered in the first cycle after the reset
        int epoch;
        epoch = reset_epoch;
        while (reset_epoch == epoch) begin
          @(negedge clk);
        end
        ready_force_low[0] = 1'b0;
        set_ready_random();
        query_queue.push_back(0);
        query_queue.push_back(1 % query_count);
        ahb_read_check(ADDR_ID, ID_VALUE, "ID in a core reset");
      end
    join
    program_ctrl(random_engine(), 1'b1);
    wait_idle(8000, "queries after the core reset");
    check_counters("after the core reset");

    for (int b = 0; b < 4; b++) begin
      reset_busy_bank(b);
    end

    sweep_core_reset(1'b0, 1'b0);
    sweep_core_reset(1'b1, 1'b0);
    run_queries(0, 1, 5000);
    check_counters("after the reset sweep");
  endtask

  // A core reset of the shortest length while one bank streams a refused table and holds the next command. A bank
  // that kept running through the reset would still have beats of the second table to send after it, which reach a
  // port with no table requested.
  task automatic reset_busy_bank(input int bank);
    int first_issue;
    int bank_tables;
    int waited;
    refuse_bank = bank;
    first_issue = issue_count;
    push_query(0);
    bank_tables = 0;
    waited = 0;
    while (bank_tables < 2) begin
      @(negedge clk);
      bank_tables = 0;
      for (int i = first_issue; i < issue_count; i++) begin
        if (result_list(issue_result[i]) / 32 == bank) begin
          bank_tables++;
        end
      end
      waited++;
      if (waited > 6000) begin
        fatal($sformatf("bench: query 0 did not issue two tables of bank %0d", bank));
      end
    end

    // the second command reaches the bank's command register
    wait_cycles(8);
    $display("%s: core reset at cycle %0d with two tables of bank %0d issued", test_name, cycle, bank);
    core_reset(CORE_RESET_CYCLES);
    refuse_bank = -1;
    wait_cycles(40);
    program_ctrl(random_engine(), 1'b1);
    run_queries(0, query_count, 3000 * query_count);
    check_counters("after a reset of a busy bank");
  endtask

  // FABRIC RESET
  function automatic int other_engine();
    int engine;
    engine = random_engine();
    if (engine == engine_now) begin
      engine = engine % 15 + 1;
    end
    return engine;
  endfunction

  // fabric_reset() returns just after the edge at which hresetn rose, and the master drives the address phase in
  // the cycle before the numbered edge.
  task automatic release_access(input int number, input logic write, input logic [11:0] addr,
                                input logic [31:0] wdata, output logic [31:0] rdata, output logic error,
                                output int waits);
    real released;
    int sampled;
    fabric_reset(FABRIC_RESET_CYCLES);
    released = $realtime;
    repeat (number - 1) begin
      @(posedge hclk);
    end
    #(DRIVE_SKEW);
    u_ahb.single(write, addr, wdata, 3'd2, 1'b1, rdata, error, waits);
    if (u_ahb.timed_out || u_ahb.aborted) begin
      fatal($sformatf("%s of 0x%03h at hclk edge %0d after hresetn rose hangs", access_name(write), addr, number));
    end
    sampled = $rtoi((u_ahb.address_time - released) / HCLK_PERIOD + 0.5);
    if (sampled != number) begin
      fatal($sformatf("bench: address phase at hclk edge %0d after hresetn rose, meant %0d", sampled, number));
    end
  endtask

  // On a bus whose default slave drives hready after the reset, transfers complete their address phase while the
  // slave is still held by its reset synchronizer.
  task automatic release_transfers();
    logic [11:0] unmapped [3];
    logic [31:0] data;
    logic [31:0] value;
    logic error;
    int engine;
    int waits [5];
    unmapped = '{12'h00C, 12'h100, 12'hFFC};
    u_ahb.default_slave = 1'b1;
    for (int number = 2; number <= 4; number++) begin
      release_access(number, 1'b0, ADDR_ID, 32'h0, data, error, waits[0]);
      if (error || data != ID_VALUE) begin
        fail($sformatf("ID read at hclk edge %0d after hresetn rose: %08h, error %0b", number, data, error));
      end

      engine = other_engine();
      value = {24'h0, 4'(engine), 4'h1};
      release_access(number, 1'b1, ADDR_CTRL, value, data, error, waits[1]);
      if (error) begin
        fail($sformatf("CTRL write at hclk edge %0d after hresetn rose got ERROR", number));
      end
      engine_before = engine_now;
      engine_now = engine;
      ahb_read_check(ADDR_CTRL, value, $sformatf("CTRL after a write at hclk edge %0d after hresetn rose", number));

      release_access(number, 1'b0, ADDR_CTRL, 32'h0, data, error, waits[2]);
      if (error || data != value) begin
        fail($sformatf("CTRL read at hclk edge %0d after hresetn rose: %08h, error %0b, expected %08h", number, data,
                       error, value));
      end

      release_access(number, 1'b0, ADDR_TABLE_COUNT, 32'h0, data, error, waits[3]);
      if (error || data != 32'(count_table)) begin
        fail($sformatf("TABLE_COUNT read at hclk edge %0d after hresetn rose: %08h, error %0b, expected %08h", number,
                       data, error, 32'(count_table)));
      end

      release_access(number, number % 2 == 1, unmapped[number - 2], 32'h0, data, error, waits[4]);
      if (!error) begin
        fail($sformatf("%s of unmapped 0x%03h at hclk edge %0d after hresetn rose got OKAY",
                       access_name(number % 2 == 1), unmapped[number - 2], number));
      end
      $display("reset_fabric: address phase at hclk edge %0d after hresetn rose, wait states: ID %0d, CTRL write %0d, CTRL read %0d, TABLE_COUNT %0d, unmapped %0d",
               number, waits[0], waits[1], waits[2], waits[3], waits[4]);
    end
    u_ahb.default_slave = 1'b0;
  endtask

  // A second hresetn pulse after the address phase of a held CTRL write drops it, so the slave serves nothing when
  // it leaves reset and CTRL keeps its value.
  task automatic dropped_held_phase();
    logic [31:0] kept;
    logic [31:0] value;
    logic [31:0] data;
    logic error;
    int waits;
    real released;
    kept = {24'h0, 4'(engine_now), 4'h1};
    value = {24'h0, 4'(other_engine()), 4'h1};
    u_ahb.default_slave = 1'b1;
    fabric_reset(FABRIC_RESET_CYCLES);
    released = $realtime;
    @(posedge hclk);
    #(DRIVE_SKEW);
    fork
      u_ahb.single(1'b1, ADDR_CTRL, value, 3'd2, 1'b1, data, error, waits);
      begin
        // between the edge that samples the phase and the slave's first edge out of reset
        @(posedge hclk);
        #(1.0);
        fabric_reset(FABRIC_RESET_CYCLES);
      end
    join
    if (!u_ahb.aborted || u_ahb.address_time < released) begin
      fatal("bench: the held CTRL write was not cut by the second fabric reset");
    end

    // the slave leaves reset by the third edge
    repeat (3) begin
      @(posedge hclk);
    end
    repeat (12) begin
      @(negedge hclk);
      if (!hreadyout || hresp) begin
        fail($sformatf("slave out of reset on an idle bus drives hreadyout %0b hresp %0b, after a held write was dropped",
                       hreadyout, hresp));
      end
    end
    ahb_read_check(ADDR_CTRL, kept, "CTRL after a held write dropped by a second fabric reset");
    u_ahb.default_slave = 1'b0;
  endtask

  task automatic test_reset_fabric();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] old;
    logic error;
    int waits;
    int steps;
    int engine;
    real duration;
    start_enabled();
    old = {24'h0, 4'(engine_now), 4'h1};
    set_ready_random();
    lf_mode = LF_ALWAYS;
    load_index();
    push_query(0);
    push_query(1 % query_count);
    wait_tables(6, 8000, "tables before the fabric reset");

    // fabric reset while a core access waits, then an access in the first cycle after it
    @(posedge hclk);
    #(DRIVE_SKEW + 0.01);
    fork
      begin
        u_ahb.single(1'b0, ADDR_CTRL, 32'h0, 3'd2, 1'b0, data, error, waits);
      end
      begin
        #(2.0 * HCLK_PERIOD + 1.0);
        fabric_reset(FABRIC_RESET_CYCLES);
        u_ahb.single(1'b0, ADDR_CTRL, 32'h0, 3'd2, 1'b1, data, error, waits);
        if (u_ahb.timed_out || error || data != old) begin
          fail($sformatf("CTRL read in the first cycle after the fabric reset: %08h, error %0b, expected %08h", data,
                         error, old));
        end
      end
    join
    ahb_read_check(ADDR_ID, ID_VALUE, "ID after the fabric reset");
    wait_idle(8000, "queries across the fabric reset");
    check_counters("after the fabric reset");

    // sweep the fabric reset across every hclk cycle of a CTRL write and of a CTRL read
    ahb(1'b1, ADDR_CTRL, old, 3'd2, data, error);
    duration = u_ahb.done_time - u_ahb.address_time;
    steps = int'(duration / HCLK_PERIOD) + 2;
    $display("reset_fabric: CTRL write crossing takes %0.1f ns, %0d reset positions a kind", duration, steps + 2);
    for (int kind = 0; kind < 2; kind++) begin
      for (int k = -1; k <= steps; k++) begin
        engine = random_engine();
        value = {24'h0, 4'(engine), 4'h1};
        @(posedge hclk);
        #(DRIVE_SKEW + 0.01);
        fork
          begin
            u_ahb.single(kind == 0, ADDR_CTRL, value, 3'd2, 1'b0, data, error, waits);
          end
          begin
            #(2.0 * HCLK_PERIOD + k * HCLK_PERIOD + 0.8);
            fabric_reset(FABRIC_RESET_CYCLES);
            u_ahb.single(1'b0, ADDR_CTRL, 32'h0, 3'd2, 1'b1, data, error, waits);
            if (u_ahb.timed_out || error) begin
              fail("CTRL read in the first cycle after a fabric reset failed");
            end else if (!(data == old || (kind == 0 && data == value))) begin
              fail($sformatf("CTRL reads %08h after a fabric reset, expected %08h%s", data, old,
                             kind == 0 ? $sformatf(" or %08h", value) : ""));
            end
          end
        join
        old = {24'h0, 4'(engine_now), 4'h1};
        program_ctrl(engine, 1'b1);
        old = value;
      end
    end

    // the core kept its counters and still serves queries
    run_queries(0, 1, 5000);
    check_counters("after the fabric reset sweep");

    release_transfers();
    dropped_held_phase();
    check_counters("after the transfers at the fabric reset release");
  endtask

  // BOTH RESETS
  task automatic test_reset_both();
    int core_length;
    int fabric_length;
    int target;
    logic queries_pushed;
    longint load_end;
    real skew;

    // both resets from the start, with random lengths and so a random release order
    core_length = CORE_RESET_CYCLES + 2 + random_below(30);
    fabric_length = FABRIC_RESET_CYCLES + 1 + random_below(10);
    rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        wait_cycles(core_length);
        away_from_clk_edge();
        rst_n = 1'b1;
      end
      begin
        #(fabric_length * HCLK_PERIOD);
        @(posedge hclk);
        #(DRIVE_SKEW);
        hresetn = 1'b1;
      end
    join
    wait_cycles(30);
    program_ctrl(random_engine(), 1'b1);
    set_ready_random();
    lf_mode = LF_ALWAYS;

    // both resets at a random point of the index load or the queries after it
    @(negedge clk);
    for (int i = 0; i < index_beats; i++) begin
      index_queue.push_back(index_mem[i]);
      index_action.push_back(24'h0);
    end
    target = random_below(3 * index_beats + 2500);
    queries_pushed = 1'b0;
    load_end = -1;
    repeat (target) begin
      @(negedge clk);
      if (!queries_pushed && index_queue.size() == 0 && !index_active) begin
        queries_pushed = 1'b1;
        load_end = cycle;
        query_queue.push_back(0);
        query_queue.push_back(1 % query_count);
      end
    end
    skew = random_below(8000) / 1000.0;
    $display("reset_both: both resets at cycle %0d, %0.3f ns apart, index load ended at cycle %0d", cycle, skew,
             load_end);
    fork
      begin
        if (random_below(2) == 0) #(skew);
        core_reset(CORE_RESET_CYCLES + random_below(10));
      end
      begin
        if (random_below(2) == 0) #(skew);
        fabric_reset(FABRIC_RESET_CYCLES + random_below(5));
      end
    join
    wait_cycles(20);
    program_ctrl(random_engine(), 1'b1);

    // a load that the reset cut, or ended just before it, is repeated
    if (load_end < 0 || cycle - load_end < 100) begin
      load_index();
    end
    run_queries(0, query_count, 3000 * query_count);
    check_counters("after both resets");

    sweep_core_reset(1'b0, 1'b1);
    sweep_core_reset(1'b1, 1'b1);
    run_queries(0, query_count, 3000 * query_count);
    check_counters("after the reset sweep");
  endtask

  // MAIN
  // The design's assertions are held off from time zero until start_up() has kept every unit in reset, since the
  // registers that they read start from a random state (gate-level runs from random starts).
  initial begin
    $assertoff;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E37_79B9 ^ 32'(seed * 7919);
    void'(random_below(2));
    load_case();
    watchdog_cycles = 200000;
    fork
      begin
        wait_until(watchdog_cycles);
        fatal($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      end
    join_none
    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "backpressure": test_backpressure();
      "onebank":      test_onebank();
      "arbitration":  test_arbitration();
      "saturation":   test_saturation();
      "emptyport":    test_emptyport();
      "termstall":    test_termstall();
      "ahb":          test_ahb();
      "reset_core":   test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_both":   test_reset_both();
      default:        fatal($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    finish_run();
  end

  task automatic load_case();
    string folder;
    folder = {"tests/cases/", case_name, "/"};
    for (int i = 0; i < 8; i++) begin
      meta[i] = 32'h0;
    end
    $readmemh({folder, "meta.hex"}, meta);
    index_beats = int'(meta[0]);
    query_count = int'(meta[1]);
    result_count = int'(meta[2]);
    table_beats = int'(meta[3]);
    expected_latency = int'(meta[4]);
    if (index_beats == 0 || query_count == 0 || index_beats > MAX_INDEX_BEATS || query_count > MAX_QUERIES ||
        result_count != 16 * query_count || table_beats != 16 * result_count) begin
      fatal($sformatf("case %s: meta.hex does not describe a usable case", case_name));
    end
    $readmemh({folder, "index.hex"}, index_mem, 0, index_beats - 1);
    $readmemh({folder, "query.hex"}, query_mem, 0, 4 * query_count - 1);
    $readmemh({folder, "result.hex"}, result_mem, 0, result_count - 1);
    $readmemh({folder, "table.hex"}, table_mem, 0, table_beats - 1);
  endtask

endmodule
