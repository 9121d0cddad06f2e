module ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        clk,
  input  logic        reset,
  input  logic [2:0]  node_id,

  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  // core side
  input  logic        core_accepting,
  output logic        request_valid,
  output logic        request_write,
  output logic [9:0]  request_register,
  output logic [31:0] request_data,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_data
);

endmodule
