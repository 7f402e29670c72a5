// Write pointer and valid history

module valid_history
  import trg_depth_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     word_valid,
  input  logic [POINTER_WIDTH-1:0] read_address_a,
  input  logic [POINTER_WIDTH-1:0] read_address_b,
  output logic [POINTER_WIDTH-1:0] write_pointer,
  output logic                     history_valid_a,
  output logic                     history_valid_b
);

  logic [DEPTH-1:0] history;
  logic             read_valid_a;
  logic             read_valid_b;

  // Advance the pointer every clock. Its reset acts synchronously because
  // the pointer drives the macro addresses.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= POINTER_WIDTH'(0);
    end else begin
      write_pointer <= write_pointer + POINTER_WIDTH'(1);
    end
  end

  // record each word's valid bit beside it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else begin
      history[write_pointer] <= word_valid;
    end
  end

  // sample at the macro read, then align with the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_a <= 1'b0;
      read_valid_b <= 1'b0;
      history_valid_a <= 1'b0;
      history_valid_b <= 1'b0;
    end else begin
      read_valid_a <= history[read_address_a];
      read_valid_b <= history[read_address_b];
      history_valid_a <= read_valid_a;
      history_valid_b <= read_valid_b;
    end
  end

endmodule
