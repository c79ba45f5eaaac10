// Request queue of commit 3e9fe82, written by formal/prove_queue.sh --reference as the proof's reference.
module ivf_request_queue_reference (
  input  logic        clk,
  input  logic        rst,

  // probe results
  input  logic        push,
  input  logic [6:0]  push_list,
  input  logic [31:0] push_dist,
  input  logic [7:0]  push_tag,
  input  logic [1:0]  push_slot,
  output logic        room,        // 16 entries free after the hand-over in progress

  // scheduler
  input  logic        pop,
  output logic        head_valid,
  output logic [6:0]  head_list,
  output logic [31:0] head_dist,
  output logic [7:0]  head_tag,
  output logic [1:0]  head_slot,

  // fill level
  output logic        empty,
  output logic [5:0]  level
);

  localparam int DEPTH = 32;
  localparam int HANDOVER = 16;

  (* keep *) logic rst_q;  // own reset copy
  logic [48:0] entry [DEPTH];
  logic [DEPTH-1:0] write_select;    // one-hot pointers
  logic [DEPTH-1:0] read_select;
  logic [48:0] head;
  logic [5:0] level_q;
  logic [5:0] level_up;
  logic [5:0] level_down;
  logic level_one;
  logic level_below_full;
  logic empty_q;
  logic full_q;
  logic room_q;
  logic [3:0] handover_index;
  logic [4:0] pending_next;
  logic [6:0] reserved_next;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // STORAGE
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_select[i]) begin
        entry[i] <= {push_slot, push_tag, push_dist, push_list};
      end
    end
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | ({49{read_select[i]}} & entry[i]);
    end
  end

  assign {head_slot, head_tag, head_dist, head_list} = head;

  // POINTERS AND FILL LEVEL
  // The pop comes late in the cycle from the scheduler, so every update that
  // depends on it is a select between values prepared from the flops.
  assign level_up = level_q + 6'(push);
  assign level_down = level_q + 6'(push) - 6'd1;
  assign level_one = (level_q == 6'd1);
  assign level_below_full = (level_q == 6'(DEPTH - 1));

  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      level_q <= 6'd0;
      empty_q <= 1'b1;
      full_q <= 1'b0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      level_q <= pop ? level_down : level_up;
      empty_q <= ~push & (empty_q | (pop & level_one));
      full_q <= ~pop & (full_q | (push & level_below_full));
    end
  end

  // ROOM FOR A HAND-OVER
  // A hand-over is always 16 consecutive results, so the results still to come
  // are reserved as soon as the first one arrives. A pop in the same cycle is
  // left out, which only delays the flag by a cycle.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      handover_index <= 4'd0;
    end else if (push) begin
      handover_index <= handover_index + 4'd1;
    end
  end

  assign pending_next = push ? 5'(4'd15 - handover_index) : 5'd0;
  assign reserved_next = 7'(level_up) + 7'(pending_next);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      room_q <= 1'b0;
    end else begin
      room_q <= (reserved_next <= 7'(DEPTH - HANDOVER));
    end
  end

  assign room = room_q & ~rst_q;
  assign head_valid = ~empty_q & ~rst_q;
  assign empty = empty_q;
  assign level = level_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      assert (!(push && full_q));
      assert (!(pop && empty_q));
    end
  end

endmodule
