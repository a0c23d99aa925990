// Marks of the testbench's status beats, printed for the power windows
module power_windows (
  input logic clk,
  input logic bm_axis_tvalid,
  input logic bm_axis_tready,
  input logic bm_axis_tlast
);

  int status_beats = 0;

  always @(posedge clk) begin
    if (bm_axis_tvalid === 1'b1 && bm_axis_tready === 1'b1 && bm_axis_tlast === 1'b1) begin
      status_beats++;
      $display("MARK status %0d %0.3f", status_beats, $realtime);
    end
  end

  final $display("MARK end 0 %0.3f", $realtime);

endmodule

bind ldpc_decoder_tb power_windows windows (.*);
