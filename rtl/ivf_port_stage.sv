// Table port with its 4:1 select, an output register at the pins and two ring entries behind it.
module ivf_port_stage #(
  parameter int PORT = 0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_mode,

  // stream stations of the four banks
  input  logic [3:0][3:0]    station_target,   // [bank][port]
  input  logic [3:0][8:0]    slice_target,     // [bank][slice], copies of this port's targets
  input  logic [3:0]         station_freeze,   // strip copy of the second stall, per bank
  input  logic [3:0]         station_last,
  input  logic [3:0][15:0]   station_tag,
  input  logic [3:0][31:0]   station_dist,
  input  logic [3:0][511:0]  station_data,

  // table port
  output logic [511:0]       tbl_data,
  output logic [15:0]        tbl_tag,
  output logic [31:0]        tbl_dist,
  output logic               tbl_last,
  output logic               tbl_valid,
  input  logic               tbl_ready,

  output logic               stall,            // first stall copy
  output logic               table_done        // last beat transferred, one cycle late
);

  localparam int WIDTH = 561;               // last, tag, dist, data
  localparam int SLICE = 64;
  localparam int SLICES = (WIDTH + SLICE - 1) / SLICE;

  (* keep *) logic rst_q;  // own reset copy
  logic [3:0] hit;
  logic push;
  logic [3:0][WIDTH-2:0] fields;                 // tag, dist, data
  logic [WIDTH-1:0] incoming;

  logic [1:0][WIDTH-1:0] entry;                  // ring behind the output register
  logic [WIDTH-2:0] output_n;                    // output register, held inverted, the last flag apart
  (* keep *) logic [SLICES-1:0][2:0] read_select;  // one-hot source of the output register, a copy for each slice
  logic [1:0] write_select;                      // one-hot ring entry for the next kept beat
  logic [1:0] ring_count;
  logic ring_read;                               // ring entry that holds the oldest beat
  logic valid_n;
  logic last_n;
  logic valid;
  logic stall_q;
  logic table_done_q;

  logic ring_empty;
  logic pop;
  logic load;
  logic keep;
  logic take;
  logic [1:0] ring_count_next;
  logic ring_read_next;
  logic [2:0] read_select_next;

  // Each term for tbl_ready low, then high. Synthesis keeps them as nets, so
  // the ready stays the last select in front of each flop and gate enable.
  (* ready_term *) logic load_wait;
  (* ready_term *) logic keep_wait;
  (* ready_term *) logic keep_ready;
  (* ready_term *) logic take_wait;
  (* ready_term *) logic take_ready;
  (* ready_term *) logic [1:0] count_wait;
  (* ready_term *) logic [1:0] count_ready;
  (* ready_term *) logic read_wait;
  (* ready_term *) logic read_ready;
  (* ready_term *) logic [2:0] select_wait;
  (* ready_term *) logic [2:0] select_ready;
  (* ready_term *) logic output_offer;                // a beat for the output register
  (* ready_term *) logic output_wait;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // 4:1 SELECT
  // A beat is taken only from a station that advances in this cycle, so a
  // frozen station never hands its beat over twice. Only one station targets
  // a port at a time, so the data, tag and distance are selected by the
  // targets alone, each slice by its own copies, and the freeze reaches only
  // the last flag and the push. Those fields are loaded only with a push.
  for (genvar b = 0; b < 4; b++) begin : gen_offer
    assign hit[b] = station_target[b][PORT] & ~station_freeze[b];
    assign fields[b] = {station_tag[b], station_dist[b], station_data[b]};
  end

  assign incoming[WIDTH-1] = |(hit & station_last);
  assign push = |hit;

  // HANDSHAKE
  // A beat goes straight to the output register when the ring is empty and the
  // register is empty or handed over, and into the ring otherwise. The ring is
  // never left holding a beat while the register is empty.
  //
  // The pin's ready arrives at half the period, so every term that it steers is
  // formed for both of its values from registers alone, and the ready only
  // selects between them in front of each flop or gate enable.
  assign ring_empty = (ring_count == 2'd0);
  assign valid = ~valid_n;
  assign pop = valid & tbl_ready;

  assign load_wait = ~valid;
  assign keep_wait = push & ~(load_wait & ring_empty);
  assign keep_ready = push & ~ring_empty;
  assign take_wait = load_wait & ~ring_empty;
  assign take_ready = ~ring_empty;

  assign count_wait = ring_count + 2'(keep_wait) - 2'(take_wait);
  assign count_ready = ring_count + 2'(keep_ready) - 2'(take_ready);
  assign read_wait = ring_read ^ take_wait;
  assign read_ready = ring_read ^ take_ready;
  assign select_wait = (count_wait == 2'd0) ? 3'b001 : {read_wait, ~read_wait, 1'b0};
  assign select_ready = (count_ready == 2'd0) ? 3'b001 : {read_ready, ~read_ready, 1'b0};

  assign output_offer = push | ~ring_empty;
  assign output_wait = load_wait & output_offer;

  assign load = tbl_ready | load_wait;
  assign keep = tbl_ready ? keep_ready : keep_wait;
  assign take = tbl_ready ? take_ready : take_wait;
  assign ring_count_next = tbl_ready ? count_ready : count_wait;
  assign ring_read_next = tbl_ready ? read_ready : read_wait;
  assign read_select_next = tbl_ready ? select_ready : select_wait;

  // RING STATE
  always_ff @(posedge clk) begin
    if (rst_q) begin
      ring_count <= 2'd0;
      ring_read <= 1'b0;
      write_select <= 2'b01;
    end else begin
      ring_count <= ring_count_next;
      ring_read <= ring_read_next;
      if (keep) begin
        write_select <= {write_select[0], write_select[1]};
      end
    end
  end

  // SLICES
  // Every 64-bit slice has its own clock gates and its own copy of the read
  // select, so the pin's ready reaches a few gate enables and select flops per
  // slice and never the select of a data bit. Synthesis keeps the copies apart.
  for (genvar s = 0; s < SLICES; s++) begin : gen_slice
    localparam int LOW = s * SLICE;
    localparam int HIGH = (WIDTH < (s + 1) * SLICE) ? WIDTH - 1 : (s + 1) * SLICE - 1;
    localparam int OUTPUT_HIGH = (HIGH == WIDTH - 1) ? WIDTH - 2 : HIGH;

    logic output_clock;
    logic [1:0] entry_clock;

    assign incoming[OUTPUT_HIGH:LOW] = (fields[0][OUTPUT_HIGH:LOW] & {(OUTPUT_HIGH-LOW+1){slice_target[0][s]}})
                                     | (fields[1][OUTPUT_HIGH:LOW] & {(OUTPUT_HIGH-LOW+1){slice_target[1][s]}})
                                     | (fields[2][OUTPUT_HIGH:LOW] & {(OUTPUT_HIGH-LOW+1){slice_target[2][s]}})
                                     | (fields[3][OUTPUT_HIGH:LOW] & {(OUTPUT_HIGH-LOW+1){slice_target[3][s]}});

    always_ff @(posedge clk) begin
      if (rst_q) begin
        read_select[s] <= 3'b001;
      end else begin
        read_select[s] <= read_select_next;
      end
    end

    // output register
    ivf_clock_gate u_output_gate (
      .clk       (clk),
      .enable    ((tbl_ready & output_offer) | output_wait),
      .test_mode (test_mode),
      .gclk      (output_clock)
    );

    always_ff @(posedge output_clock) begin
      output_n[OUTPUT_HIGH:LOW] <= ~((incoming[OUTPUT_HIGH:LOW] & {(OUTPUT_HIGH-LOW+1){read_select[s][0]}})
                                   | (entry[0][OUTPUT_HIGH:LOW] & {(OUTPUT_HIGH-LOW+1){read_select[s][1]}})
                                   | (entry[1][OUTPUT_HIGH:LOW] & {(OUTPUT_HIGH-LOW+1){read_select[s][2]}}));
    end

    // ring entries
    // The next entry in write order takes every pushed beat, so the ready
    // stays off these gate enables. A beat that goes straight to the output
    // register lands only in an entry of an empty ring, which nothing reads.
    for (genvar e = 0; e < 2; e++) begin : gen_entry
      ivf_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (push & write_select[e]),
        .test_mode (test_mode),
        .gclk      (entry_clock[e])
      );

      always_ff @(posedge entry_clock[e]) begin
        entry[e][HIGH:LOW] <= incoming[HIGH:LOW];
      end
    end
  end

  // VALID AND LAST
  // These two flops also clear on the reset input, a cycle ahead of the local
  // copy, so the pins show no beat in any cycle of the local reset.
  always_ff @(posedge clk) begin
    if (rst || rst_q) begin
      valid_n <= 1'b1;
      last_n <= 1'b1;
    end else if (load) begin
      valid_n <= ~output_offer;
      if (ring_empty) begin
        last_n <= ~incoming[WIDTH-1];
      end else if (ring_read) begin
        last_n <= ~entry[1][WIDTH-1];
      end else begin
        last_n <= ~entry[0][WIDTH-1];
      end
    end
  end

  // PORT OUTPUTS
  // The kit's scan flops have only an inverted output, so the output register
  // holds the beat inverted and that output drives the pin with no inverter.
  assign tbl_data = ~output_n[511:0];
  assign tbl_dist = ~output_n[543:512];
  assign tbl_tag = ~output_n[559:544];
  assign tbl_valid = ~valid_n;
  assign tbl_last = ~last_n;

  // STALL AND COMPLETION
  // An empty port never stalls, whatever its ready does.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      stall_q <= 1'b0;
      table_done_q <= 1'b0;
    end else begin
      stall_q <= valid & ~tbl_ready;
      table_done_q <= pop & tbl_last;
    end
  end

  assign stall = stall_q;
  assign table_done = table_done_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      assert (!(keep && ring_count == 2'd2 && !take));
      assert ($onehot0(hit));
      assert ($onehot0({station_target[3][PORT], station_target[2][PORT], station_target[1][PORT], station_target[0][PORT]}));
      assert (ring_empty || valid);
      assert (!keep || push);
    end
  end

endmodule
