// Second stall copies of the four banks, kept in the east strip beside the port stages.
module ivf_strip_stall (
  input  logic            clk,
  input  logic            rst,
  input  logic [3:0]      port_stall,   // first copies, one per port
  input  logic [3:0][3:0] inflight,     // [bank][port], from the band copies
  output logic [3:0]      stall         // one per bank, to the port selects
);

  (* keep *) logic rst_q;  // own reset copy
  (* keep *) logic [3:0] stall_q;  // equal to the band copies

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // STALL REGISTERS
  // Each register takes the inputs of its bank's copy in the band and forms
  // the same function of them, so the two copies are equal in every cycle.
  for (genvar b = 0; b < 4; b++) begin : gen_bank
    always_ff @(posedge clk) begin
      if (rst_q) begin
        stall_q[b] <= 1'b0;
      end else begin
        stall_q[b] <= |(port_stall & inflight[b]);
      end
    end
  end

  assign stall = stall_q;

endmodule
