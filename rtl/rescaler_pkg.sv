package rescaler_pkg;

  localparam int WINDOWS = 8;
  localparam int BANKS = 8;
  localparam int LINES = 1440;
  localparam int PAIRS = 1280;
  localparam logic [19:0] STEP_FLOOR = 20'h01000;
  localparam logic [19:0] STEP_RESET = 20'h10000;

  typedef struct packed {
    logic        en;
    logic [10:0] x;
    logic [10:0] w;
    logic [10:0] y;
    logic [10:0] h;
    logic [23:0] ox;
    logic [23:0] oy;
    logic [19:0] sx;
    logic [19:0] sy;
  } window_desc_t;

  typedef struct packed {
    logic [4:0]  shift;
    logic [15:0] recip;
  } window_recip_t;

  // one read slot of the render pipeline, registered at edge 3
  typedef struct packed {
    logic                  read;
    logic                  covered;
    logic                  first;
    logic                  last;
    logic                  pair_last;
    logic [1:0]            row_phase;
    logic [3:0]            col_shift;
    logic [3:0]            row_valid;
    logic [7:0]            col_valid;
    logic [1:0][2:0]       px_offset;
    logic [1:0][2:0]       px_cols;
    logic [1:0][16:0]      px_first_weight;
    logic [1:0][16:0]      px_last_weight;
    logic [2:0]            rows;
    logic [16:0]           top_weight;
    logic [16:0]           bottom_weight;
    window_recip_t         recip;
  } read_slot_t;

endpackage
