// RDC shared constants

package rdc_pkg;

  // field widths
  localparam int QUEUE_BITS = 12;
  localparam int LOCAL_QUEUE_BITS = 9;
  localparam int INDEX_BITS = 16;
  localparam int REQUEST_ID_BITS = 32;
  localparam int DESCRIPTOR_BITS = 128;
  localparam int BEAT_BITS = 256;
  localparam int TAG_BITS = 8;
  localparam int SLOT_BITS = 5;
  localparam int LINE_BITS = 8;

  // response status codes
  localparam logic [1:0] STATUS_DESC = 2'd0;
  localparam logic [1:0] STATUS_NO_DESC_FULL = 2'd1;
  localparam logic [1:0] STATUS_NO_DESC_TIME = 2'd2;
  localparam logic [1:0] STATUS_NO_DESC_OFF = 2'd3;

  // slice boundary payloads
  localparam int SLICE_REQ_BITS = 42;
  localparam int SLICE_DB_BITS = 25;
  localparam int SLICE_FR_BITS = 33;
  localparam int SLICE_RSP_BITS = 187;

endpackage
