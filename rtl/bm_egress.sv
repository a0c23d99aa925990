// The port registers hold the beat offered to the buffer manager, and a skid register holds one more beat behind
// them, so that the drain sees only a registered ready and bm_axis_tready stops at the port stage. The drain hands
// over a beat whenever the skid register is empty. A beat that arrives while the port beat waits goes into the skid
// register and moves to the port registers when the port beat is taken, so a free-flowing port still takes one beat
// per cycle.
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

  logic        out_valid;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_user;
  logic        skid_last;
  logic        advance;
  logic        control_clk;
  logic        data_clk;
  logic        skid_clk;

  assign beat_take = beat_valid & ~skid_valid;
  assign bm_axis_tvalid = out_valid & ~rst;

  // The port beat moves on when it is taken or the port is empty
  assign advance = ~out_valid | bm_axis_tready;

  // Clock gates
  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (beat_valid | out_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (beat_valid | skid_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (beat_take & out_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  // Port and skid state
  always_ff @(posedge control_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= beat_take | skid_valid | out_valid & ~bm_axis_tready;
      skid_valid <= (beat_take | skid_valid) & out_valid & ~bm_axis_tready;
    end
  end

  // Port registers
  always_ff @(posedge data_clk) begin
    if (rst) begin
      bm_axis_tuser <= 1'b0;
      bm_axis_tlast <= 1'b0;
    end else if (advance) begin
      bm_axis_tuser <= skid_valid ? skid_user : beat_user;
      bm_axis_tlast <= skid_valid ? skid_last : beat_last;
    end
  end

  always_ff @(posedge data_clk) begin
    if (advance) begin
      bm_axis_tdata <= skid_valid ? skid_data : beat_data;
    end
  end

  // Skid register
  always_ff @(posedge skid_clk) begin
    skid_data <= beat_data;
    skid_user <= beat_user;
    skid_last <= beat_last;
  end

endmodule
