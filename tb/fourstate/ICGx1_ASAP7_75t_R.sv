// Behavioural model of the kit's ICGx1 clock-gating cell for RTL simulation.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  // Transparent while CLK is low, so an enable that changes in the high phase waits for the next cycle
  always_latch begin
    if (!CLK)
      enable_latch <= ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
