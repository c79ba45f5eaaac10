// Result buffer: holds one query's 16 nearest lists and hands them over nearest first.
module ivf_probe_result (
  input  logic              clk,
  input  logic              rst,
  input  logic              copy,
  input  logic [15:0][6:0]  rank_list,
  input  logic [15:0][31:0] rank_dist,
  input  logic [7:0]        rank_tag,
  input  logic [1:0]        rank_slot,
  input  logic              terms_written,   // all term beats of the held query are out
  input  logic              queue_room,
  output logic              full,
  output logic [1:0]        held_slot,
  output logic              send_start,
  output logic              res_valid,
  output logic [6:0]        res_list,
  output logic [31:0]       res_dist,
  output logic [7:0]        res_tag,
  output logic [1:0]        res_slot
);

  logic [15:0][6:0]  held_list;
  logic [15:0][31:0] held_dist;
  logic [7:0]        held_tag;
  logic              sending;
  logic [3:0]        sent;

  // HAND-OVER CONTROL
  assign send_start = full & ~sending & terms_written & queue_room;

  always_ff @(posedge clk) begin
    if (rst) begin
      full <= 1'b0;
      sending <= 1'b0;
      sent <= 4'd0;
    end else if (copy) begin
      full <= 1'b1;
    end else if (send_start) begin
      sending <= 1'b1;
      sent <= 4'd0;
    end else if (sending) begin
      sent <= sent + 4'd1;
      if (sent == 4'd15) begin
        sending <= 1'b0;
        full <= 1'b0;
      end
    end
  end

  // RESULT SHIFT REGISTER
  always_ff @(posedge clk) begin
    if (copy) begin
      held_list <= rank_list;
      held_dist <= rank_dist;
      held_tag <= rank_tag;
      held_slot <= rank_slot;
    end else if (sending) begin
      held_list <= {7'd0, held_list[15:1]};
      held_dist <= {32'd0, held_dist[15:1]};
    end
  end

  assign res_valid = sending & ~rst;
  assign res_list = held_list[0];
  assign res_dist = held_dist[0];
  assign res_tag = held_tag;
  assign res_slot = held_slot;

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) !$rose(sending) || $past(queue_room));
  assert property (@(posedge clk) disable iff (rst) !(copy && full));

endmodule
