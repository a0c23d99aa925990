// Reset synchronizer for assertion and release
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic first_n;
  logic second_n;

  always_ff @(posedge clk) begin
    first_n <= rst_n;
    second_n <= first_n;
  end

  assign rst = ~second_n;

endmodule
