// NRX package

package nrx_pkg;

  // sizing
  parameter int SLOTS = 2;
  parameter int PIECES = SLOTS + 1;
  parameter int SCAN_CHAINS = 80;

  // command opcodes
  localparam logic [3:0] CMD_INSTALL = 4'd1;
  localparam logic [3:0] CMD_ABORT = 4'd2;
  localparam logic [3:0] CMD_OPEN = 4'd3;
  localparam logic [3:0] CMD_CLOSE = 4'd4;
  localparam logic [3:0] CMD_RELEASE = 4'd5;

  // completion record kinds
  localparam logic [2:0] REC_PLACED = 3'd1;
  localparam logic [2:0] REC_RETRY = 3'd2;
  localparam logic [2:0] REC_SLOT_FREE = 3'd3;
  localparam logic [2:0] REC_HEADER = 3'd4;
  localparam logic [2:0] REC_STOPPED = 3'd5;
  localparam logic [2:0] REC_CMD_ERROR = 3'd6;
  localparam logic [2:0] REC_DROPPED = 3'd7;

  // RETRY reasons
  localparam logic [7:0] RETRY_DATA_DIGEST = 8'd1;
  localparam logic [7:0] RETRY_WRITE_ERROR = 8'd2;
  localparam logic [7:0] RETRY_BOUNDS = 8'd3;
  localparam logic [7:0] RETRY_ABORT = 8'd4;

  // STOPPED reasons, none for a stop item that only cuts its queue's PDU
  localparam logic [7:0] STOP_NONE = 8'd0;
  localparam logic [7:0] STOP_HEADER_DIGEST = 8'd1;
  localparam logic [7:0] STOP_FIELD = 8'd2;
  localparam logic [7:0] STOP_STREAM_RESET = 8'd3;

  // CMD_ERROR reasons
  localparam logic [7:0] CMDERR_OPCODE = 8'd1;
  localparam logic [7:0] CMDERR_BUSY = 8'd2;
  localparam logic [7:0] CMDERR_STATE = 8'd3;
  localparam logic [7:0] CMDERR_LENGTH = 8'd4;

  // DROPPED reasons
  localparam logic [7:0] DROP_NO_CONTEXT = 8'd1;

  // NVMe/TCP PDU types
  localparam logic [7:0] PDU_CAPSULE_RESP = 8'h05;
  localparam logic [7:0] PDU_C2H_DATA = 8'h07;

  // common header flags
  localparam int FLAG_HDGST = 0;
  localparam int FLAG_DDGST = 1;
  localparam int FLAG_LAST_PDU = 2;
  localparam int FLAG_SUCCESS = 3;

  // context states
  localparam logic [1:0] CTX_FREE = 2'd0;
  localparam logic [1:0] CTX_ACTIVE = 2'd1;
  localparam logic [1:0] CTX_RECALLED = 2'd2;

  // counter events
  localparam int EV_BEATS = 0;
  localparam int EV_PDUS = 1;
  localparam int EV_HDGST_ERRORS = 2;
  localparam int EV_BEATS_DROPPED = 3;
  localparam int EV_DDGST_ERRORS = 4;
  localparam int EV_PLACED = 5;
  localparam int EV_RECALLS = 6;
  localparam int EV_WRITE_ERRORS = 7;
  localparam int EV_COMMANDS = 8;
  localparam int EV_COMMAND_ERRORS = 9;
  localparam int EV_RECORDS = 10;
  localparam int EV_WRITES = 11;
  localparam int EVENTS = 12;

endpackage
