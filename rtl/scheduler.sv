module scheduler
  import bwr_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                test_enable,

  // partitions
  input  logic [PORTS-1:0]                    release_valid,
  input  logic [PORTS-1:0][QUEUE_BITS-1:0]    release_queue,
  input  logic [PORTS-1:0]                    length_valid,
  input  logic [PORTS-1:0][QUEUE_BITS-1:0]    length_queue,
  input  logic [PORTS-1:0][LENGTH_BITS-1:0]   length,
  output logic [PORTS-1:0]                    grant_valid,
  output logic [PORTS-1:0][QUEUE_BITS-1:0]    grant_queue,

  // egress credits, index 0 posted, 1 non-posted and completion
  input  logic [1:0][DESTINATIONS-1:0]        credit_available,
  output logic [1:0][DESTINATIONS-1:0]        credit_take,

  // queue commands
  input  logic                                command_valid,
  input  logic                                command_read,
  input  logic [BLOCK_QUEUE_BITS-1:0]         command_queue,
  input  logic [QUANTUM_BITS-1:0]             command_quantum,
  output logic                                command_accept,
  output logic                                read_valid,
  output logic [31:0]                         read_deficit,
  output logic [63:0]                         read_served,

  output logic                                ready
);

  // the assertions wait for a reset, since a random start can leave the reset low
  // in the first cycles
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (reset)
      reset_seen <= 1'b1;

  localparam int COUNT_BITS = 8;

  // releasable counts, kept with a nonzero flag so the pick reads flops only
  logic [PORTS-1:0]                  release_stage_valid;
  logic [PORTS-1:0][QUEUE_BITS-1:0]  release_stage_queue;

  always_ff @(posedge clk) begin
    if (reset)
      release_stage_valid <= '0;
    else
      release_stage_valid <= release_valid;
  end

  always_ff @(posedge clk) begin
    release_stage_queue <= release_queue;
  end

  logic [BLOCK_QUEUES-1:0] waiting;
  logic [BLOCK_QUEUES-1:0] nonzero;
  logic [BLOCK_QUEUES-1:0] done;
  logic [BLOCK_QUEUES-1:0] after_pointer;
  logic [BLOCK_QUEUES-1:0] grant;
  logic [BLOCK_QUEUES-1:0] after_pointer_next;
  logic                    grant_any;
  logic                    round_end;
  logic                    pick_enable;

  for (genvar q = 0; q < BLOCK_QUEUES; q++) begin : g_queue
    localparam int PORT = q / QUEUES;
    localparam int CLASS = (q / DESTINATIONS) % 2;
    localparam int DESTINATION = q % DESTINATIONS;

    logic [COUNT_BITS-1:0] count;
    logic [COUNT_BITS-1:0] count_up;
    logic [COUNT_BITS-1:0] count_down;
    logic last;
    logic increment;

    assign increment = release_stage_valid[PORT]
                       && release_stage_queue[PORT] == QUEUE_BITS'(q % QUEUES);

    assign count_up = count + 1'b1;
    assign count_down = count - 1'b1;
    assign last = count == COUNT_BITS'(1);

    always_ff @(posedge clk) begin
      if (reset) begin
        count <= '0;
        nonzero[q] <= 1'b0;
      end else if (grant[q] && !increment) begin
        count <= count_down;
        nonzero[q] <= !last;
      end else if (increment && !grant[q]) begin
        count <= count_up;
        nonzero[q] <= 1'b1;
      end
    end

    assign waiting[q] = nonzero[q] && credit_available[CLASS][DESTINATION];

    count_overflow: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
      !(increment && !grant[q] && count == {COUNT_BITS{1'b1}}));
  end

  // one-cycle loop of pick, pointer, counts and credits
  scheduler_pick u_pick (
    .waiting(waiting),
    .done(done),
    .after_pointer(after_pointer),
    .enable(pick_enable),
    .grant(grant),
    .grant_any(grant_any),
    .after_pointer_next(after_pointer_next),
    .round_end(round_end)
  );

  always_ff @(posedge clk) begin
    if (reset)
      after_pointer <= '0;
    else if (grant_any)
      after_pointer <= after_pointer_next;
  end

  for (genvar c = 0; c < 2; c++) begin : g_take_class
    for (genvar d = 0; d < DESTINATIONS; d++) begin : g_take_destination
      logic [PORTS-1:0] port_grant;
      for (genvar p = 0; p < PORTS; p++) begin : g_take_port
        assign port_grant[p] = grant[p * QUEUES + c * DESTINATIONS + d];
      end
      assign credit_take[c][d] = |port_grant;
    end
  end

  // grants, registered toward the partitions
  logic [BLOCK_QUEUE_BITS-1:0] grant_index;

  always_comb begin
    grant_index = '0;
    for (int q = 0; q < BLOCK_QUEUES; q++)
      grant_index = grant_index | (grant[q] ? BLOCK_QUEUE_BITS'(q) : '0);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid <= '0;
      grant_queue <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        grant_valid[p] <= grant_any && grant_index[6:5] == 2'(p);
        grant_queue[p] <= grant_index[4:0];
      end
    end
  end

  // deficits and served bytes
  logic                        debit_valid;
  logic                        debit_round_done;
  logic [BLOCK_QUEUE_BITS-1:0] debit_queue;

  scheduler_deficit u_deficit (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .length_valid(length_valid),
    .length_queue(length_queue),
    .length(length),
    .command_valid(command_valid),
    .command_read(command_read),
    .command_queue(command_queue),
    .command_quantum(command_quantum),
    .command_accept(command_accept),
    .read_valid(read_valid),
    .read_deficit(read_deficit),
    .read_served(read_served),
    .debit_valid(debit_valid),
    .debit_round_done(debit_round_done),
    .debit_queue(debit_queue),
    .ready(ready)
  );

  // a round that ends in the cycle of a done mark starts that queue afresh, because the
  // mark has already given it the quantum of the new round
  always_ff @(posedge clk) begin
    if (reset || round_end) begin
      done <= '0;
    end else if (debit_round_done) begin
      done[debit_queue] <= 1'b1;
    end
  end

  // a waiting queue command needs a free cycle of the deficit pipeline, so one grant
  // in eight is withheld until it gets one
  logic [2:0] command_wait;

  always_ff @(posedge clk) begin
    if (reset || !command_valid || command_accept)
      command_wait <= '0;
    else
      command_wait <= command_wait + 3'd1;
  end

  assign pick_enable = ready && !(command_valid && !command_accept && command_wait == 3'd0);

  // grants issued ahead of the debit of the oldest one
  logic [4:0] grants_in_flight;

  always_ff @(posedge clk) begin
    if (reset)
      grants_in_flight <= '0;
    else
      grants_in_flight <= grants_in_flight + 5'(grant_any) - 5'(debit_valid);
  end

  grants_before_debit: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    grants_in_flight + 5'(grant_any) <= 5'(GRANTS_BEFORE_DEBIT));

  quantum_minimum: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    !(command_accept && !command_read && command_quantum < QUANTUM_BITS'(QUANTUM_MINIMUM)));

endmodule
