module bwr_top
  import bwr_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            ring_clk,
  input  logic            ring_rst_n,

  input  logic [7:0]      west_valid,
  input  logic [1023:0]   west_header,
  input  logic [255:0]    west_sideband,
  output logic [7:0]      west_ready,
  output logic [3:0]      west_nonposted_ready,

  output logic [7:0]      east_valid,
  output logic [1023:0]   east_header,
  output logic [255:0]    east_sideband,
  input  logic [3:0]      east_ready,

  output logic [3:0]      east_release_valid,
  output logic [511:0]    east_release_header,
  output logic [127:0]    east_release_sideband,

  input  logic [15:0]     credit_posted,
  input  logic [15:0]     credit_nonposted,
  output logic            credit_ready,

  input  logic            ring_in_valid,
  input  logic [47:0]     ring_in_data,
  output logic            ring_out_valid,
  output logic [47:0]     ring_out_data,

  input  logic            scan_en,
  input  logic [8:0]      scan_in,
  output logic [8:0]      scan_out
);

  // body: four partitions, the band's scheduler, credits and ring node

endmodule
