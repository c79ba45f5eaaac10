// Event counters read through the AHB registers.
module ivf_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic        query_beat,      // qry handshake
  input  logic        index_beat,      // idx handshake
  input  logic [3:0]  table_done,      // per port, registered
  input  logic [3:0]  port_stall,      // per port, registered
  output logic [31:0] query_count,
  output logic [31:0] table_count,
  output logic [31:0] index_count,
  output logic [31:0] stall_count
);

  (* keep *) logic rst_q;  // own reset copy
  logic query_beat_q;
  logic index_beat_q;
  logic [1:0] query_beat_index;
  logic [2:0] tables;
  logic [2:0] tables_q;
  logic stall_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // PORT EVENTS
  always_ff @(posedge clk) begin
    if (rst_q) begin
      query_beat_q <= 1'b0;
      index_beat_q <= 1'b0;
    end else begin
      query_beat_q <= query_beat;
      index_beat_q <= index_beat;
    end
  end

  always_comb begin
    tables = 3'd0;
    for (int p = 0; p < 4; p++) begin
      tables = tables + 3'(table_done[p]);
    end
  end

  // The port events come from the east strip, so they are registered beside the counters.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      tables_q <= 3'd0;
      stall_q <= 1'b0;
    end else begin
      tables_q <= tables;
      stall_q <= |port_stall;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (rst_q) begin
      query_beat_index <= 2'd0;
      query_count <= 32'd0;
      table_count <= 32'd0;
      index_count <= 32'd0;
      stall_count <= 32'd0;
    end else begin
      if (query_beat_q) begin
        query_beat_index <= query_beat_index + 2'd1;
      end
      if (query_beat_q && query_beat_index == 2'd3) begin
        query_count <= query_count + 32'd1;
      end
      table_count <= table_count + 32'(tables_q);
      if (index_beat_q) begin
        index_count <= index_count + 32'd1;
      end
      if (stall_q) begin
        stall_count <= stall_count + 32'd1;
      end
    end
  end

endmodule
