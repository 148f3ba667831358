// Shared types and constants

package msf_pkg;

  localparam int PORTS = 4;
  localparam int BANKS = 8;
  localparam int CELLS = 256;
  localparam int CELL_BITS = 8;
  localparam int STREAMS = 64;
  localparam int STREAMS_PER_PORT = 16;
  localparam int CELLS_PER_PACKET = 12;
  localparam int COUNTER_BITS = 32;

  // Cell descriptor, written once when the cell is complete
  typedef struct packed {
    logic [7:0] next_cell;
    logic [2:0] start_bank;
    logic [2:0] last_beat;
    logic [3:0] last_bytes;
    logic       first;
    logic       last;
  } cell_desc_t;

  // Merge outcome of one packet
  localparam logic [2:0] RESP_ACCEPT = 3'd0;
  localparam logic [2:0] RESP_DUPLICATE = 3'd1;
  localparam logic [2:0] RESP_LATE = 3'd2;
  localparam logic [2:0] RESP_BAD_FLOW = 3'd3;
  localparam logic [2:0] RESP_NO_STREAM = 3'd4;
  localparam logic [2:0] RESP_CANCEL = 3'd5;

  // Switch request results, as software reads them
  localparam logic [1:0] SWITCH_NONE = 2'd0;
  localparam logic [1:0] SWITCH_DONE = 2'd1;
  localparam logic [1:0] SWITCH_ABORTED = 2'd2;
  localparam logic [1:0] SWITCH_CANCELLED = 2'd3;

  // Ingress event counters, by index
  localparam int PORT_COUNTERS = 10;
  localparam int CNT_RX = 0;
  localparam int CNT_ACCEPTED = 1;
  localparam int CNT_DUPLICATE = 2;
  localparam int CNT_LATE = 3;
  localparam int CNT_BAD_FLOW = 4;
  localparam int CNT_NO_STREAM = 5;
  localparam int CNT_MALFORMED = 6;
  localparam int CNT_SHORT = 7;
  localparam int CNT_OVERSIZE = 8;
  localparam int CNT_ADMIT_DROP = 9;

endpackage
