package dnr_pkg;

  // filter lanes, set at the first synthesis (2 to 4)
  localparam int LANES = 4;

  // tile geometry
  localparam int TILE = 44;
  localparam int WORDS_PER_ROW = 11;
  localparam int TILE_WORDS = 484;
  localparam int TILE_PIXELS = 1936;

  // buffer macros, in floorplan order west to east
  localparam int MEM_MOM_EVEN = 0;
  localparam int MEM_MOM_ODD = 1;
  localparam int MEM_COL_A_EVEN = 2;
  localparam int MEM_COL_A_ODD = 3;
  localparam int MEM_ND_EVEN = 4;
  localparam int MEM_ND_ODD = 5;
  localparam int MEM_COL_B_EVEN = 6;
  localparam int MEM_COL_B_ODD = 7;
  localparam int MEMS = 8;

  // one bank request; moments banks use the low 128 bits
  typedef struct packed {
    logic         ce;
    logic         we;
    logic [7:0]   addr;
    logic [255:0] wdata;
  } sram_req_t;

  // cycles a lane needs between the last prefilter row of a group and its first tap
  localparam int PRE_LEAD = 25;

endpackage
