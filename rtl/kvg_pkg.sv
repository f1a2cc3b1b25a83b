// Gather unit sizes

package kvg_pkg;

  // queue depths
  localparam int WINDOW_DEPTH = 16;
  localparam int INTAKE_DEPTH = 4;
  localparam int PARK_DEPTH = 8;
  localparam int REQ_DEPTH = 8;
  localparam int FETCH_DEPTH = 4;

  // unit shape
  localparam int SLOTS = 32;
  localparam int LANES = 4;

  // slot states
  localparam logic [1:0] SLOT_EMPTY = 2'd0;
  localparam logic [1:0] SLOT_FILLING = 2'd1;
  localparam logic [1:0] SLOT_READY = 2'd2;

  // fetch word kinds
  localparam logic [1:0] FETCH_PAGE = 2'd0;
  localparam logic [1:0] FETCH_ANSWER = 2'd1;

endpackage
