module scheduler_deficit
  import bwr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  test_enable,

  // released lengths from the partitions
  input  logic [PORTS-1:0]                      length_valid,
  input  logic [PORTS-1:0][QUEUE_BITS-1:0]      length_queue,
  input  logic [PORTS-1:0][LENGTH_BITS-1:0]     length,

  // queue commands
  input  logic                                  command_valid,
  input  logic                                  command_read,
  input  logic [BLOCK_QUEUE_BITS-1:0]           command_queue,
  input  logic [QUANTUM_BITS-1:0]               command_quantum,
  output logic                                  command_accept,
  output logic                                  read_valid,
  output logic [31:0]                           read_deficit,
  output logic [63:0]                           read_served,

  // debit results
  output logic                                  debit_valid,
  output logic                                  debit_round_done,
  output logic [BLOCK_QUEUE_BITS-1:0]           debit_queue,

  output logic                                  ready
);

  // the assertions wait for a reset, since a random start can leave the reset low
  // in the first cycles
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (reset)
      reset_seen <= 1'b1;

  localparam int FIFO_DEPTH = 4;
  localparam logic [1:0] OPERATION_DEBIT = 2'd0;
  localparam logic [1:0] OPERATION_QUANTUM = 2'd1;
  localparam logic [1:0] OPERATION_READ = 2'd2;

  // length queues, one per port, whose write is the input register of the band
  logic [PORTS-1:0]                    fifo_filled;
  logic [PORTS-1:0][QUEUE_BITS-1:0]    head_queue;
  logic [PORTS-1:0][LENGTH_BITS-1:0]   head_length;
  logic [PORTS-1:0]                    fifo_pop;

  for (genvar p = 0; p < PORTS; p++) begin : g_fifo
    logic [FIFO_DEPTH-1:0][QUEUE_BITS-1:0]  entry_queue;
    logic [FIFO_DEPTH-1:0][LENGTH_BITS-1:0] entry_length;
    logic [1:0] write_pointer;
    logic [1:0] read_pointer;
    logic [2:0] fill;

    always_ff @(posedge clk) begin
      if (length_valid[p]) begin
        entry_queue[write_pointer] <= length_queue[p];
        entry_length[write_pointer] <= length[p];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        write_pointer <= '0;
        read_pointer <= '0;
        fill <= '0;
      end else begin
        if (length_valid[p])
          write_pointer <= write_pointer + 2'd1;
        if (fifo_pop[p])
          read_pointer <= read_pointer + 2'd1;
        fill <= fill + 3'(length_valid[p]) - 3'(fifo_pop[p]);
      end
    end

    assign fifo_filled[p] = fill != 3'd0;
    assign head_queue[p] = entry_queue[read_pointer];
    assign head_length[p] = entry_length[read_pointer];

    fifo_overflow: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
      !(length_valid[p] && !fifo_pop[p] && fill == 3'(FIFO_DEPTH)));
  end

  // stage S, lengths first and commands in a free cycle
  logic                        select_valid;
  logic [1:0]                  select_operation;
  logic [BLOCK_QUEUE_BITS-1:0] select_queue;
  logic [LENGTH_BITS-1:0]      select_length;

  always_comb begin
    fifo_pop = '0;
    select_queue = command_queue;
    select_length = head_length[0];
    select_operation = command_read ? OPERATION_READ : OPERATION_QUANTUM;
    for (int p = PORTS - 1; p >= 0; p--) begin
      if (fifo_filled[p]) begin
        fifo_pop = '0;
        fifo_pop[p] = ready;
        select_queue = {2'(p), head_queue[p]};
        select_length = head_length[p];
        select_operation = OPERATION_DEBIT;
      end
    end
  end

  assign command_accept = ready && command_valid && !(|fifo_filled);
  assign select_valid = ready && (command_valid || |fifo_filled);

  // stage R, where a release is charged at least CHARGE_MINIMUM bytes, so that every release brings its
  // queue nearer the end of its round
  logic                        r_valid;
  logic [1:0]                  r_operation;
  logic [BLOCK_QUEUE_BITS-1:0] r_queue;
  logic [LENGTH_BITS-1:0]      r_length;
  logic [QUANTUM_BITS-1:0]     r_quantum;

  always_ff @(posedge clk) begin
    if (reset)
      r_valid <= 1'b0;
    else
      r_valid <= select_valid;
  end

  always_ff @(posedge clk) begin
    r_operation <= select_operation;
    r_queue <= select_queue;
    r_length <= select_length < LENGTH_BITS'(CHARGE_MINIMUM) ? LENGTH_BITS'(CHARGE_MINIMUM) : select_length;
    r_quantum <= command_quantum;
  end

  // deficit word {deficit, quantum} and served bytes
  logic        sweep_active;
  logic [6:0]  sweep_address;
  logic [63:0] deficit_read_data;
  logic [63:0] served_read_data;
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] deficit_write_data;
  logic [63:0] served_write_data;

  sram_128x64 u_deficit_memory (
    .clk(clk),
    .test_enable(test_enable),
    .read_enable(select_valid),
    .read_address(select_queue),
    .read_data(deficit_read_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(deficit_write_data)
  );

  sram_128x64 u_served_memory (
    .clk(clk),
    .test_enable(test_enable),
    .read_enable(select_valid),
    .read_address(select_queue),
    .read_data(served_read_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(served_write_data)
  );

  // stage C, with the words of the last two writes forwarded
  logic                        c_valid;
  logic [1:0]                  c_operation;
  logic [BLOCK_QUEUE_BITS-1:0] c_queue;
  logic [LENGTH_BITS-1:0]      c_length;
  logic [QUANTUM_BITS-1:0]     c_quantum;
  logic [63:0]                 c_deficit_stored;
  logic [63:0]                 c_served_stored;
  logic                        c_forward_near;
  logic                        c_forward_far;

  logic                        near_valid;
  logic [BLOCK_QUEUE_BITS-1:0] near_queue;
  logic [63:0]                 near_deficit_word;
  logic [63:0]                 near_served;
  logic [63:0]                 far_deficit_word;
  logic [63:0]                 far_served;

  always_ff @(posedge clk) begin
    if (reset) begin
      c_valid <= 1'b0;
      c_forward_near <= 1'b0;
      c_forward_far <= 1'b0;
    end else begin
      c_valid <= r_valid;
      c_forward_near <= r_valid && c_valid && c_queue == r_queue;
      c_forward_far <= r_valid && near_valid && near_queue == r_queue;
    end
  end

  always_ff @(posedge clk) begin
    c_operation <= r_operation;
    c_queue <= r_queue;
    c_length <= r_length;
    c_quantum <= r_quantum;
  end

  // read data is registered beside the macros; a same-address collision is never selected
  always_ff @(posedge clk) begin
    if (r_valid) begin
      c_deficit_stored <= deficit_read_data;
      c_served_stored <= served_read_data;
    end
  end

  logic [63:0]        deficit_word;
  logic [63:0]        served;
  logic signed [31:0] deficit;
  logic [31:0]        quantum;
  logic signed [31:0] deficit_debited;
  logic signed [31:0] deficit_refilled;
  logic               exhausted;
  logic [31:0]        deficit_next;
  logic [31:0]        quantum_next;
  logic [63:0]        served_next;

  always_comb begin
    if (c_forward_near) begin
      deficit_word = near_deficit_word;
      served = near_served;
    end else if (c_forward_far) begin
      deficit_word = far_deficit_word;
      served = far_served;
    end else begin
      deficit_word = c_deficit_stored;
      served = c_served_stored;
    end
  end

  assign deficit = deficit_word[63:32];
  assign quantum = deficit_word[31:0];

  // debit, with the refilled value prepared beside it
  assign deficit_debited = deficit - $signed({19'd0, c_length});
  assign deficit_refilled = deficit - $signed({19'd0, c_length}) + $signed(quantum);
  assign exhausted = deficit <= $signed({19'd0, c_length});

  always_comb begin
    deficit_next = deficit;
    quantum_next = quantum;
    served_next = served;
    case (c_operation)
      OPERATION_DEBIT: begin
        deficit_next = exhausted ? deficit_refilled : deficit_debited;
        served_next = served + 64'(c_length);
      end
      OPERATION_QUANTUM: begin
        deficit_next = 32'(c_quantum);
        quantum_next = 32'(c_quantum);
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset)
      near_valid <= 1'b0;
    else
      near_valid <= c_valid;
  end

  always_ff @(posedge clk) begin
    near_queue <= c_queue;
    near_deficit_word <= {deficit_next, quantum_next};
    near_served <= served_next;
    far_deficit_word <= near_deficit_word;
    far_served <= near_served;
  end

  assign debit_valid = c_valid && c_operation == OPERATION_DEBIT;
  assign debit_round_done = debit_valid && exhausted;
  assign debit_queue = c_queue;

  always_ff @(posedge clk) begin
    if (reset)
      read_valid <= 1'b0;
    else
      read_valid <= c_valid && c_operation == OPERATION_READ;
  end

  always_ff @(posedge clk) begin
    if (c_valid && c_operation == OPERATION_READ) begin
      read_deficit <= deficit;
      read_served <= served;
    end
  end

  // initialization sweep over every word after a core reset
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
      ready <= 1'b0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 7'd1;
      if (sweep_address == 7'(BLOCK_QUEUES - 1)) begin
        sweep_active <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  assign write_enable = sweep_active || c_valid;
  assign write_address = sweep_active ? sweep_address : c_queue;
  assign deficit_write_data = sweep_active ? {32'(QUANTUM_MINIMUM), 32'(QUANTUM_MINIMUM)}
                                           : {deficit_next, quantum_next};
  assign served_write_data = sweep_active ? 64'd0 : served_next;

endmodule
