// Coarse distance pipeline: centroid and norm reads, 16-lane INT8 dot product, saturation.
module ivf_probe_dot (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic               start_sel,
  input  logic [1:0][1023:0] buffer_data,
  output logic               active,
  output logic               final_read,
  output logic               passed,        // term reads may begin
  output logic               passed_sel,
  output logic               released,      // query buffer no longer read
  output logic               released_sel,
  output logic [3:0]         centroid_ce,
  output logic [7:0]         centroid_addr,
  input  logic [3:0][127:0]  centroid_rdata,
  output logic               norm_ce,
  output logic [7:0]         norm_addr,
  input  logic [31:0]        norm_rdata,
  output logic               insert_valid,
  output logic               insert_first,
  output logic               insert_last,
  output logic               insert_sel,
  output logic [6:0]         insert_list,
  output logic [31:0]        insert_dist
);

  // Raised two cycles ahead, so the first term read lines up with word 768 of the dot phase.
  localparam logic [9:0] PASS_COUNT = 10'd766;

  // READ SEQUENCE
  logic       count_sel;
  logic [9:0] read_count;      // {list, word}

  assign final_read = active & (read_count == 10'd1023);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      read_count <= 10'd0;
    end else if (start) begin
      active <= 1'b1;
      read_count <= 10'd0;
    end else if (active) begin
      active <= ~final_read;
      read_count <= read_count + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      count_sel <= start_sel;
    end
  end

  assign passed = active & (read_count == PASS_COUNT);
  assign passed_sel = count_sel;

  // Macro k holds lists 32k to 32k + 31, and word 8(l mod 32) + c holds dimensions 16c to 16c + 15.
  for (genvar k = 0; k < 4; k++) begin : g_ce
    assign centroid_ce[k] = active & (read_count[9:8] == k);
  end
  assign centroid_addr = read_count[7:0];

  // The norm is read with the last word of its list.
  assign norm_ce = active & (read_count[2:0] == 3'd7);
  assign norm_addr = {1'b0, read_count[9:3]};

  // MACRO OUTPUT STAGE
  logic         read_valid;
  logic         read_sel;
  logic [6:0]   read_list;
  logic [2:0]   read_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= active;
    end
  end

  always_ff @(posedge clk) begin
    read_sel <= count_sel;
    read_list <= read_count[9:3];
    read_word <= read_count[2:0];
  end

  logic          operand_valid;
  logic          operand_sel;
  logic [6:0]    operand_list;
  logic [2:0]    operand_word;
  logic [127:0]  centroid_word;
  logic [127:0]  query_word;
  logic [1023:0] read_query;
  logic [31:0]   norm;

  assign read_query = read_sel ? buffer_data[1] : buffer_data[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_sel <= read_sel;
    operand_list <= read_list;
    operand_word <= read_word;
    centroid_word <= centroid_rdata[read_list[6:5]];
    query_word <= read_query[128*read_word +: 128];
  end

  // Loaded with word 7 of a list, it is used four cycles later when that list enters the
  // distance stages, and the next list loads it four cycles after that.
  always_ff @(posedge clk) begin
    if (read_valid && read_word == 3'd7) begin
      norm <= norm_rdata;
    end
  end

  assign released = operand_valid & (operand_list == 7'd127) & (operand_word == 3'd7);
  assign released_sel = operand_sel;

  // PRODUCTS
  // Products, lane sums and the accumulator stay in carry-save form, offset by 2^15 per product,
  // so no stage before the accumulator resolves a carry chain.
  logic              product_valid;
  logic              product_sel;
  logic [6:0]        product_list;
  logic [2:0]        product_word;
  logic [15:0][15:0] product_sum;
  logic [15:0][15:0] product_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_sel <= operand_sel;
    product_list <= operand_list;
    product_word <= operand_word;
  end

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    logic [15:0] lane_sum;
    logic [15:0] lane_carry;

    ivf_probe_multiply u_multiply (
      .a     (query_word[8*lane +: 8]),
      .b     (centroid_word[8*lane +: 8]),
      .sum   (lane_sum),
      .carry (lane_carry)
    );

    always_ff @(posedge clk) begin
      product_sum[lane] <= lane_sum;
      product_carry[lane] <= lane_carry;
    end
  end

  // ADDER TREE
  logic            quad_valid;
  logic            quad_sel;
  logic [6:0]      quad_list;
  logic [2:0]      quad_word;
  logic [3:0][17:0] quad_sum;
  logic [3:0][17:0] quad_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      quad_valid <= 1'b0;
    end else begin
      quad_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    quad_sel <= product_sel;
    quad_list <= product_list;
    quad_word <= product_word;
  end

  for (genvar g = 0; g < 4; g++) begin : g_quad
    logic [7:0][17:0] rows;
    logic [17:0]      next_sum;
    logic [17:0]      next_carry;

    for (genvar n = 0; n < 4; n++) begin : g_row
      assign rows[2*n] = {2'b00, product_sum[4*g+n]};
      assign rows[2*n+1] = {2'b00, product_carry[4*g+n]};
    end

    ivf_probe_compress #(.WIDTH(18)) u_compress (
      .rows  (rows),
      .sum   (next_sum),
      .carry (next_carry)
    );

    always_ff @(posedge clk) begin
      quad_sum[g] <= next_sum;
      quad_carry[g] <= next_carry;
    end
  end

  logic             word_valid;
  logic             word_sel;
  logic [6:0]       word_list;
  logic [2:0]       word_index;
  logic [19:0]      word_sum;
  logic [19:0]      word_carry;
  logic [7:0][19:0] word_rows;
  logic [19:0]      next_word_sum;
  logic [19:0]      next_word_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= quad_valid;
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_word_row
    assign word_rows[2*g] = {2'b00, quad_sum[g]};
    assign word_rows[2*g+1] = {2'b00, quad_carry[g]};
  end

  ivf_probe_compress #(.WIDTH(20)) u_word_compress (
    .rows  (word_rows),
    .sum   (next_word_sum),
    .carry (next_word_carry)
  );

  always_ff @(posedge clk) begin
    word_sel <= quad_sel;
    word_list <= quad_list;
    word_index <= quad_word;
    word_sum <= next_word_sum;
    word_carry <= next_word_carry;
  end

  // ACCUMULATOR
  logic        total_valid;
  logic        total_sel;
  logic [6:0]  total_list;
  logic [22:0] total_sum;
  logic [22:0] total_carry;
  logic [22:0] held_sum;
  logic [22:0] held_carry;
  logic [22:0] partial_sum;
  logic [22:0] partial_carry;
  logic [22:0] next_total_sum;
  logic [22:0] next_total_carry;

  assign held_sum = (word_index == 3'd0) ? 23'd0 : total_sum;
  assign held_carry = (word_index == 3'd0) ? 23'd0 : total_carry;

  ivf_probe_csa #(.WIDTH(23)) u_accumulate_a (
    .a     (held_sum),
    .b     (held_carry),
    .c     ({3'b000, word_sum}),
    .sum   (partial_sum),
    .carry (partial_carry)
  );

  ivf_probe_csa #(.WIDTH(23)) u_accumulate_b (
    .a     (partial_sum),
    .b     (partial_carry),
    .c     ({3'b000, word_carry}),
    .sum   (next_total_sum),
    .carry (next_total_carry)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= word_valid & (word_index == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    total_sel <= word_sel;
    total_list <= word_list;
    if (word_valid) begin
      total_sum <= next_total_sum;
      total_carry <= next_total_carry;
    end
  end

  // DISTANCE
  // d = norm - 2 * dot is formed in 34 bits from the carry-save total. With the offset of
  // 128 * 2^15 = 2^22 in the total, d = norm + ~(2 * sum) + ~(2 * carry) + 2^23 + 2. The carry
  // chain is split over three stages of at most 13 bits, and d is saturated to signed 32 in a
  // fourth, so a huge norm ranks last instead of wrapping.
  logic [33:0] norm_row;
  logic [33:0] sum_row;
  logic [33:0] carry_row;
  logic [33:0] first_sum;
  logic [33:0] first_carry;
  logic [33:0] merged_sum;
  logic [33:0] merged_carry;

  assign norm_row = {2'b00, norm};
  assign sum_row = ~{10'd0, total_sum, 1'b0};
  assign carry_row = ~{10'd0, total_carry, 1'b0};

  ivf_probe_csa #(.WIDTH(34)) u_distance_a (
    .a     (norm_row),
    .b     (sum_row),
    .c     (carry_row),
    .sum   (first_sum),
    .carry (first_carry)
  );

  ivf_probe_csa #(.WIDTH(34)) u_distance_b (
    .a     (first_sum),
    .b     (first_carry),
    .c     (34'h0_0080_0002),
    .sum   (merged_sum),
    .carry (merged_carry)
  );

  logic        low_valid;
  logic        low_sel;
  logic [6:0]  low_list;
  logic [8:0]  low_part;       // bits 7:0 and their carry
  logic [25:0] low_sum;        // bits 33:8 still in carry-save form
  logic [25:0] low_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      low_valid <= 1'b0;
    end else begin
      low_valid <= total_valid;
    end
  end

  always_ff @(posedge clk) begin
    low_sel <= total_sel;
    low_list <= total_list;
    low_part <= {1'b0, merged_sum[7:0]} + {1'b0, merged_carry[7:0]};
    low_sum <= merged_sum[33:8];
    low_carry <= merged_carry[33:8];
  end

  logic        middle_valid;
  logic        middle_sel;
  logic [6:0]  middle_list;
  logic [21:0] middle_part;    // bits 20:0 and their carry
  logic [12:0] middle_sum;     // bits 33:21
  logic [12:0] middle_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      middle_valid <= 1'b0;
    end else begin
      middle_valid <= low_valid;
    end
  end

  always_ff @(posedge clk) begin
    middle_sel <= low_sel;
    middle_list <= low_list;
    middle_part <= {({1'b0, low_sum[12:0]} + {1'b0, low_carry[12:0]} + {13'd0, low_part[8]}), low_part[7:0]};
    middle_sum <= low_sum[25:13];
    middle_carry <= low_carry[25:13];
  end

  logic        difference_valid;
  logic        difference_sel;
  logic [6:0]  difference_list;
  logic [33:0] difference;

  always_ff @(posedge clk) begin
    if (rst) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= middle_valid;
    end
  end

  always_ff @(posedge clk) begin
    difference_sel <= middle_sel;
    difference_list <= middle_list;
    difference <= {middle_sum + middle_carry + {12'd0, middle_part[21]}, middle_part[20:0]};
  end

  logic [31:0] distance;

  always_comb begin
    if (difference[33:31] == 3'b000 || difference[33:31] == 3'b111) begin
      distance = difference[31:0];
    end else if (difference[33]) begin
      distance = 32'h8000_0000;
    end else begin
      distance = 32'h7FFF_FFFF;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      insert_valid <= 1'b0;
    end else begin
      insert_valid <= difference_valid;
    end
  end

  always_ff @(posedge clk) begin
    insert_sel <= difference_sel;
    insert_list <= difference_list;
    insert_dist <= distance;
  end

  assign insert_first = insert_list == 7'd0;
  assign insert_last = insert_list == 7'd127;

endmodule
