package ivf_tb_pkg;

  // CASE SIZES
  localparam int MAX_INDEX_BEATS = 8192;
  localparam int MAX_QUERIES     = 16;
  localparam int MAX_RESULTS     = 16 * MAX_QUERIES;
  localparam int MAX_TABLE_BEATS = 16 * MAX_RESULTS;
  localparam int MAX_ISSUES      = 4096;

  // AHB REGISTER MAP
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_QUERY_COUNT = 12'h010;
  localparam logic [11:0] ADDR_TABLE_COUNT = 12'h014;
  localparam logic [11:0] ADDR_INDEX_COUNT = 12'h018;
  localparam logic [11:0] ADDR_STALL_COUNT = 12'h01C;

  localparam logic [31:0] ID_VALUE     = 32'h4956_4601;
  localparam logic [31:0] STATUS_RESET = 32'h0000_0003;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  // DRIVER MODES
  typedef enum int {
    READY_HIGH,
    READY_RANDOM,
    READY_PATTERN,
    READY_AFTER_VALID
  } ready_mode_t;

  typedef enum int {
    LF_ALWAYS,
    LF_RANDOM,
    LF_ALONE,
    LF_RATE
  } lf_mode_t;

  localparam int PATTERN_PERIOD = 17;   // coprime with the 16-cycle term write spacing

  // TERM WRITES AGAINST A BANK STALL
  localparam int STALL_DELAY   = 2;     // port refusal to the bank's stall pin, through the two stall copies
  localparam int READ_TO_PORT  = 6;     // macro read to the port, so a write shows at the port six cycles later
  localparam int SURE_BEAT     = 11;    // a refused beat up to here leaves the table's last beat behind the station
  localparam int TERM_SPACING  = 16;

  localparam int STALL_POSITIONS = 4;
  localparam int POSITION_FIRST  = 0;
  localparam int POSITION_MIDDLE = 1;
  localparam int POSITION_LAST   = 2;
  localparam int POSITION_AFTER  = 3;

  function automatic string position_name(input int position);
    case (position)
      POSITION_FIRST:  return "the first stall cycle";
      POSITION_MIDDLE: return "a middle stall cycle";
      POSITION_LAST:   return "the last stall cycle";
      default:         return "the first cycle after the stall";
    endcase
  endfunction

  // RANDOM NUMBERS
  // A bench-owned generator keeps runs repeatable for a given +seed, whatever the simulator does with $urandom.
  function automatic logic [31:0] random_step(input logic [31:0] state);
    logic [31:0] value;
    value = (state == 32'd0) ? 32'h1234_5679 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // INDEX ADDRESSES
  function automatic logic [15:0] cross_address(input int list, input int beat, input int half);
    logic [15:0] address;
    address = 16'h0;
    address[15:14] = 2'd3;
    address[11:5] = list[6:0];
    address[4:1] = beat[3:0];
    address[0] = half[0];
    return address;
  endfunction

endpackage
