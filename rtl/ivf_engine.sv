// IVF-PQ coarse-probe and residual-table engine, top level.
module ivf_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // query in
  input  logic [255:0] qry_data,
  input  logic [7:0]   qry_tag,
  input  logic         qry_valid,
  output logic         qry_ready,

  // index load
  input  logic [255:0] idx_data,
  input  logic [15:0]  idx_addr,
  input  logic         idx_valid,
  output logic         idx_ready,

  // table ports
  output logic [511:0] tbl0_data,
  output logic [15:0]  tbl0_tag,
  output logic [31:0]  tbl0_dist,
  output logic         tbl0_last,
  output logic         tbl0_valid,
  input  logic         tbl0_ready,
  output logic [511:0] tbl1_data,
  output logic [15:0]  tbl1_tag,
  output logic [31:0]  tbl1_dist,
  output logic         tbl1_last,
  output logic         tbl1_valid,
  input  logic         tbl1_ready,
  output logic [511:0] tbl2_data,
  output logic [15:0]  tbl2_tag,
  output logic [31:0]  tbl2_dist,
  output logic         tbl2_last,
  output logic         tbl2_valid,
  input  logic         tbl2_ready,
  output logic [511:0] tbl3_data,
  output logic [15:0]  tbl3_tag,
  output logic [31:0]  tbl3_dist,
  output logic         tbl3_last,
  output logic         tbl3_valid,
  input  logic         tbl3_ready,

  // list fetch
  output logic [63:0]  lf_data,
  output logic         lf_valid,
  input  logic         lf_ready,

  // AHB-Lite
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // RESET COPIES
  localparam int RESET_PROBE = 0;
  localparam int RESET_BANK = 1;       // four copies
  localparam int RESET_PORT = 5;       // four copies
  localparam int RESET_STATION = 9;    // four copies, band units of one bank
  localparam int RESET_QUEUE = 13;
  localparam int RESET_SCHEDULER = 14;
  localparam int RESET_SLOTS = 15;
  localparam int RESET_WRITE_BUS = 16;
  localparam int RESET_COUNTERS = 17;
  localparam int RESET_CROSSING = 18;
  localparam int RESET_STRIP_STALL = 19;
  localparam int RESET_UNITS = 20;

  logic [RESET_UNITS-1:0] unit_rst;

  // CONTROL
  logic enable;
  logic query_event;
  logic index_event;
  logic [3:0] engine_id;

  // PROBE OUTPUTS
  logic queue_room;
  logic result_valid;
  logic [6:0] result_list;
  logic [31:0] result_dist;
  logic [7:0] result_tag;
  logic [1:0] result_slot;
  logic [3:0] slot_free;
  logic [3:0] slot_full;
  logic [3:0] probe_wr_en;
  logic probe_wr_kind;
  logic [8:0] probe_wr_addr;
  logic [511:0] probe_wr_data;
  logic probe_busy;

  // BAND WRITE BUS
  logic [3:0] bus_wr_en;
  logic bus_wr_kind;
  logic [8:0] bus_wr_addr;
  logic [511:0] bus_wr_data;

  // QUEUE AND SCHEDULER
  logic queue_pop;
  logic head_valid;
  logic [6:0] head_list;
  logic [31:0] head_dist;
  logic [7:0] head_tag;
  logic [1:0] head_slot;
  logic queue_empty;
  logic [5:0] queue_level;
  logic tables_busy;
  logic command_valid;
  logic [1:0] command_bank;
  logic [4:0] command_list;
  logic [1:0] command_slot;
  logic [1:0] command_port;
  logic [7:0] command_tag;
  logic [31:0] command_dist;

  // PER BANK
  logic [3:0] cmd_valid;
  logic [3:0][4:0] cmd_list;
  logic [3:0][1:0] cmd_slot;
  logic [3:0][1:0] cmd_port;
  logic [3:0][15:0] cmd_tag;
  logic [3:0][31:0] cmd_dist;
  logic [3:0] cmd_taken;
  logic [3:0] read_done;
  logic [3:0][1:0] read_done_slot;
  logic [3:0] bank_stall;            // band copies of the second stall
  logic [3:0] strip_stall;           // strip copies, beside the port stages
  logic [3:0] out_valid;
  logic [3:0] out_last;
  logic [3:0][1:0] out_port;
  logic [3:0][15:0] out_tag;
  logic [3:0][31:0] out_dist;
  logic [3:0][511:0] out_data;
  logic [3:0][3:0] station_target;
  logic [3:0][8:0][3:0] station_target_copy;   // [bank][slice][port]
  logic [3:0][3:0][8:0] port_target;           // [port][bank][slice]
  logic [3:0] station_last;
  logic [3:0][15:0] station_tag;
  logic [3:0][31:0] station_dist;
  logic [3:0][511:0] station_data;
  logic [3:0][3:0] inflight;

  // PER PORT
  logic [3:0] port_stall;
  logic [3:0] table_done;
  logic [3:0][511:0] port_data;
  logic [3:0][15:0] port_tag;
  logic [3:0][31:0] port_dist;
  logic [3:0] port_last;
  logic [3:0] port_valid;
  logic [3:0] port_ready;

  // AHB CROSSING
  logic req;
  logic req_write;
  logic [2:0] req_index;
  logic [31:0] req_wdata;
  logic fabric_reset;
  logic ack;
  logic [31:0] ack_data;
  logic core_alive;

  // COUNTERS
  logic [31:0] query_count;
  logic [31:0] table_count;
  logic [31:0] index_count;
  logic [31:0] stall_count;

  // RESET DISTRIBUTION
  ivf_reset_tree #(
    .UNITS (RESET_UNITS)
  ) u_reset_tree (
    .clk      (clk),
    .rst_n    (rst_n),
    .unit_rst (unit_rst)
  );

  // PROBE PARTITION
  ivf_probe u_probe (
    .clk        (clk),
    .rst        (unit_rst[RESET_PROBE]),
    .enable     (enable),
    .qry_data   (qry_data),
    .qry_tag    (qry_tag),
    .qry_valid  (qry_valid),
    .qry_ready  (qry_ready),
    .idx_data   (idx_data),
    .idx_addr   (idx_addr),
    .idx_valid  (idx_valid),
    .idx_ready  (idx_ready),
    .queue_room (queue_room),
    .res_valid  (result_valid),
    .res_list   (result_list),
    .res_dist   (result_dist),
    .res_tag    (result_tag),
    .res_slot   (result_slot),
    .slot_free  (slot_free),
    .wr_en      (probe_wr_en),
    .wr_kind    (probe_wr_kind),
    .wr_addr    (probe_wr_addr),
    .wr_data    (probe_wr_data),
    .busy       (probe_busy),
    .query_beat (query_event),
    .index_beat (index_event),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  // WRITE BUS
  ivf_write_bus u_write_bus (
    .clk      (clk),
    .rst      (unit_rst[RESET_WRITE_BUS]),
    .in_en    (probe_wr_en),
    .in_kind  (probe_wr_kind),
    .in_addr  (probe_wr_addr),
    .in_data  (probe_wr_data),
    .out_en   (bus_wr_en),
    .out_kind (bus_wr_kind),
    .out_addr (bus_wr_addr),
    .out_data (bus_wr_data)
  );

  // SLOT TRACKING
  ivf_slot_tracker u_slot_tracker (
    .clk            (clk),
    .rst            (unit_rst[RESET_SLOTS]),
    .term_valid     (|bus_wr_en & bus_wr_kind),
    .term_slot      (bus_wr_addr[5:4]),
    .read_done      (read_done),
    .read_done_slot (read_done_slot),
    .slot_free      (slot_free),
    .slot_full      (slot_full)
  );

  // REQUEST QUEUE
  ivf_request_queue u_request_queue (
    .clk        (clk),
    .rst        (unit_rst[RESET_QUEUE]),
    .push       (result_valid),
    .push_list  (result_list),
    .push_dist  (result_dist),
    .push_tag   (result_tag),
    .push_slot  (result_slot),
    .room       (queue_room),
    .pop        (queue_pop),
    .head_valid (head_valid),
    .head_list  (head_list),
    .head_dist  (head_dist),
    .head_tag   (head_tag),
    .head_slot  (head_slot),
    .empty      (queue_empty),
    .level      (queue_level)
  );

  // SCHEDULER
  ivf_scheduler u_scheduler (
    .clk           (clk),
    .rst           (unit_rst[RESET_SCHEDULER]),
    .enable        (enable),
    .engine_id     (engine_id),
    .head_valid    (head_valid),
    .head_list     (head_list),
    .head_dist     (head_dist),
    .head_tag      (head_tag),
    .head_slot     (head_slot),
    .pop           (queue_pop),
    .slot_full     (slot_full),
    .cmd_taken     (cmd_taken),
    .table_done    (table_done),
    .lf_data       (lf_data),
    .lf_valid      (lf_valid),
    .lf_ready      (lf_ready),
    .command_valid (command_valid),
    .command_bank  (command_bank),
    .command_list  (command_list),
    .command_slot  (command_slot),
    .command_port  (command_port),
    .command_tag   (command_tag),
    .command_dist  (command_dist),
    .busy          (tables_busy)
  );

  // BAND UNITS OF EACH BANK
  // Every bank has exactly one stream station, so tables of all four banks
  // reach the port registers with the same latency.
  for (genvar b = 0; b < 4; b++) begin : gen_band
    ivf_command_station #(
      .BANK (b)
    ) u_command_station (
      .clk           (clk),
      .rst           (unit_rst[RESET_STATION + b]),
      .command_valid (command_valid),
      .command_bank  (command_bank),
      .command_list  (command_list),
      .command_slot  (command_slot),
      .command_port  (command_port),
      .command_tag   (command_tag),
      .command_dist  (command_dist),
      .cmd_valid     (cmd_valid[b]),
      .cmd_list      (cmd_list[b]),
      .cmd_slot      (cmd_slot[b]),
      .cmd_port      (cmd_port[b]),
      .cmd_tag       (cmd_tag[b]),
      .cmd_dist      (cmd_dist[b])
    );

    ivf_stall_copy u_stall_copy (
      .clk            (clk),
      .rst            (unit_rst[RESET_STATION + b]),
      .port_stall     (port_stall),
      .command_valid  (cmd_valid[b]),
      .command_port   (cmd_port[b]),
      .station_target (station_target[b]),
      .station_last   (station_last[b]),
      .stall          (bank_stall[b]),
      .inflight       (inflight[b])
    );

    ivf_stream_station u_stream_station (
      .clk        (clk),
      .rst        (unit_rst[RESET_STATION + b]),
      .test_mode  (test_mode),
      .freeze     (bank_stall[b]),
      .in_valid   (out_valid[b]),
      .in_last    (out_last[b]),
      .in_port    (out_port[b]),
      .in_tag     (out_tag[b]),
      .in_dist    (out_dist[b]),
      .in_data    (out_data[b]),
      .out_target (station_target[b]),
      .out_target_copy (station_target_copy[b]),
      .out_last   (station_last[b]),
      .out_tag    (station_tag[b]),
      .out_dist   (station_dist[b]),
      .out_data   (station_data[b])
    );
  end

  // BANK PARTITIONS
  ivf_bank u_bank0 (
    .clk            (clk),
    .rst            (unit_rst[RESET_BANK + 0]),
    .cmd_valid      (cmd_valid[0]),
    .cmd_list       (cmd_list[0]),
    .cmd_slot       (cmd_slot[0]),
    .cmd_port       (cmd_port[0]),
    .cmd_tag        (cmd_tag[0]),
    .cmd_dist       (cmd_dist[0]),
    .cmd_taken      (cmd_taken[0]),
    .read_done      (read_done[0]),
    .read_done_slot (read_done_slot[0]),
    .wr_en          (bus_wr_en[0]),
    .wr_kind        (bus_wr_kind),
    .wr_addr        (bus_wr_addr),
    .wr_data        (bus_wr_data),
    .stall          (bank_stall[0]),
    .out_valid      (out_valid[0]),
    .out_last       (out_last[0]),
    .out_port       (out_port[0]),
    .out_tag        (out_tag[0]),
    .out_dist       (out_dist[0]),
    .out_data       (out_data[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  ivf_bank u_bank1 (
    .clk            (clk),
    .rst            (unit_rst[RESET_BANK + 1]),
    .cmd_valid      (cmd_valid[1]),
    .cmd_list       (cmd_list[1]),
    .cmd_slot       (cmd_slot[1]),
    .cmd_port       (cmd_port[1]),
    .cmd_tag        (cmd_tag[1]),
    .cmd_dist       (cmd_dist[1]),
    .cmd_taken      (cmd_taken[1]),
    .read_done      (read_done[1]),
    .read_done_slot (read_done_slot[1]),
    .wr_en          (bus_wr_en[1]),
    .wr_kind        (bus_wr_kind),
    .wr_addr        (bus_wr_addr),
    .wr_data        (bus_wr_data),
    .stall          (bank_stall[1]),
    .out_valid      (out_valid[1]),
    .out_last       (out_last[1]),
    .out_port       (out_port[1]),
    .out_tag        (out_tag[1]),
    .out_dist       (out_dist[1]),
    .out_data       (out_data[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  ivf_bank u_bank2 (
    .clk            (clk),
    .rst            (unit_rst[RESET_BANK + 2]),
    .cmd_valid      (cmd_valid[2]),
    .cmd_list       (cmd_list[2]),
    .cmd_slot       (cmd_slot[2]),
    .cmd_port       (cmd_port[2]),
    .cmd_tag        (cmd_tag[2]),
    .cmd_dist       (cmd_dist[2]),
    .cmd_taken      (cmd_taken[2]),
    .read_done      (read_done[2]),
    .read_done_slot (read_done_slot[2]),
    .wr_en          (bus_wr_en[2]),
    .wr_kind        (bus_wr_kind),
    .wr_addr        (bus_wr_addr),
    .wr_data        (bus_wr_data),
    .stall          (bank_stall[2]),
    .out_valid      (out_valid[2]),
    .out_last       (out_last[2]),
    .out_port       (out_port[2]),
    .out_tag        (out_tag[2]),
    .out_dist       (out_dist[2]),
    .out_data       (out_data[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  ivf_bank u_bank3 (
    .clk            (clk),
    .rst            (unit_rst[RESET_BANK + 3]),
    .cmd_valid      (cmd_valid[3]),
    .cmd_list       (cmd_list[3]),
    .cmd_slot       (cmd_slot[3]),
    .cmd_port       (cmd_port[3]),
    .cmd_tag        (cmd_tag[3]),
    .cmd_dist       (cmd_dist[3]),
    .cmd_taken      (cmd_taken[3]),
    .read_done      (read_done[3]),
    .read_done_slot (read_done_slot[3]),
    .wr_en          (bus_wr_en[3]),
    .wr_kind        (bus_wr_kind),
    .wr_addr        (bus_wr_addr),
    .wr_data        (bus_wr_data),
    .stall          (bank_stall[3]),
    .out_valid      (out_valid[3]),
    .out_last       (out_last[3]),
    .out_port       (out_port[3]),
    .out_tag        (out_tag[3]),
    .out_dist       (out_dist[3]),
    .out_data       (out_data[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  // STALL COPIES IN THE EAST STRIP
  // The port selects freeze on copies of each bank's second stall register
  // beside them, so no band register reaches their clock-gate enables in the
  // same cycle.
  ivf_strip_stall u_strip_stall (
    .clk        (clk),
    .rst        (unit_rst[RESET_STRIP_STALL]),
    .port_stall (port_stall),
    .inflight   (inflight),
    .stall      (strip_stall)
  );

  // TABLE PORTS
  assign port_ready = {tbl3_ready, tbl2_ready, tbl1_ready, tbl0_ready};

  for (genvar p = 0; p < 4; p++) begin : gen_port
    for (genvar b = 0; b < 4; b++) begin : gen_bank
      for (genvar c = 0; c < 9; c++) begin : gen_slice
        assign port_target[p][b][c] = station_target_copy[b][c][p];
      end
    end

    ivf_port_stage #(
      .PORT (p)
    ) u_port_stage (
      .clk            (clk),
      .rst            (unit_rst[RESET_PORT + p]),
      .test_mode      (test_mode),
      .station_target (station_target),
      .slice_target   (port_target[p]),
      .station_freeze (strip_stall),
      .station_last   (station_last),
      .station_tag    (station_tag),
      .station_dist   (station_dist),
      .station_data   (station_data),
      .tbl_data       (port_data[p]),
      .tbl_tag        (port_tag[p]),
      .tbl_dist       (port_dist[p]),
      .tbl_last       (port_last[p]),
      .tbl_valid      (port_valid[p]),
      .tbl_ready      (port_ready[p]),
      .stall          (port_stall[p]),
      .table_done     (table_done[p])
    );
  end

  assign tbl0_data = port_data[0];
  assign tbl0_tag = port_tag[0];
  assign tbl0_dist = port_dist[0];
  assign tbl0_last = port_last[0];
  assign tbl0_valid = port_valid[0];
  assign tbl1_data = port_data[1];
  assign tbl1_tag = port_tag[1];
  assign tbl1_dist = port_dist[1];
  assign tbl1_last = port_last[1];
  assign tbl1_valid = port_valid[1];
  assign tbl2_data = port_data[2];
  assign tbl2_tag = port_tag[2];
  assign tbl2_dist = port_dist[2];
  assign tbl2_last = port_last[2];
  assign tbl2_valid = port_valid[2];
  assign tbl3_data = port_data[3];
  assign tbl3_tag = port_tag[3];
  assign tbl3_dist = port_dist[3];
  assign tbl3_last = port_last[3];
  assign tbl3_valid = port_valid[3];

  // EVENT COUNTERS
  // The probe registers the input handshakes beside the west pins.
  ivf_counters u_counters (
    .clk         (clk),
    .rst         (unit_rst[RESET_COUNTERS]),
    .query_beat  (query_event),
    .index_beat  (index_event),
    .table_done  (table_done),
    .port_stall  (port_stall),
    .query_count (query_count),
    .table_count (table_count),
    .index_count (index_count),
    .stall_count (stall_count)
  );

  // AHB-LITE SLAVE
  ivf_ahb_slave u_ahb_slave (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .req          (req),
    .req_write    (req_write),
    .req_index    (req_index),
    .req_wdata    (req_wdata),
    .fabric_reset (fabric_reset),
    .ack          (ack),
    .ack_data     (ack_data),
    .core_alive   (core_alive)
  );

  ivf_ahb_crossing u_ahb_crossing (
    .clk          (clk),
    .rst          (unit_rst[RESET_CROSSING]),
    .req          (req),
    .req_write    (req_write),
    .req_index    (req_index),
    .req_wdata    (req_wdata),
    .fabric_reset (fabric_reset),
    .ack          (ack),
    .ack_data     (ack_data),
    .core_alive   (core_alive),
    .probe_busy   (probe_busy),
    .tables_busy  (tables_busy),
    .queue_empty  (queue_empty),
    .queue_level  (queue_level),
    .query_count  (query_count),
    .table_count  (table_count),
    .index_count  (index_count),
    .stall_count  (stall_count),
    .enable       (enable),
    .engine_id    (engine_id)
  );

  // TOP SCAN CHAINS
  assign scan_out[23:20] = 4'b0;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!unit_rst[RESET_STATION]) begin
      for (int p = 0; p < 4; p++) begin
        assert ($onehot0({inflight[3][p], inflight[2][p], inflight[1][p], inflight[0][p]}));
      end
      assert (strip_stall == bank_stall);
    end
  end

endmodule
