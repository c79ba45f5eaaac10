// Reduces eight rows to a sum row and a carry row in four carry-save levels.
module ivf_probe_compress #(
  parameter int WIDTH = 16
) (
  input  logic [7:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  logic [WIDTH-1:0] sum_a;
  logic [WIDTH-1:0] carry_a;
  logic [WIDTH-1:0] sum_b;
  logic [WIDTH-1:0] carry_b;
  logic [WIDTH-1:0] sum_c;
  logic [WIDTH-1:0] carry_c;
  logic [WIDTH-1:0] sum_d;
  logic [WIDTH-1:0] carry_d;
  logic [WIDTH-1:0] sum_e;
  logic [WIDTH-1:0] carry_e;

  // LEVEL 1: eight rows to six
  ivf_probe_csa #(.WIDTH(WIDTH)) u_level1a (
    .a     (rows[0]),
    .b     (rows[1]),
    .c     (rows[2]),
    .sum   (sum_a),
    .carry (carry_a)
  );

  ivf_probe_csa #(.WIDTH(WIDTH)) u_level1b (
    .a     (rows[3]),
    .b     (rows[4]),
    .c     (rows[5]),
    .sum   (sum_b),
    .carry (carry_b)
  );

  // LEVEL 2: six rows to four
  ivf_probe_csa #(.WIDTH(WIDTH)) u_level2a (
    .a     (sum_a),
    .b     (carry_a),
    .c     (sum_b),
    .sum   (sum_c),
    .carry (carry_c)
  );

  ivf_probe_csa #(.WIDTH(WIDTH)) u_level2b (
    .a     (carry_b),
    .b     (rows[6]),
    .c     (rows[7]),
    .sum   (sum_d),
    .carry (carry_d)
  );

  // LEVEL 3: four rows to three
  ivf_probe_csa #(.WIDTH(WIDTH)) u_level3 (
    .a     (sum_c),
    .b     (carry_c),
    .c     (sum_d),
    .sum   (sum_e),
    .carry (carry_e)
  );

  // LEVEL 4: three rows to two
  ivf_probe_csa #(.WIDTH(WIDTH)) u_level4 (
    .a     (sum_e),
    .b     (carry_e),
    .c     (carry_d),
    .sum   (sum),
    .carry (carry)
  );

endmodule
