package dnr_pkg;

  // filter lanes, set at the first synthesis (2 to 4)
  localparam int LANES = 4;

  // tile geometry
  localparam int TILE = 44;
  localparam int WORDS_PER_ROW = 11;
  localparam int TILE_WORDS = 484;

endpackage
