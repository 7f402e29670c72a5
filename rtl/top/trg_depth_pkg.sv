// Delay-line depth of lluta_trg

package trg_depth_pkg;

  // 256 words, D from 0 to 254
  localparam int DEPTH = 256;
  localparam int POINTER_WIDTH = 8;
  localparam int DELAY_WIDTH = 8;
  localparam logic [DELAY_WIDTH-1:0] DELAY_REFUSED = 8'hff;

  // blanking after an apply, 16 + 254 clocks at most
  localparam int BLANK_WIDTH = 9;

  // DELAY_A and DELAY_B hold D in [7:0] and R in [10:8]
  localparam int DELAY_REGISTER_WIDTH = 11;

  function automatic logic [DELAY_WIDTH-1:0] delay_field(logic [DELAY_REGISTER_WIDTH-1:0] value);
    return value[7:0];
  endfunction

endpackage
