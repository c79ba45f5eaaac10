// Probe partition: coarse distances, 16 nearest lists, query terms and index loading.
module ivf_probe (
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,
  input  logic [255:0] qry_data,
  input  logic [7:0]   qry_tag,
  input  logic         qry_valid,
  output logic         qry_ready,
  input  logic [255:0] idx_data,
  input  logic [15:0]  idx_addr,
  input  logic         idx_valid,
  output logic         idx_ready,
  input  logic         queue_room,
  output logic         res_valid,
  output logic [6:0]   res_list,
  output logic [31:0]  res_dist,
  output logic [7:0]   res_tag,
  output logic [1:0]   res_slot,
  input  logic [3:0]   slot_free,
  output logic [3:0]   wr_en,
  output logic         wr_kind,
  output logic [8:0]   wr_addr,
  output logic [511:0] wr_data,
  output logic         busy,
  output logic         query_beat,   // a query beat was taken, one cycle late
  output logic         index_beat,   // an index beat was taken, one cycle late
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // RESET AND ENABLE
  logic rst_q;
  logic enable_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= enable;
    end
  end

  // INTAKE
  logic               idx_accept;
  logic               index_busy;
  logic               index_last;
  logic               core_busy;
  logic               intake_busy;
  logic [1:0]         release_buffer;
  logic [1:0][1023:0] buffer_data;
  logic [1:0][7:0]    buffer_tag;
  logic [1:0][1:0]    buffer_slot;
  logic [1:0]         buffer_full;

  ivf_probe_intake u_intake (
    .clk            (clk),
    .rst            (rst_q),
    .enable         (enable_q),
    .qry_data       (qry_data),
    .qry_tag        (qry_tag),
    .qry_valid      (qry_valid),
    .qry_ready      (qry_ready),
    .idx_valid      (idx_valid),
    .idx_ready      (idx_ready),
    .idx_accept     (idx_accept),
    .index_busy     (index_busy),
    .index_last     (index_last),
    .core_busy      (core_busy),
    .release_buffer (release_buffer),
    .buffer_data    (buffer_data),
    .buffer_tag     (buffer_tag),
    .buffer_slot    (buffer_slot),
    .buffer_full    (buffer_full),
    .intake_busy    (intake_busy)
  );

  // INDEX DECODE
  logic [3:0]   index_centroid_we;
  logic [7:0]   index_centroid_addr;
  logic [127:0] index_centroid_wdata;
  logic         index_norm_we;
  logic [7:0]   index_norm_addr;
  logic [31:0]  index_norm_wdata;
  logic         index_codebook_we;
  logic [7:0]   index_codebook_addr;
  logic [63:0]  index_codebook_wdata;
  logic         cross_valid;
  logic [1:0]   cross_bank;
  logic [8:0]   cross_addr;
  logic [511:0] cross_data;

  ivf_probe_index u_index (
    .clk            (clk),
    .rst            (rst_q),
    .idx_accept     (idx_accept),
    .idx_addr       (idx_addr),
    .idx_data       (idx_data),
    .busy           (index_busy),
    .last           (index_last),
    .centroid_we    (index_centroid_we),
    .centroid_addr  (index_centroid_addr),
    .centroid_wdata (index_centroid_wdata),
    .norm_we        (index_norm_we),
    .norm_addr      (index_norm_addr),
    .norm_wdata     (index_norm_wdata),
    .codebook_we    (index_codebook_we),
    .codebook_addr  (index_codebook_addr),
    .codebook_wdata (index_codebook_wdata),
    .cross_valid    (cross_valid),
    .cross_bank     (cross_bank),
    .cross_addr     (cross_addr),
    .cross_data     (cross_data)
  );

  // DOT PHASE
  logic              dot_start;
  logic              dot_sel;
  logic              dot_active;
  logic              dot_final;
  logic              dot_passed;
  logic              dot_passed_sel;
  logic              dot_released;
  logic              dot_released_sel;
  logic [3:0]        dot_centroid_ce;
  logic [7:0]        dot_centroid_addr;
  logic [3:0][127:0] centroid_rdata;
  logic              dot_norm_ce;
  logic [7:0]        dot_norm_addr;
  logic [31:0]       norm_rdata;
  logic              insert_valid;
  logic              insert_first;
  logic              insert_last;
  logic              insert_sel;
  logic [6:0]        insert_list;
  logic [31:0]       insert_dist;

  ivf_probe_dot u_dot (
    .clk            (clk),
    .rst            (rst_q),
    .start          (dot_start),
    .start_sel      (dot_sel),
    .buffer_data    (buffer_data),
    .active         (dot_active),
    .final_read     (dot_final),
    .passed         (dot_passed),
    .passed_sel     (dot_passed_sel),
    .released       (dot_released),
    .released_sel   (dot_released_sel),
    .centroid_ce    (dot_centroid_ce),
    .centroid_addr  (dot_centroid_addr),
    .centroid_rdata (centroid_rdata),
    .norm_ce        (dot_norm_ce),
    .norm_addr      (dot_norm_addr),
    .norm_rdata     (norm_rdata),
    .insert_valid   (insert_valid),
    .insert_first   (insert_first),
    .insert_last    (insert_last),
    .insert_sel     (insert_sel),
    .insert_list    (insert_list),
    .insert_dist    (insert_dist)
  );

  // RANKING
  logic              rank_complete;
  logic              rank_done;
  logic              rank_copy;
  logic [15:0][6:0]  rank_list;
  logic [15:0][31:0] rank_dist;
  logic [7:0]        rank_tag;
  logic [1:0]        rank_slot;

  ivf_probe_rank u_rank (
    .clk          (clk),
    .rst          (rst_q),
    .insert_valid (insert_valid),
    .insert_first (insert_first),
    .insert_last  (insert_last),
    .insert_list  (insert_list),
    .insert_dist  (insert_dist),
    .insert_tag   (buffer_tag[insert_sel]),
    .insert_slot  (buffer_slot[insert_sel]),
    .copy         (rank_copy),
    .complete     (rank_complete),
    .done         (rank_done),
    .rank_list    (rank_list),
    .rank_dist    (rank_dist),
    .rank_tag     (rank_tag),
    .rank_slot    (rank_slot)
  );

  // RESULTS
  logic       result_full;
  logic [1:0] result_slot;
  logic       result_send;
  logic [3:0] terms_written;   // per slot, term beats out and results not yet sent

  assign rank_copy = rank_done & ~result_full;

  ivf_probe_result u_result (
    .clk           (clk),
    .rst           (rst_q),
    .copy          (rank_copy),
    .rank_list     (rank_list),
    .rank_dist     (rank_dist),
    .rank_tag      (rank_tag),
    .rank_slot     (rank_slot),
    .terms_written (terms_written[result_slot]),
    .queue_room    (queue_room),
    .full          (result_full),
    .held_slot     (result_slot),
    .send_start    (result_send),
    .res_valid     (res_valid),
    .res_list      (res_list),
    .res_dist      (res_dist),
    .res_tag       (res_tag),
    .res_slot      (res_slot)
  );

  // QUERY TERMS
  logic         term_start;
  logic         term_sel;
  logic         term_busy;
  logic         term_ce;
  logic [7:0]   term_addr;
  logic [63:0]  codebook_rdata;
  logic         pair_valid;
  logic [31:0]  pair;
  logic         pair_beat_end;
  logic [3:0]   pair_beat;
  logic [1:0]   term_slot;
  logic         term_done;

  ivf_probe_terms u_terms (
    .clk            (clk),
    .rst            (rst_q),
    .start          (term_start),
    .start_sel      (term_sel),
    .start_slot     (buffer_slot[term_sel]),
    .buffer_data    (buffer_data),
    .busy           (term_busy),
    .codebook_ce    (term_ce),
    .codebook_addr  (term_addr),
    .codebook_rdata (codebook_rdata),
    .pair_valid     (pair_valid),
    .pair           (pair),
    .beat_end       (pair_beat_end),
    .beat           (pair_beat),
    .slot           (term_slot),
    .done           (term_done)
  );

  // QUERY SEQUENCING
  // Buffers are taken in fill order by the dot phase and by the term unit, each with its own
  // pointer. A buffer is released once its last dot read and its last term read are done.
  logic [1:0] dot_started;
  logic [1:0] term_allowed;
  logic [1:0] dot_finished;
  logic [1:0] term_finished;
  logic [1:0] rank_pending;    // queries started whose last insertion is still to come

  // The next dot phase may overlap the previous query's last insertions only while the result
  // buffer is empty, because that query's copy must leave the array before the first insertion.
  assign dot_start = (~dot_active | dot_final) & buffer_full[dot_sel] & ~dot_started[dot_sel]
                   & ~rank_done & ((rank_pending == 2'd0) | ~result_full);

  assign term_start = ~term_busy & buffer_full[term_sel] & term_allowed[term_sel]
                    & ~term_finished[term_sel] & slot_free[buffer_slot[term_sel]];

  assign release_buffer = dot_finished & term_finished;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      dot_sel <= 1'b0;
      term_sel <= 1'b0;
      rank_pending <= 2'd0;
    end else begin
      if (dot_start) begin
        dot_sel <= ~dot_sel;
      end
      if (term_done) begin
        term_sel <= ~term_sel;
      end
      if (dot_start && !rank_complete) begin
        rank_pending <= rank_pending + 2'd1;
      end else if (!dot_start && rank_complete) begin
        rank_pending <= rank_pending - 2'd1;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer_state
    always_ff @(posedge clk) begin
      if (rst_q || release_buffer[b]) begin
        dot_started[b] <= 1'b0;
        term_allowed[b] <= 1'b0;
        dot_finished[b] <= 1'b0;
        term_finished[b] <= 1'b0;
      end else begin
        if (dot_start && dot_sel == b) begin
          dot_started[b] <= 1'b1;
        end
        if (dot_passed && dot_passed_sel == b) begin
          term_allowed[b] <= 1'b1;
        end
        if (dot_released && dot_released_sel == b) begin
          dot_finished[b] <= 1'b1;
        end
        if (term_done && term_sel == b) begin
          term_finished[b] <= 1'b1;
        end
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (rst_q) begin
        terms_written[s] <= 1'b0;
      end else if (term_done && term_slot == s) begin
        terms_written[s] <= 1'b1;
      end else if (result_send && result_slot == s) begin
        terms_written[s] <= 1'b0;
      end
    end
  end

  assign core_busy = dot_active | term_busy | (rank_pending != 2'd0) | rank_done | result_full;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      busy <= 1'b0;
    end else begin
      busy <= intake_busy | core_busy | index_busy | idx_accept;
    end
  end

  // EVENTS FOR THE COUNTERS
  always_ff @(posedge clk) begin
    if (rst_q) begin
      query_beat <= 1'b0;
      index_beat <= 1'b0;
    end else begin
      query_beat <= qry_valid & qry_ready;
      index_beat <= idx_accept;
    end
  end

  // MEMORIES
  // Index writes and query reads never overlap, because an index beat is taken only when the
  // probe is idle and a query starts only when the index writes are done.
  logic [3:0] centroid_ce;
  logic [7:0] centroid_addr;

  assign centroid_ce = dot_centroid_ce | index_centroid_we;
  assign centroid_addr = index_busy ? index_centroid_addr : dot_centroid_addr;

  for (genvar k = 0; k < 4; k++) begin : g_centroid
    ivf_ram_256x128 u_centroid (
      .clk   (clk),
      .ce    (centroid_ce[k]),
      .we    (index_centroid_we[k]),
      .addr  (centroid_addr),
      .wdata (index_centroid_wdata),
      .rdata (centroid_rdata[k])
    );
  end

  ivf_ram_256x32 u_norm (
    .clk   (clk),
    .ce    (dot_norm_ce | index_norm_we),
    .we    (index_norm_we),
    .addr  (index_busy ? index_norm_addr : dot_norm_addr),
    .wdata (index_norm_wdata),
    .rdata (norm_rdata)
  );

  ivf_ram_256x64 u_codebook (
    .clk   (clk),
    .ce    (term_ce | index_codebook_we),
    .we    (index_codebook_we),
    .addr  (index_busy ? index_codebook_addr : term_addr),
    .wdata (index_codebook_wdata),
    .rdata (codebook_rdata)
  );

  // BANK WRITE BUS
  // Term pairs shift in from the top, so after 16 pairs the beat is complete and entry 0 sits
  // in the low bits. The bus holds that beat for the one cycle in which wr_en is high.
  logic [3:0]   wr_en_q;
  logic         wr_kind_q;
  logic [8:0]   wr_addr_q;
  logic [511:0] wr_data_q;

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      wr_data_q <= {pair, wr_data_q[511:32]};
    end else if (cross_valid) begin
      wr_data_q <= cross_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      wr_en_q <= 4'd0;
    end else if (pair_beat_end) begin
      wr_en_q <= 4'b1111;
    end else if (cross_valid) begin
      wr_en_q <= 4'b0001 << cross_bank;
    end else begin
      wr_en_q <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_beat_end) begin
      wr_kind_q <= 1'b1;
      wr_addr_q <= {3'b000, term_slot, pair_beat};
    end else if (cross_valid) begin
      wr_kind_q <= 1'b0;
      wr_addr_q <= cross_addr;
    end
  end

  assign wr_en = wr_en_q & {4{~rst_q}};
  assign wr_kind = wr_kind_q;
  assign wr_addr = wr_addr_q;
  assign wr_data = wr_data_q;

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = 4'd0;

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_q) !(index_busy && (dot_active || term_busy)));
  assert property (@(posedge clk) disable iff (rst_q)
                   !(wr_en_q != 4'd0 && wr_kind_q && wr_addr_q[3:0] == 4'd0) || slot_free[wr_addr_q[5:4]]);

endmodule
