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

  (* keep *) logic rst_q;  // own reset copy
  logic [3:0] free_q;
  logic [3:0] full_q;
  logic [3:0][3:0] term_count;               // beats of the slot, modulo 16
  logic [3:0][3:0] read_count;               // tables of the slot read, modulo 16
  logic [3:0] term_hit;
  logic [3:0][3:0] read_hit;                 // [slot][bank]
  logic [3:0][2:0] read_total;               // tables of the slot read in this cycle
  logic [3:0][4:0] read_exact;               // the same, one-hot
  logic [3:0][4:0][3:0] read_sum;            // read_count plus each possible number
  logic [3:0][4:0] read_last;                // that number completes the sixteen tables
  logic [3:0][3:0] read_next;
  logic [3:0] done;
  logic [3:0] reads_seen;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // EVENTS PER SLOT
  // The bank pins arrive late, so the number of reads is decoded one-hot and
  // only selects among sums and completion flags formed from the counts.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      term_hit[s] = term_valid & (term_slot == 2'(s));
      for (int b = 0; b < 4; b++) begin
        read_hit[s][b] = read_done[b] & (read_done_slot[b] == 2'(s));
      end
      read_total[s] = 3'(read_hit[s][0]) + 3'(read_hit[s][1]) + 3'(read_hit[s][2]) + 3'(read_hit[s][3]);
      for (int k = 0; k <= 4; k++) begin
        read_exact[s][k] = read_total[s] == 3'(k);
      end
      read_next[s] = '0;
      done[s] = 1'b0;
      for (int k = 0; k <= 4; k++) begin
        read_sum[s][k] = read_count[s] + 4'(k);
        read_last[s][k] = k > 0 && read_count[s] == 4'(16 - k);
        read_next[s] |= read_sum[s][k] & {4{read_exact[s][k]}};
        done[s] |= read_last[s][k] & read_exact[s][k];
      end
      done[s] &= full_q[s];
      reads_seen[s] = ~read_exact[s][0];
    end
  end

  // SLOT STATE
  // A slot is free until its first term beat, full after sixteen, and free
  // again once all sixteen tables of its query have been read. Both counts
  // wrap to zero with their sixteenth event, so neither is cleared. The state
  // also clears on the reset input, so the outputs are low in every cycle of
  // the local reset.
  always_ff @(posedge clk) begin
    if (rst || rst_q) begin
      free_q <= 4'hF;
      full_q <= 4'h0;
      term_count <= '0;
      read_count <= '0;
    end else begin
      read_count <= read_next;
      for (int s = 0; s < 4; s++) begin
        if (done[s]) begin
          free_q[s] <= 1'b1;
          full_q[s] <= 1'b0;
        end else if (term_hit[s]) begin
          free_q[s] <= 1'b0;
          term_count[s] <= term_count[s] + 4'd1;
          if (term_count[s] == 4'd15) begin
            full_q[s] <= 1'b1;
          end
        end
      end
    end
  end

  assign slot_free = free_q & ~{4{rst_q}};
  assign slot_full = full_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      assert ((term_hit & full_q) == 4'b0);
      for (int s = 0; s < 4; s++) begin
        assert (full_q[s] || !reads_seen[s]);
        assert (!full_q[s] || term_count[s] == 4'd0);
        assert ({1'b0, read_count[s]} + 5'(read_total[s]) <= 5'd16);
      end
    end
  end

endmodule
