// Two-flop synchronizer for a single-bit level.
module ivf_sync (
  input  logic clk,
  input  logic rst,      // synchronous, of the destination domain
  input  logic async_in,
  output logic sync_out
);

  logic meta;

  always_ff @(posedge clk) begin
    if (rst) begin
      meta <= 1'b0;
      sync_out <= 1'b0;
    end else begin
      meta <= async_in;
      sync_out <= meta;
    end
  end

endmodule
