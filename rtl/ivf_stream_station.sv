// Band register of one bank's table stream, frozen with the bank.
module ivf_stream_station #(
  parameter int COPIES = 9                // target copies, one per port slice
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         freeze,          // the bank's second stall copy
  input  logic         in_valid,
  input  logic         in_last,
  input  logic [1:0]   in_port,
  input  logic [15:0]  in_tag,
  input  logic [31:0]  in_dist,
  input  logic [511:0] in_data,
  output logic [3:0]   out_target,      // valid, one-hot by scan port
  output logic [COPIES-1:0][3:0] out_target_copy,  // the same, for each slice of the port selects
  output logic         out_last,
  output logic [15:0]  out_tag,
  output logic [31:0]  out_dist,
  output logic [511:0] out_data
);

  (* keep *) logic rst_q;  // own reset copy
  logic gclk;
  logic [3:0] target_q;
  (* keep *) logic [COPIES-1:0][3:0] target_copy;  // equal to target_q
  logic [3:0] target_next;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // FREEZE
  // The reset opens the gate, so a station frozen by a stall still clears.
  // The targets clear on the reset input too, a cycle ahead of the local
  // copy, so they leave the station with no reset term in front of the port
  // selects.
  ivf_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (~freeze | rst | rst_q),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // STATION
  always_ff @(posedge gclk) begin
    if (rst || rst_q) begin
      target_q <= 4'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        target_q[p] <= in_valid & (in_port == 2'(p));
      end
    end
  end

  // TARGET COPIES
  // Each slice of each port select takes its data by a copy of its own, which
  // the placer draws into the east strip beside its loads, so no target wire
  // fans out over a whole port stage in the cycle. The copies stand apart
  // from the station's gate, whose branch would otherwise reach across the
  // die to each of them, so they run on the free clock and hold through a
  // term of their own inputs while the station is frozen.
  assign target_next = {4{in_valid}} & (4'b0001 << in_port);

  for (genvar c = 0; c < COPIES; c++) begin : gen_copy
    always_ff @(posedge clk) begin
      target_copy[c] <= {4{~(rst | rst_q)}} & ((target_next & {4{~freeze}}) | (target_copy[c] & {4{freeze}}));
    end
  end

  always_ff @(posedge gclk) begin
    if (in_valid) begin
      out_last <= in_last;
      out_tag <= in_tag;
      out_dist <= in_dist;
      out_data <= in_data;
    end
  end

  assign out_target = target_q;
  assign out_target_copy = target_copy;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      for (int c = 0; c < COPIES; c++) begin
        assert (target_copy[c] == target_q);
      end
    end
  end

endmodule
