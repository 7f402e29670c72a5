// Configuration registers of node 0

module config_registers
  import lluta_pkg::*;
  import trg_depth_pkg::*;
  import trg_config_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          rst_smp_n,
  input  logic                          scan_en,

  // access from the ring node
  input  logic                          access_valid,
  input  logic                          access_write,
  input  logic [RING_ADDRESS_WIDTH-1:0] access_address,
  input  logic [RING_DATA_WIDTH-1:0]    access_data,
  output logic [RING_STATUS_WIDTH-1:0]  access_status,
  output logic [RING_DATA_WIDTH-1:0]    access_read_data,

  // apply transfer to the sample clock
  output logic                          request,
  output config_t                       transfer,
  input  logic                          acknowledge,
  input  logic                          loaded
);

  localparam logic [RING_ADDRESS_WIDTH-1:0] ADDRESS_STATUS = 11'h00e;
  localparam logic [RING_ADDRESS_WIDTH-1:0] ADDRESS_APPLY = 11'h00f;

  // registers at addresses 0 to 9
  localparam int REGISTER_MODE = 0;
  localparam int REGISTER_DELAY_A = 1;
  localparam int REGISTER_DELAY_B = 2;
  localparam int REGISTER_DESKEW = 3;
  localparam int REGISTER_CORR_A_LO = 4;
  localparam int REGISTER_CORR_A_HI = 5;
  localparam int REGISTER_CORR_B_LO = 6;
  localparam int REGISTER_CORR_B_HI = 7;
  localparam int REGISTER_THRESHOLD = 8;
  localparam int REGISTER_WIDTH = 9;
  localparam int REGISTER_COUNT = 10;

  logic [4:0]                mode;
  logic                      mode_outside;
  logic [DELAY_REGISTER_WIDTH-1:0] delay_a;
  logic [DELAY_REGISTER_WIDTH-1:0] delay_b;
  logic [15:0]               deskew;
  logic [31:0]               corr_a_low;
  logic [31:0]               corr_a_high;
  logic [31:0]               corr_b_low;
  logic [31:0]               corr_b_high;
  logic [31:0]               threshold;
  logic [31:0]               width;
  logic [31:0]               write_word;
  logic [31:0]               register_value [REGISTER_COUNT];
  logic [REGISTER_COUNT-1:0] selected;
  logic [REGISTER_COUNT-1:0] register_write;
  logic                      known_address;
  logic                      out_of_range;
  logic                      error;
  logic                      refused;
  logic                      accepted;
  logic                      apply_write;
  logic                      config_write;
  logic                      busy;
  logic                      copy_pending;
  logic                      implied_pending;
  logic                      apply_start;
  logic                      acknowledge_seen;
  logic                      loaded_seen;
  logic                      smp_running_n;
  logic                      in_reset;
  logic                      transfer_clk;
  logic [2:0]                status;
  config_t                   current;

  // The flag rises with rst_smp_n at once and falls two clocks after it.
  reset_synchronizer u_in_reset_sync (
    .clk          (clk),
    .reset_n      (rst_smp_n),
    .sync_reset_n (smp_running_n)
  );

  assign in_reset = !smp_running_n;

  synchronizer u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  synchronizer u_loaded_sync (
    .clk (clk),
    .d   (loaded),
    .q   (loaded_seen)
  );

  // registers take the low 32 bits of the frame data
  assign write_word = access_data[31:0];

  if (RING_DATA_WIDTH > 32) begin : g_wide_data
    logic [RING_DATA_WIDTH-1:32] unused_data;
    assign unused_data = access_data[RING_DATA_WIDTH-1:32];
  end

  // decode the access
  always_comb begin
    for (int r = 0; r < REGISTER_COUNT; r++) begin
      selected[r] = access_address == RING_ADDRESS_WIDTH'(r);
    end
  end

  assign known_address = |selected || access_address == ADDRESS_STATUS || access_address == ADDRESS_APPLY;
  assign out_of_range = (selected[REGISTER_DELAY_A] || selected[REGISTER_DELAY_B]) && delay_field(write_word[DELAY_REGISTER_WIDTH-1:0]) == DELAY_REFUSED;
  assign error = !known_address || (access_write && (access_address == ADDRESS_STATUS || out_of_range));
  assign apply_write = access_write && access_address == ADDRESS_APPLY;
  assign config_write = access_write && |selected;
  assign busy = copy_pending || request || acknowledge_seen;
  assign refused = (apply_write && (busy || in_reset)) || (config_write && busy);
  assign accepted = access_valid && !error && !refused;

  always_comb begin
    if (error) begin
      access_status = STATUS_ERROR;
    end else if (refused) begin
      access_status = STATUS_BUSY;
    end else begin
      access_status = STATUS_OK;
    end
  end

  // read data
  assign status = {loaded_seen, in_reset, busy};

  assign register_value[REGISTER_MODE] = 32'({mode_outside, mode});
  assign register_value[REGISTER_DELAY_A] = 32'(delay_a);
  assign register_value[REGISTER_DELAY_B] = 32'(delay_b);
  assign register_value[REGISTER_DESKEW] = 32'(deskew);
  assign register_value[REGISTER_CORR_A_LO] = corr_a_low;
  assign register_value[REGISTER_CORR_A_HI] = corr_a_high;
  assign register_value[REGISTER_CORR_B_LO] = corr_b_low;
  assign register_value[REGISTER_CORR_B_HI] = corr_b_high;
  assign register_value[REGISTER_THRESHOLD] = threshold;
  assign register_value[REGISTER_WIDTH] = width;

  // STATUS and APPLY both read the status
  always_comb begin
    access_read_data = RING_DATA_WIDTH'(status);
    for (int r = 0; r < REGISTER_COUNT; r++) begin
      if (selected[r]) begin
        access_read_data = RING_DATA_WIDTH'(register_value[r]);
      end
    end
  end

  // registers, each behind its own clock gate
  assign register_write = {REGISTER_COUNT{accepted && access_write}} & selected;

  config_word #(.WIDTH(5), .RESET_VALUE(5'h04)) u_mode (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (register_write[REGISTER_MODE]),
    .write_data (write_word[4:0]),
    .value      (mode)
  );

  // MODE[5] is a flip-flop on the free clock with a write enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_outside <= 1'b0;
    end else if (register_write[REGISTER_MODE]) begin
      mode_outside <= write_word[5];
    end
  end

  config_word #(.WIDTH(DELAY_REGISTER_WIDTH), .RESET_VALUE('0)) u_delay_a (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (register_write[REGISTER_DELAY_A]),
    .write_data (write_word[DELAY_REGISTER_WIDTH-1:0]),
    .value      (delay_a)
  );

  config_word #(.WIDTH(DELAY_REGISTER_WIDTH), .RESET_VALUE('0)) u_delay_b (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (register_write[REGISTER_DELAY_B]),
    .write_data (write_word[DELAY_REGISTER_WIDTH-1:0]),
    .value      (delay_b)
  );

  config_word #(.WIDTH(16), .RESET_VALUE(16'h0000)) u_deskew (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (register_write[REGISTER_DESKEW]),
    .write_data (write_word[15:0]),
    .value      (deskew)
  );

  config_word #(.WIDTH(32), .RESET_VALUE(32'h0000_0000)) u_corr_a_low (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (register_write[REGISTER_CORR_A_LO]),
    .write_data (write_word),
    .value      (corr_a_low)
  );

  config_word #(.WIDTH(32), .RESET_VALUE(32'h0000_0000)) u_corr_a_high (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (register_write[REGISTER_CORR_A_HI]),
    .write_data (write_word),
    .value      (corr_a_high)
  );

  config_word #(.WIDTH(32), .RESET_VALUE(32'h0000_0000)) u_corr_b_low (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (register_write[REGISTER_CORR_B_LO]),
    .write_data (write_word),
    .value      (corr_b_low)
  );

  config_word #(.WIDTH(32), .RESET_VALUE(32'h0000_0000)) u_corr_b_high (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (register_write[REGISTER_CORR_B_HI]),
    .write_data (write_word),
    .value      (corr_b_high)
  );

  config_word #(.WIDTH(32), .RESET_VALUE(32'hff00_0100)) u_threshold (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (register_write[REGISTER_THRESHOLD]),
    .write_data (write_word),
    .value      (threshold)
  );

  config_word #(.WIDTH(32), .RESET_VALUE(32'hffff_0000)) u_width (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (register_write[REGISTER_WIDTH]),
    .write_data (write_word),
    .value      (width)
  );

  // Start an apply on a write of APPLY, or an implied one after either
  // reset. The copy is taken one clock later so that it holds a write
  // accepted in the clock of an implied start.
  assign apply_start = (accepted && apply_write) || (implied_pending && !busy && !in_reset);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      implied_pending <= 1'b1;
      copy_pending <= 1'b0;
      request <= 1'b0;
    end else begin
      if (in_reset) begin
        implied_pending <= 1'b1;
      end else if (apply_start) begin
        implied_pending <= 1'b0;
      end
      copy_pending <= apply_start;
      if (copy_pending) begin
        request <= 1'b1;
      end else if (acknowledge_seen) begin
        request <= 1'b0;
      end
    end
  end

  // gather the settings
  assign current.math_mode = mode[0];
  assign current.qualifier = mode[1];
  assign current.slope = mode[3:2];
  assign current.polarity = mode[4];
  assign current.delay_a = delay_field(delay_a);
  assign current.rotate_a = delay_a[10:8];
  assign current.delay_b = delay_field(delay_b);
  assign current.rotate_b = delay_b[10:8];
  assign current.deskew_a = deskew[7:0];
  assign current.deskew_b = deskew[15:8];
  assign current.corr_a = {corr_a_high, corr_a_low};
  assign current.corr_b = {corr_b_high, corr_b_low};
  assign current.upper = threshold[15:0];
  assign current.lower = threshold[31:16];
  assign current.width_min = width[15:0];
  assign current.width_max = width[31:16];
  assign current.width_outside = mode_outside;

  // transfer register, without reset
  clock_gate u_transfer_gate (
    .clk         (clk),
    .enable      (copy_pending),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    transfer <= current;
  end

endmodule
