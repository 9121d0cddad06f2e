module admit
  import bwr_pkg::*;
#(
  parameter int HOLD_DEPTH = 96,
  localparam int ENTRY_BITS = $clog2(HOLD_DEPTH)
) (
  input  logic                              clk,
  input  logic                              reset,

  // stage A
  input  logic [1:0]                        issue_valid,
  input  logic [1:0][127:0]                 issue_header,
  input  logic [1:0][31:0]                  issue_sideband,
  input  logic [1:0][ENTRY_BITS-1:0]        issue_entry,

  // meter at stage C
  input  logic [1:0]                        c_valid,
  input  logic [1:0]                        c_conform,
  output logic [1:0]                        c_pay_allow,

  // queue state
  input  logic [QUEUES-1:0]                 queue_empty,
  input  logic [QUEUES-1:0]                 queue_unpaid,

  // stage X
  output logic [1:0]                        commit_pass,
  output logic [1:0]                        commit_hold,
  output logic [1:0]                        commit_paid,
  output logic [1:0][ENTRY_BITS-1:0]        commit_entry,
  output logic [1:0][31:0]                  commit_sideband,
  output logic [1:0][QUEUES-1:0]            commit_select,
  output logic [1:0]                        commit_relaxed,
  output logic [1:0][191:0]                 commit_data,

  // east output FIFO
  output logic [1:0]                        east_valid,
  output logic [255:0]                      east_header,
  output logic [63:0]                       east_sideband,
  input  logic                              east_ready,
  output logic [2:0]                        push_tag,
  output logic                              pop_valid,
  output logic [2:0]                        pop_tag,
  output logic [QUEUES-1:0]                 queue_waiting,

  // counters
  output logic [1:0]                        passed_increment,
  output logic [1:0]                        held_increment,
  output logic [1:0]                        nonposted_passed
);

  localparam int EAST_SLOTS = 4;

  typedef struct packed {
    logic                  valid;
    logic                  pass;
    logic                  paid;
    logic [ENTRY_BITS-1:0] entry;
    logic [127:0]          header;
    logic [31:0]           sideband;
  } lane_t;

  // one-hot queue and hold of each lane at X, decoded at C to spare the queue counters
  logic [1:0][QUEUES-1:0] x_select;
  logic [1:0] x_hold;

  // what stage E2 learns for stage C
  typedef struct packed {
    logic       empty;
    logic       unpaid;
    logic       posted_clear;
    logic [1:0] same_queue_ahead;
    logic [1:0] posted_ahead;
  } prepared_t;

  function automatic logic [QUEUE_BITS-1:0] lane_queue(input lane_t lane);
    return queue_of(lane.sideband);
  endfunction

  function automatic logic [DESTINATION_BITS-1:0] lane_destination(input lane_t lane);
    return lane.sideband[SIDEBAND_DESTINATION_LSB +: DESTINATION_BITS];
  endfunction

  function automatic logic lane_posted(input lane_t lane);
    return lane.sideband[SIDEBAND_CLASS_LSB +: 2] == CLASS_POSTED;
  endfunction

  // stages SRAM, R, E1, E2 and C, then X
  lane_t [4:0][1:0] stage;
  lane_t [1:0] x_lane;
  prepared_t [1:0] prepared;
  logic pair_same_queue;
  logic pair_posted;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      stage[0][lane].entry <= issue_entry[lane];
      stage[0][lane].header <= issue_header[lane];
      stage[0][lane].sideband <= issue_sideband[lane];
      stage[0][lane].pass <= 1'b0;
      stage[0][lane].paid <= 1'b0;
      for (int index = 1; index < 5; index++)
        stage[index][lane] <= stage[index-1][lane];
      if (reset) begin
        for (int index = 0; index < 5; index++)
          stage[index][lane].valid <= 1'b0;
      end else begin
        stage[0][lane].valid <= issue_valid[lane];
      end
    end
  end

  // stage E2: queue state, with the lanes that commit at the end of this cycle folded in
  prepared_t [1:0] preparing;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_t header;
      logic [QUEUE_BITS-1:0] queue;
      logic [DESTINATION_BITS-1:0] destination;
      header = stage[3][lane];
      queue = lane_queue(header);
      destination = lane_destination(header);
      preparing[lane].empty = queue_empty[queue];
      preparing[lane].unpaid = queue_unpaid[queue];
      preparing[lane].posted_clear = queue_empty[{1'b0, destination}] && !queue_waiting[{1'b0, destination}];
      for (int ahead = 0; ahead < 2; ahead++) begin
        lane_t committing;
        lane_t deciding;
        committing = x_lane[ahead];
        deciding = stage[4][ahead];
        if (committing.valid && !committing.pass && lane_queue(committing) == queue) begin
          preparing[lane].empty = 1'b0;
          if (!committing.paid)
            preparing[lane].unpaid = 1'b1;
        end
        if (committing.valid && lane_posted(committing) && lane_destination(committing) == destination)
          preparing[lane].posted_clear = 1'b0;
        preparing[lane].same_queue_ahead[ahead] = deciding.valid && lane_queue(deciding) == queue;
        preparing[lane].posted_ahead[ahead] = deciding.valid && lane_posted(deciding) && lane_destination(deciding) == destination;
      end
    end
  end

  always_ff @(posedge clk) begin
    prepared <= preparing;
    pair_same_queue <= lane_queue(stage[3][0]) == lane_queue(stage[3][1]);
    pair_posted <= lane_posted(stage[3][0]) && lane_destination(stage[3][0]) == lane_destination(stage[3][1]);
  end

  // stage C: the lanes at X now and lane 0 of this cycle count as earlier headers
  logic [2:0] east_occupancy;
  logic room;
  logic [1:0] valid;
  logic [1:0] posted;
  logic [1:0] held_ahead;
  logic [1:0] unpaid_ahead;
  logic [1:0] posted_in_flight;
  logic [1:0] allow;
  logic [1:0] paid;
  logic [1:0] pass;

  assign room = east_occupancy + 3'(x_lane[0].pass || x_lane[1].pass) < 3'(EAST_SLOTS);

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      valid[lane] = stage[4][lane].valid;
      posted[lane] = lane_posted(stage[4][lane]);
      held_ahead[lane] = 1'b0;
      unpaid_ahead[lane] = 1'b0;
      for (int ahead = 0; ahead < 2; ahead++) begin
        if (prepared[lane].same_queue_ahead[ahead] && x_lane[ahead].valid && !x_lane[ahead].pass) begin
          held_ahead[lane] = 1'b1;
          if (!x_lane[ahead].paid)
            unpaid_ahead[lane] = 1'b1;
        end
      end
      posted_in_flight[lane] = prepared[lane].posted_ahead != 2'b00;
    end

    allow[0] = !prepared[0].unpaid && !unpaid_ahead[0];
    paid[0] = valid[0] && c_valid[0] && c_conform[0] && allow[0];
    pass[0] = paid[0] && prepared[0].empty && !held_ahead[0] && room
              && (posted[0] || (prepared[0].posted_clear && !posted_in_flight[0]));

    allow[1] = !prepared[1].unpaid && !unpaid_ahead[1] && !(valid[0] && pair_same_queue && !paid[0]);
    paid[1] = valid[1] && c_valid[1] && c_conform[1] && allow[1];
    pass[1] = paid[1] && prepared[1].empty && !held_ahead[1] && !(valid[0] && pair_same_queue && !pass[0]) && room
              && (posted[1] || (prepared[1].posted_clear && !posted_in_flight[1] && !(valid[0] && pair_posted)));
  end

  assign c_pay_allow = allow;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      x_lane[lane].entry <= stage[4][lane].entry;
      x_lane[lane].header <= stage[4][lane].header;
      x_lane[lane].sideband <= stage[4][lane].sideband;
      x_lane[lane].pass <= pass[lane];
      x_lane[lane].paid <= paid[lane];
      x_select[lane] <= QUEUES'(1) << lane_queue(stage[4][lane]);
      if (reset) begin
        x_lane[lane].valid <= 1'b0;
        x_hold[lane] <= 1'b0;
      end else begin
        x_lane[lane].valid <= stage[4][lane].valid;
        x_hold[lane] <= stage[4][lane].valid && !pass[lane];
      end
    end
  end

  // stage X
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      commit_pass[lane] = x_lane[lane].pass;
      commit_hold[lane] = x_hold[lane];
      commit_paid[lane] = x_lane[lane].paid;
      commit_entry[lane] = x_lane[lane].entry;
      commit_sideband[lane] = x_lane[lane].sideband;
      commit_select[lane] = x_select[lane];
      commit_relaxed[lane] = x_lane[lane].header[RELAXED_ORDERING_BIT];
      commit_data[lane] = {26'd0, x_lane[lane].paid, lane_queue(x_lane[lane]), x_lane[lane].sideband, x_lane[lane].header};
      nonposted_passed[lane] = commit_pass[lane] && !lane_posted(x_lane[lane]);
    end
  end

  // counter pulses, one bit per lane, leave a cycle late
  always_ff @(posedge clk) begin
    if (reset) begin
      passed_increment <= 2'b00;
      held_increment <= 2'b00;
    end else begin
      passed_increment <= commit_pass;
      held_increment <= commit_hold;
    end
  end

  east_fifo #(.SLOTS(EAST_SLOTS)) u_east_fifo (
    .clk(clk),
    .reset(reset),
    .push_valid(commit_pass),
    .push_header({x_lane[1].header, x_lane[0].header}),
    .push_sideband({x_lane[1].sideband, x_lane[0].sideband}),
    .push_tag(push_tag),
    .occupancy(east_occupancy),
    .east_valid(east_valid),
    .east_header(east_header),
    .east_sideband(east_sideband),
    .east_ready(east_ready),
    .pop_valid(pop_valid),
    .pop_tag(pop_tag),
    .queue_waiting(queue_waiting)
  );

endmodule
