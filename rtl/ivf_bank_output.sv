// Saturation and output registers of one table bank, driving the bank pins.
module ivf_bank_output #(
  parameter int LANES = 32
) (
  input  logic                  clk,
  input  logic                  rst_q,
  input  logic                  frozen,
  input  logic                  test_mode,

  input  logic                  sum_valid,
  input  logic                  sum_half,
  input  logic                  sum_last,
  input  logic [1:0]            sum_port,
  input  logic [15:0]           sum_tag,
  input  logic [31:0]           sum_dist,
  input  logic [17*LANES-1:0]   sum_data,

  output logic                  beat_valid,
  output logic                  beat_last,
  output logic [1:0]            beat_port,
  output logic [15:0]           beat_tag,
  output logic [31:0]           beat_dist,
  output logic [511:0]          beat_data
);

  // SATURATION
  logic [16*LANES-1:0] table_data;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [16:0] wide;
    logic        overflow;

    assign wide = sum_data[17*i +: 17];
    assign overflow = wide[16] ^ wide[15];
    assign table_data[16*i +: 16] = overflow ? {wide[16], {15{~wide[16]}}} : wide[15:0];
  end

  // VALID BIT
  logic control_clk;
  logic beat_end;

  assign beat_end = (LANES == 16) ? sum_half : 1'b1;

  ivf_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (~frozen | rst_q),
    .test_mode (test_mode),
    .gclk      (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst_q) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= sum_valid & beat_end;
    end
  end

  // BEAT REGISTERS
  // At 16 lanes the low half-beat register loads first and the beat is shown
  // for one cycle, when the high half arrives.
  logic high_clk;

  ivf_clock_gate u_high_gate (
    .clk       (clk),
    .enable    ((~frozen & sum_valid & beat_end) | rst_q),
    .test_mode (test_mode),
    .gclk      (high_clk)
  );

  always_ff @(posedge high_clk) begin
    beat_last <= sum_last;
    beat_port <= sum_port;
    beat_tag <= sum_tag;
    beat_dist <= sum_dist;
  end

  if (LANES == 16) begin : g_half
    logic         low_clk;
    logic [255:0] low_half;
    logic [255:0] high_half;

    ivf_clock_gate u_low_gate (
      .clk       (clk),
      .enable    ((~frozen & sum_valid & ~sum_half) | rst_q),
      .test_mode (test_mode),
      .gclk      (low_clk)
    );

    always_ff @(posedge low_clk) begin
      low_half <= table_data;
    end

    always_ff @(posedge high_clk) begin
      high_half <= table_data;
    end

    assign beat_data = {high_half, low_half};
  end else begin : g_full
    always_ff @(posedge high_clk) begin
      beat_data <= table_data;
    end
  end

endmodule
