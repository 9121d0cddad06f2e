module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  logic reset_n_synced;
  logic reset_stage;

  sync_cell u_sync (
    .clk(clk),
    .data_in(reset_n_in),
    .data_out(reset_n_synced)
  );

  always_ff @(posedge clk) begin
    reset_stage <= !reset_n_synced;
  end

  assign reset = reset_stage;

endmodule
