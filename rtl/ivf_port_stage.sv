// Table port with its 4:1 select, port register and two skid entries.
module ivf_port_stage #(
  parameter int PORT = 0
) (
  input  logic               clk,
  input  logic               rst,

  // stream stations of the four banks
  input  logic [3:0][3:0]    station_target,   // [bank][port]
  input  logic [3:0]         station_freeze,   // second stall copy per bank
  input  logic [3:0]         station_last,
  input  logic [3:0][15:0]   station_tag,
  input  logic [3:0][31:0]   station_dist,
  input  logic [3:0][511:0]  station_data,

  // table port
  output logic [511:0]       tbl_data,
  output logic [15:0]        tbl_tag,
  output logic [31:0]        tbl_dist,
  output logic               tbl_last,
  output logic               tbl_valid,
  input  logic               tbl_ready,

  output logic               stall,            // first stall copy
  output logic               table_done        // last beat transferred, one cycle late
);

  localparam int WIDTH = 561;

  logic rst_q;
  logic [3:0] hit;
  logic push;
  logic pop;
  logic [3:0][WIDTH-1:0] offered;
  logic [WIDTH-1:0] incoming;
  logic [WIDTH-1:0] port_entry;    // port register
  logic             port_last;
  logic [WIDTH-1:0] port_next;
  logic [WIDTH-1:0] skid_entry [2];
  logic port_full;
  logic [1:0] skid_count;
  logic skid_read;
  logic skid_write;
  logic port_load;
  logic from_skid;
  logic to_skid;
  logic stall_q;
  logic table_done_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // 4:1 SELECT
  // A beat is taken only from a station that advances in this cycle, so a
  // frozen station never hands its beat over twice.
  for (genvar b = 0; b < 4; b++) begin : gen_offer
    assign hit[b] = station_target[b][PORT] & ~station_freeze[b];
    assign offered[b] = {WIDTH{hit[b]}} & {station_last[b], station_tag[b], station_dist[b], station_data[b]};
  end

  assign incoming = offered[0] | offered[1] | offered[2] | offered[3];

  assign push = |hit;

  // PORT REGISTER
  // The skid entries are a two-entry ring behind the port register, so a beat
  // is written once and moves at most once, into the port register.
  assign pop = tbl_valid & tbl_ready;
  assign port_load = ~port_full | pop;
  assign from_skid = port_load & (skid_count != 2'd0);
  assign to_skid = push & ~(port_load & skid_count == 2'd0);

  // One-hot select of the three sources, so each bit is a single AND-OR.
  assign port_next = ({WIDTH{from_skid & ~skid_read}} & skid_entry[0])
                   | ({WIDTH{from_skid & skid_read}} & skid_entry[1])
                   | ({WIDTH{~from_skid}} & incoming);

  always_ff @(posedge clk) begin
    if (from_skid || (port_load && push)) begin
      port_entry <= port_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      port_full <= 1'b0;
    end else if (port_load) begin
      port_full <= push | (skid_count != 2'd0);
    end
  end

  // SKID ENTRIES
  always_ff @(posedge clk) begin
    if (to_skid) begin
      skid_entry[skid_write] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      skid_count <= 2'd0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      skid_count <= skid_count + 2'(to_skid) - 2'(from_skid);
      if (from_skid) begin
        skid_read <= ~skid_read;
      end
      if (to_skid) begin
        skid_write <= ~skid_write;
      end
    end
  end

  // The last flag is qualified by the valid flag, so it is known from reset on.
  assign {port_last, tbl_tag, tbl_dist, tbl_data} = port_entry;
  assign tbl_last = port_last & port_full;
  assign tbl_valid = port_full & ~rst_q;

  // STALL AND COMPLETION
  // An empty port never stalls, whatever its ready does.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      stall_q <= 1'b0;
      table_done_q <= 1'b0;
    end else begin
      stall_q <= tbl_valid & ~tbl_ready;
      table_done_q <= pop & tbl_last;
    end
  end

  assign stall = stall_q;
  assign table_done = table_done_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      assert (!(to_skid && skid_count == 2'd2 && !from_skid));
      assert (skid_count <= 2'd2);
      assert ($onehot0(hit));
    end
  end

endmodule
