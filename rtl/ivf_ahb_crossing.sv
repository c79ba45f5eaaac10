// Core end of the register crossing, with CTRL and the read multiplexer.
module ivf_ahb_crossing (
  input  logic        clk,
  input  logic        rst,

  // fabric side, held while req is high
  input  logic        req,
  input  logic        req_write,
  input  logic [2:0]  req_index,
  input  logic [31:0] req_wdata,
  input  logic        fabric_reset,
  output logic        ack,
  output logic [31:0] ack_data,      // held while ack is high
  output logic        core_alive,

  // core values
  input  logic        probe_busy,
  input  logic        tables_busy,
  input  logic        queue_empty,
  input  logic [5:0]  queue_level,
  input  logic [31:0] query_count,
  input  logic [31:0] table_count,
  input  logic [31:0] index_count,
  input  logic [31:0] stall_count,

  // CTRL
  output logic        enable,
  output logic [3:0]  engine_id
);

  localparam logic [2:0] INDEX_CTRL = 3'd1;
  localparam logic [2:0] INDEX_STATUS = 3'd2;
  localparam logic [2:0] INDEX_QUERY_COUNT = 3'd4;
  localparam logic [2:0] INDEX_TABLE_COUNT = 3'd5;
  localparam logic [2:0] INDEX_INDEX_COUNT = 3'd6;
  localparam logic [2:0] INDEX_STALL_COUNT = 3'd7;

  (* keep *) logic rst_q;  // own reset copy
  logic req_sync;
  logic fabric_reset_sync;
  logic [1:0] settle;
  logic armed;
  logic take;
  logic ack_q;
  logic alive_q;
  logic [31:0] read_value;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // SYNCHRONIZERS
  ivf_sync u_req_sync (
    .clk      (clk),
    .rst      (rst_q),
    .async_in (req),
    .sync_out (req_sync)
  );

  ivf_sync u_fabric_reset_sync (
    .clk      (clk),
    .rst      (rst_q),
    .async_in (fabric_reset),
    .sync_out (fabric_reset_sync)
  );

  // HANDSHAKE
  // The synchronizers read low for two cycles after a reset, so a request is
  // armed only once req has been seen low after that. A request left high
  // across a core reset is therefore never taken late.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      settle <= 2'd0;
    end else if (settle != 2'd3) begin
      settle <= settle + 2'd1;
    end
  end

  assign take = armed & req_sync & ~ack_q & ~fabric_reset_sync;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      armed <= 1'b0;
    end else if (take) begin
      armed <= 1'b0;
    end else if (settle == 2'd3 && !req_sync) begin
      armed <= 1'b1;
    end
  end

  // A fabric reset drops the acknowledge at once and holds off new requests
  // until the fabric is out of reset.
  always_ff @(posedge clk) begin
    if (rst_q || fabric_reset_sync) begin
      ack_q <= 1'b0;
    end else if (take) begin
      ack_q <= 1'b1;
    end else if (!req_sync) begin
      ack_q <= 1'b0;
    end
  end

  // Taken at the depth of the units, so the fabric never sees the core out
  // of reset before its units are.
  always_ff @(posedge clk) begin
    alive_q <= ~rst;
  end

  assign ack = ack_q;
  assign core_alive = alive_q;

  // CTRL
  always_ff @(posedge clk) begin
    if (rst_q) begin
      enable <= 1'b0;
      engine_id <= 4'd0;
    end else if (take && req_write && req_index == INDEX_CTRL) begin
      enable <= req_wdata[0];
      engine_id <= req_wdata[7:4];
    end
  end

  // READ DATA
  always_comb begin
    case (req_index)
      INDEX_CTRL:        read_value = {24'b0, engine_id, 3'b0, enable};
      INDEX_STATUS:      read_value = {18'b0, queue_level, 6'b0, queue_empty, ~probe_busy & queue_empty & ~tables_busy};
      INDEX_QUERY_COUNT: read_value = query_count;
      INDEX_TABLE_COUNT: read_value = table_count;
      INDEX_INDEX_COUNT: read_value = index_count;
      INDEX_STALL_COUNT: read_value = stall_count;
      default:           read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (take) begin
      ack_data <= read_value;
    end
  end

endmodule
