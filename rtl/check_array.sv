// Check state of the 32 block rows
// Each block row holds the {syndrome, min1, min2} of its 32 checks behind a clock gate of its own, so stage D
// writes a row by enabling its clock and all rows of a group share one write bus. Stage A reads one row of each
// group through a one-hot AND-OR. Every row also keeps a flag that one of its syndromes is set, and the codeword
// has converged when no flag is set.
module check_array (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,
  input  logic [31:0]    read_select,
  output logic [639:0]   read_data,
  input  logic [31:0]    write_enable,
  input  logic [639:0]   write_data,
  input  logic [3:0]     write_nonzero,
  output logic           converged
);

  localparam int GROUPS = ldpc_code_pkg::GROUPS;
  localparam int ROWS_PER_GROUP = ldpc_code_pkg::ROWS_PER_GROUP;
  localparam int BLOCK_ROWS = GROUPS * ROWS_PER_GROUP;
  localparam int ROW_BITS = 160;

  logic [ROW_BITS-1:0]   rows [BLOCK_ROWS];
  logic [BLOCK_ROWS-1:0] next_nonzero;

  // Row storage
  for (genvar b = 0; b < BLOCK_ROWS; b++) begin : g_row
    localparam int GROUP = b / ROWS_PER_GROUP;

    logic                row_clk;
    logic [ROW_BITS-1:0] state;
    logic                flag;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | write_enable[b]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      state <= write_data[ROW_BITS*GROUP +: ROW_BITS];
      flag <= write_nonzero[GROUP];
    end

    assign rows[b] = state;
    assign next_nonzero[b] = rst | write_enable[b] ? write_nonzero[GROUP] : flag;
  end

  // Row read
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      read_data[ROW_BITS*g +: ROW_BITS] = '0;
      for (int r = 0; r < ROWS_PER_GROUP; r++) begin
        read_data[ROW_BITS*g +: ROW_BITS] |= rows[ROWS_PER_GROUP*g+r] & {ROW_BITS{read_select[ROWS_PER_GROUP*g+r]}};
      end
    end
  end

  // Convergence
  // The OR of the flags is registered from the values that this cycle's writes leave in them, so that the stop
  // decision, which gates the next cycle's row writes, starts at one register and not at 32 flags across the array.
  always_ff @(posedge clk) begin
    converged <= ~|next_nonzero;
  end

endmodule
