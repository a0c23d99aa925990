// Code table lookup and row selects ahead of stage A
module code_table (
  input  logic        table_clk,
  input  logic        select_clk,
  input  logic [8:0]  column,
  input  logic        init,
  input  logic        restart,
  output logic [31:0] row_select,
  output logic [11:0] row,
  output logic [19:0] shift,
  output logic [3:0]  first
);

  localparam int GROUPS = ldpc_code_pkg::GROUPS;
  localparam int ROWS_PER_GROUP = ldpc_code_pkg::ROWS_PER_GROUP;

  // A restart resumes a flip pass at column 0 while the table holds columns of another sweep
  localparam logic [35:0] RESTART_ENTRY = ldpc_code_pkg::column_entry(9'd0);
  localparam logic [35:0] RESTART_NEXT_ENTRY = ldpc_code_pkg::column_entry(9'd1);

  logic [35:0] entry;
  logic [35:0] select_entry;
  logic [31:0] select_next;
  logic [11:0] row_next;
  logic [19:0] shift_next;
  logic [3:0]  first_next;

  // Table lookup, two cycles ahead of stage A
  always_ff @(posedge table_clk) begin
    entry <= restart ? RESTART_NEXT_ENTRY : ldpc_code_pkg::column_entry(column);
  end

  // Entry fields by group
  assign select_entry = restart ? RESTART_ENTRY : entry;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      row_next[3*g +: 3] = select_entry[9*g+5 +: 3];
      shift_next[5*g +: 5] = select_entry[9*g +: 5];
      first_next[g] = select_entry[9*g+8] & init & ~restart;
      for (int r = 0; r < ROWS_PER_GROUP; r++) begin
        select_next[ROWS_PER_GROUP*g+r] = select_entry[9*g+5 +: 3] == 3'(r);
      end
    end
  end

  always_ff @(posedge select_clk) begin
    row_select <= select_next;
    row <= row_next;
    shift <= shift_next;
    first <= first_next;
  end

endmodule
