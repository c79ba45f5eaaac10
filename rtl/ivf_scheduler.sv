// List scheduler with the list-fetch register and the command register.
module ivf_scheduler (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic [3:0]  engine_id,

  // queue head
  input  logic        head_valid,
  input  logic [6:0]  head_list,
  input  logic [31:0] head_dist,
  input  logic [7:0]  head_tag,
  input  logic [1:0]  head_slot,
  output logic        pop,

  // resources
  input  logic [3:0]  slot_full,
  input  logic [3:0]  cmd_taken,    // per bank
  input  logic [3:0]  table_done,   // per port, registered at the port

  // list fetch
  output logic [63:0] lf_data,
  output logic        lf_valid,
  input  logic        lf_ready,

  // command register
  output logic        command_valid,
  output logic [1:0]  command_bank,
  output logic [4:0]  command_list,
  output logic [1:0]  command_slot,
  output logic [1:0]  command_port,
  output logic [7:0]  command_tag,  // query tag
  output logic [31:0] command_dist,

  output logic        busy          // some table issued and not yet delivered
);

  (* keep *) logic rst_q;  // own reset copy
  logic [3:0] bank_busy;
  logic [3:0] port_busy;
  logic [1:0] head_bank;
  logic port_available;
  logic [1:0] free_port;
  logic issue;
  logic handshake;

  logic lf_full;
  logic [6:0] lf_list;
  logic [7:0] lf_tag;
  logic [1:0] lf_port;
  logic [1:0] lf_slot;
  logic [31:0] lf_dist;
  logic [3:0] lf_engine;
  logic command_valid_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // ISSUE DECISION
  assign head_bank = head_list[6:5];
  assign port_available = ~&port_busy;

  always_comb begin
    free_port = 2'd3;
    for (int p = 2; p >= 0; p--) begin
      if (!port_busy[p]) begin
        free_port = 2'(p);
      end
    end
  end

  assign issue = head_valid & ~bank_busy[head_bank] & port_available & slot_full[head_slot]
               & ~lf_full & enable & ~rst_q;
  assign pop = issue;

  // BANK AND PORT OWNERSHIP
  always_ff @(posedge clk) begin
    if (rst_q) begin
      bank_busy <= 4'b0;
      port_busy <= 4'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (issue && head_bank == 2'(b)) begin
          bank_busy[b] <= 1'b1;
        end else if (cmd_taken[b]) begin
          bank_busy[b] <= 1'b0;
        end
      end
      for (int p = 0; p < 4; p++) begin
        if (issue && free_port == 2'(p)) begin
          port_busy[p] <= 1'b1;
        end else if (table_done[p]) begin
          port_busy[p] <= 1'b0;
        end
      end
    end
  end

  assign busy = |port_busy;

  // LIST-FETCH REGISTER
  always_ff @(posedge clk) begin
    if (rst_q) begin
      lf_full <= 1'b0;
    end else if (issue) begin
      lf_full <= 1'b1;
    end else if (handshake) begin
      lf_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      lf_list <= head_list;
      lf_tag <= head_tag;
      lf_port <= free_port;
      lf_slot <= head_slot;
      lf_dist <= head_dist;
      lf_engine <= engine_id;
    end
  end

  assign lf_valid = lf_full & ~rst_q;
  assign handshake = lf_valid & lf_ready;
  assign lf_data = {40'b0, lf_engine, 2'b0, lf_port, lf_tag, 1'b0, lf_list};

  // COMMAND REGISTER
  // The fields follow the list-fetch register every cycle, so lf_ready only
  // reaches the valid flop. They still hold the handshaken request for the one
  // cycle in which the command station takes them.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      command_valid_q <= 1'b0;
    end else begin
      command_valid_q <= handshake;
    end
  end

  always_ff @(posedge clk) begin
    command_bank <= lf_list[6:5];
    command_list <= lf_list[4:0];
    command_slot <= lf_slot;
    command_port <= lf_port;
    command_tag <= lf_tag;
    command_dist <= lf_dist;
  end

  assign command_valid = command_valid_q & ~rst_q;

  // CHECKS
  // The list-fetch fields load only at issue, so an offered request keeps its
  // data as long as issue never meets a full register.
  logic lf_waiting;

  always_ff @(posedge clk) begin
    lf_waiting <= lf_valid & ~lf_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      assert ((cmd_taken & ~bank_busy) == 4'b0);
      assert ((table_done & ~port_busy) == 4'b0);
      assert (!(issue && lf_full));
      assert (!lf_waiting || lf_valid);
    end
  end

endmodule
