module ingress
  import bwr_pkg::*;
#(
  parameter int HOLD_DEPTH = 96,
  localparam int COUNT_BITS = $clog2(HOLD_DEPTH + 1)
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    meter_ready,
  input  logic [BANKS-1:0]        bank_claim,

  input  logic [1:0]              west_valid,
  input  logic [255:0]            west_header,
  input  logic [63:0]             west_sideband,
  output logic [1:0]              west_ready,
  output logic                    west_nonposted_ready,

  // hold-buffer entries
  input  logic [1:0]              row_available,
  input  logic                    preferred_row,
  input  logic [COUNT_BITS-1:0]   free_count,
  input  logic [QUEUES-1:0]       queue_unpaid,
  input  logic [7:0]              nonposted_limit,
  input  logic [1:0]              nonposted_passed,
  input  logic                    nonposted_released,

  // stage A
  output logic [1:0]              issue_valid,
  output logic [1:0]              meter_valid,
  output logic [1:0]              issue_row,
  output logic [1:0][127:0]       issue_header,
  output logic [1:0][31:0]        issue_sideband
);

  typedef struct packed {
    logic [1:0]       valid;
    logic             same_bank;
    logic [1:0][127:0] header;
    logic [1:0][31:0]  sideband;
  } pair_t;

  function automatic logic is_nonposted(input logic [31:0] sideband);
    return sideband[SIDEBAND_CLASS_LSB +: 2] != CLASS_POSTED;
  endfunction

  logic ready_state;
  logic [1:0] ready_pin;
  logic nonposted_ready_state;
  logic accept;
  pair_t arriving;
  pair_t [1:0] slot;
  logic [1:0] slot_count;
  pair_t head;
  logic [1:0] issued;
  logic [1:0] remaining;
  logic head_done;

  assign west_ready = ready_pin;
  assign west_nonposted_ready = nonposted_ready_state;
  assign accept = ready_state && (west_valid != 2'b00);

  // the pins load the first free slot, so the oldest pair is always in slot 0
  always_comb begin
    arriving.valid = west_valid;
    arriving.header = west_header;
    arriving.sideband = west_sideband;
    arriving.same_bank = bank_of(bucket_of(west_sideband[31:0])) == bank_of(bucket_of(west_sideband[63:32]));
  end

  // issue from the oldest pair
  assign head = slot[0];

  // a bank claimed by the refresh takes no header this cycle, and a pair stays in order behind its lane 0
  logic [1:0] claimed;

  always_comb begin
    for (int lane = 0; lane < 2; lane++)
      claimed[lane] = bank_claim[bank_of(bucket_of(head.sideband[lane]))];
  end

  always_comb begin
    issued = 2'b00;
    issue_row = 2'b00;
    if (head.valid == 2'b11) begin
      if (claimed[0]) begin
        issued = 2'b00;
      end else if (!head.same_bank && !claimed[1] && row_available == 2'b11) begin
        issued = 2'b11;
        issue_row = {!preferred_row, preferred_row};
      end else if (row_available != 2'b00) begin
        issued = 2'b01;
        issue_row[0] = row_available[preferred_row] ? preferred_row : !preferred_row;
      end
    end else if (head.valid != 2'b00 && row_available != 2'b00 && (claimed & head.valid) == 2'b00) begin
      issued = head.valid;
      issue_row = {2{row_available[preferred_row] ? preferred_row : !preferred_row}};
    end
  end

  assign issue_valid = issued;

  // a header whose queue holds an unpaid entry will be held unpaid, so it leaves the bank to the re-meter lane
  // the flags are a cycle old, which either way only holds a header that may not be paid
  logic [QUEUES-1:0] unpaid_seen;

  always_ff @(posedge clk) begin
    if (reset)
      unpaid_seen <= '0;
    else
      unpaid_seen <= queue_unpaid;
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++)
      meter_valid[lane] = issued[lane] && !unpaid_seen[queue_of(head.sideband[lane])];
  end

  assign issue_header = head.header;
  assign issue_sideband = head.sideband;
  assign remaining = head.valid & ~issued;
  assign head_done = (head.valid != 2'b00) && (remaining == 2'b00);

  // two slots, where a split pair keeps its second header at the head
  logic [1:0] kept;
  assign kept = slot_count - {1'b0, head_done};

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_count <= 2'd0;
      for (int index = 0; index < 2; index++)
        slot[index].valid <= 2'b00;
    end else begin
      if (head_done) begin
        slot[0] <= slot[1];
        slot[1].valid <= 2'b00;
      end else begin
        slot[0].valid <= remaining;
      end
      if (accept)
        slot[kept[0]] <= arriving;
      slot_count <= kept + {1'b0, accept};
    end
  end

  // ready from the pairs held, the free entries and the non-posted entries in use
  // each ready pin has a copy of the ready register beside it, since the lane pins lie far apart on the
  // west edge; the copies load the same value, so both bits are always equal
  logic [1:0] occupancy;
  logic [2:0] pending_headers;
  logic [2:0] pending_nonposted;
  logic [1:0] issued_nonposted;
  logic [7:0] nonposted_held;
  logic [9:0] nonposted_total;
  logic space_next;
  logic entries_next;
  logic nonposted_next;

  always_comb begin
    occupancy = slot_count;
    pending_headers = 3'd0;
    pending_nonposted = 3'd0;
    for (int lane = 0; lane < 2; lane++) begin
      for (int index = 0; index < 2; index++) begin
        pending_headers += {2'd0, slot[index].valid[lane]};
        pending_nonposted += {2'd0, slot[index].valid[lane] && is_nonposted(slot[index].sideband[lane])};
      end
    end
    issued_nonposted = 2'd0;
    for (int lane = 0; lane < 2; lane++)
      issued_nonposted += {1'b0, issued[lane] && is_nonposted(head.sideband[lane])};
  end

  assign nonposted_total = {2'd0, nonposted_held} + {7'd0, pending_nonposted} + {7'd0, nonposted_ready_state, 1'b0} + 10'd2;
  assign space_next = {1'b0, occupancy} + {2'd0, ready_state} - {2'd0, head_done} <= 3'd1;
  assign entries_next = {1'b0, free_count} >= {{(COUNT_BITS-2){1'b0}}, pending_headers} + {{(COUNT_BITS-1){1'b0}}, ready_state, 1'b0} + (COUNT_BITS+1)'(2);
  assign nonposted_next = nonposted_total <= {2'd0, nonposted_limit};

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_state <= 1'b0;
      ready_pin <= 2'b00;
      nonposted_ready_state <= 1'b0;
    end else begin
      ready_state <= meter_ready && space_next && entries_next;
      ready_pin <= {2{meter_ready && space_next && entries_next}};
      nonposted_ready_state <= meter_ready && nonposted_next;
    end
  end

  // non-posted headers issued and not yet passed or released
  always_ff @(posedge clk) begin
    if (reset)
      nonposted_held <= 8'd0;
    else
      nonposted_held <= nonposted_held + {6'd0, issued_nonposted} - {6'd0, nonposted_passed == 2'b11, nonposted_passed[0] ^ nonposted_passed[1]}
                        - {7'd0, nonposted_released};
  end

endmodule
