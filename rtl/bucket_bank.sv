module bucket_bank
  import bwr_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         test_enable,

  input  logic                         read_enable,
  input  logic [BANK_ADDRESS_BITS-1:0] read_address,
  input  logic [TIME_BITS-1:0]         read_time,
  output logic [TOKEN_BITS-1:0]        read_tokens,
  output logic [RATE_BITS-1:0]         read_rate,
  output logic [BURST_BITS-1:0]        read_burst,
  output logic [TIMESTAMP_BITS-1:0]    read_elapsed,

  input  logic                         write_enable,
  input  logic [BANK_ADDRESS_BITS-1:0] write_address,
  input  bucket_word_t                 write_word
);

  logic                         address_valid;
  logic [BANK_ADDRESS_BITS-1:0] address;
  logic                         data_valid;
  logic [63:0]                  macro_data;
  bucket_word_t                 stored;

  // address register
  always_ff @(posedge clk) begin
    if (reset) begin
      address_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      address_valid <= read_enable;
      data_valid <= address_valid;
    end
  end

  always_ff @(posedge clk) begin
    address <= read_address;
  end

  sram_64x64 u_sram (
    .clk(clk),
    .test_enable(test_enable),
    .read_enable(address_valid),
    .read_address(address),
    .read_data(macro_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_word)
  );

  // read data register
  // the elapsed ticks are taken here, against the time the reading lane will have in stage C, so that
  // stage E1 can start the refill product at once
  assign stored = macro_data;

  always_ff @(posedge clk) begin
    if (data_valid) begin
      read_tokens <= stored.tokens;
      read_rate <= stored.rate;
      read_burst <= stored.burst;
      read_elapsed <= read_time[TIME_BITS-1:TICK_BITS] - stored.timestamp;
    end
  end

endmodule
