module release_rule
  import bwr_pkg::*;
#(
  parameter int HOLD_DEPTH = 96,
  localparam int COUNT_BITS = $clog2(HOLD_DEPTH + 1)
) (
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    control_write,
  input  logic                                    control_data,

  input  logic [QUEUES-1:0][COUNT_BITS-1:0]       paid_count,
  input  logic [DESTINATIONS-1:0][COUNT_BITS-1:0] ordered_count,
  input  logic [QUEUES-1:0]                       queue_waiting,
  input  logic [DESTINATIONS-1:0]                 head_completion,
  input  logic [DESTINATIONS-1:0]                 head_relaxed,
  input  logic [HOLD_DEPTH-1:0]                   entry_completion,
  input  logic [HOLD_DEPTH-1:0]                   entry_relaxed,

  output logic [QUEUES-1:0][COUNT_BITS-1:0]       releasable_count
);

  // held entries wait while an earlier header of their queue is in the east FIFO, and a non-posted or
  // completion entry also until every earlier posted header to its destination has left
  always_comb begin
    for (int destination = 0; destination < DESTINATIONS; destination++) begin
      logic [QUEUE_BITS-1:0] posted;
      logic [QUEUE_BITS-1:0] nonposted;
      posted = {1'b0, DESTINATION_BITS'(destination)};
      nonposted = {1'b1, DESTINATION_BITS'(destination)};
      releasable_count[posted] = queue_waiting[posted] ? '0 : paid_count[posted];
      if (queue_waiting[nonposted])
        releasable_count[nonposted] = '0;
      else if (paid_count[nonposted] < ordered_count[destination])
        releasable_count[nonposted] = paid_count[nonposted];
      else
        releasable_count[nonposted] = ordered_count[destination];
    end
  end

endmodule
