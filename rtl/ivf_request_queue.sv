// Request queue of list results between the probe and the scheduler.
module ivf_request_queue (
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
  logic [1:0] head_bank_q;           // head_list[6:5]
  logic [1:0] head_slot_q;
  logic [1:0] after_bank;
  logic [1:0] after_slot;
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

  assign head_list = {head_bank_q, head[4:0]};
  assign head_dist = head[38:7];
  assign head_tag = head[46:39];
  assign head_slot = head_slot_q;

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

  // HEAD BANK AND SLOT
  // The scheduler's issue decision reads these two fields from flops, so the
  // 32:1 head select is off the path into its gate enables. A pop loads the
  // entry after the head, or at level one the push inputs, which hold the new
  // head if there is one. An empty queue follows the push inputs.
  // The copy is reset although no output needs it, because clock gating passes
  // over flops with a synchronous reset. The late pop then stays at D inputs
  // instead of becoming a gate enable.
  always_comb begin
    after_bank = '0;
    after_slot = '0;
    for (int i = 0; i < DEPTH; i++) begin
      after_bank = after_bank | ({2{read_select[(i + DEPTH - 1) % DEPTH]}} & entry[i][6:5]);
      after_slot = after_slot | ({2{read_select[(i + DEPTH - 1) % DEPTH]}} & entry[i][48:47]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      head_bank_q <= 2'd0;
      head_slot_q <= 2'd0;
    end else if (pop) begin
      head_bank_q <= level_one ? push_list[6:5] : after_bank;
      head_slot_q <= level_one ? push_slot : after_slot;
    end else if (empty_q) begin
      head_bank_q <= push_list[6:5];
      head_slot_q <= push_slot;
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
      assert (empty_q || head_bank_q == head[6:5]);
      assert (empty_q || head_slot_q == head[48:47]);
    end
  end

endmodule
