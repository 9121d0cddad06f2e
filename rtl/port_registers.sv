module port_registers
  import bwr_pkg::*;
#(
  parameter int HOLD_DEPTH = 128
) (
  input  logic        clk,
  input  logic        reset,

  // ring node, core side
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [9:0]  request_register,
  input  logic [31:0] request_data,
  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] response_data,

  // bucket commands to the meter
  output logic        command_valid,
  output logic        command_read,
  output logic [8:0]  command_bucket,
  output logic [15:0] command_rate,
  output logic [11:0] command_burst,
  input  logic        command_accept,
  input  logic        read_valid,
  input  logic [63:0] read_word,

  // settings
  output logic [7:0]  nonposted_limit,
  output logic        control_write,
  output logic        control_data,

  // counters and status
  input  logic [1:0]  passed_increment,
  input  logic [1:0]  held_increment,
  input  logic        released_increment,
  input  logic [7:0]  free_entries,
  input  logic        ready
);

endmodule
