module ivf_tb_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);
  timeunit 1ns;
  timeprecision 1ps;
  import ivf_tb_pkg::*;

  localparam real SKEW = 0.1;
  localparam int  WAIT_LIMIT = 400;
  localparam int  DEPTH = 16;

  int errors;

  // BUS READY
  // Another slave's data phase can hold hready low while this slave's address phase waits on the bus.
  logic foreign_active;
  logic foreign_ready;
  int   foreign_left;

  // With a default slave, hready comes from the slave that owns the data phase, as on a bus with several slaves.
  // The default slave owns it after the bus reset and after a phase that selects no slave, and drives hready high,
  // so an address phase to the engine can complete while the engine is still in reset.
  logic default_slave;
  logic engine_data;      // the engine owns the data phase

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      engine_data <= 1'b0;
    end else if (hready) begin
      engine_data <= hsel;
    end
  end

  assign hready = foreign_active ? foreign_ready : (default_slave && !engine_data) ? 1'b1 : hreadyout;

  // TRANSFER LIST
  logic        item_write   [DEPTH];
  logic [11:0] item_addr    [DEPTH];
  logic [2:0]  item_size    [DEPTH];
  logic [31:0] item_wdata   [DEPTH];
  logic [1:0]  item_trans   [DEPTH];
  logic        item_select  [DEPTH];
  int          item_foreign [DEPTH];
  logic [31:0] item_rdata   [DEPTH];
  logic        item_error   [DEPTH];
  int          item_waits   [DEPTH];

  logic aborted;
  logic timed_out;
  real  address_time;     // edge that sampled the first address phase
  real  done_time;        // edge that ended the last data phase

  initial begin
    errors = 0;
    default_slave = 1'b0;
    foreign_active = 1'b0;
    foreign_ready = 1'b1;
    foreign_left = 0;
    aborted = 1'b0;
    timed_out = 1'b0;
    address_time = 0.0;
    done_time = 0.0;
    hwdata = 32'h0;
    drive_idle();
  end

  // A master drives IDLE while the bus is in reset.
  always @(negedge hresetn) begin
    drive_idle();
    foreign_active = 1'b0;
  end

  function automatic void drive_idle();
    hsel = 1'b0;
    haddr = 12'h0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
  endfunction

  function automatic void drive_address(input int index);
    hsel = item_select[index];
    haddr = item_addr[index];
    htrans = item_trans[index];
    hwrite = item_write[index];
    hsize = item_size[index];
    if (item_foreign[index] > 0) begin
      foreign_active = 1'b1;
      foreign_ready = 1'b0;
      foreign_left = item_foreign[index];
    end
  endfunction

  function automatic void report(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR ahb at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void set_item(input int index, input logic write, input logic [11:0] addr,
                                   input logic [31:0] wdata, input logic [2:0] size, input logic [1:0] trans,
                                   input logic select, input int foreign);
    item_write[index] = write;
    item_addr[index] = addr;
    item_wdata[index] = wdata;
    item_size[index] = size;
    item_trans[index] = trans;
    item_select[index] = select;
    item_foreign[index] = foreign;
  endfunction

  // PIPELINED TRANSFERS
  // Drives on the bus just after a rising edge and samples at the falling edge, so every value read here is the one
  // that the next rising edge samples.
  task automatic run(input int count, input logic immediate);
    int   next;
    int   data_index;
    logic data_active;
    logic error_first;
    logic ready_now;
    logic first_accept;
    int   guard;

    aborted = 1'b0;
    timed_out = 1'b0;
    next = 0;
    data_index = 0;
    data_active = 1'b0;
    error_first = 1'b0;
    first_accept = 1'b0;
    guard = 0;
    for (int i = 0; i < count; i++) begin
      item_error[i] = 1'b0;
      item_rdata[i] = 32'h0;
      item_waits[i] = 0;
    end

    // An immediate start drives the first address phase in the current cycle, which the caller entered just after
    // its rising edge.
    if (!immediate) begin
      @(posedge hclk);
      #(SKEW);
    end
    if (!hresetn) begin
      aborted = 1'b1;
      drive_idle();
      return;
    end
    drive_address(0);

    forever begin
      @(negedge hclk);
      if (!hresetn) begin
        aborted = 1'b1;
        drive_idle();
        foreign_active = 1'b0;
        return;
      end

      if (foreign_active && foreign_left > 0) begin
        foreign_left--;
        if (foreign_left == 0) begin
          foreign_ready = 1'b1;
        end
      end
      ready_now = foreign_active ? foreign_ready : (default_slave && !engine_data) ? 1'b1 : hreadyout;

      // data phase of this slave
      if (data_active) begin
        if (hreadyout) begin
          item_error[data_index] = hresp;
          item_rdata[data_index] = hrdata;
          if (hresp && !error_first) begin
            report($sformatf("ERROR response to 0x%03h without its first cycle", item_addr[data_index]));
          end
          error_first = 1'b0;
        end else begin
          item_waits[data_index]++;
          if (hresp) begin
            if (error_first) begin
              report($sformatf("first ERROR cycle to 0x%03h repeated", item_addr[data_index]));
            end
            error_first = 1'b1;
          end else if (error_first) begin
            report($sformatf("ERROR response to 0x%03h withdrawn", item_addr[data_index]));
            error_first = 1'b0;
          end
        end
      end

      // address phase accepted at the coming edge
      if (ready_now) begin
        guard = 0;
        if (next < count) begin
          if (next == 0) begin
            first_accept = 1'b1;
          end
          data_active = 1'b1;
          data_index = next;
          next++;
        end else begin
          data_active = 1'b0;
        end
      end else begin
        guard++;
        if (guard > WAIT_LIMIT) begin
          timed_out = 1'b1;
          report($sformatf("transfer to 0x%03h hangs", item_addr[data_index]));
          drive_idle();
          foreign_active = 1'b0;
          return;
        end
      end

      @(posedge hclk);
      if (first_accept) begin
        address_time = $realtime;
        first_accept = 1'b0;
      end
      if (ready_now && !data_active) begin
        done_time = $realtime;
        #(SKEW);
        hwdata = 32'h0;
        break;
      end
      #(SKEW);
      if (!hresetn) begin
        aborted = 1'b1;
        drive_idle();
        foreign_active = 1'b0;
        return;
      end
      if (ready_now) begin
        foreign_active = 1'b0;
        hwdata = item_write[data_index] ? item_wdata[data_index] : 32'h0;
        if (next < count) begin
          drive_address(next);
        end else begin
          drive_idle();
        end
      end
    end
  endtask

  // SINGLE TRANSFER
  task automatic single(input logic write, input logic [11:0] addr, input logic [31:0] wdata, input logic [2:0] size,
                        input logic immediate, output logic [31:0] rdata, output logic error, output int waits);
    set_item(0, write, addr, wdata, size, TRANS_NONSEQ, 1'b1, 0);
    run(1, immediate);
    rdata = item_rdata[0];
    error = item_error[0];
    waits = item_waits[0];
  endtask

endmodule
