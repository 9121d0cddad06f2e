module port_registers
  import bwr_pkg::*;
#(
  parameter int HOLD_DEPTH = 96
) (
  input  logic        clk,
  input  logic        reset,

  // ring node, core side
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [9:0]  request_register,
  input  logic [31:0] request_data,
  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] response_data,

  // bucket commands to the meter
  output logic        command_valid,
  output logic        command_read,
  output logic [8:0]  command_bucket,
  output logic [15:0] command_rate,
  output logic [11:0] command_burst,
  input  logic        command_accept,
  input  logic        read_valid,
  input  logic [63:0] read_word,

  // settings
  output logic [7:0]  nonposted_limit,
  output logic        control_write,
  output logic        control_data,

  // counters and status
  input  logic [1:0]  passed_increment,
  input  logic [1:0]  held_increment,
  input  logic        released_increment,
  input  logic [7:0]  free_entries,
  input  logic        ready
);

  localparam logic [7:0] NONPOSTED_LIMIT_DEFAULT = 8'(HOLD_DEPTH - 32);

  // a larger limit would leave too few free entries for west_ready to rise, and posted writes would stop
  // for good, so writes are clamped to leave 16 entries
  localparam logic [7:0] NONPOSTED_LIMIT_MAXIMUM = 8'(HOLD_DEPTH - 16);

  logic [8:0]  bucket_select;
  logic [15:0] config_rate;
  logic [11:0] config_burst;
  logic        read_waiting;
  logic        busy;
  logic [63:0] bucket_word;
  logic [31:0] passed_count;
  logic [31:0] held_count;
  logic [31:0] released_count;

  // decode
  logic write_request;
  logic known_register;
  logic command_issue;

  assign write_request = request_valid && request_write;
  assign known_register = request_register <= PORT_REG_STATUS;
  assign busy = command_valid || read_waiting;
  assign command_issue = write_request
                         && request_register == PORT_REG_BUCKET_COMMAND
                         && !busy
                         && (request_data == 32'd1 || request_data == 32'd2);

  // settings
  always_ff @(posedge clk) begin
    if (reset) begin
      bucket_select <= '0;
      config_rate <= '0;
      config_burst <= '0;
      nonposted_limit <= NONPOSTED_LIMIT_DEFAULT;
    end else if (write_request) begin
      case (request_register)
        PORT_REG_BUCKET_SELECT: bucket_select <= request_data[8:0];
        PORT_REG_BUCKET_CONFIG: begin
          config_rate <= request_data[15:0];
          config_burst <= request_data[27:16];
        end
        PORT_REG_NONPOSTED_LIMIT: nonposted_limit <= (request_data[31:8] != '0 || request_data[7:0] > NONPOSTED_LIMIT_MAXIMUM) ? NONPOSTED_LIMIT_MAXIMUM : request_data[7:0];
        default: ;
      endcase
    end
  end

  // the relaxed-ordering enable is decoded here and stored only by the eco
  always_ff @(posedge clk) begin
    if (reset) begin
      control_write <= 1'b0;
      control_data <= 1'b0;
    end else begin
      control_write <= write_request && request_register == PORT_REG_CONTROL;
      if (write_request && request_register == PORT_REG_CONTROL)
        control_data <= request_data[0];
    end
  end

  // bucket commands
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
      command_bucket <= '0;
      command_rate <= '0;
      command_burst <= '0;
    end else if (command_issue) begin
      command_read <= request_data == 32'd2;
      command_bucket <= bucket_select;
      command_rate <= config_rate;
      command_burst <= config_burst;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      bucket_word <= '0;
    else if (read_valid)
      bucket_word <= read_word;
  end

  // counters
  always_ff @(posedge clk) begin
    if (reset) begin
      passed_count <= '0;
      held_count <= '0;
      released_count <= '0;
    end else begin
      passed_count <= passed_count + 32'(passed_increment[0]) + 32'(passed_increment[1]);
      held_count <= held_count + 32'(held_increment[0]) + 32'(held_increment[1]);
      released_count <= released_count + 32'(released_increment);
    end
  end

  // read and response
  logic [31:0] read_value;

  always_comb begin
    case (request_register)
      PORT_REG_ID: read_value = PORT_ID_VALUE;
      PORT_REG_BUCKET_SELECT: read_value = 32'(bucket_select);
      PORT_REG_BUCKET_CONFIG: read_value = {4'd0, config_burst, config_rate};
      PORT_REG_BUCKET_COMMAND: read_value = 32'(busy);
      PORT_REG_BUCKET_WORD_LOW: read_value = bucket_word[31:0];
      PORT_REG_BUCKET_WORD_HIGH: read_value = bucket_word[63:32];
      PORT_REG_NONPOSTED_LIMIT: read_value = 32'(nonposted_limit);
      PORT_REG_PASSED_COUNT: read_value = passed_count;
      PORT_REG_HELD_COUNT: read_value = held_count;
      PORT_REG_RELEASED_COUNT: read_value = released_count;
      PORT_REG_STATUS: read_value = {ready, 23'd0, free_entries};
      default: read_value = '0;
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
