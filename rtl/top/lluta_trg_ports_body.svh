// Lluta-TRG top level ports and body, shared by both tops

(
  input  logic                          clk_smp,
  input  logic                          clk_ring,
  input  logic                          scan_clk,
  input  logic                          rst_smp_n,
  input  logic                          rst_ring_n,

  // sample bus
  input  logic [127:0]                  smp_data,
  input  logic                          smp_valid,

  // math waveform and trigger
  output logic [127:0]                  math_data,
  output logic                          math_valid,
  output logic                          trig_valid,
  output logic [7:0]                    trig_hit,
  output logic [8:0]                    trig_position,

  // configuration ring
  input  logic                          ring_in_valid,
  input  logic [RING_COMMAND_WIDTH-1:0] ring_in_command,
  input  logic [RING_NODE_WIDTH-1:0]    ring_in_node,
  input  logic [RING_ADDRESS_WIDTH-1:0] ring_in_address,
  input  logic [RING_DATA_WIDTH-1:0]    ring_in_data,
  input  logic [RING_STATUS_WIDTH-1:0]  ring_in_status,
  output logic                          ring_out_valid,
  output logic [RING_COMMAND_WIDTH-1:0] ring_out_command,
  output logic [RING_NODE_WIDTH-1:0]    ring_out_node,
  output logic [RING_ADDRESS_WIDTH-1:0] ring_out_address,
  output logic [RING_DATA_WIDTH-1:0]    ring_out_data,
  output logic [RING_STATUS_WIDTH-1:0]  ring_out_status,

  // test
  input  logic                          scan_mode,
  input  logic                          scan_en,
  input  logic [7:0]                    scan_in,
  output logic [7:0]                    scan_out
);

  // clocks and resets
  logic smp_clk;
  logic ring_clk;
  // The delay lines take this reset synchronously, the rest asynchronously.
  /* verilator lint_off SYNCASYNCNET */
  logic smp_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic ring_rst_n;

  // configuration
  logic                          access_valid;
  logic                          access_write;
  logic [RING_ADDRESS_WIDTH-1:0] access_address;
  logic [RING_DATA_WIDTH-1:0]    access_data;
  logic [RING_STATUS_WIDTH-1:0]  access_status;
  logic [RING_DATA_WIDTH-1:0]    access_read_data;
  logic                          apply_request;
  logic                          apply_acknowledge;
  config_t                       transfer;
  config_t                       shadow;
  logic                          shadow_loaded;
  logic                          shadow_load;
  logic                          word_enable;

  // delay and alignment, stages 1 to 5
  logic [127:0] input_data;
  logic         input_valid;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_address_a;
  logic [POINTER_WIDTH-1:0] read_address_b;
  logic [63:0]  read_data_a;
  logic [63:0]  read_data_b;
  logic         history_valid_a;
  logic         history_valid_b;
  logic [63:0]  rotated_a;
  logic [63:0]  rotated_b;
  logic         rotated_valid_a;
  logic         rotated_valid_b;

  // partition inputs, stage 6
  logic [3:0][8*WINDOW-1:0] win_a;
  logic [3:0][8*WINDOW-1:0] win_b;
  logic [3:0][31:0]         cfg_bank_phase;
  logic [3:0][3:0]          cfg_bank_carry;
  logic                     cfg_math_mode;
  logic [15:0]              cfg_upper;
  logic [15:0]              cfg_lower;
  logic                     win_valid;

  // partition outputs, stage 13
  logic [3:0]       lane_valid;
  logic [3:0][31:0] lane_math;
  logic [3:0][1:0]  lane_hi;
  logic [3:0][1:0]  lane_lo;

  // ring and scan between the partitions
  logic [4:0]                         chain_valid;
  logic [4:0][RING_COMMAND_WIDTH-1:0] chain_command;
  logic [4:0][RING_NODE_WIDTH-1:0]    chain_node;
  logic [4:0][RING_ADDRESS_WIDTH-1:0] chain_address;
  logic [4:0][RING_DATA_WIDTH-1:0]    chain_data;
  logic [4:0][RING_STATUS_WIDTH-1:0]  chain_status;
  logic [4:0][7:0]                    chain_scan;

  // trigger, stages 14 to 18
  logic         edge_valid;
  logic [127:0] edge_math;
  logic [7:0]   edge_rise;
  logic [7:0]   edge_fall;
  logic         qualified_valid;
  logic [127:0] qualified_math;
  logic [7:0]   qualified_hits;
  logic [2:0]   qualified_index;
  logic [16:0]  numerator;
  logic [16:0]  denominator;
  logic         located_valid;
  logic [127:0] located_math;
  logic [7:0]   located_hits;
  logic [2:0]   located_index;
  logic [5:0]   fraction;

  clock_reset u_clock_reset (
    .clk_smp        (clk_smp),
    .clk_ring       (clk_ring),
    .scan_clk       (scan_clk),
    .rst_smp_n      (rst_smp_n),
    .rst_ring_n     (rst_ring_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .capture_select (scan_in[7]),
    .smp_clk        (smp_clk),
    .ring_clk       (ring_clk),
    .smp_rst_n      (smp_rst_n),
    .ring_rst_n     (ring_rst_n)
  );

  // ring node 0 and the configuration
  ring_node u_ring_node (
    .clk_ring         (ring_clk),
    .rst_ring_n       (ring_rst_n),
    .node_id          (3'd0),
    .ring_in_valid    (ring_in_valid),
    .ring_in_command  (ring_in_command),
    .ring_in_node     (ring_in_node),
    .ring_in_address  (ring_in_address),
    .ring_in_data     (ring_in_data),
    .ring_in_status   (ring_in_status),
    .ring_out_valid   (chain_valid[0]),
    .ring_out_command (chain_command[0]),
    .ring_out_node    (chain_node[0]),
    .ring_out_address (chain_address[0]),
    .ring_out_data    (chain_data[0]),
    .ring_out_status  (chain_status[0]),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_status    (access_status),
    .access_read_data (access_read_data)
  );

  config_registers u_config_registers (
    .clk              (ring_clk),
    .rst_n            (ring_rst_n),
    .rst_smp_n        (rst_smp_n),
    .scan_en          (scan_en),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_status    (access_status),
    .access_read_data (access_read_data),
    .request          (apply_request),
    .transfer         (transfer),
    .acknowledge      (apply_acknowledge),
    .loaded           (shadow_loaded)
  );

  config_shadow u_config_shadow (
    .clk         (smp_clk),
    .rst_n       (smp_rst_n),
    .scan_en     (scan_en),
    .request     (apply_request),
    .transfer    (transfer),
    .acknowledge (apply_acknowledge),
    .shadow      (shadow),
    .loaded      (shadow_loaded),
    .load        (shadow_load),
    .word_enable (word_enable)
  );

  // stage 1
  smp_input u_smp_input (
    .clk        (smp_clk),
    .rst_n      (smp_rst_n),
    .smp_data   (smp_data),
    .smp_valid  (smp_valid),
    .word_data  (input_data),
    .word_valid (input_valid)
  );

  // stages 2 to 4
  valid_history u_valid_history (
    .clk             (smp_clk),
    .rst_n           (smp_rst_n),
    .word_valid      (input_valid),
    .read_address_a  (read_address_a),
    .read_address_b  (read_address_b),
    .write_pointer   (write_pointer),
    .history_valid_a (history_valid_a),
    .history_valid_b (history_valid_b)
  );

  delay_line u_delay_a (
    .clk           (smp_clk),
    .rst_n         (smp_rst_n),
    .write_pointer (write_pointer),
    .write_data    (input_data[63:0]),
    .delay         (shadow.delay_a),
    .read_address  (read_address_a),
    .read_data     (read_data_a)
  );

  delay_line u_delay_b (
    .clk           (smp_clk),
    .rst_n         (smp_rst_n),
    .write_pointer (write_pointer),
    .write_data    (input_data[127:64]),
    .delay         (shadow.delay_b),
    .read_address  (read_address_b),
    .read_data     (read_data_b)
  );

  // stage 5
  sample_rotator u_rotator_a (
    .clk           (smp_clk),
    .rst_n         (smp_rst_n),
    .rotate        (shadow.rotate_a),
    .read_data     (read_data_a),
    .read_valid    (history_valid_a),
    .rotated       (rotated_a),
    .rotated_valid (rotated_valid_a)
  );

  sample_rotator u_rotator_b (
    .clk           (smp_clk),
    .rst_n         (smp_rst_n),
    .rotate        (shadow.rotate_b),
    .read_data     (read_data_b),
    .read_valid    (history_valid_b),
    .rotated       (rotated_b),
    .rotated_valid (rotated_valid_b)
  );

  // stage 6
  window_fanout u_window_fanout (
    .clk             (smp_clk),
    .rst_n           (smp_rst_n),
    .rotated_a       (rotated_a),
    .rotated_b       (rotated_b),
    .rotated_valid_a (rotated_valid_a),
    .rotated_valid_b (rotated_valid_b),
    .rotate_a        (shadow.rotate_a),
    .rotate_b        (shadow.rotate_b),
    .deskew_a        (shadow.deskew_a),
    .deskew_b        (shadow.deskew_b),
    .corr_a          (shadow.corr_a),
    .corr_b          (shadow.corr_b),
    .math_mode       (shadow.math_mode),
    .upper           (shadow.upper),
    .lower           (shadow.lower),
    .win_a           (win_a),
    .win_b           (win_b),
    .cfg_bank_phase  (cfg_bank_phase),
    .cfg_bank_carry  (cfg_bank_carry),
    .cfg_math_mode   (cfg_math_mode),
    .cfg_upper       (cfg_upper),
    .cfg_lower       (cfg_lower),
    .win_valid       (win_valid)
  );

  // stages 7 to 13, west to east
  assign chain_scan[0] = scan_in;

  trg_lane u_lane0 (
    .clk_smp          (smp_clk),
    .clk_ring         (ring_clk),
    .rst_smp_n        (smp_rst_n),
    .rst_ring_n       (ring_rst_n),
    .scan_en          (scan_en),
    .lane_id          (2'd0),
    .win_valid        (win_valid),
    .win_a            (win_a[0]),
    .win_b            (win_b[0]),
    .cfg_bank_phase   (cfg_bank_phase[0]),
    .cfg_bank_carry   (cfg_bank_carry[0]),
    .cfg_math_mode    (cfg_math_mode),
    .cfg_upper        (cfg_upper),
    .cfg_lower        (cfg_lower),
    .cfg_spare        (4'b0000),
    .lane_valid       (lane_valid[0]),
    .lane_math        (lane_math[0]),
    .lane_hi          (lane_hi[0]),
    .lane_lo          (lane_lo[0]),
    .lane_spare       (),
    .ring_in_valid    (chain_valid[0]),
    .ring_in_command  (chain_command[0]),
    .ring_in_node     (chain_node[0]),
    .ring_in_address  (chain_address[0]),
    .ring_in_data     (chain_data[0]),
    .ring_in_status   (chain_status[0]),
    .ring_out_valid   (chain_valid[1]),
    .ring_out_command (chain_command[1]),
    .ring_out_node    (chain_node[1]),
    .ring_out_address (chain_address[1]),
    .ring_out_data    (chain_data[1]),
    .ring_out_status  (chain_status[1]),
    .scan_in          (chain_scan[0]),
    .scan_out         (chain_scan[1])
  );

  trg_lane u_lane1 (
    .clk_smp          (smp_clk),
    .clk_ring         (ring_clk),
    .rst_smp_n        (smp_rst_n),
    .rst_ring_n       (ring_rst_n),
    .scan_en          (scan_en),
    .lane_id          (2'd1),
    .win_valid        (win_valid),
    .win_a            (win_a[1]),
    .win_b            (win_b[1]),
    .cfg_bank_phase   (cfg_bank_phase[1]),
    .cfg_bank_carry   (cfg_bank_carry[1]),
    .cfg_math_mode    (cfg_math_mode),
    .cfg_upper        (cfg_upper),
    .cfg_lower        (cfg_lower),
    .cfg_spare        (4'b0000),
    .lane_valid       (lane_valid[1]),
    .lane_math        (lane_math[1]),
    .lane_hi          (lane_hi[1]),
    .lane_lo          (lane_lo[1]),
    .lane_spare       (),
    .ring_in_valid    (chain_valid[1]),
    .ring_in_command  (chain_command[1]),
    .ring_in_node     (chain_node[1]),
    .ring_in_address  (chain_address[1]),
    .ring_in_data     (chain_data[1]),
    .ring_in_status   (chain_status[1]),
    .ring_out_valid   (chain_valid[2]),
    .ring_out_command (chain_command[2]),
    .ring_out_node    (chain_node[2]),
    .ring_out_address (chain_address[2]),
    .ring_out_data    (chain_data[2]),
    .ring_out_status  (chain_status[2]),
    .scan_in          (chain_scan[1]),
    .scan_out         (chain_scan[2])
  );

  trg_lane u_lane2 (
    .clk_smp          (smp_clk),
    .clk_ring         (ring_clk),
    .rst_smp_n        (smp_rst_n),
    .rst_ring_n       (ring_rst_n),
    .scan_en          (scan_en),
    .lane_id          (2'd2),
    .win_valid        (win_valid),
    .win_a            (win_a[2]),
    .win_b            (win_b[2]),
    .cfg_bank_phase   (cfg_bank_phase[2]),
    .cfg_bank_carry   (cfg_bank_carry[2]),
    .cfg_math_mode    (cfg_math_mode),
    .cfg_upper        (cfg_upper),
    .cfg_lower        (cfg_lower),
    .cfg_spare        (4'b0000),
    .lane_valid       (lane_valid[2]),
    .lane_math        (lane_math[2]),
    .lane_hi          (lane_hi[2]),
    .lane_lo          (lane_lo[2]),
    .lane_spare       (),
    .ring_in_valid    (chain_valid[2]),
    .ring_in_command  (chain_command[2]),
    .ring_in_node     (chain_node[2]),
    .ring_in_address  (chain_address[2]),
    .ring_in_data     (chain_data[2]),
    .ring_in_status   (chain_status[2]),
    .ring_out_valid   (chain_valid[3]),
    .ring_out_command (chain_command[3]),
    .ring_out_node    (chain_node[3]),
    .ring_out_address (chain_address[3]),
    .ring_out_data    (chain_data[3]),
    .ring_out_status  (chain_status[3]),
    .scan_in          (chain_scan[2]),
    .scan_out         (chain_scan[3])
  );

  trg_lane u_lane3 (
    .clk_smp          (smp_clk),
    .clk_ring         (ring_clk),
    .rst_smp_n        (smp_rst_n),
    .rst_ring_n       (ring_rst_n),
    .scan_en          (scan_en),
    .lane_id          (2'd3),
    .win_valid        (win_valid),
    .win_a            (win_a[3]),
    .win_b            (win_b[3]),
    .cfg_bank_phase   (cfg_bank_phase[3]),
    .cfg_bank_carry   (cfg_bank_carry[3]),
    .cfg_math_mode    (cfg_math_mode),
    .cfg_upper        (cfg_upper),
    .cfg_lower        (cfg_lower),
    .cfg_spare        (4'b0000),
    .lane_valid       (lane_valid[3]),
    .lane_math        (lane_math[3]),
    .lane_hi          (lane_hi[3]),
    .lane_lo          (lane_lo[3]),
    .lane_spare       (),
    .ring_in_valid    (chain_valid[3]),
    .ring_in_command  (chain_command[3]),
    .ring_in_node     (chain_node[3]),
    .ring_in_address  (chain_address[3]),
    .ring_in_data     (chain_data[3]),
    .ring_in_status   (chain_status[3]),
    .ring_out_valid   (chain_valid[4]),
    .ring_out_command (chain_command[4]),
    .ring_out_node    (chain_node[4]),
    .ring_out_address (chain_address[4]),
    .ring_out_data    (chain_data[4]),
    .ring_out_status  (chain_status[4]),
    .scan_in          (chain_scan[3]),
    .scan_out         (chain_scan[4])
  );

  assign ring_out_valid = chain_valid[4];
  assign ring_out_command = chain_command[4];
  assign ring_out_node = chain_node[4];
  assign ring_out_address = chain_address[4];
  assign ring_out_data = chain_data[4];
  assign ring_out_status = chain_status[4];
  assign scan_out = chain_scan[4];

  // stage 14
  hysteresis u_hysteresis (
    .clk         (smp_clk),
    .rst_n       (smp_rst_n),
    .lane_valid  (lane_valid),
    .lane_math   (lane_math),
    .lane_hi     (lane_hi),
    .lane_lo     (lane_lo),
    .word_enable (word_enable),
    .flush       (shadow_load),
    .valid       (edge_valid),
    .math        (edge_math),
    .rise        (edge_rise),
    .fall        (edge_fall)
  );

  // stage 15
  edge_qualifier u_edge_qualifier (
    .clk         (smp_clk),
    .rst_n       (smp_rst_n),
    .flush       (shadow_load),
    .qualifier   (shadow.qualifier),
    .slope       (shadow.slope),
    .polarity    (shadow.polarity),
    .width_min   (shadow.width_min),
    .width_max   (shadow.width_max),
    .width_outside (shadow.width_outside),
    .upper       (shadow.upper),
    .lower       (shadow.lower),
    .valid       (edge_valid),
    .math        (edge_math),
    .rise        (edge_rise),
    .fall        (edge_fall),
    .valid_out   (qualified_valid),
    .math_out    (qualified_math),
    .hits        (qualified_hits),
    .first_index (qualified_index),
    .numerator   (numerator),
    .denominator (denominator)
  );

  // stages 16 to 18
  trigger_locator u_trigger_locator (
    .clk             (smp_clk),
    .rst_n           (smp_rst_n),
    .flush           (shadow_load),
    .valid           (qualified_valid),
    .math            (qualified_math),
    .hits            (qualified_hits),
    .first_index     (qualified_index),
    .numerator       (numerator),
    .denominator     (denominator),
    .valid_out       (located_valid),
    .math_out        (located_math),
    .hits_out        (located_hits),
    .first_index_out (located_index),
    .fraction        (fraction)
  );

  // stage 19
  math_output u_math_output (
    .clk           (smp_clk),
    .rst_n         (smp_rst_n),
    .flush         (shadow_load),
    .valid         (located_valid),
    .math          (located_math),
    .hits          (located_hits),
    .first_index   (located_index),
    .fraction      (fraction),
    .math_data     (math_data),
    .math_valid    (math_valid),
    .trig_valid    (trig_valid),
    .trig_hit      (trig_hit),
    .trig_position (trig_position)
  );
