// Main testbench with the clock gate checks beside it
// The probes are bound to the gate and macro cells, because the mutant runs flatten the design around those cells
// and an assertion in the RTL never meets a mutant. This looks inside the design, which the main testbench must not
// do, so the checks stand in a bench of their own.
module ldpc_decoder_gate_tb;

  ldpc_decoder_tb bench ();

  clock_gate_checks u_clock_gate_checks (
    .clk            (bench.clk),
    .rst_n          (bench.rst_n),
    .ch_axis_tvalid (bench.ch_axis_tvalid),
    .ch_axis_tready (bench.ch_axis_tready),
    .ch_axis_tuser  (bench.ch_axis_tuser),
    .ch_axis_tlast  (bench.ch_axis_tlast),
    .bm_axis_tvalid (bench.bm_axis_tvalid),
    .bm_axis_tready (bench.bm_axis_tready),
    .bm_axis_tdata  (bench.bm_axis_tdata),
    .bm_axis_tuser  (bench.bm_axis_tuser),
    .bm_axis_tlast  (bench.bm_axis_tlast)
  );

endmodule

bind ICGx2_ASAP7_75t_R clock_gate_probe u_clock_gate_probe (.GCLK(GCLK));
bind fakeram7_64x256 macro_probe u_macro_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));
