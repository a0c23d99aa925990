// Clock gates held to the work that the specification gives them, as the ports show it
// Each gate is known by its cell's path below dut. A gate inside the decode core, the load unit or the drain takes
// its unit's rule, the block rows and the pipeline stages have rules of their own, and a gate that no rule names is
// counted and left unjudged. The checks run where every row, stage, read data gate and macro of the RTL is found,
// and stay off in a netlist, which keeps few of the RTL's cell names.
module clock_gate_checks (
  input logic        clk,
  input logic        rst_n,
  input logic        ch_axis_tvalid,
  input logic        ch_axis_tready,
  input logic [1:0]  ch_axis_tuser,
  input logic        ch_axis_tlast,
  input logic        bm_axis_tvalid,
  input logic        bm_axis_tready,
  input logic [63:0] bm_axis_tdata,
  input logic        bm_axis_tuser,
  input logic        bm_axis_tlast
);

  localparam int GROUPS = 4;
  localparam int ROWS_PER_GROUP = 8;
  localparam int BLOCK_ROWS = GROUPS * ROWS_PER_GROUP;
  localparam int COLUMNS = 288;
  localparam int CIRCULANTS_PER_ROW = 36;
  localparam int MACROS = 9;
  localparam int STAGES = 4;
  localparam string STAGE_NAMES = "ABCD";
  localparam int DATA_GATES = 3;
  localparam int GATE_LIMIT = clock_gate_record::GATE_LIMIT;
  localparam int REQUIRED = BLOCK_ROWS + STAGES + DATA_GATES + MACROS + 3;

  // Cycles that a unit may keep its clock after its last work is seen at the ports
  localparam int CORE_SETTLE = 8;
  localparam int LOAD_SETTLE = 16;
  localparam int DRAIN_SETTLE = 2;
  localparam int RESET_SETTLE = 4;

  // Gate kinds
  localparam int NONE = 0;
  localparam int CORE = 1;
  localparam int LOAD = 2;
  localparam int DRAIN = 3;

  string test_name = "?";
  int edge_count = 0;
  bit sync_first = 1'b1;
  bit sync_second = 1'b1;
  bit internal_reset = 1'b0;
  bit reset_seen = 1'b0;
  int reset_free_edges = 0;

  // Gates by kind
  bit gates_mapped = 1'b0;
  bit gate_checks = 1'b0;
  string gate_name [GATE_LIMIT];
  int gate_unit [GATE_LIMIT];
  int row_gate [BLOCK_ROWS];
  int stage_gate [STAGES];
  int data_gate [DATA_GATES];
  int table_gate = -1;
  int issue_gate = -1;
  int hold_gate = -1;
  int select_gate = -1;
  int unit_gates [4];
  int unjudged_gates = 0;
  int macros_found = 0;

  // Pulses and accesses since the last falling edge
  int unsigned gate_pulses_seen [GATE_LIMIT];
  bit gate_open [GATE_LIMIT];
  bit gate_open_before [GATE_LIMIT];
  bit unit_open [4];
  bit unit_open_before [4];
  int unsigned macro_reads_seen = 0;
  int unsigned macro_accesses_seen = 0;
  int unsigned macro_idle_seen = 0;
  int macro_reads_before = 0;

  // Codewords in flight as the ports show them
  bit channel_in_packet = 1'b0;
  logic [1:0] channel_packet_type = '0;
  bit codeword_open = 1'b0;
  int codewords_closed = 0;
  int packets_begun = 0;
  int packets_finished = 0;
  int last_accept_edge = -1000;
  int last_stall_edge = -1000;
  int last_status_edge = -1000;
  int last_begin_edge = -1000;
  int last_finish_edge = -1000;
  int decoded_codewords = 0;
  longint decoded_flips = 0;
  longint row_openings [BLOCK_ROWS];

  initial void'($value$plusargs("test=%s", test_name));

  task automatic fail(input string message);
    $display("BENCH FAIL run=%s edge=%0d clock gate: %s", test_name, edge_count - 1, message);
    $fatal(1, "clock gate checks stopped the run");
  endtask

  // Path of a cell below dut, without escapes or the probe's own name
  function automatic string cell_path(input string path);
    string clean;
    int start;
    int finish;
    clean = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") clean = {clean, path.substr(i, i)};
    end
    start = -1;
    for (int i = 0; i + 4 < clean.len(); i++) begin
      if (clean.substr(i, i + 4) == ".dut.") begin
        start = i + 5;
        break;
      end
    end
    finish = -1;
    for (int i = clean.len() - 1; i > start; i--) begin
      if (clean[i] == ".") begin
        finish = i - 1;
        break;
      end
    end
    if (start < 0 || finish < start) return "";
    return clean.substr(start, finish);
  endfunction

  function automatic bit begins_with(input string text, input string prefix);
    if (text.len() < prefix.len()) return 1'b0;
    return text.substr(0, prefix.len() - 1) == prefix;
  endfunction

  // Index in the first brackets of a path, or -1
  function automatic int bracket_index(input string text);
    int value;
    int open;
    open = -1;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == "[") begin
        open = i;
        break;
      end
    end
    if (open < 0) return -1;
    value = 0;
    for (int i = open + 1; i < text.len(); i++) begin
      if (text[i] == "]") return i > open + 1 ? value : -1;
      if (text[i] < "0" || text[i] > "9") return -1;
      value = 10 * value + int'(text[i] - "0");
    end
    return -1;
  endfunction

  task automatic map_gates();
    string name;
    int row;
    int found;
    gates_mapped = 1'b1;
    for (int b = 0; b < BLOCK_ROWS; b++) row_gate[b] = -1;
    for (int k = 0; k < STAGES; k++) stage_gate[k] = -1;
    for (int k = 0; k < DATA_GATES; k++) data_gate[k] = -1;
    for (int u = 0; u < 4; u++) unit_gates[u] = 0;

    for (int i = 0; i < clock_gate_record::gate_count; i++) begin
      name = cell_path(clock_gate_record::gate_path[i]);
      gate_name[i] = name;
      gate_pulses_seen[i] = clock_gate_record::gate_pulses[i];
      gate_open[i] = 1'b0;
      gate_open_before[i] = 1'b0;

      // Units
      if (begins_with(name, "u_decode_core.")) gate_unit[i] = CORE;
      else if (begins_with(name, "u_load_unit.")) gate_unit[i] = LOAD;
      else if (begins_with(name, "u_drain_unit.")) gate_unit[i] = DRAIN;
      else gate_unit[i] = NONE;
      unit_gates[gate_unit[i]]++;

      // Block rows, stages and read data
      row = bracket_index(name);
      if (begins_with(name, "u_decode_core.u_check_array.") && row >= 0 && row < BLOCK_ROWS) row_gate[row] = i;
      case (name)
        "u_decode_core.u_a_gate.icg": stage_gate[0] = i;
        "u_decode_core.u_b_gate.icg": stage_gate[1] = i;
        "u_decode_core.u_c_gate.icg": stage_gate[2] = i;
        "u_decode_core.u_d_gate.icg": stage_gate[3] = i;
        "u_decode_core.u_table_gate.icg": table_gate = i;
        "u_decode_core.u_issue_gate.icg": issue_gate = i;
        "u_decode_core.u_hold_gate.icg": hold_gate = i;
        "u_bit_store.u_load_data_gate.icg": data_gate[0] = i;
        "u_bit_store.u_decode_data_gate.icg": data_gate[1] = i;
        "u_bit_store.u_drain_data_gate.icg": data_gate[2] = i;
        "u_bit_store.u_select_gate.icg": select_gate = i;
        default: if (gate_unit[i] == NONE) unjudged_gates++;
      endcase
    end
    macros_found = 0;
    for (int i = 0; i < clock_gate_record::macro_count; i++) begin
      if (begins_with(cell_path(clock_gate_record::macro_path[i]), "u_bit_store.")) macros_found++;
    end

    found = int'(unit_gates[CORE] > 0) + int'(unit_gates[LOAD] > 0) + int'(unit_gates[DRAIN] > 0);
    for (int b = 0; b < BLOCK_ROWS; b++) found += int'(row_gate[b] >= 0);
    for (int k = 0; k < STAGES; k++) found += int'(stage_gate[k] >= 0);
    for (int k = 0; k < DATA_GATES; k++) found += int'(data_gate[k] >= 0);
    found += macros_found < MACROS ? macros_found : MACROS;

    // An RTL run that lacks some of the gates has lost track of the design, which fails
    if (found == REQUIRED && macros_found == MACROS) begin
      gate_checks = 1'b1;
      $display("clock gate checks on: %0d gates (core %0d, load %0d, drain %0d, %0d elsewhere without a rule), %0d macros",
               clock_gate_record::gate_count, unit_gates[CORE], unit_gates[LOAD], unit_gates[DRAIN], unjudged_gates,
               macros_found);
    end else if (2 * found > REQUIRED) begin
      fail($sformatf("only %0d of the %0d rows, stages, units, read data gates and macros of the RTL found, %0d macros",
                     found, REQUIRED, macros_found));
    end else begin
      $display("clock gate checks off: %0d of the %0d rows, stages, units, read data gates and macros found, as in a netlist",
               found, REQUIRED);
    end
  endtask

  // Codewords opened and closed at the channel port, and packets at the buffer-manager port
  task automatic follow_codewords();
    if (internal_reset) begin
      channel_in_packet = 1'b0;
      codeword_open = 1'b0;
      codewords_closed = 0;
      packets_begun = 0;
      packets_finished = 0;
      decoded_codewords = 0;
      decoded_flips = 0;
      for (int b = 0; b < BLOCK_ROWS; b++) row_openings[b] = 0;
      return;
    end

    if (bm_axis_tvalid === 1'b1 && bm_axis_tready === 1'b1) begin
      if (bm_axis_tuser === 1'b1) begin
        packets_begun++;
        last_begin_edge = edge_count;
      end
      if (bm_axis_tlast === 1'b1) begin
        packets_finished++;
        last_finish_edge = edge_count;
        if (bm_axis_tdata[52:48] == 5'd0) begin
          decoded_codewords++;
          decoded_flips += longint'(bm_axis_tdata[41:24]);
        end
      end
    end

    if (ch_axis_tready !== 1'b1) last_stall_edge = edge_count;
    if (bm_axis_tvalid === 1'b1 && bm_axis_tlast === 1'b1) last_status_edge = edge_count;
    if (ch_axis_tvalid !== 1'b1 || ch_axis_tready !== 1'b1) return;

    last_accept_edge = edge_count;
    if (!channel_in_packet) begin
      channel_in_packet = 1'b1;
      channel_packet_type = ch_axis_tuser;
      if (ch_axis_tuser == 2'd0) begin
        if (codeword_open) codewords_closed++;
        codeword_open = 1'b1;
      end else if (ch_axis_tuser != 2'd3) begin
        codeword_open = 1'b1;
      end
    end
    if (ch_axis_tlast) begin
      channel_in_packet = 1'b0;
      if (channel_packet_type == 2'd2 && codeword_open) begin
        codewords_closed++;
        codeword_open = 1'b0;
      end
    end
  endtask

  // A unit's gates, by the work that the ports show
  function automatic string unit_idle(input int unit, input int edge_checked);
    int last_channel_edge;
    case (unit)
      CORE:
        if (codewords_closed <= packets_begun && edge_checked - last_begin_edge > CORE_SETTLE)
          return $sformatf("no codeword to decode, %0d closed and %0d packets begun", codewords_closed, packets_begun);
      LOAD: begin
        last_channel_edge = last_accept_edge;
        if (last_stall_edge > last_channel_edge) last_channel_edge = last_stall_edge;
        if (last_status_edge > last_channel_edge) last_channel_edge = last_status_edge;
        if (edge_checked - last_channel_edge > LOAD_SETTLE)
          return $sformatf("no channel beat, stall or status beat in the last %0d cycles", LOAD_SETTLE);
      end
      DRAIN:
        if (codewords_closed <= packets_finished && edge_checked - last_finish_edge > DRAIN_SETTLE)
          return $sformatf("no codeword to send, %0d closed and %0d packets sent", codewords_closed, packets_finished);
      default: ;
    endcase
    return "";
  endfunction

  // Gates at the rising edge before this falling edge
  task automatic check_gates();
    int edge_checked;
    int unsigned reads;
    int unsigned accesses;
    int unsigned idle_clocks;
    int macro_reads;
    bit macro_access;
    bit macro_idle;
    int open_rows [GROUPS];
    int data_clocks;
    string reason;

    if (!gates_mapped) map_gates();
    if (!gate_checks) return;
    edge_checked = edge_count - 1;

    for (int u = 0; u < 4; u++) begin
      unit_open_before[u] = unit_open[u];
      unit_open[u] = 1'b0;
    end
    for (int i = 0; i < clock_gate_record::gate_count; i++) begin
      gate_open_before[i] = gate_open[i];
      gate_open[i] = clock_gate_record::gate_pulses[i] != gate_pulses_seen[i];
      gate_pulses_seen[i] = clock_gate_record::gate_pulses[i];
      if (gate_open[i]) unit_open[gate_unit[i]] = 1'b1;
    end
    reads = 0;
    accesses = 0;
    idle_clocks = 0;
    for (int i = 0; i < clock_gate_record::macro_count; i++) begin
      reads += clock_gate_record::macro_reads[i];
      accesses += clock_gate_record::macro_accesses[i];
      idle_clocks += clock_gate_record::macro_idle_clocks[i];
    end
    // A macro reads at most once an edge, so the sum's step counts the macros that read
    macro_reads = int'(reads - macro_reads_seen);
    macro_access = accesses != macro_accesses_seen;
    macro_idle = idle_clocks != macro_idle_seen;
    macro_reads_seen = reads;
    macro_accesses_seen = accesses;
    macro_idle_seen = idle_clocks;

    // Every gate takes the internal reset into its enable
    reset_free_edges = internal_reset ? 0 : reset_free_edges + 1;
    if (!reset_seen || reset_free_edges < RESET_SETTLE) begin
      macro_reads_before = macro_reads;
      return;
    end

    // Units: every gate inside the decode core, the load unit or the drain stops when its unit has no work
    for (int i = 0; i < clock_gate_record::gate_count; i++) begin
      if (gate_open[i] && gate_unit[i] != NONE) begin
        reason = unit_idle(gate_unit[i], edge_checked);
        if (reason != "") fail($sformatf("%s clocked with %s", gate_name[i], reason));
      end
    end

    // Check array: stage D writes the block row of each group that the column leaving stage C selects, or none
    for (int g = 0; g < GROUPS; g++) open_rows[g] = 0;
    for (int b = 0; b < BLOCK_ROWS; b++) begin
      if (gate_open[row_gate[b]]) begin
        open_rows[b / ROWS_PER_GROUP]++;
        row_openings[b]++;
        if (!gate_open_before[stage_gate[2]]) fail($sformatf("block row %0d clocked with no column leaving stage C", b));
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (open_rows[g] > 1) fail($sformatf("%0d block rows of group %0d clocked in one cycle", open_rows[g], g));
      if (open_rows[g] != open_rows[0])
        fail($sformatf("%0d block rows of group %0d and %0d of group 0 clocked in one cycle", open_rows[g], g,
                       open_rows[0]));
    end

    // Pipeline stages: a column moves one stage a cycle
    for (int k = 1; k < STAGES; k++) begin
      if (gate_open[stage_gate[k]] && !gate_open_before[stage_gate[k - 1]])
        fail($sformatf("stage %s clocked with no column leaving stage %s", STAGE_NAMES.substr(k, k),
                       STAGE_NAMES.substr(k - 1, k - 1)));
    end
    if (issue_gate >= 0 && gate_open[stage_gate[0]] && !gate_open_before[issue_gate])
      fail("stage A clocked with no column issued");
    if (issue_gate >= 0 && table_gate >= 0 && gate_open[issue_gate] && !gate_open[table_gate] &&
        !gate_open_before[table_gate])
      fail("issue registers clocked with no column looked up");
    if (hold_gate >= 0 && gate_open[hold_gate] && !gate_open[stage_gate[0]] && !gate_open[stage_gate[1]])
      fail("held upper column clocked with no column in stage A or B");

    // Macros: each wrapper clocks its macro with the chip enable, which only a working unit's request raises
    if (macro_idle) fail("a macro clocked with its chip enable low");
    if (macro_access && !unit_open_before[CORE] && !unit_open_before[LOAD] && !unit_open_before[DRAIN])
      fail("a macro accessed with the decode core, the load unit and the drain all stopped");

    // Read data registers take each word one cycle after its macro read, and every read goes to one unit
    data_clocks = 0;
    for (int k = 0; k < DATA_GATES; k++) data_clocks += int'(gate_open[data_gate[k]]);
    if (data_clocks > macro_reads_before)
      fail($sformatf("%0d read data registers clocked one cycle after %0d macro reads (load %b, decode %b, drain %b)",
                     data_clocks, macro_reads_before, gate_open[data_gate[0]], gate_open[data_gate[1]],
                     gate_open[data_gate[2]]));
    if (select_gate >= 0 && gate_open[select_gate] && macro_reads == 0 && macro_reads_before == 0)
      fail("read selects clocked with no macro read");

    macro_reads_before = macro_reads;
  endtask

  // Sampled at the falling edge, as in the main bench
  always @(negedge clk) begin
    edge_count++;
    internal_reset = !sync_second;
    sync_second = sync_first;
    sync_first = rst_n;
    if (internal_reset) reset_seen = 1'b1;
    if (reset_seen) follow_codewords();
    check_gates();
  end

  // Block row writes since the last reset: every decoded codeword's initializing sweep writes each block row once
  // for each of its circulants, and a flip pass writes the four rows of a column only where a bit of it flipped.
  // The main bench ends the run, so this is judged after its last line and prints only a failure.
  final begin
    longint group_writes;
    longint sweep_writes;
    longint row_sweep_writes;
    string message;
    message = "";
    if (gate_checks) begin
      sweep_writes = longint'(COLUMNS) * decoded_codewords;
      row_sweep_writes = longint'(CIRCULANTS_PER_ROW) * decoded_codewords;
      for (int g = GROUPS - 1; g >= 0; g--) begin
        group_writes = 0;
        for (int r = 0; r < ROWS_PER_GROUP; r++) group_writes += row_openings[ROWS_PER_GROUP * g + r];
        if (group_writes < sweep_writes || group_writes - sweep_writes > decoded_flips)
          message = $sformatf("group %0d's block rows clocked %0d times", g, group_writes);
      end
      for (int b = BLOCK_ROWS - 1; b >= 0 && message == ""; b--) begin
        if (row_openings[b] < row_sweep_writes || row_openings[b] - row_sweep_writes > decoded_flips)
          message = $sformatf("block row %0d clocked %0d times", b, row_openings[b]);
      end
    end
    if (message != "") begin
      $display("BENCH FAIL run=%s clock gate: %s for %0d decoded codewords with %0d flips", test_name, message,
               decoded_codewords, decoded_flips);
      $error("block row writes beyond the codewords' sweeps and flips");
    end
  end

endmodule
