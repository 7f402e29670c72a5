// Coefficient bank

module coef_bank
  import lluta_pkg::*;
(
  input  logic                  clk_smp,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // phase that the lane input takes on this edge, at the partition pins
  input  logic [7:0]            next_phase,
  input  logic [7:0]            phase,
  input  logic                  valid,
  input  logic                  write_request,
  input  logic [7:0]            write_entry,
  input  logic [COEF_WIDTH-1:0] write_data,

  output logic                  writing,
  output logic [COEF_WIDTH-1:0] coefficients
);

  logic       enable;
  logic       reading;
  logic       primed;
  logic [7:0] last_address;
  logic [7:0] last_address_next;
  logic       changed;
  logic       loaded;
  logic       coefficient_clock;
  logic [7:0] address;
  logic [COEF_WIDTH-1:0] read_data;

  // The macro reads on this edge when it is enabled and not writing.
  assign reading = enable && !writing;

  // address of the last read once this edge has passed
  assign last_address_next = reading ? phase : last_address;

  // the phase that the next word reads differs from the last read
  assign changed = next_phase != last_address_next;

  // Reset the macro controls synchronously, so that a reset never moves a
  // macro input inside its setup and hold window. The macro is enabled for
  // a loader's write, on the edge after each write, on the edge after the
  // phase changes, and on every edge until the bank is primed.
  always_ff @(posedge clk_smp) begin
    if (!reset_n) begin
      enable <= 1'b0;
      writing <= 1'b0;
    end else begin
      enable <= !primed || changed || write_request || writing;
      writing <= write_request;
    end
  end

  // Prime the bank once a read has served a valid word after reset. Until
  // then it reads on every edge, so that no unknown address or contents
  // stay behind. The validity is unknown in a four-state run until the
  // shadow's first load, and the flag must not take that up.
  always_ff @(posedge clk_smp) begin
    if (!reset_n) begin
      primed <= 1'b0;
    end else if (reading && valid) begin
      primed <= 1'b1;
    end
  end

  // keep the address of the last read
  always_ff @(posedge clk_smp) begin
    if (reading) begin
      last_address <= phase;
    end
  end

  // select the loader's entry for a write
  assign address = writing ? write_entry : phase;

  // Four taps fill the 32-bit macro. Five and six take the 48-bit one, and
  // the bits that five taps leave over are written as 0 and never read.
  if (COEF_WIDTH <= 32) begin : g_narrow
    logic [31:0] macro_write_data;
    logic [31:0] macro_read_data;

    assign macro_write_data = 32'(write_data);
    assign read_data = macro_read_data[COEF_WIDTH-1:0];

    sram_1p_256x32 u_sram (
      .clk        (clk_smp),
      .enable     (enable),
      .write      (writing),
      .address    (address),
      .write_data (macro_write_data),
      .read_data  (macro_read_data)
    );
  end else begin : g_wide
    logic [47:0] macro_write_data;
    logic [47:0] macro_read_data;

    assign macro_write_data = 48'(write_data);
    assign read_data = macro_read_data[COEF_WIDTH-1:0];

    sram_1p_256x48 u_sram (
      .clk        (clk_smp),
      .enable     (enable),
      .write      (writing),
      .address    (address),
      .write_data (macro_write_data),
      .read_data  (macro_read_data)
    );
  end

  // The macro's output changes only after an enabled edge: a read, or a
  // write, which returns the written word because its read enable is tied
  // high. The register beside the macro loads in the cycle after each such
  // edge and holds its value otherwise.
  always_ff @(posedge clk_smp) begin
    loaded <= enable;
  end

  clock_gate u_coefficient_gate (
    .clk         (clk_smp),
    .enable      (loaded),
    .test_enable (scan_en),
    .gated_clk   (coefficient_clock)
  );

  always_ff @(posedge coefficient_clock) begin
    coefficients <= read_data;
  end

endmodule
