module queue_status
  import bwr_pkg::*;
#(
  parameter int HOLD_DEPTH = 96,
  localparam int COUNT_BITS = $clog2(HOLD_DEPTH + 1)
) (
  input  logic                              clk,
  input  logic                              reset,

  input  logic [QUEUES-1:0][COUNT_BITS-1:0] releasable_count,
  input  logic                              grant_valid,
  input  logic [QUEUE_BITS-1:0]             grant_queue,

  output logic                              status_release_valid,
  output logic [QUEUE_BITS-1:0]             status_release_queue
);

  // entries reported and not yet granted, per queue
  logic [QUEUES-1:0][COUNT_BITS-1:0] reported;
  logic [QUEUES-1:0][COUNT_BITS-1:0] releasable;
  logic granted;
  logic [QUEUE_BITS-1:0] granted_queue;
  logic [QUEUES-1:0] ahead_one;
  logic [QUEUES-1:0] ahead_two;
  logic [QUEUES-1:0] request;
  logic [QUEUES-1:0] last_reported;
  logic found;
  logic [QUEUE_BITS-1:0] index;

  // releasable counts are registered, so a grant leaves the reported count a cycle late to match
  always_ff @(posedge clk) begin
    if (reset) begin
      releasable <= '0;
      granted <= 1'b0;
    end else begin
      releasable <= releasable_count;
      granted <= grant_valid;
    end
    granted_queue <= grant_queue;
  end

  // the comparisons are a cycle old, so the queue reported last needs a margin of two
  always_ff @(posedge clk) begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (reset) begin
        ahead_one[queue] <= 1'b0;
        ahead_two[queue] <= 1'b0;
      end else begin
        ahead_one[queue] <= releasable[queue] > reported[queue];
        ahead_two[queue] <= {1'b0, releasable[queue]} > {1'b0, reported[queue]} + (COUNT_BITS+1)'(1);
      end
    end
  end

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++)
      request[queue] = last_reported[queue] ? ahead_two[queue] : ahead_one[queue];
  end

  round_robin #(.WIDTH(QUEUES)) u_pick (
    .clk(clk),
    .reset(reset),
    .request(request),
    .take(1'b1),
    .found(found),
    .index(index)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      last_reported <= '0;
      status_release_valid <= 1'b0;
      status_release_queue <= '0;
    end else begin
      last_reported <= found ? QUEUES'(1) << index : '0;
      status_release_valid <= found;
      status_release_queue <= index;
    end
  end

  always_ff @(posedge clk) begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (reset)
        reported[queue] <= '0;
      else
        reported[queue] <= reported[queue] + COUNT_BITS'(found && index == QUEUE_BITS'(queue))
                           - COUNT_BITS'(granted && granted_queue == QUEUE_BITS'(queue));
    end
  end

endmodule
