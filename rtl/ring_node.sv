module ring_node
  import bwr_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        clk,
  input  logic        reset,
  input  logic [2:0]  node_id,

  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  // core side
  input  logic        core_accepting,
  output logic        request_valid,
  output logic        request_write,
  output logic [9:0]  request_register,
  output logic [31:0] request_data,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  typedef enum logic [2:0] {
    RING_IDLE,
    RING_HOLD,
    RING_REQUEST,
    RING_RELEASE,
    RING_CLEAR,
    RING_CONFIRM
  } ring_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_WAIT,
    CORE_ACKNOWLEDGE
  } core_state_t;

  ring_state_t ring_state;
  logic        ring_request;
  logic        ring_request_clear;
  logic        response_pending;
  logic [2:0]  response_operation;
  logic [31:0] response_word_data;

  // the request word is held without reset, so that a ring reset cannot change it under the core
  logic        held_write;
  logic [9:0]  held_register;
  logic [31:0] held_data;

  core_state_t core_state;
  logic        core_acknowledge;
  logic        core_acknowledge_clear;
  logic        core_accepting_stage;
  logic        core_aborted;
  logic        core_response_error;
  logic [31:0] core_response_data;

  logic        acknowledge_ring;
  logic        acknowledge_clear_ring;
  logic        accepting_ring;
  logic        request_core;
  logic        request_clear_core;

  // crossings
  sync_cell u_request_sync (
    .clk(clk),
    .data_in(ring_request),
    .data_out(request_core)
  );

  sync_cell u_acknowledge_sync (
    .clk(ring_clk),
    .data_in(core_acknowledge),
    .data_out(acknowledge_ring)
  );

  sync_cell u_request_clear_sync (
    .clk(clk),
    .data_in(ring_request_clear),
    .data_out(request_clear_core)
  );

  sync_cell u_acknowledge_clear_sync (
    .clk(ring_clk),
    .data_in(core_acknowledge_clear),
    .data_out(acknowledge_clear_ring)
  );

  sync_cell u_accepting_sync (
    .clk(ring_clk),
    .data_in(core_accepting_stage),
    .data_out(accepting_ring)
  );

  // incoming word
  logic [2:0]  in_operation;
  logic [2:0]  in_node;
  logic [9:0]  in_register;
  logic        in_request;
  logic        busy;
  logic        take;
  logic        refuse;

  assign in_operation = ring_in_data[RING_OPERATION_LSB +: 3];
  assign in_node = ring_in_data[RING_NODE_LSB +: 3];
  assign in_register = ring_in_data[RING_REGISTER_LSB +: RING_REGISTER_BITS];

  assign in_request = ring_in_valid
                      && (in_operation == RING_READ || in_operation == RING_WRITE)
                      && in_node == node_id;

  assign busy = ring_state != RING_IDLE || response_pending;
  assign take = in_request && !busy && accepting_ring;
  assign refuse = in_request && !take;

  // ring stage
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else if (refuse) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= {RING_RETRY, in_node, in_register, 32'd0};
    end else if (ring_in_valid && !in_request) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= ring_in_data;
    end else if (!ring_in_valid && response_pending) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= {response_operation, node_id, held_register, response_word_data};
    end else begin
      ring_out_valid <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take) begin
      held_write <= in_operation == RING_WRITE;
      held_register <= in_register;
      held_data <= ring_in_data[31:0];
    end
  end

  // ring side of the handover
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_state <= RING_CLEAR;
      ring_request <= 1'b0;
      ring_request_clear <= 1'b0;
      response_pending <= 1'b0;
    end else begin
      if (!ring_in_valid && response_pending)
        response_pending <= 1'b0;

      case (ring_state)
        RING_IDLE: begin
          if (take)
            ring_state <= RING_HOLD;
        end

        // the request rises a ring cycle after the held word, so the word has settled before the
        // core samples it
        RING_HOLD: begin
          ring_state <= RING_REQUEST;
          ring_request <= 1'b1;
        end

        RING_REQUEST: begin
          if (acknowledge_ring) begin
            ring_state <= RING_RELEASE;
            ring_request <= 1'b0;
            response_pending <= 1'b1;
          end
        end

        RING_RELEASE: begin
          if (!acknowledge_ring)
            ring_state <= RING_IDLE;
        end

        // a ring reset can cut a request that the core still serves or acknowledges, or whose rise is
        // still in the core's synchronizer and so not yet seen here, so after a reset no word is taken
        // until the core, asked anew, answers that it is idle and sees no request (an answer left from
        // an earlier ask falls first)
        RING_CLEAR: begin
          if (!acknowledge_clear_ring) begin
            ring_state <= RING_CONFIRM;
            ring_request_clear <= 1'b1;
          end
        end

        default: begin
          if (acknowledge_clear_ring && !acknowledge_ring) begin
            ring_state <= RING_IDLE;
            ring_request_clear <= 1'b0;
          end
        end
      endcase
    end
  end

  // response word, taken from the core registers once the acknowledge is seen
  always_ff @(posedge ring_clk) begin
    if (ring_state == RING_REQUEST && acknowledge_ring) begin
      if (core_response_error)
        response_operation <= RING_ERROR;
      else if (held_write)
        response_operation <= RING_WRITE_RESPONSE;
      else
        response_operation <= RING_READ_RESPONSE;
      response_word_data <= core_response_data;
    end
  end

  // core side of the handover
  always_ff @(posedge clk) begin
    if (reset)
      core_accepting_stage <= 1'b0;
    else
      core_accepting_stage <= core_accepting;
  end

  // a request still raised after a core reset is served again once the sweep ends,
  // because the reset has undone whatever its first service did
  always_ff @(posedge clk) begin
    if (reset) begin
      core_state <= CORE_IDLE;
      core_acknowledge <= 1'b0;
      core_aborted <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      request_valid <= 1'b0;

      case (core_state)
        CORE_IDLE: begin
          if (request_core && core_accepting_stage) begin
            core_state <= CORE_WAIT;
            core_aborted <= 1'b0;
            request_valid <= 1'b1;
          end
        end

        // a request that falls before the acknowledge was lost in a ring reset, so the access
        // finishes without an acknowledge
        CORE_WAIT: begin
          if (!request_core)
            core_aborted <= 1'b1;
          if (response_valid) begin
            if (core_aborted || !request_core) begin
              core_state <= CORE_IDLE;
            end else begin
              core_state <= CORE_ACKNOWLEDGE;
              core_acknowledge <= 1'b1;
            end
          end
        end

        default: begin
          if (!request_core) begin
            core_state <= CORE_IDLE;
            core_acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // answer to the ring after its reset
  always_ff @(posedge clk) begin
    if (reset)
      core_acknowledge_clear <= 1'b0;
    else
      core_acknowledge_clear <= request_clear_core && core_state == CORE_IDLE && !request_core;
  end

  always_ff @(posedge clk) begin
    if (core_state == CORE_IDLE && request_core) begin
      request_write <= held_write;
      request_register <= held_register;
      request_data <= held_data;
    end
  end

  always_ff @(posedge clk) begin
    if (core_state == CORE_WAIT && response_valid) begin
      core_response_error <= response_error;
      core_response_data <= response_data;
    end
  end

endmodule
