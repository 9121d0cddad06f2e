module top_registers
  import bwr_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          reset,

  // ring node, core side
  input  logic                                          request_valid,
  input  logic                                          request_write,
  input  logic [9:0]                                    request_register,
  input  logic [31:0]                                   request_data,
  output logic                                          response_valid,
  output logic                                          response_error,
  output logic [31:0]                                   response_data,

  // queue commands to the scheduler
  output logic                                          command_valid,
  output logic                                          command_read,
  output logic [BLOCK_QUEUE_BITS-1:0]                   command_queue,
  output logic [QUANTUM_BITS-1:0]                       command_quantum,
  input  logic                                          command_accept,
  input  logic                                          read_valid,
  input  logic [31:0]                                   read_deficit,
  input  logic [63:0]                                   read_served,

  // counters and status
  input  logic                                          release_increment,
  input  logic [1:0][DESTINATIONS-1:0][CREDIT_BITS-1:0] credit_count,
  input  logic                                          ready
);

  logic [BLOCK_QUEUE_BITS-1:0] queue_select;
  logic [QUANTUM_BITS-1:0]     quantum;
  logic                        read_waiting;
  logic                        busy;
  logic [31:0]                 deficit;
  logic [63:0]                 served;
  logic [31:0]                 release_count;

  // decode
  logic write_request;
  logic credit_register;
  logic known_register;
  logic command_issue;

  assign write_request = request_valid && request_write;
  assign credit_register = request_register >= TOP_REG_CREDIT_BASE
                           && request_register < TOP_REG_CREDIT_BASE + 10'(DESTINATIONS);
  assign known_register = request_register <= TOP_REG_STATUS || credit_register;
  assign busy = command_valid || read_waiting;
  assign command_issue = write_request
                         && request_register == TOP_REG_QUEUE_COMMAND
                         && !busy
                         && (request_data == 32'd1 || request_data == 32'd2);

  // settings, with a quantum below the minimum raised to it as it is written
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_select <= '0;
      quantum <= QUANTUM_BITS'(QUANTUM_MINIMUM);
    end else if (write_request) begin
      if (request_register == TOP_REG_QUEUE_SELECT)
        queue_select <= request_data[BLOCK_QUEUE_BITS-1:0];
      if (request_register == TOP_REG_QUANTUM) begin
        if (request_data[QUANTUM_BITS-1:0] < QUANTUM_BITS'(QUANTUM_MINIMUM))
          quantum <= QUANTUM_BITS'(QUANTUM_MINIMUM);
        else
          quantum <= request_data[QUANTUM_BITS-1:0];
      end
    end
  end

  // queue commands
  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= 1'b0;
      read_waiting <= 1'b0;
    end else begin
      if (command_issue)
        command_valid <= 1'b1;
      else if (command_accept)
        command_valid <= 1'b0;

      if (command_valid && command_accept && command_read)
        read_waiting <= 1'b1;
      else if (read_valid)
        read_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      command_read <= 1'b0;
      command_queue <= '0;
      command_quantum <= QUANTUM_BITS'(QUANTUM_MINIMUM);
    end else if (command_issue) begin
      command_read <= request_data == 32'd2;
      command_queue <= queue_select;
      command_quantum <= quantum;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      deficit <= '0;
      served <= '0;
    end else if (read_valid) begin
      deficit <= read_deficit;
      served <= read_served;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      release_count <= '0;
    else
      release_count <= release_count + 32'(release_increment);
  end

  // read and response
  logic [31:0] read_value;
  logic [3:0]  credit_destination;

  assign credit_destination = request_register[3:0];

  always_comb begin
    case (request_register)
      TOP_REG_ID: read_value = TOP_ID_VALUE;
      TOP_REG_QUEUE_SELECT: read_value = 32'(queue_select);
      TOP_REG_QUANTUM: read_value = 32'(quantum);
      TOP_REG_QUEUE_COMMAND: read_value = 32'(busy);
      TOP_REG_DEFICIT: read_value = deficit;
      TOP_REG_SERVED_LOW: read_value = served[31:0];
      TOP_REG_SERVED_HIGH: read_value = served[63:32];
      TOP_REG_RELEASE_COUNT: read_value = release_count;
      TOP_REG_STATUS: read_value = {ready, 31'd0};
      default: read_value = credit_register ? {16'd0, credit_count[1][credit_destination], credit_count[0][credit_destination]}
                                            : 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
      response_error <= 1'b0;
      response_data <= '0;
    end else begin
      response_valid <= request_valid;
      if (request_valid) begin
        response_error <= !known_register;
        response_data <= request_write ? 32'd0 : read_value;
      end
    end
  end

endmodule
