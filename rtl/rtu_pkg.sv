// Shared field positions and latencies of Doilyn-RTU.
package rtu_pkg;

  // LATENCIES
  localparam int NODE_LATENCY = 16;
  localparam int TRIANGLE_LATENCY = 36;
  localparam int TRIANGLE_SPAN = 28;

  // ARRAY
  localparam int ROWS = 3;
  localparam int COLUMNS = 4;
  localparam int TILES = 12;

  // REQUEST WORD
  localparam int REQ_ORIGIN = 0;
  localparam int REQ_INVDIR = 96;
  localparam int REQ_SHEAR = 288;
  localparam int REQ_TMAX = 384;
  localparam int REQ_KX = 416;
  localparam int REQ_KY = 418;
  localparam int REQ_KZ = 420;
  localparam int REQ_KIND = 422;
  localparam int REQ_INDEX = 423;
  localparam int REQ_TAG = 431;

  // TILE RESULT BEATS
  localparam int BOX_BEAT = 13;
  localparam int TRIANGLE_BEAT = 31;

  // RESULT WORD
  localparam int RES_TAG = 0;
  localparam int RES_KIND = 16;
  localparam int RES_CHILD = 17;
  localparam int CHILD_WIDTH = 65;
  localparam int RES_HIT = 17;
  localparam int RES_T = 18;
  localparam int RES_DET = 50;
  localparam int RES_U = 82;
  localparam int RES_V = 114;
  localparam int RES_ID = 146;

  // FILL ADDRESS
  localparam int NODE_LAST_BEAT = 6;
  localparam int TRIANGLE_LAST_BEAT = 2;

  // LINK WRITE DELAY
  localparam int LINK_DELAY = 13;

  // EVENT COUNTERS
  localparam int COUNTERS = 6;

endpackage
