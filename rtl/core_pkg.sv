package core_pkg;

  localparam int SEQ_W = 9;
  localparam int TID_W = 2;
  localparam int SB_ENTRIES = 8;
  localparam int SB_PER_THREAD = 6;
  localparam int LDB_ENTRIES = 8;
  localparam int MB_ENTRIES = 6;
  localparam int MB_WAITERS = 4;
  localparam logic [31:0] UNCACHED_BASE = 32'hF000_0000;

  // a is younger than b, modulo 512; only valid inside the 256-wide issue window
  function automatic logic seq_younger(input logic [SEQ_W-1:0] a, input logic [SEQ_W-1:0] b);
    logic [SEQ_W-1:0] difference;
    difference = a - b;
    return (difference != '0) && !difference[SEQ_W-1];
  endfunction

endpackage
