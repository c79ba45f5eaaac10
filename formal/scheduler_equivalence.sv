// Miter of the request queue and the scheduler against the reference queue and the same scheduler.
module scheduler_equivalence (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic [3:0]  engine_id,
  input  logic        push,
  input  logic [6:0]  push_list,
  input  logic [31:0] push_dist,
  input  logic [7:0]  push_tag,
  input  logic [1:0]  push_slot,
  input  logic [3:0]  slot_full,
  input  logic [3:0]  cmd_taken,
  input  logic [3:0]  table_done,
  input  logic        lf_ready
);

  localparam int DEPTH = 32;

  typedef struct packed {
    logic        room;
    logic        empty;
    logic [5:0]  level;
    logic        pop;
    logic [63:0] lf_data;
    logic        lf_valid;
    logic        command_valid;
    logic [1:0]  command_bank;
    logic [4:0]  command_list;
    logic [1:0]  command_slot;
    logic [1:0]  command_port;
    logic [7:0]  command_tag;
    logic [31:0] command_dist;
    logic        busy;
  } outputs_t;

  outputs_t reference_out;
  outputs_t design_out;

  logic        reference_head_valid;
  logic [6:0]  reference_head_list;
  logic [31:0] reference_head_dist;
  logic [7:0]  reference_head_tag;
  logic [1:0]  reference_head_slot;

  logic        queue_head_valid;
  logic [6:0]  queue_head_list;
  logic [31:0] queue_head_dist;
  logic [7:0]  queue_head_tag;
  logic [1:0]  queue_head_slot;

  logic started = 1'b0;
  logic [DEPTH-1:0] occupied;

  // REFERENCE SIDE
  ivf_request_queue_reference u_reference (
    .clk        (clk),
    .rst        (rst),
    .push       (push),
    .push_list  (push_list),
    .push_dist  (push_dist),
    .push_tag   (push_tag),
    .push_slot  (push_slot),
    .room       (reference_out.room),
    .pop        (reference_out.pop),
    .head_valid (reference_head_valid),
    .head_list  (reference_head_list),
    .head_dist  (reference_head_dist),
    .head_tag   (reference_head_tag),
    .head_slot  (reference_head_slot),
    .empty      (reference_out.empty),
    .level      (reference_out.level)
  );

  ivf_scheduler u_reference_scheduler (
    .clk           (clk),
    .rst           (rst),
    .enable        (enable),
    .engine_id     (engine_id),
    .head_valid    (reference_head_valid),
    .head_list     (reference_head_list),
    .head_dist     (reference_head_dist),
    .head_tag      (reference_head_tag),
    .head_slot     (reference_head_slot),
    .pop           (reference_out.pop),
    .slot_full     (slot_full),
    .cmd_taken     (cmd_taken),
    .table_done    (table_done),
    .lf_data       (reference_out.lf_data),
    .lf_valid      (reference_out.lf_valid),
    .lf_ready      (lf_ready),
    .command_valid (reference_out.command_valid),
    .command_bank  (reference_out.command_bank),
    .command_list  (reference_out.command_list),
    .command_slot  (reference_out.command_slot),
    .command_port  (reference_out.command_port),
    .command_tag   (reference_out.command_tag),
    .command_dist  (reference_out.command_dist),
    .busy          (reference_out.busy)
  );

  // DESIGN SIDE
  ivf_request_queue u_queue (
    .clk        (clk),
    .rst        (rst),
    .push       (push),
    .push_list  (push_list),
    .push_dist  (push_dist),
    .push_tag   (push_tag),
    .push_slot  (push_slot),
    .room       (design_out.room),
    .pop        (design_out.pop),
    .head_valid (queue_head_valid),
    .head_list  (queue_head_list),
    .head_dist  (queue_head_dist),
    .head_tag   (queue_head_tag),
    .head_slot  (queue_head_slot),
    .empty      (design_out.empty),
    .level      (design_out.level)
  );

  ivf_scheduler u_scheduler (
    .clk           (clk),
    .rst           (rst),
    .enable        (enable),
    .engine_id     (engine_id),
    .head_valid    (queue_head_valid),
    .head_list     (queue_head_list),
    .head_dist     (queue_head_dist),
    .head_tag      (queue_head_tag),
    .head_slot     (queue_head_slot),
    .pop           (design_out.pop),
    .slot_full     (slot_full),
    .cmd_taken     (cmd_taken),
    .table_done    (table_done),
    .lf_data       (design_out.lf_data),
    .lf_valid      (design_out.lf_valid),
    .lf_ready      (lf_ready),
    .command_valid (design_out.command_valid),
    .command_bank  (design_out.command_bank),
    .command_list  (design_out.command_list),
    .command_slot  (design_out.command_slot),
    .command_port  (design_out.command_port),
    .command_tag   (design_out.command_tag),
    .command_dist  (design_out.command_dist),
    .busy          (design_out.busy)
  );

  function automatic logic [DEPTH-1:0] rotate(logic [DEPTH-1:0] select, logic [5:0] steps);
    logic [2*DEPTH-1:0] doubled;
    doubled = {select, select} << steps;
    return doubled[2*DEPTH-1:DEPTH];
  endfunction

  function automatic logic one_hot(logic [DEPTH-1:0] select);
    return (select != '0) && ((select & (select - DEPTH'(1))) == '0);
  endfunction

  // RESET AND INPUT RULES
  // Every reset copy is high in the first cycle, and the two schedulers, being
  // the same module, start with the same contents in their registers without
  // reset. The rules on push, cmd_taken and table_done are the checks of the
  // reference side. The pop is the scheduler's and is not constrained.
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (u_reference.rst_q);
      assume (u_queue.rst_q);
      assume (u_reference_scheduler.rst_q);
      assume (u_scheduler.rst_q);
      assume (u_scheduler.lf_list == u_reference_scheduler.lf_list);
      assume (u_scheduler.lf_tag == u_reference_scheduler.lf_tag);
      assume (u_scheduler.lf_port == u_reference_scheduler.lf_port);
      assume (u_scheduler.lf_slot == u_reference_scheduler.lf_slot);
      assume (u_scheduler.lf_dist == u_reference_scheduler.lf_dist);
      assume (u_scheduler.lf_engine == u_reference_scheduler.lf_engine);
      assume (u_scheduler.command_bank == u_reference_scheduler.command_bank);
      assume (u_scheduler.command_list == u_reference_scheduler.command_list);
      assume (u_scheduler.command_slot == u_reference_scheduler.command_slot);
      assume (u_scheduler.command_port == u_reference_scheduler.command_port);
      assume (u_scheduler.command_tag == u_reference_scheduler.command_tag);
      assume (u_scheduler.command_dist == u_reference_scheduler.command_dist);
      assume (u_scheduler.lf_waiting == u_reference_scheduler.lf_waiting);
    end
    if (!u_reference.rst_q) begin
      assume (!(push && u_reference.full_q));
    end
    if (!u_reference_scheduler.rst_q) begin
      assume ((cmd_taken & ~u_reference_scheduler.bank_busy) == 4'b0);
      assume ((table_done & ~u_reference_scheduler.port_busy) == 4'b0);
    end
  end

  // OUTPUTS
  // Every output of the scheduler, and the queue's outputs that leave the
  // pair, are compared in every cycle.
  always_comb begin
    if (started) begin
      assert (design_out == reference_out);
    end
  end

  // INVARIANTS
  // The queue's invariants as in the queue's own proof, and equal state in
  // both schedulers.
  always_comb begin
    occupied = '0;
    for (int j = 0; j < DEPTH; j++) begin
      if (6'(j) < u_reference.level_q) begin
        occupied = occupied | rotate(u_reference.read_select, 6'(j));
      end
    end
  end

  always_comb begin
    if (started) begin
      assert (one_hot(u_reference.read_select));
      assert (u_reference.write_select == rotate(u_reference.read_select, u_reference.level_q));
      assert (u_reference.level_q <= 6'(DEPTH));
      assert (u_reference.empty_q == (u_reference.level_q == 6'd0));
      assert (u_reference.full_q == (u_reference.level_q == 6'(DEPTH)));

      assert (u_queue.rst_q == u_reference.rst_q);
      assert (u_queue.write_select == u_reference.write_select);
      assert (u_queue.read_select == u_reference.read_select);
      assert (u_queue.level_q == u_reference.level_q);
      assert (u_queue.empty_q == u_reference.empty_q);
      assert (u_queue.full_q == u_reference.full_q);
      assert (u_queue.room_q == u_reference.room_q);
      assert (u_queue.handover_index == u_reference.handover_index);
      for (int i = 0; i < DEPTH; i++) begin
        if (occupied[i]) begin
          assert (u_queue.entry[i] == u_reference.entry[i]);
        end
      end

      assert (u_scheduler.rst_q == u_reference_scheduler.rst_q);
      assert (u_scheduler.bank_busy == u_reference_scheduler.bank_busy);
      assert (u_scheduler.port_busy == u_reference_scheduler.port_busy);
      assert (u_scheduler.lf_full == u_reference_scheduler.lf_full);
      assert (u_scheduler.lf_list == u_reference_scheduler.lf_list);
      assert (u_scheduler.lf_tag == u_reference_scheduler.lf_tag);
      assert (u_scheduler.lf_port == u_reference_scheduler.lf_port);
      assert (u_scheduler.lf_slot == u_reference_scheduler.lf_slot);
      assert (u_scheduler.lf_dist == u_reference_scheduler.lf_dist);
      assert (u_scheduler.lf_engine == u_reference_scheduler.lf_engine);
      assert (u_scheduler.command_valid_q == u_reference_scheduler.command_valid_q);
      assert (u_scheduler.command_bank == u_reference_scheduler.command_bank);
      assert (u_scheduler.command_list == u_reference_scheduler.command_list);
      assert (u_scheduler.command_slot == u_reference_scheduler.command_slot);
      assert (u_scheduler.command_port == u_reference_scheduler.command_port);
      assert (u_scheduler.command_tag == u_reference_scheduler.command_tag);
      assert (u_scheduler.command_dist == u_reference_scheduler.command_dist);
      assert (u_scheduler.lf_waiting == u_reference_scheduler.lf_waiting);
    end
  end

endmodule
