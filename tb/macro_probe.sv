// Accesses and reads of one SRAM macro
module macro_probe (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  int index = -1;

  initial index = clock_gate_record::enrol_macro($sformatf("%m"));

  always @(posedge clk) begin
    if (index >= 0) begin
      if (ce_in === 1'b1) clock_gate_record::macro_accesses[index]++;
      else clock_gate_record::macro_idle_clocks[index]++;
      if (ce_in === 1'b1 && we_in === 1'b0) clock_gate_record::macro_reads[index]++;
    end
  end

endmodule
