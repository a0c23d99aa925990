// Decode core: sequencer, code table, check array, rotators and flip unit
// Columns move through the check-update loop in four stages: A reads one block row of each group and rotates it
// forward, B forms the metrics, C flips and updates, and D rotates back and writes the four rows, in time for
// the column issued four cycles later. Bit-state words come from the bit store ahead of their columns and go
// back once both of their columns have left stage C. The whole core sits behind one clock gate, each stage's
// registers behind another, and each block row behind its own. The metric operands of stages A and B have gates of
// their own that open only for pass columns, so an initializing sweep leaves the metric trees still.
module decode_core (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   slot_loaded,
  input  logic [2:0]   slot_malformed,
  input  logic [41:0]  slot_config,
  output logic         decode_begin,
  output logic         decode_end,
  output logic [1:0]   decode_slot,
  output logic         decode_converged,
  output logic [3:0]   decode_passes,
  output logic [17:0]  decode_flips,
  output logic         read_enable,
  output logic [1:0]   read_slot,
  output logic [1:0]   read_bank,
  output logic [5:0]   read_address,
  input  logic [255:0] read_data,
  output logic         write_enable,
  output logic [1:0]   write_slot,
  output logic [1:0]   write_bank,
  output logic [5:0]   write_address,
  output logic [255:0] write_data
);

  localparam int LANES = ldpc_code_pkg::LANES;
  localparam int GROUPS = ldpc_code_pkg::GROUPS;
  localparam int ROWS_PER_GROUP = ldpc_code_pkg::ROWS_PER_GROUP;
  localparam int ROW_BITS = 160;

  logic core_clk;
  logic issue_clk;
  logic a_clk;
  logic b_clk;
  logic c_clk;
  logic d_clk;
  logic metric_a_clk;
  logic metric_b_clk;
  logic table_clk;
  logic hold_clk;

  logic        busy;
  logic        table_valid;
  logic [8:0]  table_column;
  logic        issue_valid;
  logic        issue_init;
  logic        restart;
  logic        valid_a;
  logic        init_a;
  logic        even_a;
  logic        valid_b;
  logic        init_b;
  logic        even_b;
  logic        pass_one_a;
  logic        pass_a;
  logic        pass_b;
  logic        valid_c;
  logic        init_c;
  logic        last_c;
  logic        valid_d;
  logic        init_d;
  logic        even_d;
  logic [7:0]  word_d;
  logic [1:0]  slot_d;
  logic        squash;
  logic [2:0]  threshold_step;
  logic [1:0]  flip_magnitude;
  logic [4:0]  first_threshold;
  logic        converged;

  logic [31:0]  row_select;
  logic [11:0]  row_a;
  logic [19:0]  shift_a;
  logic [3:0]   first_a;
  logic [639:0] row_state;
  logic [639:0] rotated_state;
  logic [639:0] update_state;
  logic [639:0] write_state;
  logic [127:0] update_bits;
  logic [31:0]  flips;
  logic         row_write;
  logic [31:0]  row_write_enable;
  logic [3:0]   row_nonzero;

  // Unit clock gate
  clock_gate u_core_gate (
    .clk         (clk),
    .enable      (rst | busy | write_enable),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  sweep_sequencer u_sequencer (
    .clk              (core_clk),
    .rst              (rst),
    .rst_n            (rst_n),
    .slot_loaded      (slot_loaded),
    .slot_malformed   (slot_malformed),
    .slot_config      (slot_config),
    .converged_now    (converged),
    .flips            (flips),
    .busy             (busy),
    .decode_begin     (decode_begin),
    .decode_end       (decode_end),
    .decode_slot      (decode_slot),
    .decode_converged (decode_converged),
    .decode_passes    (decode_passes),
    .decode_flips     (decode_flips),
    .read_enable      (read_enable),
    .read_slot        (read_slot),
    .read_bank        (read_bank),
    .read_address     (read_address),
    .table_valid      (table_valid),
    .table_column     (table_column),
    .issue_valid      (issue_valid),
    .issue_init       (issue_init),
    .restart          (restart),
    .valid_a          (valid_a),
    .init_a           (init_a),
    .even_a           (even_a),
    .pass_one_a       (pass_one_a),
    .pass_a           (pass_a),
    .pass_b           (pass_b),
    .valid_b          (valid_b),
    .init_b           (init_b),
    .even_b           (even_b),
    .valid_c          (valid_c),
    .init_c           (init_c),
    .last_c           (last_c),
    .valid_d          (valid_d),
    .init_d           (init_d),
    .even_d           (even_d),
    .word_d           (word_d),
    .slot_d           (slot_d),
    .squash           (squash),
    .threshold_step   (threshold_step),
    .flip_magnitude   (flip_magnitude),
    .first_threshold  (first_threshold)
  );

  // Stage clock gates
  clock_gate u_table_gate (
    .clk         (core_clk),
    .enable      (rst | table_valid | restart),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  clock_gate u_issue_gate (
    .clk         (core_clk),
    .enable      (rst | issue_valid | restart),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  clock_gate u_a_gate (
    .clk         (core_clk),
    .enable      (rst | valid_a),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  clock_gate u_b_gate (
    .clk         (core_clk),
    .enable      (rst | valid_b),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  clock_gate u_c_gate (
    .clk         (core_clk),
    .enable      (rst | valid_c),
    .test_enable (scan_en),
    .gated_clk   (c_clk)
  );

  clock_gate u_d_gate (
    .clk         (core_clk),
    .enable      (rst | (valid_d & ~init_d)),
    .test_enable (scan_en),
    .gated_clk   (d_clk)
  );

  // Metric operands in stages A and B, clocked only for pass columns
  clock_gate u_metric_a_gate (
    .clk         (core_clk),
    .enable      (rst | pass_a),
    .test_enable (scan_en),
    .gated_clk   (metric_a_clk)
  );

  clock_gate u_metric_b_gate (
    .clk         (core_clk),
    .enable      (rst | pass_b),
    .test_enable (scan_en),
    .gated_clk   (metric_b_clk)
  );

  // The upper column of a word is held when the word arrives, in stage A for a pass and in stage B for an
  // initializing sweep
  clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (rst | (valid_a & ~init_a & even_a) | (valid_b & init_b & even_b)),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // Issue stage
  code_table u_code_table (
    .table_clk  (table_clk),
    .select_clk (issue_clk),
    .column     (table_column),
    .init       (issue_init),
    .restart    (restart),
    .row_select (row_select),
    .row        (row_a),
    .shift      (shift_a),
    .first      (first_a)
  );

  // Stage A
  check_array u_check_array (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_select   (row_select),
    .read_data     (row_state),
    .write_enable  (row_write_enable),
    .write_data    (write_state),
    .write_nonzero (row_nonzero),
    .converged     (converged)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : g_forward
    circulant_rotator #(
      .REVERSE (1'b0)
    ) u_rotator (
      .shift    (shift_a[5*g +: 5]),
      .data_in  (row_state[ROW_BITS*g +: ROW_BITS]),
      .data_out (rotated_state[ROW_BITS*g +: ROW_BITS])
    );
  end

  // Column bits, taken from the word in stage A for a pass and in stage B for an initializing sweep
  logic [127:0] upper_bits;
  logic [127:0] pass_bits;
  logic [127:0] column_bits;

  always_ff @(posedge hold_clk) begin
    upper_bits <= read_data[255:128];
  end

  always_ff @(posedge metric_a_clk) begin
    pass_bits <= even_a ? read_data[127:0] : upper_bits;
  end

  always_comb begin
    if (!init_b) begin
      column_bits = pass_bits;
    end else if (even_b) begin
      column_bits = read_data[127:0];
    end else begin
      column_bits = upper_bits;
    end
  end

  // Stages B and C
  flip_unit u_flip_unit (
    .a_clk            (a_clk),
    .b_clk            (b_clk),
    .c_clk            (c_clk),
    .metric_a_clk     (metric_a_clk),
    .metric_b_clk     (metric_b_clk),
    .rotated_state    (rotated_state),
    .first            (first_a),
    .metric_magnitude (pass_bits[127:64]),
    .column_bits      (column_bits),
    .pass_one         (pass_one_a),
    .threshold_step   (threshold_step),
    .flip_enable      (valid_c & ~init_c),
    .init             (init_c),
    .sweep_end        (last_c),
    .flip_magnitude   (flip_magnitude),
    .first_threshold  (first_threshold),
    .update_state     (update_state),
    .update_bits      (update_bits),
    .flips            (flips),
    .row_write        (row_write)
  );

  // Rows and shifts follow their column to stage D
  logic [11:0] row_b;
  logic [11:0] row_c;
  logic [11:0] row_d;
  logic [19:0] shift_b;
  logic [19:0] shift_c;
  logic [19:0] shift_d;

  always_ff @(posedge a_clk) begin
    row_b <= row_a;
    shift_b <= shift_a;
  end

  always_ff @(posedge b_clk) begin
    row_c <= row_b;
    shift_c <= shift_b;
  end

  always_ff @(posedge c_clk) begin
    row_d <= row_c;
    shift_d <= shift_c;
  end

  // Stage D
  for (genvar g = 0; g < GROUPS; g++) begin : g_reverse
    circulant_rotator #(
      .REVERSE (1'b1)
    ) u_rotator (
      .shift    (shift_d[5*g +: 5]),
      .data_in  (update_state[ROW_BITS*g +: ROW_BITS]),
      .data_out (write_state[ROW_BITS*g +: ROW_BITS])
    );
  end

  // Row flags and write enables
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic nonzero;
      nonzero = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        nonzero |= update_state[ROW_BITS*g + 5*k + 4];
      end
      row_nonzero[g] = nonzero;

      // A squash stops the write of the speculative sweep's first column
      for (int r = 0; r < ROWS_PER_GROUP; r++) begin
        row_write_enable[ROWS_PER_GROUP*g+r] = valid_d & row_write & ~squash & (row_d[3*g +: 3] == 3'(r));
      end
    end
  end

  // Write-back of a word, skipped when neither column flipped. The write goes out one cycle after the odd
  // column leaves stage D, so writes fall on the other cycles than the pass reads of the same slot and never
  // meet a read of the same macro.
  logic [127:0] even_bits;
  logic [127:0] odd_bits;
  logic         even_flipped;
  logic         write_next;

  assign write_next = valid_d & ~init_d & ~even_d & (even_flipped | row_write);

  always_ff @(posedge d_clk) begin
    if (even_d) begin
      even_bits <= update_bits;
      even_flipped <= row_write;
    end else begin
      odd_bits <= update_bits;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      write_enable <= 1'b0;
      write_slot <= 2'd0;
      write_bank <= 2'd0;
      write_address <= 6'd0;
    end else begin
      write_enable <= write_next;
      if (write_next) begin
        write_slot <= slot_d;
        write_bank <= 2'(word_d % 8'd3);
        write_address <= 6'(word_d / 8'd3);
      end
    end
  end

  assign write_data = {odd_bits, even_bits};

endmodule
