module meter_sweep
  import bwr_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  output logic                         active,
  output logic [BANK_ADDRESS_BITS-1:0] word,
  output logic                         ready
);

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b1;
      word <= '0;
      ready <= 1'b0;
    end else if (active) begin
      word <= word + 1'b1;
      if (word == BANK_ADDRESS_BITS'(BANK_WORDS - 1)) begin
        active <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

endmodule
