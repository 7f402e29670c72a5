// Trigger lane partition

module trg_lane
  import lluta_pkg::*;
(
  input  logic                          clk_smp,
  input  logic                          clk_ring,
  input  logic                          rst_smp_n,
  input  logic                          rst_ring_n,
  input  logic                          scan_en,
  input  logic [1:0]                    lane_id,

  // windows and settings from the top
  input  logic                          win_valid,
  input  logic [8*WINDOW-1:0]           win_a,
  input  logic [8*WINDOW-1:0]           win_b,
  input  logic [31:0]                   cfg_bank_phase,
  input  logic [3:0]                    cfg_bank_carry,
  input  logic                          cfg_math_mode,
  input  logic [MATH_WIDTH-1:0]         cfg_upper,
  input  logic [MATH_WIDTH-1:0]         cfg_lower,
  input  logic [3:0]                    cfg_spare,

  // math values and flags to the top
  output logic                          lane_valid,
  output logic [2*MATH_WIDTH-1:0]       lane_math,
  output logic [1:0]                    lane_hi,
  output logic [1:0]                    lane_lo,
  output logic [1:0]                    lane_spare,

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

  // scan chains
  input  logic [7:0]                    scan_in,
  output logic [7:0]                    scan_out
);

  logic smp_reset_q;
  logic ring_reset_q;
  logic smp_reset_n;
  logic ring_reset_n;
  logic smp_side_reset_n;
  logic in_reset;

  logic                          access_valid;
  logic                          access_write;
  logic [RING_ADDRESS_WIDTH-1:0] access_address;
  logic [RING_DATA_WIDTH-1:0]    access_data;
  logic [RING_STATUS_WIDTH-1:0]  access_status;
  logic [RING_DATA_WIDTH-1:0]    access_read_data;

  logic                  request;
  logic                  acknowledge;
  logic [1:0]            hold_bank;
  logic [7:0]            hold_entry;
  logic [COEF_WIDTH-1:0] hold_data;
  logic [3:0]            write_request;
  logic [3:0]            writing;

  logic                     input_valid;
  logic [8*WINDOW-1:0]      input_window_a;
  logic [8*WINDOW-1:0]      input_window_b;
  logic [31:0]              bank_phase;
  logic [3:0]               input_carry;
  logic                     math_mode;
  logic [MATH_WIDTH-1:0]    upper;
  logic [MATH_WIDTH-1:0]    lower;

  logic [8*WINDOW-1:0]      read_window_a;
  logic [8*WINDOW-1:0]      read_window_b;
  logic [3:0]               read_carry;
  logic [8*WINDOW-1:0]      window_a;
  logic [8*WINDOW-1:0]      window_b;
  logic [3:0]               carry;
  logic [COEF_WIDTH-1:0]    coefficients [4];

  logic signed [INTERP_WIDTH-1:0]   value [4];
  logic signed [2*INTERP_WIDTH-1:0] result [2];
  logic signed [MATH_WIDTH-1:0]     math [2];

  logic [13:8] valid;

  logic unused_scan_in;
  logic unused_cfg_spare;

  // Synchronize the sample side's reset once more at the partition, and
  // hold both resets inactive in shift so that shifting never resets the
  // chain.
  reset_synchronizer u_smp_reset_sync (
    .clk          (clk_smp),
    .reset_n      (rst_smp_n),
    .sync_reset_n (smp_reset_q)
  );

  // The ring's reset arrives synchronized to clk_ring and is only retimed
  // here, so that a frame taken by node 0 on the first edge after the
  // release still finds every partition's node out of reset.
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_reset_q <= 1'b0;
    end else begin
      ring_reset_q <= 1'b1;
    end
  end

  assign smp_reset_n = smp_reset_q || scan_en;
  assign ring_reset_n = ring_reset_q || scan_en;

  // flag the sample side's reset on the ring clock
  reset_synchronizer u_in_reset_sync (
    .clk          (clk_ring),
    .reset_n      (rst_smp_n),
    .sync_reset_n (smp_side_reset_n)
  );

  assign in_reset = !smp_side_reset_n;

  // ring node and held coefficient writes
  ring_node u_ring_node (
    .clk_ring         (clk_ring),
    .rst_ring_n       (ring_reset_n),
    .node_id          (RING_NODE_WIDTH'(lane_id) + RING_NODE_WIDTH'(1)),
    .ring_in_valid    (ring_in_valid),
    .ring_in_command  (ring_in_command),
    .ring_in_node     (ring_in_node),
    .ring_in_address  (ring_in_address),
    .ring_in_data     (ring_in_data),
    .ring_in_status   (ring_in_status),
    .ring_out_valid   (ring_out_valid),
    .ring_out_command (ring_out_command),
    .ring_out_node    (ring_out_node),
    .ring_out_address (ring_out_address),
    .ring_out_data    (ring_out_data),
    .ring_out_status  (ring_out_status),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_status    (access_status),
    .access_read_data (access_read_data)
  );

  coef_request u_coef_request (
    .clk_ring         (clk_ring),
    .reset_n          (ring_reset_n),
    .scan_en          (scan_en),
    .lane_id          (lane_id),
    .in_reset         (in_reset),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_status    (access_status),
    .access_read_data (access_read_data),
    .request          (request),
    .acknowledge      (acknowledge),
    .hold_bank        (hold_bank),
    .hold_entry       (hold_entry),
    .hold_data        (hold_data)
  );

  coef_loader u_coef_loader (
    .clk_smp       (clk_smp),
    .reset_n       (smp_reset_n),
    .request       (request),
    .bank          (hold_bank),
    .write_request (write_request),
    .acknowledge   (acknowledge)
  );

  // register the windows at the pins
  lane_input u_lane_input (
    .clk_smp        (clk_smp),
    .reset_n        (smp_reset_n),
    .win_valid      (win_valid),
    .win_a          (win_a),
    .win_b          (win_b),
    .cfg_bank_phase (cfg_bank_phase),
    .cfg_bank_carry (cfg_bank_carry),
    .cfg_math_mode  (cfg_math_mode),
    .cfg_upper      (cfg_upper),
    .cfg_lower      (cfg_lower),
    .valid          (input_valid),
    .window_a       (input_window_a),
    .window_b       (input_window_b),
    .bank_phase     (bank_phase),
    .bank_carry     (input_carry),
    .math_mode      (math_mode),
    .upper          (upper),
    .lower          (lower)
  );

  // Read the banks. Each compares the phase at the pins with its last read,
  // so that a changed phase reads on the edge after the lane input takes it.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    coef_bank u_coef_bank (
      .clk_smp       (clk_smp),
      .reset_n       (smp_reset_n),
      .scan_en       (scan_en),
      .next_phase    (cfg_bank_phase[8*b +: 8]),
      .phase         (bank_phase[8*b +: 8]),
      .valid         (input_valid),
      .write_request (write_request[b]),
      .write_entry   (hold_entry),
      .write_data    (hold_data),
      .writing       (writing[b]),
      .coefficients  (coefficients[b])
    );
  end

  // carry the windows alongside the reads
  always_ff @(posedge clk_smp) begin
    read_window_a <= input_window_a;
    read_window_b <= input_window_b;
    read_carry <= input_carry;
    window_a <= read_window_a;
    window_b <= read_window_b;
    carry <= read_carry;
  end

  // interpolate each channel and position
  interpolator #(.ODD(0)) u_interpolator_a_even (
    .clk_smp      (clk_smp),
    .window       (window_a),
    .coefficients (coefficients[0]),
    .carry        (carry[0]),
    .value        (value[0])
  );

  interpolator #(.ODD(1)) u_interpolator_a_odd (
    .clk_smp      (clk_smp),
    .window       (window_a),
    .coefficients (coefficients[1]),
    .carry        (carry[1]),
    .value        (value[1])
  );

  interpolator #(.ODD(0)) u_interpolator_b_even (
    .clk_smp      (clk_smp),
    .window       (window_b),
    .coefficients (coefficients[2]),
    .carry        (carry[2]),
    .value        (value[2])
  );

  interpolator #(.ODD(1)) u_interpolator_b_odd (
    .clk_smp      (clk_smp),
    .window       (window_b),
    .coefficients (coefficients[3]),
    .carry        (carry[3]),
    .value        (value[3])
  );

  // form math values and flags, even then odd
  for (genvar o = 0; o < 2; o++) begin : g_position
    math_unit u_math_unit (
      .clk_smp   (clk_smp),
      .math_mode (math_mode),
      .value_a   (value[o]),
      .value_b   (value[2 + o]),
      .result    (result[o])
    );

    threshold_compare u_threshold_compare (
      .clk_smp   (clk_smp),
      .math_mode (math_mode),
      .result    (result[o]),
      .upper     (upper),
      .lower     (lower),
      .math      (math[o]),
      .above     (lane_hi[o]),
      .below     (lane_lo[o])
    );

    assign lane_math[MATH_WIDTH*o +: MATH_WIDTH] = math[o];
  end

  // Drop the valid bit of the word whose bank read a write took.
  always_ff @(posedge clk_smp or negedge smp_reset_n) begin
    if (!smp_reset_n) begin
      valid <= '0;
    end else begin
      valid[8] <= input_valid && writing == '0;
      valid[13:9] <= valid[12:8];
    end
  end

  assign lane_valid = valid[13];

  // tie off the scan chains
  assign scan_out = '0;
  assign unused_scan_in = ^scan_in;

  // tie off the spare pins
  // They serve a later metal-only change across the partition's edge,
  // which connects them to spare cells.
  assign lane_spare = '0;
  assign unused_cfg_spare = ^cfg_spare;

endmodule
