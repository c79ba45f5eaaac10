module ivf_latency_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import ivf_tb_pkg::*;

  localparam real CLK_HIGH = 0.454;
  localparam real CLK_LOW = 0.455;
  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_PHASE = 0.37;
  localparam real DRIVE_SKEW = 0.1;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  LATENCY_LIMIT = 11;      // the specification's, from request accepted to first beat
  localparam int  IDLE_CYCLES = 4;         // quiet cycles before each run of four requests
  localparam int  WATCHDOG_CYCLES = 20000;
  localparam int  ENGINE = 5;

  // u_bank0 and u_bank2 stand in the west bank column (Floorplan, section Top), one bank width and a channel
  // farther from the east strip than u_bank1 and u_bank3, and equally far from it.
  localparam logic [3:0] FARTHEST_BANKS = 4'b0101;

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  initial begin
    forever begin
      #(CLK_LOW);
      clk = 1'b1;
      #(CLK_HIGH);
      clk = 1'b0;
    end
  end

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // DESIGN
  logic [255:0] qry_data = '0;
  logic [7:0]   qry_tag = '0;
  logic         qry_valid = 1'b0;
  logic         qry_ready;
  logic [255:0] idx_data = '0;
  logic [15:0]  idx_addr = '0;
  logic         idx_valid = 1'b0;
  logic         idx_ready;
  logic [511:0] tbl_data [4];
  logic [15:0]  tbl_tag [4];
  logic [31:0]  tbl_dist [4];
  logic [3:0]   tbl_last;
  logic [3:0]   tbl_valid;
  logic [3:0]   tbl_ready = 4'hF;
  logic [63:0]  lf_data;
  logic         lf_valid;
  logic         lf_ready = 1'b0;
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
  string        case_name;
  logic [31:0]  meta [8];
  logic [271:0] index_mem [MAX_INDEX_BEATS];
  logic [263:0] query_mem [4];
  logic [47:0]  result_mem [16];
  logic [511:0] table_mem [256];
  int index_beats;
  int expected_latency;

  // RUN STATE
  longint cycle = 0;
  int     errors = 0;
  int     offered = 0;           // requests taken so far, in result order
  int     credit = 0;            // handshakes allowed in the current run of four
  longint quiet_since = 0;
  int     port_request [4];      // result that each port serves, or -1
  int     port_beat [4];
  int     latency [16];
  int     request_port [16];
  longint request_cycle [16];
  int     tables_done = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic int result_list(input int result);
    return int'(result_mem[result][46:40]);
  endfunction

  // LIST FETCH AND TABLE PORTS
  // Sampled at each rising edge before the design's registers move, with inputs driven just after it. Four
  // requests are let through back to back once every port has been quiet, so the n-th of each run finds ports 0
  // to n-1 busy and no bank or port is shared.
  always @(posedge clk) begin
    logic busy;
    cycle = cycle + 1;

    if (lf_valid && lf_ready) begin
      if (offered >= 16) begin
        fail($sformatf("request %016h beyond the 16 results", lf_data));
      end else begin
        int port;
        port = int'(lf_data[17:16]);
        if (lf_data[6:0] != 7'(result_list(offered)) || lf_data[15:8] != result_mem[offered][39:32]) begin
          fail($sformatf("request %0d: lf_data %016h, expected list %0d tag %02h", offered, lf_data,
                         result_list(offered), result_mem[offered][39:32]));
        end
        if (port_request[port] >= 0) begin
          fail($sformatf("request %0d named port %0d, which still serves result %0d", offered, port,
                         port_request[port]));
        end
        for (int q = 0; q < 4; q++) begin
          if (port_request[q] >= 0 && result_list(port_request[q]) / 32 == result_list(offered) / 32) begin
            fail($sformatf("request %0d taken while its bank still streams on port %0d", offered, q));
          end
        end
        port_request[port] = offered;
        port_beat[port] = 0;
        request_port[offered] = port;
        request_cycle[offered] = cycle;
        offered++;
        credit--;
      end
    end

    for (int p = 0; p < 4; p++) begin
      if (tbl_valid[p]) begin
        int result;
        int beat;
        result = port_request[p];
        beat = port_beat[p];
        if (result < 0) begin
          fail($sformatf("tbl%0d_valid with no request on the port", p));
        end else begin
          if (beat == 0 && latency[result] < 0) begin
            latency[result] = int'(cycle - request_cycle[result]);
          end
          if (tbl_data[p] !== table_mem[16 * result + beat]) begin
            fail($sformatf("tbl%0d beat %0d of list %0d: data differs from the model", p, beat,
                           result_list(result)));
          end
          if (tbl_tag[p] !== {result_mem[result][39:32], 1'b0, 7'(result_list(result))} ||
              tbl_dist[p] !== result_mem[result][31:0] || tbl_last[p] !== (beat == 15)) begin
            fail($sformatf("tbl%0d beat %0d of list %0d: tag %04h dist %08h last %b", p, beat,
                           result_list(result), tbl_tag[p], tbl_dist[p], tbl_last[p]));
          end
          if (tbl_ready[p]) begin
            if (beat == 15) begin
              port_request[p] = -1;
              tables_done++;
            end else begin
              port_beat[p] = beat + 1;
            end
          end
        end
      end
    end

    busy = 1'b0;
    for (int p = 0; p < 4; p++) begin
      busy = busy || port_request[p] >= 0 || tbl_valid[p];
    end
    if (busy) begin
      quiet_since = cycle;
    end
    if (credit == 0 && !busy && offered < 16 && cycle - quiet_since >= IDLE_CYCLES) begin
      credit = 4;
    end

    #(DRIVE_SKEW);
    lf_ready = credit > 0 && rst_n;
  end

  // SEQUENCE HELPERS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #(DRIVE_SKEW);
  endtask

  task automatic index_beat(input logic [271:0] beat);
    idx_addr = beat[271:256];
    idx_data = beat[255:0];
    idx_valid = 1'b1;
    do @(posedge clk); while (!idx_ready);
    #(DRIVE_SKEW);
    idx_valid = 1'b0;
  endtask

  task automatic query_beat(input logic [263:0] beat);
    qry_tag = beat[263:256];
    qry_data = beat[255:0];
    qry_valid = 1'b1;
    do @(posedge clk); while (!qry_ready);
    #(DRIVE_SKEW);
    qry_valid = 1'b0;
  endtask

  task automatic enable_engine();
    logic [31:0] rdata;
    logic error;
    int waits;
    int attempts;
    attempts = 0;
    do begin
      u_ahb.single(1'b1, ADDR_CTRL, {24'h0, 4'(ENGINE), 3'b000, 1'b1}, 3'd2, 1'b0, rdata, error, waits);
      attempts++;
    end while ((error || u_ahb.timed_out) && attempts < 40);
    if (error || u_ahb.timed_out) begin
      fail("CTRL write still refused after 40 attempts");
    end
  endtask

  // RESULTS
  task automatic finish_run();
    int lowest;
    int highest;
    int bank_high [4];
    lowest = 1 << 30;
    highest = -1;
    for (int b = 0; b < 4; b++) begin
      bank_high[b] = -1;
      for (int p = 0; p < 4; p++) begin
        int found;
        found = -1;
        for (int r = 0; r < offered; r++) begin
          if (result_list(r) / 32 == b && request_port[r] == p) begin
            found = r;
          end
        end
        if (found < 0) begin
          fail($sformatf("no table of bank %0d reached port %0d", b, p));
        end else if (latency[found] < 0) begin
          fail($sformatf("bank %0d port %0d: no first beat for list %0d", b, p, result_list(found)));
        end else begin
          $display("LATENCY bank %0d port %0d list %0d: %0d cycles", b, p, result_list(found), latency[found]);
          lowest = latency[found] < lowest ? latency[found] : lowest;
          highest = latency[found] > highest ? latency[found] : highest;
          bank_high[b] = latency[found] > bank_high[b] ? latency[found] : bank_high[b];
          if (latency[found] > LATENCY_LIMIT) begin
            fail($sformatf("bank %0d port %0d: %0d cycles, over the limit of %0d", b, p, latency[found],
                           LATENCY_LIMIT));
          end
          if (latency[found] != expected_latency) begin
            fail($sformatf("bank %0d port %0d: %0d cycles, the model gives %0d", b, p, latency[found],
                           expected_latency));
          end
        end
      end
    end
    for (int b = 0; b < 4; b++) begin
      if (FARTHEST_BANKS[b]) begin
        $display("FARTHEST u_bank%0d, in the west bank column, farthest from the east edge: largest %0d cycles", b,
                 bank_high[b]);
      end
    end
    if (highest >= 0) begin
      if (highest != lowest) begin
        fail($sformatf("latency differs between banks and ports: %0d to %0d cycles", lowest, highest));
      end
      $display("FIGURE latency_cycles %0d", highest);
      $display("FIGURE latency_spread_cycles %0d", highest - lowest);
    end
    $display("RESULT case %s: %0d requests, %0d tables, %0d cycles, %0d errors", case_name, offered, tables_done,
             cycle, errors + u_ahb.errors);
    if (errors + u_ahb.errors == 0) begin
      $display("LATENCY PASS");
      $finish;
    end
    $display("LATENCY FAIL");
    $fatal(1);
  endtask

  // MAIN
  initial begin
    string folder;
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "everyport";
    end
    folder = {"tests/cases/", case_name, "/"};
    $readmemh({folder, "meta.hex"}, meta);
    index_beats = int'(meta[0]);
    expected_latency = int'(meta[4]);
    if (meta[1] != 32'd1 || meta[2] != 32'd16 || index_beats == 0 || index_beats > MAX_INDEX_BEATS) begin
      $display("LATENCY FAIL case %s is not one query of 16 results", case_name);
      $fatal(1);
    end
    $readmemh({folder, "index.hex"}, index_mem, 0, index_beats - 1);
    $readmemh({folder, "query.hex"}, query_mem);
    $readmemh({folder, "result.hex"}, result_mem);
    $readmemh({folder, "table.hex"}, table_mem);
    for (int p = 0; p < 4; p++) begin
      port_request[p] = -1;
      port_beat[p] = 0;
    end
    for (int r = 0; r < 16; r++) begin
      latency[r] = -1;
      request_port[r] = -1;
    end

    fork
      begin
        wait (cycle >= WATCHDOG_CYCLES);
        fail($sformatf("watchdog: %0d requests and %0d tables after %0d cycles", offered, tables_done, cycle));
        finish_run();
      end
    join_none

    // reset, then the engine enabled
    wait_cycles(CORE_RESET_CYCLES + 14);
    @(posedge hclk);
    #(DRIVE_SKEW);
    hresetn = 1'b1;
    wait_cycles(3);
    rst_n = 1'b1;
    wait_cycles(30);
    enable_engine();

    // index, then the query
    for (int i = 0; i < index_beats; i++) begin
      index_beat(index_mem[i]);
    end
    $display("NOTE %0d index beats loaded by cycle %0d", index_beats, cycle);
    for (int k = 0; k < 4; k++) begin
      query_beat(query_mem[k]);
    end
    $display("NOTE query taken by cycle %0d", cycle);

    wait (tables_done == 16);
    wait_cycles(IDLE_CYCLES);
    finish_run();
  end

endmodule
