// Read data registers and INT16 table lane adders.
module ivf_bank_lanes #(
  parameter int LANES = 32
) (
  input  logic                  clk,
  input  logic                  rst_q,
  input  logic                  frozen,
  input  logic                  test_mode,

  input  logic                  fetch_valid,
  input  logic                  fetch_group,
  input  logic                  fetch_half,
  input  logic                  fetch_last,
  input  logic [1:0]            fetch_port,
  input  logic [15:0]           fetch_tag,
  input  logic [31:0]           fetch_dist,
  input  logic [1:0][511:0]     cross_data,
  input  logic [511:0]          query_data,

  output logic                  sum_valid,
  output logic                  sum_half,
  output logic                  sum_last,
  output logic [1:0]            sum_port,
  output logic [15:0]           sum_tag,
  output logic [31:0]           sum_dist,
  output logic [17*LANES-1:0]   sum_data
);

  localparam int WIDTH = 16 * LANES;

  // READ DATA SELECT
  // At 16 lanes only the half of the word named by the fetch stage is kept.
  logic [511:0]     cross_word;
  logic [WIDTH-1:0] cross_part;
  logic [WIDTH-1:0] query_part;

  assign cross_word = fetch_group ? cross_data[1] : cross_data[0];

  if (LANES == 16) begin : g_half
    assign cross_part = fetch_half ? cross_word[511:256] : cross_word[255:0];
    assign query_part = fetch_half ? query_data[511:256] : query_data[255:0];
  end else begin : g_full
    assign cross_part = cross_word;
    assign query_part = query_data;
  end

  // CLOCK GATES
  logic control_clk;
  logic read_clk;
  logic sum_clk;
  logic read_valid;

  ivf_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (~frozen | rst_q),
    .test_mode (test_mode),
    .gclk      (control_clk)
  );

  ivf_clock_gate u_read_gate (
    .clk       (clk),
    .enable    ((~frozen & fetch_valid) | rst_q),
    .test_mode (test_mode),
    .gclk      (read_clk)
  );

  ivf_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    ((~frozen & read_valid) | rst_q),
    .test_mode (test_mode),
    .gclk      (sum_clk)
  );

  // VALID BITS
  always_ff @(posedge control_clk) begin
    if (rst_q) begin
      read_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      read_valid <= fetch_valid;
      sum_valid <= read_valid;
    end
  end

  // READ DATA REGISTERS
  logic             read_half;
  logic             read_last;
  logic [1:0]       read_port;
  logic [15:0]      read_tag;
  logic [31:0]      read_dist;
  logic [WIDTH-1:0] read_cross;
  logic [WIDTH-1:0] read_query;

  always_ff @(posedge read_clk) begin
    read_half <= fetch_half;
    read_last <= fetch_last;
    read_port <= fetch_port;
    read_tag <= fetch_tag;
    read_dist <= fetch_dist;
    read_cross <= cross_part;
    read_query <= query_part;
  end

  // LANE ADDERS
  // The sums are kept at 17 bits and saturated after the lane sum registers, so
  // the overflow select with its fanout of 16 stays off the carry path.
  logic [17*LANES-1:0] lane_sum;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign lane_sum[17*i +: 17] = {read_cross[16*i+15], read_cross[16*i +: 16]} + {read_query[16*i+15], read_query[16*i +: 16]};
  end

  // LANE SUM REGISTERS
  always_ff @(posedge sum_clk) begin
    sum_half <= read_half;
    sum_last <= read_last;
    sum_port <= read_port;
    sum_tag <= read_tag;
    sum_dist <= read_dist;
    sum_data <= lane_sum;
  end

endmodule
