// Query-codeword terms: codebook reads, 8 INT8 multipliers, INT16 saturation.
module ivf_probe_terms (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic               start_sel,
  input  logic [1:0]         start_slot,
  input  logic [1:0][1023:0] buffer_data,
  output logic               busy,
  output logic               codebook_ce,
  output logic [7:0]         codebook_addr,
  input  logic [63:0]        codebook_rdata,
  output logic               pair_valid,
  output logic [31:0]        pair,          // terms of codewords j + 1 and j
  output logic               beat_end,
  output logic [3:0]         beat,
  output logic [1:0]         slot,
  output logic               done
);

  // READ SEQUENCE
  // Word 8m + j/2 holds codewords j and j + 1 of subspace m, so the word address is the count.
  logic       active;
  logic       query_sel;
  logic [7:0] read_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      read_count <= 8'd0;
    end else if (start) begin
      active <= 1'b1;
      read_count <= 8'd0;
    end else if (active) begin
      active <= (read_count != 8'd255);
      read_count <= read_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      query_sel <= start_sel;
      slot <= start_slot;
    end
  end

  assign codebook_ce = active;
  assign codebook_addr = read_count;

  // MACRO OUTPUT STAGE
  logic       read_valid;
  logic [7:0] read_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= active;
    end
  end

  always_ff @(posedge clk) begin
    read_index <= read_count;
  end

  logic          operand_valid;
  logic [7:0]    operand_index;
  logic [63:0]   codeword_pair;
  logic [31:0]   query_part;     // dimensions 4m to 4m + 3
  logic [1023:0] query;

  assign query = query_sel ? buffer_data[1] : buffer_data[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_index <= read_index;
    codeword_pair <= codebook_rdata;
    query_part <= query[32*read_index[7:3] +: 32];
  end

  // PRODUCTS
  // Carry-save products offset by 2^15, as in the dot product.
  logic             product_valid;
  logic [7:0]       product_index;
  logic [7:0][15:0] product_sum;
  logic [7:0][15:0] product_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_index <= operand_index;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [15:0] lane_sum;
    logic [15:0] lane_carry;

    ivf_probe_multiply u_multiply (
      .a     (query_part[8*(lane%4) +: 8]),
      .b     (codeword_pair[8*lane +: 8]),
      .sum   (lane_sum),
      .carry (lane_carry)
    );

    always_ff @(posedge clk) begin
      product_sum[lane] <= lane_sum;
      product_carry[lane] <= lane_carry;
    end
  end

  // SUMS
  logic             sum_valid;
  logic [7:0]       sum_index;
  logic [1:0][17:0] sum;
  logic [1:0][17:0] sum_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_index <= product_index;
  end

  for (genvar n = 0; n < 2; n++) begin : g_sum
    logic [7:0][17:0] rows;
    logic [17:0]      next_sum;
    logic [17:0]      next_carry;

    for (genvar i = 0; i < 4; i++) begin : g_row
      assign rows[2*i] = {2'b00, product_sum[4*n+i]};
      assign rows[2*i+1] = {2'b00, product_carry[4*n+i]};
    end

    ivf_probe_compress #(.WIDTH(18)) u_compress (
      .rows  (rows),
      .sum   (next_sum),
      .carry (next_carry)
    );

    always_ff @(posedge clk) begin
      sum[n] <= next_sum;
      sum_carry[n] <= next_carry;
    end
  end

  // SCALE AND SATURATE
  // With the offset of 4 * 2^15, the negated sum is 2^17 - sum - carry, formed in 19 bits as
  // ~sum + ~carry + 2^17 + 2 with its carry chain split over two stages. Then -2s fits INT16
  // exactly when -s lies in [-16384, 16383].
  logic             low_valid;
  logic [7:0]       low_index;
  logic [1:0][10:0] low_part;      // bits 9:0 and their carry
  logic [1:0][8:0]  high_sum;      // bits 18:10 in carry-save form
  logic [1:0][8:0]  high_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      low_valid <= 1'b0;
    end else begin
      low_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    low_index <= sum_index;
  end

  for (genvar n = 0; n < 2; n++) begin : g_negate
    logic [18:0] merged_sum;
    logic [18:0] merged_carry;

    ivf_probe_csa #(.WIDTH(19)) u_negate (
      .a     (~{1'b0, sum[n]}),
      .b     (~{1'b0, sum_carry[n]}),
      .c     (19'h2_0002),
      .sum   (merged_sum),
      .carry (merged_carry)
    );

    always_ff @(posedge clk) begin
      low_part[n] <= {1'b0, merged_sum[9:0]} + {1'b0, merged_carry[9:0]};
      high_sum[n] <= merged_sum[18:10];
      high_carry[n] <= merged_carry[18:10];
    end
  end

  logic [31:0] next_pair;

  for (genvar n = 0; n < 2; n++) begin : g_term
    logic [18:0] negated;

    assign negated = {high_sum[n] + high_carry[n] + {8'd0, low_part[n][10]}, low_part[n][9:0]};

    always_comb begin
      if (negated[18:14] == 5'b00000 || negated[18:14] == 5'b11111) begin
        next_pair[16*n +: 16] = {negated[14:0], 1'b0};
      end else if (negated[18]) begin
        next_pair[16*n +: 16] = 16'h8000;
      end else begin
        next_pair[16*n +: 16] = 16'h7FFF;
      end
    end
  end

  logic [7:0] pair_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= low_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_index <= low_index;
    pair <= next_pair;
  end

  assign beat_end = pair_valid & (pair_index[3:0] == 4'd15);
  assign beat = pair_index[7:4];
  assign done = pair_valid & (pair_index == 8'd255);
  assign busy = active | read_valid | operand_valid | product_valid | sum_valid | low_valid | pair_valid;

endmodule
