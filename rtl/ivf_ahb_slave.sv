// AHB-Lite register slave in the fabric clock domain.
module ivf_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // crossing to the core
  output logic        req,
  output logic        req_write,
  output logic [2:0]  req_index,
  output logic [31:0] req_wdata,
  output logic        fabric_reset,
  input  logic        ack,
  input  logic [31:0] ack_data,
  input  logic        core_alive
);

  localparam logic [31:0] ID_VALUE = 32'h4956_4601;

  typedef enum logic [2:0] {
    IDLE,
    ERROR_FIRST,
    ERROR_SECOND,
    CORE_START,
    CORE_WAIT
  } state_t;

  state_t state;
  logic fabric_rst;
  logic fabric_reset_q;
  logic ack_sync;
  logic alive_sync;
  logic [1:0] settle;
  logic sample;
  logic [2:0] sample_index;
  logic sample_mapped;
  logic held_valid;
  logic held_write;
  logic [2:0] held_index;
  logic held_mapped;
  logic transfer;
  logic write;
  logic mapped;
  logic core_register;
  logic [2:0] index;
  logic req_q;
  logic hreadyout_q;
  logic hresp_q;

  // FABRIC RESET
  // The slave runs straight from the synchronizer, and the core sees a
  // registered copy of it.
  ivf_reset_sync u_reset_sync (
    .clk    (hclk),
    .arst_n (hresetn),
    .rst    (fabric_rst)
  );

  always_ff @(posedge hclk) begin
    fabric_reset_q <= fabric_rst;
  end

  assign fabric_reset = fabric_reset_q;

  // SYNCHRONIZERS
  ivf_sync u_ack_sync (
    .clk      (hclk),
    .rst      (fabric_rst),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  ivf_sync u_alive_sync (
    .clk      (hclk),
    .rst      (fabric_rst),
    .async_in (core_alive),
    .sync_out (alive_sync)
  );

  // Both synchronizers read low until two edges after the reset, so core
  // accesses wait for them.
  always_ff @(posedge hclk) begin
    if (fabric_rst) begin
      settle <= 2'd0;
    end else if (settle != 2'd3) begin
      settle <= settle + 2'd1;
    end
  end

  // ADDRESS DECODE
  assign sample = hsel & htrans[1] & hready;
  assign sample_index = haddr[4:2];
  assign sample_mapped = (haddr[11:5] == 7'd0) && (haddr[1:0] == 2'd0) && (sample_index != 3'd3)
                         && (hsize == 3'd2);

  // ADDRESS PHASE HELD IN RESET
  // An address phase can complete on another slave's hready while the
  // synchronizer still holds this slave in reset, so it is kept here and
  // started on the first edge out of reset. The valid bit clears on the raw
  // hresetn, which is safe because the bus is idle when hresetn rises.
  always_ff @(posedge hclk) begin
    if (!hresetn || !fabric_rst) begin
      held_valid <= 1'b0;
    end else if (sample) begin
      held_valid <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (fabric_rst && sample) begin
      held_write <= hwrite;
      held_index <= sample_index;
      held_mapped <= sample_mapped;
    end
  end

  // TRANSFER SELECT
  assign transfer = sample | held_valid;
  assign write = held_valid ? held_write : hwrite;
  assign index = held_valid ? held_index : sample_index;
  assign mapped = held_valid ? held_mapped : sample_mapped;
  assign core_register = (index != 3'd0);

  // TRANSFER STATE
  always_ff @(posedge hclk) begin
    // hreadyout is held low in reset, so that a transfer started while the
    // synchronizer still holds the slave in reset waits on the bus.
    if (fabric_rst) begin
      state <= IDLE;
      req_q <= 1'b0;
      hreadyout_q <= 1'b0;
      hresp_q <= 1'b0;
    end else begin
      case (state)
        IDLE, ERROR_SECOND: begin
          hresp_q <= 1'b0;
          if (transfer && !mapped) begin
            state <= ERROR_FIRST;
            hreadyout_q <= 1'b0;
            hresp_q <= 1'b1;
          end else if (transfer && core_register) begin
            state <= CORE_START;
            hreadyout_q <= 1'b0;
          end else begin
            state <= IDLE;
            hreadyout_q <= 1'b1;
          end
        end

        ERROR_FIRST: begin
          state <= ERROR_SECOND;
          hreadyout_q <= 1'b1;
        end

        // The previous handshake must have returned to idle before a new
        // request goes out.
        CORE_START: begin
          if (settle == 2'd3 && !ack_sync) begin
            if (alive_sync) begin
              state <= CORE_WAIT;
              req_q <= 1'b1;
            end else begin
              state <= ERROR_FIRST;
              hresp_q <= 1'b1;
            end
          end
        end

        // A core reset seen here ends the access with ERROR, so the bus
        // never waits on a core that has lost the request.
        CORE_WAIT: begin
          if (ack_sync) begin
            state <= IDLE;
            req_q <= 1'b0;
            hreadyout_q <= 1'b1;
          end else if (!alive_sync) begin
            state <= ERROR_FIRST;
            req_q <= 1'b0;
            hresp_q <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
          req_q <= 1'b0;
          hreadyout_q <= 1'b1;
          hresp_q <= 1'b0;
        end
      endcase
    end
  end

  // HELD REQUEST FIELDS
  always_ff @(posedge hclk) begin
    if (!fabric_rst && (state == IDLE || state == ERROR_SECOND) && transfer) begin
      req_write <= write;
      req_index <= index;
    end
    if (!fabric_rst && state == CORE_START && !req_q) begin
      req_wdata <= hwdata;
    end
  end

  // READ DATA
  always_ff @(posedge hclk) begin
    if ((state == IDLE || state == ERROR_SECOND) && transfer && index == 3'd0) begin
      hrdata <= ID_VALUE;
    end else if (state == CORE_WAIT && ack_sync) begin
      hrdata <= ack_data;
    end
  end

  assign req = req_q;
  assign hreadyout = hreadyout_q;
  assign hresp = hresp_q;

endmodule
