// Buffer-manager port registers
module bm_egress (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        beat_user,
  input  logic        beat_last,
  output logic        beat_take,

  output logic        bm_axis_tvalid,
  input  logic        bm_axis_tready,
  output logic [63:0] bm_axis_tdata,
  output logic        bm_axis_tuser,
  output logic        bm_axis_tlast
);

  logic out_valid;
  logic control_clk;
  logic data_clk;

  assign beat_take = beat_valid & (~out_valid | bm_axis_tready);
  assign bm_axis_tvalid = out_valid & ~rst;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (beat_take | out_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (beat_take | rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= beat_take | out_valid & ~bm_axis_tready;
    end
  end

  always_ff @(posedge data_clk) begin
    if (rst) begin
      bm_axis_tuser <= 1'b0;
      bm_axis_tlast <= 1'b0;
    end else begin
      bm_axis_tuser <= beat_user;
      bm_axis_tlast <= beat_last;
    end
  end

  always_ff @(posedge data_clk) begin
    bm_axis_tdata <= beat_data;
  end

endmodule
