// Clock pulses of the gate cells and accesses of the macros, shared by their probes
package clock_gate_record;

  localparam int GATE_LIMIT = 512;
  localparam int MACRO_LIMIT = 16;

  int gate_count = 0;
  string gate_path [GATE_LIMIT];
  int unsigned gate_pulses [GATE_LIMIT];

  int macro_count = 0;
  string macro_path [MACRO_LIMIT];
  int unsigned macro_reads [MACRO_LIMIT];
  int unsigned macro_accesses [MACRO_LIMIT];
  int unsigned macro_idle_clocks [MACRO_LIMIT];

  function automatic int enrol_gate(input string path);
    if (gate_count == GATE_LIMIT) return -1;
    gate_path[gate_count] = path;
    gate_pulses[gate_count] = 0;
    gate_count++;
    return gate_count - 1;
  endfunction

  function automatic int enrol_macro(input string path);
    if (macro_count == MACRO_LIMIT) return -1;
    macro_path[macro_count] = path;
    macro_reads[macro_count] = 0;
    macro_accesses[macro_count] = 0;
    macro_idle_clocks[macro_count] = 0;
    macro_count++;
    return macro_count - 1;
  endfunction

endpackage
