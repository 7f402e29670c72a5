// Delay-line depth of lluta_trg_deep

package trg_depth_pkg;

  // 512 words, D from 0 to 510
  localparam int DEPTH = 512;
  localparam int POINTER_WIDTH = 9;
  localparam int DELAY_WIDTH = 9;
  localparam logic [DELAY_WIDTH-1:0] DELAY_REFUSED = 9'h1ff;

  // blanking after an apply, 16 + 510 clocks at most
  localparam int BLANK_WIDTH = 10;

  // DELAY_A and DELAY_B hold D[7:0] in [7:0], R in [10:8] and D[8] in [11]
  localparam int DELAY_REGISTER_WIDTH = 12;

  function automatic logic [DELAY_WIDTH-1:0] delay_field(logic [DELAY_REGISTER_WIDTH-1:0] value);
    return {value[11], value[7:0]};
  endfunction

endpackage
