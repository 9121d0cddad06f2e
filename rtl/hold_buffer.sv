module hold_buffer #(
  parameter int HOLD_DEPTH = 96,
  localparam int ENTRY_BITS = $clog2(HOLD_DEPTH),
  localparam int ROWS = (HOLD_DEPTH + 63) / 64
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           test_enable,

  // writes of held headers, never two in one row
  input  logic [1:0]                     write_valid,
  input  logic [1:0][ENTRY_BITS-1:0]     write_entry,
  input  logic [1:0][191:0]              write_data,

  // release reads the whole entry, the re-meter unit only the sideband column, never in one row
  input  logic                           release_read,
  input  logic [ENTRY_BITS-1:0]          release_entry,
  input  logic                           remeter_read,
  input  logic [ENTRY_BITS-1:0]          remeter_entry,

  // registered beside the macros, valid two cycles after the read
  output logic [ROWS-1:0][191:0]         read_data
);

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic write_enable;
    logic [5:0] write_address;
    logic [191:0] row_write_data;
    logic [2:0] read_enable;
    logic [5:0] read_address;
    logic [2:0] read_done;
    logic [2:0][63:0] macro_data;
    logic release_here;
    logic remeter_here;

    // write port
    always_comb begin
      write_enable = 1'b0;
      write_address = write_entry[0][5:0];
      row_write_data = write_data[0];
      for (int lane = 0; lane < 2; lane++) begin
        if (write_valid[lane] && write_entry[lane][6] == 1'(row)) begin
          write_enable = 1'b1;
          write_address = write_entry[lane][5:0];
          row_write_data = write_data[lane];
        end
      end
    end

    // read port
    assign release_here = release_read && release_entry[6] == 1'(row);
    assign remeter_here = remeter_read && remeter_entry[6] == 1'(row);
    assign read_enable = {release_here || remeter_here, {2{release_here}}};
    assign read_address = release_here ? release_entry[5:0] : remeter_entry[5:0];

    for (genvar column = 0; column < 3; column++) begin : g_column
      sram_64x64 u_sram (
        .clk(clk),
        .test_enable(test_enable),
        .read_enable(read_enable[column]),
        .read_address(read_address),
        .read_data(macro_data[column]),
        .write_enable(write_enable),
        .write_address(write_address),
        .write_data(row_write_data[64*column +: 64])
      );

      always_ff @(posedge clk) begin
        if (read_done[column])
          read_data[row][64*column +: 64] <= macro_data[column];
      end
    end

    always_ff @(posedge clk) begin
      if (reset)
        read_done <= 3'b000;
      else
        read_done <= read_enable;
    end
  end

endmodule
