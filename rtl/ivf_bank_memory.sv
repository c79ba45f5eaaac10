// Cross-term and query-term memories of one table bank.
module ivf_bank_memory (
  input  logic              clk,

  input  logic              read_enable,
  input  logic              read_group,
  input  logic [7:0]        read_cross_addr,
  input  logic [5:0]        read_query_addr,

  input  logic              write_enable,
  input  logic              write_kind,
  input  logic [8:0]        write_addr,
  input  logic [511:0]      write_data,

  output logic [1:0][511:0] cross_data,
  output logic [511:0]      query_data
);

  // PORT SELECT
  // A write of either kind takes every macro of the bank for its cycle.
  logic [1:0] cross_enable;
  logic [7:0] cross_addr;
  logic       query_enable;
  logic [5:0] query_addr;

  assign cross_enable[0] = write_enable ? ~write_kind & ~write_addr[8] : read_enable & ~read_group;
  assign cross_enable[1] = write_enable ? ~write_kind & write_addr[8] : read_enable & read_group;

  assign cross_addr = write_enable ? write_addr[7:0] : read_cross_addr;
  assign query_enable = write_enable ? write_kind : read_enable;
  assign query_addr = write_enable ? write_addr[5:0] : read_query_addr;

  // CROSS TERMS
  for (genvar g = 0; g < 2; g++) begin : g_group
    for (genvar m = 0; m < 4; m++) begin : g_macro
      ivf_ram_256x128 u_ram (
        .clk   (clk),
        .ce    (cross_enable[g]),
        .we    (write_enable),
        .addr  (cross_addr),
        .wdata (write_data[128*m +: 128]),
        .rdata (cross_data[g][128*m +: 128])
      );
    end
  end

  // QUERY TERMS
  for (genvar m = 0; m < 2; m++) begin : g_query
    ivf_ram_64x256 u_ram (
      .clk   (clk),
      .ce    (query_enable),
      .we    (write_enable),
      .addr  (query_addr),
      .wdata (write_data[256*m +: 256]),
      .rdata (query_data[256*m +: 256])
    );
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (write_enable && write_kind) begin
      assert (write_addr[8:6] == 3'b000);
    end
  end

endmodule
