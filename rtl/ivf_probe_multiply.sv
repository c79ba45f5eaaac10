// Signed INT8 multiplier with a carry-save result offset by 2^15.
module ivf_probe_multiply (
  input  logic [7:0]  a,
  input  logic [7:0]  b,
  output logic [15:0] sum,
  output logic [15:0] carry
);

  // PARTIAL PRODUCTS
  // Baugh-Wooley rows with the inverted sign terms. Their constant is 2^8 - 2^15, and the offset
  // of 2^15 cancels its negative part, so every row is a non-negative number and sum + carry
  // equals a*b + 2^15 exactly. The two rows can then be widened with zeros.
  logic [7:0][15:0] rows;
  logic [15:0]      offset;

  assign offset = 16'h0100;

  for (genvar i = 0; i < 7; i++) begin : g_row
    logic [7:0] bits;

    assign bits = {~(a[i] & b[7]), {7{a[i]}} & b[6:0]};

    if (i == 0) begin : g_offset
      assign rows[i] = {8'd0, bits} | offset;
    end else begin : g_shift
      assign rows[i] = {8'd0, bits} << i;
    end
  end

  assign rows[7] = {1'b0, a[7] & b[7], ~({7{a[7]}} & b[6:0]), 7'd0};

  // REDUCTION
  ivf_probe_compress #(.WIDTH(16)) u_compress (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
