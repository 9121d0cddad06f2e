module round_robin #(
  parameter int WIDTH = 32,
  parameter bit ROTATE = 1'b0,
  localparam int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [WIDTH-1:0]      request,
  input  logic                  take,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  logic [INDEX_BITS-1:0] last;
  logic [WIDTH-1:0] upper_mask;
  logic upper_found;
  logic [INDEX_BITS-1:0] upper_index;
  logic any_found;
  logic [INDEX_BITS-1:0] any_index;

  // requests above the last one taken first, then from the bottom
  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++)
      upper_mask[bit_index] = bit_index > int'(last);
  end

  first_one #(.WIDTH(WIDTH)) u_upper (
    .bits(request & upper_mask),
    .found(upper_found),
    .index(upper_index)
  );

  first_one #(.WIDTH(WIDTH)) u_any (
    .bits(request),
    .found(any_found),
    .index(any_index)
  );

  assign found = any_found;
  assign index = upper_found ? upper_index : any_index;

  // a rotating start point moves every cycle whatever is taken, which keeps the pick out of its own loop
  always_ff @(posedge clk) begin
    if (reset)
      last <= INDEX_BITS'(WIDTH - 1);
    else if (ROTATE)
      last <= (int'(last) == WIDTH - 1) ? '0 : last + 1'b1;
    else if (take && found)
      last <= index;
  end

endmodule
