module bwr_port
  import bwr_pkg::*;
#(
  parameter int HOLD_DEPTH = 128
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           ring_clk,
  input  logic           ring_rst_n,
  input  logic [2:0]     node_id,

  input  logic [1:0]     west_valid,
  input  logic [255:0]   west_header,
  input  logic [63:0]    west_sideband,
  output logic [1:0]     west_ready,
  output logic           west_nonposted_ready,

  output logic [1:0]     east_valid,
  output logic [255:0]   east_header,
  output logic [63:0]    east_sideband,
  input  logic           east_ready,

  output logic           east_release_valid,
  output logic [127:0]   east_release_header,
  output logic [31:0]    east_release_sideband,

  input  logic           grant_valid,
  input  logic [4:0]     grant_queue,
  output logic           status_release_valid,
  output logic [4:0]     status_release_queue,
  output logic           status_length_valid,
  output logic [4:0]     status_length_queue,
  output logic [12:0]    status_length,

  input  logic           ring_in_valid,
  input  logic [47:0]    ring_in_data,
  output logic           ring_out_valid,
  output logic [47:0]    ring_out_data,

  input  logic           scan_en,
  input  logic [8:0]     scan_in,
  output logic [8:0]     scan_out
);

  // body: see the partition units

endmodule
