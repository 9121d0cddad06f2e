module release_lane
  import bwr_pkg::*;
#(
  parameter int HOLD_DEPTH = 96,
  localparam int ENTRY_BITS = $clog2(HOLD_DEPTH),
  localparam int ROWS = (HOLD_DEPTH + 63) / 64
) (
  input  logic                        clk,
  input  logic                        reset,

  input  logic                        grant_valid,
  input  logic [QUEUE_BITS-1:0]       grant_queue,

  // head of the granted queue
  output logic                        dequeue_valid,
  output logic [QUEUE_BITS-1:0]       dequeue_queue,
  input  logic [ENTRY_BITS-1:0]       dequeue_entry,
  input  logic [ROWS-1:0][191:0]      read_data,

  output logic                        east_release_valid,
  output logic [127:0]                east_release_header,
  output logic [31:0]                 east_release_sideband,
  output logic                        status_length_valid,
  output logic [QUEUE_BITS-1:0]       status_length_queue,
  output logic [12:0]                 status_length,

  // the entry reaches the pins at the next edge
  output logic                        depart_valid,
  output logic [ENTRY_BITS-1:0]       depart_entry,
  output logic                        depart_nonposted,
  output logic [QUEUES-1:0]           in_release
);

  typedef struct packed {
    logic                  valid;
    logic [QUEUE_BITS-1:0] queue_index;
    logic [ENTRY_BITS-1:0] entry;
  } release_t;

  logic grant_held;
  logic [QUEUE_BITS-1:0] grant_held_queue;
  release_t [1:0] stage;
  logic [191:0] entry_data;

  // grant registered at the pins
  always_ff @(posedge clk) begin
    if (reset)
      grant_held <= 1'b0;
    else
      grant_held <= grant_valid;
    grant_held_queue <= grant_queue;
  end

  assign dequeue_valid = grant_held;
  assign dequeue_queue = grant_held_queue;

  // macro read, then the register beside the macro, so a grant reaches the pins four cycles later
  always_ff @(posedge clk) begin
    stage[0].queue_index <= grant_held_queue;
    stage[0].entry <= dequeue_entry;
    stage[1].queue_index <= stage[0].queue_index;
    stage[1].entry <= stage[0].entry;
    if (reset) begin
      stage[0].valid <= 1'b0;
      stage[1].valid <= 1'b0;
    end else begin
      stage[0].valid <= grant_held;
      stage[1].valid <= stage[0].valid;
    end
  end

  assign entry_data = read_data[stage[1].entry >> 6];
  assign depart_valid = stage[1].valid;
  assign depart_entry = stage[1].entry;
  assign depart_nonposted = stage[1].queue_index[QUEUE_BITS-1];

  always_comb begin
    in_release = '0;
    for (int index = 0; index < 2; index++) begin
      if (stage[index].valid)
        in_release[stage[index].queue_index] = 1'b1;
    end
  end

  // release lane and released length
  always_ff @(posedge clk) begin
    if (reset) begin
      east_release_valid <= 1'b0;
      status_length_valid <= 1'b0;
      status_length_queue <= '0;
      status_length <= '0;
    end else begin
      east_release_valid <= stage[1].valid;
      status_length_valid <= stage[1].valid;
      if (stage[1].valid) begin
        status_length_queue <= stage[1].queue_index;
        status_length <= entry_data[128 + SIDEBAND_LENGTH_LSB +: LENGTH_BITS];
      end
    end
    if (stage[1].valid) begin
      east_release_header <= entry_data[127:0];
      east_release_sideband <= entry_data[159:128];
    end
  end

endmodule
