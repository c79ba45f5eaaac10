// Second stall copy of one bank and its in-flight ports, kept beside the bank in the band.
module ivf_stall_copy (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] port_stall,      // first copies, one per port
  input  logic       command_valid,   // this bank's command station
  input  logic [1:0] command_port,
  input  logic [3:0] station_target,  // this bank's stream station
  input  logic       station_last,
  output logic       stall,           // to the bank and its stream station
  output logic [3:0] inflight         // ports that beats of this bank still target
);

  (* keep *) logic rst_q;  // own reset copy
  (* keep *) logic stall_q;  // equal to the strip copy
  logic [3:0] leaving;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // BEATS IN FLIGHT
  // A port is marked from its command until the table's last beat leaves the
  // stream station. It cannot be marked again before that beat has left the
  // port, because the port stays busy until then.
  assign leaving = station_target & {4{station_last & ~stall_q}};

  always_ff @(posedge clk) begin
    if (rst_q) begin
      inflight <= 4'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (command_valid && command_port == 2'(p)) begin
          inflight[p] <= 1'b1;
        end else if (leaving[p]) begin
          inflight[p] <= 1'b0;
        end
      end
    end
  end

  // STALL REGISTER
  always_ff @(posedge clk) begin
    if (rst_q) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= |(port_stall & inflight);
    end
  end

  assign stall = stall_q;

endmodule
