// Lluta-TRG top level, 256-word delay lines

module lluta_trg
  import lluta_pkg::*;
  import trg_depth_pkg::*;
  import trg_config_pkg::*;
`include "lluta_trg_ports_body.svh"
endmodule
