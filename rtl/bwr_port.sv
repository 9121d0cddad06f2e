module bwr_port
  import bwr_pkg::*;
#(
  parameter int HOLD_DEPTH = 96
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

  localparam int ENTRY_BITS = $clog2(HOLD_DEPTH);
  localparam int COUNT_BITS = $clog2(HOLD_DEPTH + 1);
  localparam int ROWS = (HOLD_DEPTH + 63) / 64;

  // resets, each fanned out through one register per group of units
  localparam int RESET_METER = 0;
  localparam int RESET_INGRESS = 1;
  localparam int RESET_ADMIT = 2;
  localparam int RESET_QUEUES = 3;
  localparam int RESET_RELEASE = 4;
  localparam int RESET_REMETER = 5;
  localparam int RESET_REGISTERS = 6;

  logic core_reset_root;
  logic ring_reset_root;
  logic [6:0] core_reset;
  logic ring_reset;

  reset_sync u_core_reset (
    .clk(clk),
    .reset_n_in(rst_n),
    .reset(core_reset_root)
  );

  reset_sync u_ring_reset (
    .clk(ring_clk),
    .reset_n_in(ring_rst_n),
    .reset(ring_reset_root)
  );

  always_ff @(posedge clk) begin
    core_reset <= {7{core_reset_root}};
  end

  always_ff @(posedge ring_clk) begin
    ring_reset <= ring_reset_root;
  end

  assign scan_out = '0;

  // register ring and configuration
  logic meter_ready;
  logic [BANKS-1:0] refresh_claim;
  logic request_valid;
  logic request_write;
  logic [9:0] request_register;
  logic [31:0] request_data;
  logic response_valid;
  logic response_error;
  logic [31:0] response_data;
  logic command_valid;
  logic command_read;
  logic [8:0] command_bucket;
  logic [15:0] command_rate;
  logic [11:0] command_burst;
  logic command_accept;
  logic read_valid;
  logic [63:0] read_word;
  logic [7:0] nonposted_limit;
  logic control_write;
  logic control_data;
  logic [1:0] passed_increment;
  logic [1:0] held_increment;
  logic [COUNT_BITS-1:0] free_count;

  ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .clk(clk),
    .reset(core_reset[RESET_REGISTERS]),
    .node_id(node_id),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .core_accepting(meter_ready && !core_reset[RESET_REGISTERS]),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_register(request_register),
    .request_data(request_data),
    .response_valid(response_valid),
    .response_error(response_error),
    .response_data(response_data)
  );

  port_registers #(.HOLD_DEPTH(HOLD_DEPTH)) u_port_registers (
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
    .command_bucket(command_bucket),
    .command_rate(command_rate),
    .command_burst(command_burst),
    .command_accept(command_accept),
    .read_valid(read_valid),
    .read_word(read_word),
    .nonposted_limit(nonposted_limit),
    .control_write(control_write),
    .control_data(control_data),
    .passed_increment(passed_increment),
    .held_increment(held_increment),
    .released_increment(east_release_valid),
    .free_entries(8'(free_count)),
    .ready(meter_ready)
  );

  // ingress and the meter
  logic [QUEUES-1:0] queue_unpaid;
  logic [1:0] row_available;
  logic preferred_row;
  logic [1:0] nonposted_passed;
  logic depart_nonposted;
  logic depart_valid;
  logic [ENTRY_BITS-1:0] depart_entry;
  logic [1:0] issue_valid;
  logic [1:0] meter_valid;
  logic [1:0] issue_row;
  logic [1:0][127:0] issue_header;
  logic [1:0][31:0] issue_sideband;
  logic [1:0][BUCKET_BITS-1:0] issue_bucket;
  logic [1:0][LENGTH_BITS-1:0] issue_length;
  logic [1:0][ENTRY_BITS-1:0] issue_entry;
  logic remeter_valid;
  logic [BUCKET_BITS-1:0] remeter_bucket;
  logic [LENGTH_BITS-1:0] remeter_length;
  logic remeter_accept;
  logic [2:0] meter_c_valid;
  logic [2:0] meter_c_conform;
  logic [1:0] c_pay_allow;
  logic [2:0] meter_x_valid;
  logic [2:0] meter_x_conform;
  logic [2:0] meter_x_paid;
  logic [TOKEN_BITS:0] meter_x_short;
  logic [RATE_BITS-1:0] meter_x_rate;
  logic [TIMESTAMP_BITS-1:0] meter_x_tick;
  logic [TIMESTAMP_BITS-1:0] now_tick;
  logic bucket_configured;
  logic remeter_alone;

  ingress #(.HOLD_DEPTH(HOLD_DEPTH)) u_ingress (
    .clk(clk),
    .reset(core_reset[RESET_INGRESS]),
    .meter_ready(meter_ready),
    .bank_claim(refresh_claim),
    .west_valid(west_valid),
    .west_header(west_header),
    .west_sideband(west_sideband),
    .west_ready(west_ready),
    .west_nonposted_ready(west_nonposted_ready),
    .row_available(row_available),
    .preferred_row(preferred_row),
    .free_count(free_count),
    .queue_unpaid(queue_unpaid),
    .nonposted_limit(nonposted_limit),
    .nonposted_passed(nonposted_passed),
    .nonposted_released(depart_valid && depart_nonposted),
    .issue_valid(issue_valid),
    .meter_valid(meter_valid),
    .issue_row(issue_row),
    .issue_header(issue_header),
    .issue_sideband(issue_sideband)
  );

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      issue_bucket[lane] = bucket_of(issue_sideband[lane]);
      issue_length[lane] = issue_sideband[lane][SIDEBAND_LENGTH_LSB +: LENGTH_BITS];
    end
  end

  meter u_meter (
    .clk(clk),
    .reset(core_reset[RESET_METER]),
    .test_enable(scan_en),
    .ingress_valid(meter_valid),
    .ingress_bucket(issue_bucket),
    .ingress_length(issue_length),
    .remeter_valid(remeter_valid),
    .remeter_bucket(remeter_bucket),
    .remeter_length(remeter_length),
    .remeter_accept(remeter_accept),
    .remeter_alone(remeter_alone),
    .c_valid(meter_c_valid),
    .c_conform(meter_c_conform),
    .c_pay_allow(c_pay_allow),
    .x_valid(meter_x_valid),
    .x_conform(meter_x_conform),
    .x_paid(meter_x_paid),
    .command_valid(command_valid),
    .command_read(command_read),
    .command_bucket(command_bucket),
    .command_rate(command_rate),
    .command_burst(command_burst),
    .command_accept(command_accept),
    .read_valid(read_valid),
    .read_word(read_word),
    .refresh_claim(refresh_claim),
    .now_tick(now_tick),
    .x_short(meter_x_short),
    .x_rate_remeter(meter_x_rate),
    .x_tick(meter_x_tick),
    .x_configured(bucket_configured),
    .ready(meter_ready)
  );

  // pass or hold
  logic [QUEUES-1:0] queue_empty;
  logic [1:0] commit_pass;
  logic [1:0] commit_hold;
  logic [1:0] commit_paid;
  logic [1:0][ENTRY_BITS-1:0] commit_entry;
  logic [1:0][31:0] commit_sideband;
  logic [1:0][QUEUES-1:0] commit_select;
  logic [1:0] commit_relaxed;
  logic [1:0][191:0] commit_data;
  logic [2:0] push_tag;
  logic pop_valid;
  logic [2:0] pop_tag;
  logic [QUEUES-1:0] queue_waiting;

  admit #(.HOLD_DEPTH(HOLD_DEPTH)) u_admit (
    .clk(clk),
    .reset(core_reset[RESET_ADMIT]),
    .issue_valid(issue_valid),
    .issue_header(issue_header),
    .issue_sideband(issue_sideband),
    .issue_entry(issue_entry),
    .c_valid(meter_c_valid[1:0]),
    .c_conform(meter_c_conform[1:0]),
    .c_pay_allow(c_pay_allow),
    .queue_empty(queue_empty),
    .queue_unpaid(queue_unpaid),
    .commit_pass(commit_pass),
    .commit_hold(commit_hold),
    .commit_paid(commit_paid),
    .commit_entry(commit_entry),
    .commit_sideband(commit_sideband),
    .commit_select(commit_select),
    .commit_relaxed(commit_relaxed),
    .commit_data(commit_data),
    .east_valid(east_valid),
    .east_header(east_header),
    .east_sideband(east_sideband),
    .east_ready(east_ready),
    .push_tag(push_tag),
    .pop_valid(pop_valid),
    .pop_tag(pop_tag),
    .queue_waiting(queue_waiting),
    .passed_increment(passed_increment),
    .held_increment(held_increment),
    .nonposted_passed(nonposted_passed)
  );

  // queues and the hold buffer
  logic dequeue_valid;
  logic [QUEUE_BITS-1:0] dequeue_queue;
  logic [ENTRY_BITS-1:0] dequeue_entry;
  logic [QUEUES-1:0] in_release;
  logic paid_valid;
  logic [QUEUE_BITS-1:0] paid_queue;
  logic [QUEUES-1:0][COUNT_BITS-1:0] unpaid_count;
  logic [QUEUES-1:0][ENTRY_BITS-1:0] first_unpaid;
  logic [ENTRY_BITS-1:0] walk_entry;
  logic [ENTRY_BITS-1:0] walk_successor;
  logic [QUEUES-1:0][COUNT_BITS-1:0] paid_count;
  logic [DESTINATIONS-1:0][COUNT_BITS-1:0] ordered_count;
  logic [DESTINATIONS-1:0] head_completion;
  logic [DESTINATIONS-1:0] head_relaxed;
  logic [HOLD_DEPTH-1:0] entry_completion;
  logic [HOLD_DEPTH-1:0] entry_relaxed;
  logic remeter_read;
  logic [ENTRY_BITS-1:0] remeter_entry;
  logic [ROWS-1:0][191:0] hold_data;

  queue_manager #(.HOLD_DEPTH(HOLD_DEPTH)) u_queue_manager (
    .clk(clk),
    .reset(core_reset[RESET_QUEUES]),
    .allocate(issue_valid),
    .allocate_row(issue_row),
    .allocated_entry(issue_entry),
    .row_available(row_available),
    .preferred_row(preferred_row),
    .free_count(free_count),
    .commit_pass(commit_pass),
    .commit_hold(commit_hold),
    .commit_paid(commit_paid),
    .commit_entry(commit_entry),
    .commit_sideband(commit_sideband),
    .commit_select(commit_select),
    .commit_relaxed(commit_relaxed),
    .push_tag(push_tag),
    .pop_valid(pop_valid),
    .pop_tag(pop_tag),
    .dequeue_valid(dequeue_valid),
    .dequeue_queue(dequeue_queue),
    .dequeue_entry(dequeue_entry),
    .depart_valid(depart_valid),
    .depart_entry(depart_entry),
    .in_release(in_release),
    .paid_valid(paid_valid),
    .paid_queue(paid_queue),
    .queue_unpaid(queue_unpaid),
    .unpaid_count(unpaid_count),
    .first_unpaid(first_unpaid),
    .walk_entry(walk_entry),
    .walk_successor(walk_successor),
    .queue_empty(queue_empty),
    .paid_count(paid_count),
    .ordered_count(ordered_count),
    .head_completion(head_completion),
    .head_relaxed(head_relaxed),
    .entry_completion(entry_completion),
    .entry_relaxed(entry_relaxed)
  );

  hold_buffer #(.HOLD_DEPTH(HOLD_DEPTH)) u_hold_buffer (
    .clk(clk),
    .reset(core_reset[RESET_REMETER]),
    .test_enable(scan_en),
    .write_valid(commit_hold),
    .write_entry(commit_entry),
    .write_data(commit_data),
    .release_read(dequeue_valid),
    .release_entry(dequeue_entry),
    .remeter_read(remeter_read),
    .remeter_entry(remeter_entry),
    .read_data(hold_data)
  );

  remeter #(.HOLD_DEPTH(HOLD_DEPTH)) u_remeter (
    .clk(clk),
    .reset(core_reset[RESET_REMETER]),
    .queue_unpaid(queue_unpaid),
    .unpaid_count(unpaid_count),
    .first_unpaid(first_unpaid),
    .walk_entry(walk_entry),
    .walk_successor(walk_successor),
    .release_read(dequeue_valid),
    .release_entry(dequeue_entry),
    .read_valid(remeter_read),
    .read_entry(remeter_entry),
    .read_data(hold_data),
    .remeter_valid(remeter_valid),
    .remeter_alone(remeter_alone),
    .remeter_bucket(remeter_bucket),
    .remeter_length(remeter_length),
    .remeter_accept(remeter_accept),
    .x_valid(meter_x_valid[2]),
    .x_paid(meter_x_paid[2]),
    .x_short(meter_x_short),
    .x_rate(meter_x_rate),
    .x_tick(meter_x_tick),
    .now_tick(now_tick),
    .configured(bucket_configured),
    .paid_valid(paid_valid),
    .paid_queue(paid_queue)
  );

  // release
  logic [QUEUES-1:0][COUNT_BITS-1:0] releasable_count;

  release_lane #(.HOLD_DEPTH(HOLD_DEPTH)) u_release_lane (
    .clk(clk),
    .reset(core_reset[RESET_RELEASE]),
    .grant_valid(grant_valid),
    .grant_queue(grant_queue),
    .dequeue_valid(dequeue_valid),
    .dequeue_queue(dequeue_queue),
    .dequeue_entry(dequeue_entry),
    .read_data(hold_data),
    .east_release_valid(east_release_valid),
    .east_release_header(east_release_header),
    .east_release_sideband(east_release_sideband),
    .status_length_valid(status_length_valid),
    .status_length_queue(status_length_queue),
    .status_length(status_length),
    .depart_valid(depart_valid),
    .depart_entry(depart_entry),
    .depart_nonposted(depart_nonposted),
    .in_release(in_release)
  );

  release_rule #(.HOLD_DEPTH(HOLD_DEPTH)) u_release_rule (
    .clk(clk),
    .reset(core_reset[RESET_RELEASE]),
    .control_write(control_write),
    .control_data(control_data),
    .paid_count(paid_count),
    .ordered_count(ordered_count),
    .queue_waiting(queue_waiting),
    .head_completion(head_completion),
    .head_relaxed(head_relaxed),
    .entry_completion(entry_completion),
    .entry_relaxed(entry_relaxed),
    .releasable_count(releasable_count)
  );

  queue_status #(.HOLD_DEPTH(HOLD_DEPTH)) u_queue_status (
    .clk(clk),
    .reset(core_reset[RESET_RELEASE]),
    .releasable_count(releasable_count),
    .grant_valid(dequeue_valid),
    .grant_queue(dequeue_queue),
    .status_release_valid(status_release_valid),
    .status_release_queue(status_release_queue)
  );

endmodule
