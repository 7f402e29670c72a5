// Configuration ring node

module ring_node
  import lluta_pkg::*;
(
  input  logic                          clk_ring,
  input  logic                          rst_ring_n,
  input  logic [RING_NODE_WIDTH-1:0]    node_id,

  // frame from the previous node
  input  logic                          ring_in_valid,
  input  logic [RING_COMMAND_WIDTH-1:0] ring_in_command,
  input  logic [RING_NODE_WIDTH-1:0]    ring_in_node,
  input  logic [RING_ADDRESS_WIDTH-1:0] ring_in_address,
  input  logic [RING_DATA_WIDTH-1:0]    ring_in_data,
  input  logic [RING_STATUS_WIDTH-1:0]  ring_in_status,

  // frame to the next node
  output logic                          ring_out_valid,
  output logic [RING_COMMAND_WIDTH-1:0] ring_out_command,
  output logic [RING_NODE_WIDTH-1:0]    ring_out_node,
  output logic [RING_ADDRESS_WIDTH-1:0] ring_out_address,
  output logic [RING_DATA_WIDTH-1:0]    ring_out_data,
  output logic [RING_STATUS_WIDTH-1:0]  ring_out_status,

  // access to the node's registers, acted on at the next clk_ring edge
  output logic                          access_valid,
  output logic                          access_write,
  output logic [RING_ADDRESS_WIDTH-1:0] access_address,
  output logic [RING_DATA_WIDTH-1:0]    access_data,
  input  logic [RING_STATUS_WIDTH-1:0]  access_status,
  input  logic [RING_DATA_WIDTH-1:0]    access_read_data
);

  logic                         take;
  logic                         reserved_command;
  logic [RING_DATA_WIDTH-1:0]   next_data;
  logic [RING_STATUS_WIDTH-1:0] next_status;

  // decode the frame
  assign take = ring_in_valid && ring_in_node == node_id && ring_in_status == STATUS_NONE;
  assign reserved_command = ring_in_command != COMMAND_READ && ring_in_command != COMMAND_WRITE;

  assign access_valid = take && !reserved_command;
  assign access_write = ring_in_command == COMMAND_WRITE;
  assign access_address = ring_in_address;
  assign access_data = ring_in_data;

  // status and read data of a taken frame
  always_comb begin
    next_status = ring_in_status;
    next_data = ring_in_data;
    if (take) begin
      if (reserved_command) begin
        next_status = STATUS_ERROR;
      end else begin
        next_status = access_status;
        if (!access_write && access_status == STATUS_OK) begin
          next_data = access_read_data;
        end
      end
    end
  end

  // pass the frame on
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk_ring) begin
    ring_out_command <= ring_in_command;
    ring_out_node <= ring_in_node;
    ring_out_address <= ring_in_address;
    ring_out_data <= next_data;
    ring_out_status <= next_status;
  end

endmodule
