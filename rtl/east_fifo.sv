module east_fifo
  import bwr_pkg::*;
#(
  parameter int SLOTS = 5
) (
  input  logic                          clk,
  input  logic                          reset,

  // passing headers from stage X, lane 0 older
  input  logic [1:0]                    push_valid,
  input  logic [1:0][127:0]             push_header,
  input  logic [1:0][31:0]              push_sideband,
  output logic [2:0]                    push_tag,
  output logic [2:0]                    occupancy,

  output logic [1:0]                    east_valid,
  output logic [255:0]                  east_header,
  output logic [63:0]                   east_sideband,
  input  logic                          east_ready,

  // a slot leaves, and the youngest header waiting per queue
  output logic                          pop_valid,
  output logic [2:0]                    pop_tag,
  output logic [QUEUES-1:0]             queue_waiting
);

  localparam int BUFFER = SLOTS - 1;

  typedef struct packed {
    logic [1:0]        valid;
    logic [2:0]        tag;
    logic [1:0][127:0] header;
    logic [1:0][31:0]  sideband;
  } slot_t;

  slot_t output_slot;
  slot_t [BUFFER-1:0] buffer;
  logic [2:0] buffer_count;
  logic [1:0] read_pointer;
  logic [1:0] write_pointer;
  slot_t incoming;
  logic push;
  logic output_free;

  function automatic logic [1:0] following(input logic [1:0] pointer);
    return int'(pointer) == BUFFER - 1 ? 2'd0 : pointer + 2'd1;
  endfunction

  // a single passing header always rides on lane 0
  always_comb begin
    incoming.tag = push_tag;
    incoming.valid = {push_valid == 2'b11, push_valid != 2'b00};
    incoming.header = push_header;
    incoming.sideband = push_sideband;
    if (push_valid == 2'b10) begin
      incoming.header[0] = push_header[1];
      incoming.sideband[0] = push_sideband[1];
    end
  end

  assign push = push_valid != 2'b00;
  assign pop_valid = output_slot.valid[0] && east_ready;
  assign pop_tag = output_slot.tag;
  assign output_free = !output_slot.valid[0] || east_ready;
  assign occupancy = buffer_count + {2'd0, output_slot.valid[0]};

  assign east_valid = output_slot.valid;
  assign east_header = output_slot.header;
  assign east_sideband = output_slot.sideband;

  // output register, fed by a ring buffer so that east_ready steers only the output and the pointers
  logic take_buffer;
  logic to_buffer;
  slot_t oldest;

  always_comb begin
    oldest = buffer[0];
    for (int index = 1; index < BUFFER; index++)
      if (int'(read_pointer) == index)
        oldest = buffer[index];
  end

  assign take_buffer = output_free && buffer_count != 3'd0;
  assign to_buffer = push && (buffer_count != 3'd0 || !output_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      output_slot.valid <= 2'b00;
    end else if (output_free) begin
      if (buffer_count != 3'd0)
        output_slot <= oldest;
      else if (push)
        output_slot <= incoming;
      else
        output_slot.valid <= 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (to_buffer)
      buffer[write_pointer] <= incoming;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_count <= 3'd0;
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
    end else begin
      buffer_count <= buffer_count + 3'(to_buffer) - 3'(take_buffer);
      if (take_buffer)
        read_pointer <= following(read_pointer);
      if (to_buffer)
        write_pointer <= following(write_pointer);
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      push_tag <= 3'd0;
    else if (push)
      push_tag <= push_tag + 3'd1;
  end

  // youngest header per queue
  logic [QUEUES-1:0] queue_pushed;
  logic [QUEUES-1:0][2:0] queue_tag;

  always_comb begin
    queue_pushed = '0;
    for (int lane = 0; lane < 2; lane++) begin
      if (push_valid[lane])
        queue_pushed[queue_of(push_sideband[lane])] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (reset)
        queue_waiting[queue] <= 1'b0;
      else if (queue_pushed[queue])
        queue_waiting[queue] <= 1'b1;
      else if (pop_valid && queue_tag[queue] == pop_tag)
        queue_waiting[queue] <= 1'b0;
      if (queue_pushed[queue])
        queue_tag[queue] <= push_tag;
    end
  end

endmodule
