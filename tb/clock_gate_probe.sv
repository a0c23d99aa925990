// Pulse count of one clock gate cell
module clock_gate_probe (
  input logic GCLK
);

  int index = -1;

  initial index = clock_gate_record::enrol_gate($sformatf("%m"));

  always @(posedge GCLK) begin
    if (index >= 0) clock_gate_record::gate_pulses[index]++;
  end

endmodule
