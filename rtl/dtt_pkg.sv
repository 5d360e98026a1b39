package dtt_pkg;

  // traversal contexts per walker, set from trial synthesis within the planned 10 to 16
  localparam int NUM_CONTEXTS = 16;

  localparam int NUM_WALKERS = 8;

endpackage
