// Lluta-TRG shared parameters

package lluta_pkg;

  // interpolator taps, 4 to 6
  localparam int TAPS = 6;
  localparam int LAG = TAPS / 2;
  localparam int WINDOW = TAPS + 2;
  localparam int COEF_WIDTH = 8 * TAPS;

  // samples and math values
  localparam int SAMPLE_WIDTH = 8;
  localparam int INTERP_WIDTH = 10;
  localparam int MATH_WIDTH = 16;

  // configuration ring frame
  localparam int RING_COMMAND_WIDTH = 2;
  localparam int RING_NODE_WIDTH = 3;
  localparam int RING_ADDRESS_WIDTH = 11;
  // wide enough for a whole coefficient entry
  localparam int RING_DATA_WIDTH = COEF_WIDTH > 32 ? COEF_WIDTH : 32;
  localparam int RING_STATUS_WIDTH = 2;

  localparam logic [1:0] COMMAND_READ = 2'd0;
  localparam logic [1:0] COMMAND_WRITE = 2'd1;

  localparam logic [1:0] STATUS_NONE = 2'd0;
  localparam logic [1:0] STATUS_OK = 2'd1;
  localparam logic [1:0] STATUS_BUSY = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

endpackage
