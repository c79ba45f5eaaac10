// Command register and read sequencer of one table bank.
module ivf_bank_sequencer #(
  parameter int STEP_BITS = 4
) (
  input  logic                 clk,
  input  logic                 rst_q,
  input  logic                 frozen,
  input  logic                 test_mode,

  input  logic                 cmd_valid,
  input  logic [4:0]           cmd_list,
  input  logic [1:0]           cmd_slot,
  input  logic [1:0]           cmd_port,
  input  logic [15:0]          cmd_tag,
  input  logic [31:0]          cmd_dist,
  output logic                 taken_q,
  output logic                 done_q,
  output logic [1:0]           done_slot_q,

  input  logic                 write_enable,

  output logic                 read_enable,
  output logic                 read_group,
  output logic [7:0]           read_cross_addr,
  output logic [5:0]           read_query_addr,

  output logic                 fetch_valid,
  output logic                 fetch_group,
  output logic                 fetch_half,
  output logic                 fetch_last,
  output logic [1:0]           fetch_port,
  output logic [15:0]          fetch_tag,
  output logic [31:0]          fetch_dist
);

  // COMMAND REGISTER
  logic        held_full;
  logic [4:0]  held_list;
  logic [1:0]  held_slot;
  logic [1:0]  held_port;
  logic [15:0] held_tag;
  logic [31:0] held_dist;

  // SEQUENCER STATE
  logic                 active;
  logic [STEP_BITS-1:0] step;
  logic [4:0]           table_list;
  logic [1:0]           table_slot;
  logic [1:0]           table_port;
  logic [15:0]          table_tag;
  logic [31:0]          table_dist;

  // FETCH STAGE
  logic [STEP_BITS-1:0] fetch_step;
  logic [4:0]           fetch_list;
  logic [1:0]           fetch_slot;

  // CONTROL
  logic issue;
  logic free;
  logic take_held;
  logic take_direct;
  logic take;
  logic load_held;
  logic fetch_done;

  assign issue = active & ~write_enable;
  assign free = ~active | (issue & (&step));
  assign take_held = ~frozen & free & held_full;
  assign take_direct = ~frozen & free & ~held_full & cmd_valid;
  assign take = take_held | take_direct;
  assign load_held = cmd_valid & ~take_direct;
  assign fetch_done = ~frozen & fetch_valid & (&fetch_step);

  // COMMAND REGISTER
  // Never frozen, so a command that meets a stall or a busy sequencer waits here.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      held_full <= 1'b0;
    end else if (load_held) begin
      held_full <= 1'b1;
    end else if (take_held) begin
      held_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_held) begin
      held_list <= cmd_list;
      held_slot <= cmd_slot;
      held_port <= cmd_port;
      held_tag <= cmd_tag;
      held_dist <= cmd_dist;
    end
  end

  // HANDSHAKE PULSES
  always_ff @(posedge clk) begin
    if (rst_q) begin
      taken_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      taken_q <= take;
      done_q <= fetch_done;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_done) begin
      done_slot_q <= fetch_slot;
    end
  end

  // CLOCK GATES
  logic control_clk;
  logic command_clk;
  logic fetch_data_clk;

  ivf_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (~frozen | rst_q),
    .test_mode (test_mode),
    .gclk      (control_clk)
  );

  ivf_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (take | rst_q),
    .test_mode (test_mode),
    .gclk      (command_clk)
  );

  ivf_clock_gate u_fetch_data_gate (
    .clk       (clk),
    .enable    ((~frozen & issue) | rst_q),
    .test_mode (test_mode),
    .gclk      (fetch_data_clk)
  );

  // SEQUENCER STATE
  // A write takes the macros, so the step holds and the read repeats next cycle.
  always_ff @(posedge control_clk) begin
    if (rst_q) begin
      active <= 1'b0;
      step <= '0;
    end else if (free) begin
      active <= held_full | cmd_valid;
      step <= '0;
    end else if (issue) begin
      step <= step + 1'b1;
    end
  end

  always_ff @(posedge command_clk) begin
    if (held_full) begin
      table_list <= held_list;
      table_slot <= held_slot;
      table_port <= held_port;
      table_tag <= held_tag;
      table_dist <= held_dist;
    end else begin
      table_list <= cmd_list;
      table_slot <= cmd_slot;
      table_port <= cmd_port;
      table_tag <= cmd_tag;
      table_dist <= cmd_dist;
    end
  end

  // FETCH STAGE
  always_ff @(posedge control_clk) begin
    if (rst_q) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= issue;
    end
  end

  always_ff @(posedge fetch_data_clk) begin
    fetch_step <= step;
    fetch_list <= table_list;
    fetch_slot <= table_slot;
    fetch_port <= table_port;
    fetch_tag <= table_tag;
    fetch_dist <= table_dist;
  end

  assign fetch_group = fetch_list[4];
  assign fetch_last = &fetch_step[STEP_BITS-1 -: 4];
  assign fetch_half = (STEP_BITS == 5) ? fetch_step[0] : 1'b0;

  // READ REQUEST
  // While frozen the macros read the word held in the fetch stage again, so that
  // their output is valid in the first cycle after the freeze.
  logic [3:0] read_word;
  logic [4:0] read_list;
  logic [1:0] read_slot;

  assign read_enable = frozen ? fetch_valid : active;
  assign read_word = frozen ? fetch_step[STEP_BITS-1 -: 4] : step[STEP_BITS-1 -: 4];
  assign read_list = frozen ? fetch_list : table_list;
  assign read_slot = frozen ? fetch_slot : table_slot;
  assign read_group = read_list[4];
  assign read_cross_addr = {read_list[3:0], read_word};
  assign read_query_addr = {read_slot, read_word};

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!rst_q && cmd_valid) begin
      assert (!held_full);
    end
  end

endmodule
