// Query buffers and the arbitration between query and index beats.
module ivf_probe_intake (
  input  logic               clk,
  input  logic               rst,
  input  logic               enable,
  input  logic [255:0]       qry_data,
  input  logic [7:0]         qry_tag,
  input  logic               qry_valid,
  output logic               qry_ready,
  input  logic               idx_valid,
  output logic               idx_ready,
  output logic               idx_accept,
  input  logic               index_busy,     // index writes in progress
  input  logic               index_last,     // last write cycle of the index beat
  input  logic               core_busy,      // dot, terms, ranking or results in progress
  input  logic [1:0]         release_buffer,
  output logic [1:0][1023:0] buffer_data,
  output logic [1:0][7:0]    buffer_tag,
  output logic [1:0][1:0]    buffer_slot,
  output logic [1:0]         buffer_full,
  output logic               intake_busy
);

  logic       qry_ready_q;
  logic       idx_ready_q;
  logic [1:0] beat;              // next beat of the query being filled
  logic       fill_sel;
  logic [1:0] fill_slot;
  logic [1:0] buffer_used;
  logic       qry_accept;
  logic       boundary;
  logic       grant_query;
  logic       grant_index;

  // HANDSHAKES
  assign qry_ready = qry_ready_q & ~rst;
  assign idx_ready = idx_ready_q & ~rst;
  assign qry_accept = qry_valid & qry_ready;
  assign idx_accept = idx_valid & idx_ready;

  // ARBITRATION
  // A ready rises only the cycle after its valid was seen, so both readys are low whenever a
  // choice is made. A waiting index beat blocks a new query, and a tie goes to the index beat.
  assign boundary = (beat == 2'd0) & ~qry_ready_q & ~idx_ready_q;
  assign grant_query = boundary & enable & qry_valid & ~idx_valid & ~buffer_used[fill_sel] & ~index_busy;
  assign grant_index = boundary & enable & idx_valid & ~buffer_used[0] & ~buffer_used[1] & ~core_busy
                     & (~index_busy | index_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      qry_ready_q <= 1'b0;
    end else if (qry_accept) begin
      qry_ready_q <= (beat != 2'd3);
    end else if (beat != 2'd0) begin
      qry_ready_q <= 1'b1;
    end else begin
      qry_ready_q <= grant_query;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      idx_ready_q <= 1'b0;
    end else begin
      idx_ready_q <= grant_index;
    end
  end

  // BUFFER STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= 2'd0;
      fill_sel <= 1'b0;
      fill_slot <= 2'd0;
    end else if (qry_accept) begin
      beat <= beat + 2'd1;
      if (beat == 2'd3) begin
        fill_sel <= ~fill_sel;
        fill_slot <= fill_slot + 2'd1;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_state
    always_ff @(posedge clk) begin
      if (rst) begin
        buffer_used[b] <= 1'b0;
        buffer_full[b] <= 1'b0;
      end else if (release_buffer[b]) begin
        buffer_used[b] <= 1'b0;
        buffer_full[b] <= 1'b0;
      end else if (qry_accept && fill_sel == b) begin
        buffer_used[b] <= 1'b1;
        if (beat == 2'd3) begin
          buffer_full[b] <= 1'b1;
        end
      end
    end
  end

  // BUFFER DATA
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (qry_accept && fill_sel == b && beat == 2'd0) begin
        buffer_tag[b] <= qry_tag;
        buffer_slot[b] <= fill_slot;
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_beat
      always_ff @(posedge clk) begin
        if (qry_accept && fill_sel == b && beat == k) begin
          buffer_data[b][256*k +: 256] <= qry_data;
        end
      end
    end
  end

  assign intake_busy = buffer_used[0] | buffer_used[1];

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) (beat == 2'd0) || qry_ready);
  assert property (@(posedge clk) disable iff (rst) !(qry_ready_q && idx_ready_q));

endmodule
