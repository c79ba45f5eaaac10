// Core reset synchronizer and its equal-depth distribution to every unit.
module ivf_reset_tree #(
  parameter int UNITS = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  (* keep *)
  output logic [UNITS-1:0] unit_rst    // stage 2, one copy per unit, placed near it
);

  logic sync_rst;
  logic stage_one;

  ivf_reset_sync u_reset_sync (
    .clk    (clk),
    .arst_n (rst_n),
    .rst    (sync_rst)
  );

  // DISTRIBUTION
  // Plain flops only: every unit registers its copy once more, so all units
  // enter and leave reset on the same edge. Each copy has a register of its
  // own, because synthesis would join the bits of one wide register.
  always_ff @(posedge clk) begin
    stage_one <= sync_rst;
  end

  for (genvar u = 0; u < UNITS; u++) begin : gen_copy
    always_ff @(posedge clk) begin
      unit_rst[u] <= stage_one;
    end
  end

endmodule
