// Coefficient bank

module coef_bank
  import lluta_pkg::*;
(
  input  logic                  clk_smp,
  input  logic                  reset_n,

  input  logic [7:0]            phase,
  input  logic                  write_request,
  input  logic [7:0]            write_entry,
  input  logic [COEF_WIDTH-1:0] write_data,

  output logic                  writing,
  output logic [COEF_WIDTH-1:0] coefficients
);

  logic       enable;
  logic [7:0] address;
  logic [COEF_WIDTH-1:0] read_data;

  // Reset the macro controls synchronously, so that a reset never moves a
  // macro input inside its setup and hold window.
  always_ff @(posedge clk_smp) begin
    if (!reset_n) begin
      enable <= 1'b0;
      writing <= 1'b0;
    end else begin
      enable <= 1'b1;
      writing <= write_request;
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

  // register the read data beside the macro
  always_ff @(posedge clk_smp) begin
    coefficients <= read_data;
  end

endmodule
