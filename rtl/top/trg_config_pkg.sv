// Top configuration fields

package trg_config_pkg;

  import trg_depth_pkg::*;

  typedef struct packed {
    logic        math_mode;
    logic        qualifier;
    logic [1:0]  slope;
    logic        polarity;
    logic [DELAY_WIDTH-1:0] delay_a;
    logic [2:0]  rotate_a;
    logic [DELAY_WIDTH-1:0] delay_b;
    logic [2:0]  rotate_b;
    logic [7:0]  deskew_a;
    logic [7:0]  deskew_b;
    logic [63:0] corr_a;
    logic [63:0] corr_b;
    logic [15:0] upper;
    logic [15:0] lower;
    logic [15:0] width_min;
    logic [15:0] width_max;
    logic        width_outside;
  } config_t;

endpackage
