package dnr_pkg;

  // filter lanes: 2 in the released block; the four-lane derivative's design and bench define
  // DNR_LANES as 4
`ifdef DNR_LANES
  localparam int LANES = `DNR_LANES;
`else
  localparam int LANES = 2;
`endif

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

  // filter passes 1 to 3: step 1, 2, 4 over regions 2..41, 6..37, 14..29
  localparam int SLOT_CYCLES = 28;

  // cycles from a group's sum_valid to the normalizer's first operation; each lane then takes six
  // operations of the shared multiplier, which read the lane's held sums in place, so
  // NORM_LEAD + 6 x LANES must fit in the slot before the next group's sums load
  localparam int NORM_LEAD = 4;
  localparam int CENTRE_LO = 14;
  localparam int CENTRE_HI = 29;

  function automatic logic [5:0] pass_first(input logic [1:0] pass);
    case (pass)
      2'd1: return 6'd2;
      2'd2: return 6'd6;
      default: return 6'd14;
    endcase
  endfunction

  function automatic logic [5:0] pass_last(input logic [1:0] pass);
    case (pass)
      2'd1: return 6'd41;
      2'd2: return 6'd37;
      default: return 6'd29;
    endcase
  endfunction

  // log2 of the step
  function automatic logic [1:0] pass_shift(input logic [1:0] pass);
    case (pass)
      2'd1: return 2'd0;
      2'd2: return 2'd1;
      default: return 2'd2;
    endcase
  endfunction

  // egress FIFOs: a group reserves LANES entries at its first tap, so four groups hold
  // reservations at any lane count (8 entries at two lanes, 16 at four)
  localparam int EGRESS_DEPTH = 4 * LANES;
  localparam int EGRESS_FREE_BITS = $clog2(EGRESS_DEPTH + 1);

endpackage
