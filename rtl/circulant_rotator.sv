// Circulant rotation of the check state of one block row
module circulant_rotator #(
  parameter bit REVERSE = 1'b0
) (
  input  logic [4:0]   shift,
  input  logic [159:0] data_in,
  output logic [159:0] data_out
);

  localparam int LANES = ldpc_code_pkg::LANES;
  localparam int STATE_BITS = 5;

  logic [LANES*STATE_BITS-1:0] level [6];

  assign level[0] = data_in;

  // Lane k takes check (k + shift) mod 32 going forward, and check c takes lane (c - shift) mod 32 in reverse
  for (genvar i = 0; i < 5; i++) begin : g_level
    for (genvar k = 0; k < LANES; k++) begin : g_lane
      localparam int SOURCE = REVERSE ? (k + LANES - (1 << i)) % LANES : (k + (1 << i)) % LANES;

      assign level[i+1][STATE_BITS*k +: STATE_BITS] = shift[i] ? level[i][STATE_BITS*SOURCE +: STATE_BITS]
                                                                : level[i][STATE_BITS*k +: STATE_BITS];
    end
  end

  assign data_out = level[5];

endmodule
