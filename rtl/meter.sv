module meter
  import bwr_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,

  input  logic [1:0]       ingress_valid,
  input  logic [1:0][8:0]  ingress_bucket,
  input  logic [1:0][12:0] ingress_length,

  input  logic             remeter_valid,
  input  logic [8:0]       remeter_bucket,
  input  logic [12:0]      remeter_length,
  output logic             remeter_accept,

  output logic [2:0]       c_valid,
  output logic [2:0]       c_conform,
  input  logic [1:0]       c_pay_allow,

  output logic [2:0]       x_valid,
  output logic [2:0]       x_conform,
  output logic [2:0]       x_paid,

  input  logic             command_valid,
  input  logic             command_read,
  input  logic [8:0]       command_bucket,
  input  logic [15:0]      command_rate,
  input  logic [11:0]      command_burst,
  output logic             command_accept,
  output logic             read_valid,
  output logic [63:0]      read_word,

  output logic             ready
);

endmodule
