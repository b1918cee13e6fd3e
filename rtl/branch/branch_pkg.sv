package branch_pkg;

  // what travels with a basis sample from the slot engine to the correction fifo
  typedef struct packed {
    logic [9:0] index;
    logic       push;
    logic       boundary;
    logic       capture;
    logic       slope;
    logic       slope_last;
  } sample_context_t;

endpackage
