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
  logic [3:0][3:0] read_count;               // tables of the slot read before the last cycle, modulo 16
  logic [3:0][3:0] read_late;                // [slot][bank], reads of the last cycle
  logic [3:0] term_hit;
  logic [3:0][3:0] read_hit;                 // [slot][bank]
  logic [3:0][3:0] read_known;               // tables of the slot read before this cycle
  logic [3:0][2:0] read_total;               // tables of the slot read in this cycle
  logic [3:0][4:1] read_least;               // at least that many
  logic [3:0][4:1] read_need;                // that many complete the sixteen tables
  logic [3:0] done;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // EVENTS PER SLOT
  // The bank pins arrive late, so they are counted a cycle later, and in
  // their own cycle they only meet the number of tables still needed, as
  // thresholds.
  for (genvar s = 0; s < 4; s++) begin : gen_slot
    assign term_hit[s] = term_valid & (term_slot == 2'(s));

    for (genvar b = 0; b < 4; b++) begin : gen_bank
      assign read_hit[s][b] = read_done[b] & (read_done_slot[b] == 2'(s));
    end

    assign read_known[s] = read_count[s] + 4'(read_late[s][0]) + 4'(read_late[s][1]) + 4'(read_late[s][2])
                         + 4'(read_late[s][3]);
    assign read_total[s] = 3'(read_hit[s][0]) + 3'(read_hit[s][1]) + 3'(read_hit[s][2]) + 3'(read_hit[s][3]);

    assign read_least[s][1] = |read_hit[s];
    assign read_least[s][2] = |{read_hit[s][0] & read_hit[s][1], read_hit[s][0] & read_hit[s][2],
                                read_hit[s][0] & read_hit[s][3], read_hit[s][1] & read_hit[s][2],
                                read_hit[s][1] & read_hit[s][3], read_hit[s][2] & read_hit[s][3]};
    assign read_least[s][3] = |{read_hit[s][0] & read_hit[s][1] & read_hit[s][2],
                                read_hit[s][0] & read_hit[s][1] & read_hit[s][3],
                                read_hit[s][0] & read_hit[s][2] & read_hit[s][3],
                                read_hit[s][1] & read_hit[s][2] & read_hit[s][3]};
    assign read_least[s][4] = &read_hit[s];

    for (genvar k = 1; k <= 4; k++) begin : gen_need
      assign read_need[s][k] = read_known[s] == 4'(16 - k);
    end

    assign done[s] = full_q[s] & |(read_need[s] & read_least[s]);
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
      read_late <= '0;
    end else begin
      read_late <= read_hit;
      read_count <= read_known;
      for (int s = 0; s < 4; s++) begin
        if (term_hit[s]) begin
          term_count[s] <= term_count[s] + 4'd1;
        end
        if (done[s]) begin
          free_q[s] <= 1'b1;
          full_q[s] <= 1'b0;
        end else if (term_hit[s]) begin
          free_q[s] <= 1'b0;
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
  // A slot's reads come only while it is full, so the reads that completed
  // it are counted after it is free and leave both counts at zero.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      assert ((term_hit & full_q) == 4'b0);
      for (int s = 0; s < 4; s++) begin
        assert (full_q[s] || read_hit[s] == 4'b0);
        assert (!full_q[s] || term_count[s] == 4'd0);
        assert (full_q[s] || free_q[s] || read_late[s] != 4'b0 || read_count[s] == 4'd0);
        assert ({1'b0, read_known[s]} + 5'(read_total[s]) <= 5'd16);
      end
    end
  end

endmodule
