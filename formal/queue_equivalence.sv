// Miter of the request queue against its reference, for the equivalence proof.
module queue_equivalence (
  input  logic        clk,
  input  logic        rst,
  input  logic        push,
  input  logic [6:0]  push_list,
  input  logic [31:0] push_dist,
  input  logic [7:0]  push_tag,
  input  logic [1:0]  push_slot,
  input  logic        pop
);

  localparam int DEPTH = 32;

  logic        reference_room;
  logic        reference_head_valid;
  logic [6:0]  reference_head_list;
  logic [31:0] reference_head_dist;
  logic [7:0]  reference_head_tag;
  logic [1:0]  reference_head_slot;
  logic        reference_empty;
  logic [5:0]  reference_level;

  logic        queue_room;
  logic        queue_head_valid;
  logic [6:0]  queue_head_list;
  logic [31:0] queue_head_dist;
  logic [7:0]  queue_head_tag;
  logic [1:0]  queue_head_slot;
  logic        queue_empty;
  logic [5:0]  queue_level;

  logic started = 1'b0;
  logic [DEPTH-1:0] occupied;

  ivf_request_queue_reference u_reference (
    .clk        (clk),
    .rst        (rst),
    .push       (push),
    .push_list  (push_list),
    .push_dist  (push_dist),
    .push_tag   (push_tag),
    .push_slot  (push_slot),
    .room       (reference_room),
    .pop        (pop),
    .head_valid (reference_head_valid),
    .head_list  (reference_head_list),
    .head_dist  (reference_head_dist),
    .head_tag   (reference_head_tag),
    .head_slot  (reference_head_slot),
    .empty      (reference_empty),
    .level      (reference_level)
  );

  ivf_request_queue u_queue (
    .clk        (clk),
    .rst        (rst),
    .push       (push),
    .push_list  (push_list),
    .push_dist  (push_dist),
    .push_tag   (push_tag),
    .push_slot  (push_slot),
    .room       (queue_room),
    .pop        (pop),
    .head_valid (queue_head_valid),
    .head_list  (queue_head_list),
    .head_dist  (queue_head_dist),
    .head_tag   (queue_head_tag),
    .head_slot  (queue_head_slot),
    .empty      (queue_empty),
    .level      (queue_level)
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
  // Both reset copies are high in the first cycle, as after rst in the cycle
  // before it, so the queues' own checks start from a reset state. Reset may
  // come again at any later cycle. The rules on push and pop are the checks
  // of the reference.
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (u_reference.rst_q);
      assume (u_queue.rst_q);
    end
    if (!u_reference.rst_q) begin
      assume (!(push && u_reference.full_q));
      assume (!(pop && u_reference.empty_q));
    end
  end

  // OUTPUTS
  // The head fields are compared while the head is valid. The entries have no
  // reset, so an empty queue shows whatever its head entry last held.
  always_comb begin
    if (started) begin
      assert (queue_room == reference_room);
      assert (queue_head_valid == reference_head_valid);
      assert (queue_empty == reference_empty);
      assert (queue_level == reference_level);
      if (reference_head_valid) begin
        assert (queue_head_list == reference_head_list);
        assert (queue_head_dist == reference_head_dist);
        assert (queue_head_tag == reference_head_tag);
        assert (queue_head_slot == reference_head_slot);
      end
    end
  end

  // INVARIANTS
  // The induction needs the pointers of the reference to be consistent and the
  // state of both copies to be equal, the entries wherever they are occupied.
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
    end
  end

endmodule
