// Lluta-TRG deep-delay top level, 512-word delay lines

module lluta_trg_deep
  import lluta_pkg::*;
  import trg_depth_pkg::*;
  import trg_config_pkg::*;
`include "../top/lluta_trg_ports_body.svh"
endmodule
