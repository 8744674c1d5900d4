package tr_pkg;

  localparam int PHASES = 16;
  localparam int TILES = 16;
  localparam int PHASE_BITS = $clog2(PHASES);

endpackage
