// Table bank partition: builds the INT16 distance tables of its 32 lists.
module ivf_bank #(
  parameter int LANES = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         cmd_valid,
  input  logic [4:0]   cmd_list,
  input  logic [1:0]   cmd_slot,
  input  logic [1:0]   cmd_port,
  input  logic [15:0]  cmd_tag,
  input  logic [31:0]  cmd_dist,
  output logic         cmd_taken,
  output logic         read_done,
  output logic [1:0]   read_done_slot,
  input  logic         wr_en,
  input  logic         wr_kind,
  input  logic [8:0]   wr_addr,
  input  logic [511:0] wr_data,
  input  logic         stall,
  output logic         out_valid,
  output logic         out_last,
  output logic [1:0]   out_port,
  output logic [15:0]  out_tag,
  output logic [31:0]  out_dist,
  output logic [511:0] out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int STEP_BITS = (LANES == 16) ? 5 : 4;

  // LOCAL RESET
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // WRITE REGISTER
  // The write bus ends here, so a write takes the macros in the cycle after it
  // is at the pins. It is never frozen, because a write is never refused.
  logic         write_enable;
  logic         write_kind;
  logic [8:0]   write_addr;
  logic [511:0] write_data;
  logic         write_clk;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= wr_en;
    end
  end

  ivf_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (wr_en | rst_q),
    .test_mode (test_mode),
    .gclk      (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_kind <= wr_kind;
    write_addr <= wr_addr;
    write_data <= wr_data;
  end

  // FREEZE
  // A write in a frozen cycle displaces the read that refills the macro output,
  // so the freeze is held one more cycle while the read is repeated.
  logic extra_q;
  logic frozen;

  assign frozen = stall | extra_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      extra_q <= 1'b0;
    end else begin
      extra_q <= frozen & write_enable;
    end
  end

  // SEQUENCER
  logic         taken_q;
  logic         done_q;
  logic [1:0]   done_slot_q;
  logic         read_enable;
  logic         read_group;
  logic [7:0]   read_cross_addr;
  logic [5:0]   read_query_addr;
  logic         fetch_valid;
  logic         fetch_group;
  logic         fetch_half;
  logic         fetch_last;
  logic [1:0]   fetch_port;
  logic [15:0]  fetch_tag;
  logic [31:0]  fetch_dist;

  ivf_bank_sequencer #(
    .STEP_BITS (STEP_BITS)
  ) u_sequencer (
    .clk             (clk),
    .rst_q           (rst_q),
    .frozen          (frozen),
    .test_mode       (test_mode),
    .cmd_valid       (cmd_valid),
    .cmd_list        (cmd_list),
    .cmd_slot        (cmd_slot),
    .cmd_port        (cmd_port),
    .cmd_tag         (cmd_tag),
    .cmd_dist        (cmd_dist),
    .taken_q         (taken_q),
    .done_q          (done_q),
    .done_slot_q     (done_slot_q),
    .write_enable    (write_enable),
    .read_enable     (read_enable),
    .read_group      (read_group),
    .read_cross_addr (read_cross_addr),
    .read_query_addr (read_query_addr),
    .fetch_valid     (fetch_valid),
    .fetch_group     (fetch_group),
    .fetch_half      (fetch_half),
    .fetch_last      (fetch_last),
    .fetch_port      (fetch_port),
    .fetch_tag       (fetch_tag),
    .fetch_dist      (fetch_dist)
  );

  // MEMORIES
  logic [1:0][511:0] cross_data;
  logic [511:0]      query_data;

  ivf_bank_memory u_memory (
    .clk             (clk),
    .read_enable     (read_enable),
    .read_group      (read_group),
    .read_cross_addr (read_cross_addr),
    .read_query_addr (read_query_addr),
    .write_enable    (write_enable),
    .write_kind      (write_kind),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .cross_data      (cross_data),
    .query_data      (query_data)
  );

  // LANES
  logic                sum_valid;
  logic                sum_half;
  logic                sum_last;
  logic [1:0]          sum_port;
  logic [15:0]         sum_tag;
  logic [31:0]         sum_dist;
  logic [17*LANES-1:0] sum_data;

  ivf_bank_lanes #(
    .LANES (LANES)
  ) u_lanes (
    .clk         (clk),
    .rst_q       (rst_q),
    .frozen      (frozen),
    .test_mode   (test_mode),
    .fetch_valid (fetch_valid),
    .fetch_group (fetch_group),
    .fetch_half  (fetch_half),
    .fetch_last  (fetch_last),
    .fetch_port  (fetch_port),
    .fetch_tag   (fetch_tag),
    .fetch_dist  (fetch_dist),
    .cross_data  (cross_data),
    .query_data  (query_data),
    .sum_valid   (sum_valid),
    .sum_half    (sum_half),
    .sum_last    (sum_last),
    .sum_port    (sum_port),
    .sum_tag     (sum_tag),
    .sum_dist    (sum_dist),
    .sum_data    (sum_data)
  );

  // OUTPUT
  logic beat_valid;
  logic beat_last;

  ivf_bank_output #(
    .LANES (LANES)
  ) u_output (
    .clk        (clk),
    .rst_q      (rst_q),
    .frozen     (frozen),
    .test_mode  (test_mode),
    .sum_valid  (sum_valid),
    .sum_half   (sum_half),
    .sum_last   (sum_last),
    .sum_port   (sum_port),
    .sum_tag    (sum_tag),
    .sum_dist   (sum_dist),
    .sum_data   (sum_data),
    .beat_valid (beat_valid),
    .beat_last  (beat_last),
    .beat_port  (out_port),
    .beat_tag   (out_tag),
    .beat_dist  (out_dist),
    .beat_data  (out_data)
  );

  // PORT QUALIFIERS
  // The station is not frozen in the extra freeze cycle, so out_valid is held low
  // there to keep it from loading the held beat twice.
  assign out_valid = beat_valid & ~extra_q & ~rst_q;
  assign out_last = beat_last & beat_valid;
  assign cmd_taken = taken_q & ~rst_q;
  assign read_done = done_q & ~rst_q;
  assign read_done_slot = done_slot_q;

  // SCAN
  assign scan_out = 4'b0000;

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (extra_q) begin
      assert (!out_valid);
    end
  end

endmodule
