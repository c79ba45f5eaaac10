// Sorted array of the 16 nearest lists, one insertion every 8 cycles.
module ivf_probe_rank (
  input  logic              clk,
  input  logic              rst,
  input  logic              insert_valid,
  input  logic              insert_first,
  input  logic              insert_last,
  input  logic [6:0]        insert_list,
  input  logic [31:0]       insert_dist,
  input  logic [7:0]        insert_tag,
  input  logic [1:0]        insert_slot,
  input  logic              copy,
  output logic              complete,       // last insertion of a query applied
  output logic              done,
  output logic [15:0][6:0]  rank_list,
  output logic [15:0][31:0] rank_dist,
  output logic [7:0]        rank_tag,
  output logic [1:0]        rank_slot
);

  logic [15:0] entry_valid;
  logic [15:0] current;        // entry belongs to this query
  logic [15:0] keep;           // entry stays ahead of the new one

  // COMPARE
  // Lists arrive in ascending order, so an entry with an equal distance stays ahead of the new
  // one. The comparison is registered and applied a cycle later, which is safe because the
  // array changes only every 8 cycles.
  assign current = insert_first ? 16'd0 : entry_valid;

  for (genvar i = 0; i < 16; i++) begin : g_compare
    assign keep[i] = current[i] & ($signed(rank_dist[i]) <= $signed(insert_dist));
  end

  logic        apply_valid;
  logic        apply_first;
  logic        apply_last;
  logic [15:0] apply_keep;
  logic [15:0] apply_current;
  logic [6:0]  apply_list;
  logic [31:0] apply_dist;

  always_ff @(posedge clk) begin
    if (rst) begin
      apply_valid <= 1'b0;
    end else begin
      apply_valid <= insert_valid;
    end
  end

  always_ff @(posedge clk) begin
    apply_first <= insert_first;
    apply_last <= insert_last;
    apply_keep <= keep;
    apply_current <= current;
    apply_list <= insert_list;
    apply_dist <= insert_dist;
  end

  // SHIFT AND INSERT
  logic [15:0]       take_new;
  logic [15:0][6:0]  shifted_list;
  logic [15:0][31:0] shifted_dist;

  assign take_new = {apply_keep[14:0], 1'b1};
  assign shifted_list = {rank_list[14:0], 7'd0};
  assign shifted_dist = {rank_dist[14:0], 32'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 16'd0;
    end else if (apply_valid) begin
      entry_valid <= {apply_current[14:0], 1'b1} | apply_current;
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (apply_valid && !apply_keep[i]) begin
        rank_list[i] <= take_new[i] ? apply_list : shifted_list[i];
        rank_dist[i] <= take_new[i] ? apply_dist : shifted_dist[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (insert_valid && insert_first) begin
      rank_tag <= insert_tag;
      rank_slot <= insert_slot;
    end
  end

  // COMPLETION
  assign complete = apply_valid & apply_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else if (complete) begin
      done <= 1'b1;
    end else if (copy) begin
      done <= 1'b0;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) !(insert_valid && (done || apply_valid)));

endmodule
