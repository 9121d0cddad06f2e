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

  // resets
  logic reset;
  logic ring_reset;

  reset_sync u_reset_sync (
    .clk(clk),
    .reset_n_in(rst_n),
    .reset(reset)
  );

  reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .reset_n_in(ring_rst_n),
    .reset(ring_reset)
  );

  // one registered copy of the core reset per unit of the band
  localparam int RESET_SCHEDULER = 0;
  localparam int RESET_CREDITS = 1;
  localparam int RESET_REGISTERS = 2;

  logic [2:0] core_reset;

  always_ff @(posedge clk) begin
    core_reset <= {3{reset}};
  end

  // band ring node and registers
  logic        request_valid;
  logic        request_write;
  logic [9:0]  request_register;
  logic [31:0] request_data;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_data;
  logic        ready;

  logic [PORTS:0]                ring_valid;
  logic [PORTS:0][RING_BITS-1:0] ring_data;

  ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .clk(clk),
    .reset(core_reset[RESET_REGISTERS]),
    .node_id(TOP_NODE),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_valid[0]),
    .ring_out_data(ring_data[0]),
    .core_accepting(ready),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_register(request_register),
    .request_data(request_data),
    .response_valid(response_valid),
    .response_error(response_error),
    .response_data(response_data)
  );

  logic                                          command_valid;
  logic                                          command_read;
  logic [BLOCK_QUEUE_BITS-1:0]                   command_queue;
  logic [QUANTUM_BITS-1:0]                       command_quantum;
  logic                                          command_accept;
  logic                                          read_valid;
  logic [31:0]                                   read_deficit;
  logic [63:0]                                   read_served;
  logic [1:0][DESTINATIONS-1:0][CREDIT_BITS-1:0] credit_count;

  logic [PORTS-1:0]                  grant_valid;
  logic [PORTS-1:0][QUEUE_BITS-1:0]  grant_queue;

  top_registers u_registers (
    .clk(clk),
    .reset(core_reset[RESET_REGISTERS]),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_register(request_register),
    .request_data(request_data),
    .response_valid(response_valid),
    .response_error(response_error),
    .response_data(response_data),
    .command_valid(command_valid),
    .command_read(command_read),
    .command_queue(command_queue),
    .command_quantum(command_quantum),
    .command_accept(command_accept),
    .read_valid(read_valid),
    .read_deficit(read_deficit),
    .read_served(read_served),
    .release_increment(|grant_valid),
    .credit_count(credit_count),
    .ready(ready)
  );

  // band scheduler and egress credits
  logic [PORTS-1:0]                   status_release_valid;
  logic [PORTS-1:0][QUEUE_BITS-1:0]   status_release_queue;
  logic [PORTS-1:0]                   status_length_valid;
  logic [PORTS-1:0][QUEUE_BITS-1:0]   status_length_queue;
  logic [PORTS-1:0][LENGTH_BITS-1:0]  status_length;
  logic [1:0][DESTINATIONS-1:0]       credit_available;
  logic [1:0][DESTINATIONS-1:0]       credit_take;

  scheduler u_scheduler (
    .clk(clk),
    .reset(core_reset[RESET_SCHEDULER]),
    .test_enable(scan_en),
    .release_valid(status_release_valid),
    .release_queue(status_release_queue),
    .length_valid(status_length_valid),
    .length_queue(status_length_queue),
    .length(status_length),
    .grant_valid(grant_valid),
    .grant_queue(grant_queue),
    .credit_available(credit_available),
    .credit_take(credit_take),
    .command_valid(command_valid),
    .command_read(command_read),
    .command_queue(command_queue),
    .command_quantum(command_quantum),
    .command_accept(command_accept),
    .read_valid(read_valid),
    .read_deficit(read_deficit),
    .read_served(read_served),
    .ready(ready)
  );

  egress_credits u_credits (
    .clk(clk),
    .reset(core_reset[RESET_CREDITS]),
    .credit_ready(credit_ready),
    .credit_return({credit_nonposted, credit_posted}),
    .credit_take(credit_take),
    .credit_available(credit_available),
    .credit_count(credit_count)
  );

  always_ff @(posedge clk) begin
    if (core_reset[RESET_CREDITS])
      credit_ready <= 1'b0;
    else
      credit_ready <= ready;
  end

  // partitions north to south, with the ring and scan chains through them in order
  logic [PORTS:0][8:0] scan_chain;

  assign scan_chain[0] = scan_in;

  bwr_port u_port0 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .node_id(3'd1),
    .west_valid(west_valid[1:0]),
    .west_header(west_header[255:0]),
    .west_sideband(west_sideband[63:0]),
    .west_ready(west_ready[1:0]),
    .west_nonposted_ready(west_nonposted_ready[0]),
    .east_valid(east_valid[1:0]),
    .east_header(east_header[255:0]),
    .east_sideband(east_sideband[63:0]),
    .east_ready(east_ready[0]),
    .east_release_valid(east_release_valid[0]),
    .east_release_header(east_release_header[127:0]),
    .east_release_sideband(east_release_sideband[31:0]),
    .grant_valid(grant_valid[0]),
    .grant_queue(grant_queue[0]),
    .status_release_valid(status_release_valid[0]),
    .status_release_queue(status_release_queue[0]),
    .status_length_valid(status_length_valid[0]),
    .status_length_queue(status_length_queue[0]),
    .status_length(status_length[0]),
    .ring_in_valid(ring_valid[0]),
    .ring_in_data(ring_data[0]),
    .ring_out_valid(ring_valid[1]),
    .ring_out_data(ring_data[1]),
    .scan_en(scan_en),
    .scan_in(scan_chain[0]),
    .scan_out(scan_chain[1])
  );

  bwr_port u_port1 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .node_id(3'd2),
    .west_valid(west_valid[3:2]),
    .west_header(west_header[511:256]),
    .west_sideband(west_sideband[127:64]),
    .west_ready(west_ready[3:2]),
    .west_nonposted_ready(west_nonposted_ready[1]),
    .east_valid(east_valid[3:2]),
    .east_header(east_header[511:256]),
    .east_sideband(east_sideband[127:64]),
    .east_ready(east_ready[1]),
    .east_release_valid(east_release_valid[1]),
    .east_release_header(east_release_header[255:128]),
    .east_release_sideband(east_release_sideband[63:32]),
    .grant_valid(grant_valid[1]),
    .grant_queue(grant_queue[1]),
    .status_release_valid(status_release_valid[1]),
    .status_release_queue(status_release_queue[1]),
    .status_length_valid(status_length_valid[1]),
    .status_length_queue(status_length_queue[1]),
    .status_length(status_length[1]),
    .ring_in_valid(ring_valid[1]),
    .ring_in_data(ring_data[1]),
    .ring_out_valid(ring_valid[2]),
    .ring_out_data(ring_data[2]),
    .scan_en(scan_en),
    .scan_in(scan_chain[1]),
    .scan_out(scan_chain[2])
  );

  bwr_port u_port2 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .node_id(3'd3),
    .west_valid(west_valid[5:4]),
    .west_header(west_header[767:512]),
    .west_sideband(west_sideband[191:128]),
    .west_ready(west_ready[5:4]),
    .west_nonposted_ready(west_nonposted_ready[2]),
    .east_valid(east_valid[5:4]),
    .east_header(east_header[767:512]),
    .east_sideband(east_sideband[191:128]),
    .east_ready(east_ready[2]),
    .east_release_valid(east_release_valid[2]),
    .east_release_header(east_release_header[383:256]),
    .east_release_sideband(east_release_sideband[95:64]),
    .grant_valid(grant_valid[2]),
    .grant_queue(grant_queue[2]),
    .status_release_valid(status_release_valid[2]),
    .status_release_queue(status_release_queue[2]),
    .status_length_valid(status_length_valid[2]),
    .status_length_queue(status_length_queue[2]),
    .status_length(status_length[2]),
    .ring_in_valid(ring_valid[2]),
    .ring_in_data(ring_data[2]),
    .ring_out_valid(ring_valid[3]),
    .ring_out_data(ring_data[3]),
    .scan_en(scan_en),
    .scan_in(scan_chain[2]),
    .scan_out(scan_chain[3])
  );

  bwr_port u_port3 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .node_id(3'd4),
    .west_valid(west_valid[7:6]),
    .west_header(west_header[1023:768]),
    .west_sideband(west_sideband[255:192]),
    .west_ready(west_ready[7:6]),
    .west_nonposted_ready(west_nonposted_ready[3]),
    .east_valid(east_valid[7:6]),
    .east_header(east_header[1023:768]),
    .east_sideband(east_sideband[255:192]),
    .east_ready(east_ready[3]),
    .east_release_valid(east_release_valid[3]),
    .east_release_header(east_release_header[511:384]),
    .east_release_sideband(east_release_sideband[127:96]),
    .grant_valid(grant_valid[3]),
    .grant_queue(grant_queue[3]),
    .status_release_valid(status_release_valid[3]),
    .status_release_queue(status_release_queue[3]),
    .status_length_valid(status_length_valid[3]),
    .status_length_queue(status_length_queue[3]),
    .status_length(status_length[3]),
    .ring_in_valid(ring_valid[3]),
    .ring_in_data(ring_data[3]),
    .ring_out_valid(ring_valid[4]),
    .ring_out_data(ring_data[4]),
    .scan_en(scan_en),
    .scan_in(scan_chain[3]),
    .scan_out(scan_chain[4])
  );

  assign ring_out_valid = ring_valid[PORTS];
  assign ring_out_data = ring_data[PORTS];
  assign scan_out = scan_chain[PORTS];

endmodule
