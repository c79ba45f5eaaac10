// Band register of the bank write bus, shared by all four banks.
module ivf_write_bus (
  input  logic         clk,
  input  logic         rst,
  input  logic [3:0]   in_en,
  input  logic         in_kind,
  input  logic [8:0]   in_addr,
  input  logic [511:0] in_data,
  output logic [3:0]   out_en,
  output logic         out_kind,
  output logic [8:0]   out_addr,
  output logic [511:0] out_data
);

  (* keep *) logic rst_q;  // own reset copy
  logic [3:0] en_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // ENABLES
  // They clear on the reset input too, a cycle ahead of the local copy, so
  // they reach the banks with no reset term after the register.
  always_ff @(posedge clk) begin
    if (rst || rst_q) begin
      en_q <= 4'b0;
    end else begin
      en_q <= in_en;
    end
  end

  // SHARED FIELDS
  always_ff @(posedge clk) begin
    if (|in_en) begin
      out_kind <= in_kind;
      out_addr <= in_addr;
      out_data <= in_data;
    end
  end

  assign out_en = en_q;

endmodule
