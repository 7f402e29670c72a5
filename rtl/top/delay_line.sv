// Channel delay line

module delay_line
  import trg_depth_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [POINTER_WIDTH-1:0] write_pointer,
  input  logic [63:0]              write_data,
  input  logic [DELAY_WIDTH-1:0]   delay,
  output logic [POINTER_WIDTH-1:0] read_address,
  output logic [63:0]              read_data
);

  logic        enable;
  logic [31:0] macro_low_data;
  logic [31:0] macro_high_data;

  // Hold the macros idle in reset. The reset acts synchronously so that
  // the enables never move inside the macros' setup and hold window.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= 1'b1;
    end
  end

  // read the word written delay + 1 clocks before the next edge
  always_ff @(posedge clk) begin
    read_address <= write_pointer - delay;
  end

  // samples 0 to 3
  delay_ram u_low (
    .clk           (clk),
    .write_enable  (enable),
    .write_address (write_pointer),
    .write_data    (write_data[31:0]),
    .read_enable   (enable),
    .read_address  (read_address),
    .read_data     (macro_low_data)
  );

  // samples 4 to 7
  delay_ram u_high (
    .clk           (clk),
    .write_enable  (enable),
    .write_address (write_pointer),
    .write_data    (write_data[63:32]),
    .read_enable   (enable),
    .read_address  (read_address),
    .read_data     (macro_high_data)
  );

  always_ff @(posedge clk) begin
    read_data <= {macro_high_data, macro_low_data};
  end

endmodule
