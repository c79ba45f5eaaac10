// Index beat decoder: writes to the probe memories and cross-term writes to the banks.
module ivf_probe_index (
  input  logic         clk,
  input  logic         rst,
  input  logic         idx_accept,
  input  logic [15:0]  idx_addr,
  input  logic [255:0] idx_data,
  output logic         busy,
  output logic         last,
  output logic [3:0]   centroid_we,
  output logic [7:0]   centroid_addr,
  output logic [127:0] centroid_wdata,
  output logic         norm_we,
  output logic [7:0]   norm_addr,
  output logic [31:0]  norm_wdata,
  output logic         codebook_we,
  output logic [7:0]   codebook_addr,
  output logic [63:0]  codebook_wdata,
  output logic         cross_valid,
  output logic [1:0]   cross_bank,
  output logic [8:0]   cross_addr,
  output logic [511:0] cross_data
);

  localparam logic [1:0] REGION_CENTROID = 2'd0;
  localparam logic [1:0] REGION_NORM     = 2'd1;
  localparam logic [1:0] REGION_CODEBOOK = 2'd2;
  localparam logic [1:0] REGION_CROSS    = 2'd3;

  logic [15:0]  beat_addr;
  logic [255:0] beat_data;
  logic [255:0] half_data;     // last cross-term half 0
  logic [2:0]   step;
  logic [2:0]   last_step;
  logic [1:0]   region;

  assign region = beat_addr[15:14];

  // BEAT CAPTURE
  always_ff @(posedge clk) begin
    if (idx_accept) begin
      beat_addr <= idx_addr;
      beat_data <= idx_data;
    end
  end

  // WRITE STEPS
  always_comb begin
    case (region)
      REGION_CENTROID: last_step = 3'd1;
      REGION_NORM:     last_step = 3'd7;
      REGION_CODEBOOK: last_step = 3'd3;
      default:         last_step = 3'd0;
    endcase
  end

  assign last = busy & (step == last_step);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= 3'd0;
    end else if (idx_accept) begin
      busy <= 1'b1;
      step <= 3'd0;
    end else if (busy) begin
      busy <= ~last;
      step <= step + 3'd1;
    end
  end

  // CENTROIDS
  // Beat k of list l fills words 8(l mod 32) + 2k and 2k + 1 of macro l[6:5].
  for (genvar k = 0; k < 4; k++) begin : g_centroid
    assign centroid_we[k] = busy & (region == REGION_CENTROID) & (beat_addr[8:7] == k);
  end
  assign centroid_addr = {beat_addr[6:2], beat_addr[1:0], step[0]};
  assign centroid_wdata = step[0] ? beat_data[255:128] : beat_data[127:0];

  // NORMS
  assign norm_we = busy & (region == REGION_NORM);
  assign norm_addr = {1'b0, beat_addr[3:0], step};
  assign norm_wdata = beat_data[32*step +: 32];

  // CODEBOOK
  assign codebook_we = busy & (region == REGION_CODEBOOK);
  assign codebook_addr = {beat_addr[5:1], beat_addr[0], step[1:0]};
  assign codebook_wdata = beat_data[64*step[1:0] +: 64];

  // CROSS TERMS
  always_ff @(posedge clk) begin
    if (busy && region == REGION_CROSS && !beat_addr[0]) begin
      half_data <= beat_data;
    end
  end

  assign cross_valid = busy & (region == REGION_CROSS) & beat_addr[0];
  assign cross_bank = beat_addr[11:10];
  assign cross_addr = {beat_addr[9], beat_addr[8:5], beat_addr[4:1]};
  assign cross_data = {beat_data, half_data};

endmodule
