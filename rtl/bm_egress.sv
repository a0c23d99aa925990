// A two-entry buffer holds the beats for the buffer manager, and the port shows the older one. The drain hands over a
// beat whenever an entry is free, so it sees only registered flags, and bm_axis_tready reaches no more than the two
// valid flags and the read pointer. A beat that arrives while the port beat waits takes the other entry, so a
// free-flowing port still takes one beat per cycle.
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

  logic [1:0]  entry_valid;
  logic        read_pointer;
  logic        write_pointer;
  logic [1:0][63:0] entry_data;
  logic [1:0]  entry_user;
  logic [1:0]  entry_last;
  logic        port_take;
  logic        control_clk;

  assign beat_take = beat_valid & ~&entry_valid;
  assign port_take = entry_valid[read_pointer] & bm_axis_tready;

  // Port
  assign bm_axis_tvalid = entry_valid[read_pointer] & ~rst;
  assign bm_axis_tdata = entry_data[read_pointer];
  assign bm_axis_tuser = entry_user[read_pointer];
  assign bm_axis_tlast = entry_last[read_pointer];

  // Flags and pointers
  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (beat_valid | |entry_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      entry_valid <= 2'b00;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        entry_valid[i] <= entry_valid[i] & ~(port_take & read_pointer == 1'(i)) | beat_take & write_pointer == 1'(i);
      end
      read_pointer <= read_pointer ^ port_take;
      write_pointer <= write_pointer ^ beat_take;
    end
  end

  // Entries
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (beat_take & write_pointer == 1'(i) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        entry_user[i] <= 1'b0;
        entry_last[i] <= 1'b0;
      end else begin
        entry_user[i] <= beat_user;
        entry_last[i] <= beat_last;
      end
    end

    always_ff @(posedge entry_clk) begin
      entry_data[i] <= beat_data;
    end
  end

endmodule
