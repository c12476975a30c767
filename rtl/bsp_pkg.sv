package bsp_pkg;

  // mac units per partition: 2 as built, 4 also legal
  localparam int MAC_UNITS = 2;
  localparam int SLOTS = 16 / MAC_UNITS;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int BEAM_BITS = 32 * MAC_UNITS;

  // smallest dwell that a 128-cycle rebuild allows
  localparam int DWELL_MIN = (MAC_UNITS == 4) ? 2 : 1;

endpackage
