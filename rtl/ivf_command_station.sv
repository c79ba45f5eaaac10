// Band register that carries a table command to one bank.
module ivf_command_station #(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        command_valid,
  input  logic [1:0]  command_bank,
  input  logic [4:0]  command_list,
  input  logic [1:0]  command_slot,
  input  logic [1:0]  command_port,
  input  logic [7:0]  command_tag,   // query tag
  input  logic [31:0] command_dist,
  output logic        cmd_valid,
  output logic [4:0]  cmd_list,
  output logic [1:0]  cmd_slot,
  output logic [1:0]  cmd_port,
  output logic [15:0] cmd_tag,
  output logic [31:0] cmd_dist
);

  (* keep *) logic rst_q;  // own reset copy
  logic hit;
  logic valid_q;
  logic [7:0] query_tag;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  assign hit = command_valid & (command_bank == 2'(BANK));

  always_ff @(posedge clk) begin
    if (rst_q) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= hit;
    end
  end

  always_ff @(posedge clk) begin
    if (hit) begin
      cmd_list <= command_list;
      cmd_slot <= command_slot;
      cmd_port <= command_port;
      query_tag <= command_tag;
      cmd_dist <= command_dist;
    end
  end

  // TABLE TAG
  // The tag carries the list number after the query tag. Its bank bits are
  // this station's own and its low bits are the command's list, so neither
  // is held twice.
  assign cmd_tag = {query_tag, 1'b0, 2'(BANK), cmd_list};

  assign cmd_valid = valid_q & ~rst_q;

endmodule
