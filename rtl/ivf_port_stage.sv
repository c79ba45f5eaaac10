// Table port with its 4:1 select and three entries: the port register and two skid entries.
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
  localparam int SLICE = 64;
  localparam int SLICES = (WIDTH + SLICE - 1) / SLICE;

  logic rst_q;
  logic [3:0] hit;
  logic push;
  logic pop;
  logic [3:0][WIDTH-1:0] offered;
  logic [WIDTH-1:0] incoming;
  logic [WIDTH-1:0] entry [3];     // port register and two skid entries
  logic [WIDTH-1:0] head;
  logic             head_last;
  logic [1:0] write_index;
  logic [SLICES-1:0][2:0] read_select;   // one-hot read index, a copy for each slice
  logic [1:0] count;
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

  // ENTRIES
  // The three entries form a ring written only from the stations. The pin's
  // ready moves just the read index, so it never fans out to the data flops.
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_index] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_index <= 2'd0;
      count <= 2'd0;
    end else begin
      if (push) begin
        write_index <= (write_index == 2'd2) ? 2'd0 : write_index + 2'd1;
      end
      count <= count + 2'(push) - 2'(pop);
    end
  end

  // READ SELECT
  // The read index is one-hot and kept once for every 64-bit slice of the port,
  // so the select of the output path needs no buffer tree. Synthesis keeps the
  // copies apart.
  for (genvar s = 0; s < SLICES; s++) begin : gen_select
    always_ff @(posedge clk) begin
      if (rst_q) begin
        read_select[s] <= 3'b001;
      end else if (pop) begin
        read_select[s] <= {read_select[s][1:0], read_select[s][2]};
      end
    end

    for (genvar bit_index = s * SLICE; bit_index < WIDTH && bit_index < (s + 1) * SLICE; bit_index++) begin : gen_bit
      assign head[bit_index] = (entry[0][bit_index] & read_select[s][0])
                             | (entry[1][bit_index] & read_select[s][1])
                             | (entry[2][bit_index] & read_select[s][2]);
    end
  end

  // PORT OUTPUTS
  // The last flag is qualified by the valid flag, so it is known from reset on.
  assign {head_last, tbl_tag, tbl_dist, tbl_data} = head;
  assign tbl_valid = (count != 2'd0) & ~rst_q;
  assign tbl_last = head_last & tbl_valid;
  assign pop = tbl_valid & tbl_ready;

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
      assert (!(push && count == 2'd3 && !pop));
      assert ($onehot0(hit));
    end
  end

endmodule
