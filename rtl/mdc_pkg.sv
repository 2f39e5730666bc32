package mdc_pkg;

  // request queue entries per bank, set from the trial synthesis cell count
  localparam int REQ_QUEUE_DEPTH = 8;

  localparam int LANES = 3;
  localparam int LOAD_LANES = 2;
  localparam int BANKS = 4;
  localparam int LINE_W = 42;
  localparam int BANK_LINE_W = 40;
  localparam int META_W = 128;
  localparam int TAG_W = 6;
  localparam int OFFSET_W = 36;

endpackage
