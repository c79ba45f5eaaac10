// Reset synchronizer with asynchronous assertion and synchronous release.
module ivf_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst       // active high
);

  logic meta_n;
  logic sync_n;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  assign rst = ~sync_n;

endmodule
