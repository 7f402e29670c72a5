// Coefficient write request

module coef_request
  import lluta_pkg::*;
(
  input  logic                          clk_ring,
  input  logic                          reset_n,
  input  logic                          scan_en,
  input  logic [1:0]                    lane_id,
  input  logic                          in_reset,

  // register access from the ring node
  input  logic                          access_valid,
  input  logic                          access_write,
  input  logic [RING_ADDRESS_WIDTH-1:0] access_address,
  input  logic [RING_DATA_WIDTH-1:0]    access_data,
  output logic [RING_STATUS_WIDTH-1:0]  access_status,
  output logic [RING_DATA_WIDTH-1:0]    access_read_data,

  // held write and its handshake
  output logic                          request,
  input  logic                          acknowledge,
  output logic [1:0]                    hold_bank,
  output logic [7:0]                    hold_entry,
  output logic [COEF_WIDTH-1:0]         hold_data
);

  logic status_address;
  logic coef_address;
  logic acknowledge_seen;
  logic pending;
  logic busy;
  logic accept;
  logic hold_clk;

  synchronizer u_acknowledge_sync (
    .clk (clk_ring),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // decode the register
  assign status_address = access_address == '0;
  assign coef_address = access_address[10];

  assign pending = request || acknowledge_seen;
  assign busy = pending || in_reset;
  assign accept = access_valid && access_write && coef_address && !busy;

  // answer the access
  always_comb begin
    access_status = STATUS_ERROR;
    if (status_address && !access_write) begin
      access_status = STATUS_OK;
    end else if (coef_address && access_write) begin
      access_status = busy ? STATUS_BUSY : STATUS_OK;
    end
  end

  assign access_read_data = RING_DATA_WIDTH'({lane_id, in_reset, pending});

  // hold the accepted write
  clock_gate u_hold_gate (
    .clk         (clk_ring),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_bank <= access_address[9:8];
    hold_entry <= access_address[7:0];
    hold_data <= access_data;
  end

  // raise the request until the acknowledge is seen
  always_ff @(posedge clk_ring or negedge reset_n) begin
    if (!reset_n) begin
      request <= 1'b0;
    end else if (accept) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

endmodule
