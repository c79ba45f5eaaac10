// Query-slot tracker: term beats written and tables read per slot.
module ivf_slot_tracker (
  input  logic            clk,
  input  logic            rst,
  input  logic            term_valid,       // query-term beat on the band write bus
  input  logic [1:0]      term_slot,
  input  logic [3:0]      read_done,        // per bank
  input  logic [3:0][1:0] read_done_slot,
  output logic [3:0]      slot_free,        // to the probe
  output logic [3:0]      slot_full         // to the scheduler
);

  localparam int BEATS = 16;
  localparam int TABLES = 16;

  (* keep *) logic rst_q;  // own reset copy
  logic [3:0] free_q;
  logic [3:0] full_q;
  logic [3:0][4:0] term_count;
  logic [3:0][4:0] read_count;
  logic [3:0] term_hit;
  logic [3:0][2:0] reads;
  logic [3:0][4:0] read_next;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // EVENTS PER SLOT
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      term_hit[s] = term_valid & (term_slot == 2'(s));
      reads[s] = 3'd0;
      for (int b = 0; b < 4; b++) begin
        reads[s] = reads[s] + 3'(read_done[b] && read_done_slot[b] == 2'(s));
      end
      read_next[s] = read_count[s] + 5'(reads[s]);
    end
  end

  // SLOT STATE
  // A slot is free until its first term beat, full after sixteen, and free
  // again once all sixteen tables of its query have been read.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      free_q <= 4'hF;
      full_q <= 4'h0;
      term_count <= '0;
      read_count <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (full_q[s] && read_next[s] == 5'(TABLES)) begin
          free_q[s] <= 1'b1;
          full_q[s] <= 1'b0;
          term_count[s] <= 5'd0;
          read_count[s] <= 5'd0;
        end else begin
          read_count[s] <= read_next[s];
          if (term_hit[s]) begin
            free_q[s] <= 1'b0;
            term_count[s] <= term_count[s] + 5'd1;
            if (term_count[s] == 5'(BEATS - 1)) begin
              full_q[s] <= 1'b1;
            end
          end
        end
      end
    end
  end

  assign slot_free = free_q & ~{4{rst_q}};
  assign slot_full = full_q & ~{4{rst_q}};

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      assert ((term_hit & full_q) == 4'b0);
      for (int s = 0; s < 4; s++) begin
        assert (full_q[s] || reads[s] == 3'd0);
        assert (read_next[s] <= 5'(TABLES));
      end
    end
  end

endmodule
