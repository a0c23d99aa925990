// Marks of the decode core's sweeps in an RTL run, for the power windows of single sweeps
// A sweep's mark falls on the edge that takes the lead's column 0, three cycles before that column is in stage A.
module sweep_marks (
  input logic       clk,
  input logic       rst,
  input logic       lead_valid,
  input logic [8:0] lead_column,
  input logic       lead_init,
  input logic [3:0] lead_pass,
  input logic [1:0] lead_slot,
  input logic       cancel,
  input logic       squash,
  input logic       decide_now,
  input logic       converged_now,
  input logic [31:0] flips,
  input logic       valid_d,
  input logic       init_d,
  input logic       even_d,
  input logic [7:0] word_d
);

  int sweeps[string];
  int cancels = 0;
  int squashes = 0;
  string kind;

  // Flips of each sweep, counted in stage D from its first column there
  int sweep_flips = 0;
  int stage_d_sweep = 0;
  int started = 0;

  always @(posedge clk) begin
    if (rst !== 1'b1 && lead_valid === 1'b1 && lead_column == 9'd0) begin
      kind = lead_init ? "init" : $sformatf("pass%0d", lead_pass);
      if (!sweeps.exists(kind)) begin
        sweeps[kind] = 0;
      end
      sweeps[kind]++;
      started++;
      $display("MARK %s %0d %0.3f", kind, sweeps[kind], $realtime);
      $display("SWEEP %0d %s slot %0d at %0.3f", started, kind, lead_slot, $realtime);
    end

    if (rst !== 1'b1 && decide_now === 1'b1) begin
      $display("DECISION at %0.3f converged %0b cancel %0b squash %0b", $realtime, converged_now, cancel, squash);
    end
    if (rst !== 1'b1 && cancel === 1'b1) begin
      cancels++;
      $display("MARK cancel %0d %0.3f", cancels, $realtime);
    end
    if (rst !== 1'b1 && squash === 1'b1) begin
      squashes++;
      $display("MARK squash %0d %0.3f", squashes, $realtime);
    end
  end

  always @(posedge clk) begin
    if (rst !== 1'b1 && valid_d === 1'b1 && even_d === 1'b1 && word_d == 8'd0) begin
      if (stage_d_sweep > 0) begin
        $display("FLIPS sweep %0d %0d", stage_d_sweep, sweep_flips);
      end
      stage_d_sweep++;
      sweep_flips = 0;
    end
    if (rst !== 1'b1 && valid_d === 1'b1 && init_d !== 1'b1) begin
      sweep_flips += $countones(flips);
    end
  end

endmodule

bind sweep_sequencer sweep_marks marks (.*);

// First beat of each hard page at the channel port
module page_marks (
  input logic       clk,
  input logic       ch_axis_tvalid,
  input logic       ch_axis_tready,
  input logic [1:0] ch_axis_tuser,
  input logic       ch_axis_tlast
);

  int pages = 0;
  logic packet_start = 1'b1;

  always @(posedge clk) begin
    if (ch_axis_tvalid === 1'b1 && ch_axis_tready === 1'b1) begin
      if (packet_start && ch_axis_tuser == 2'd0) begin
        pages++;
        $display("MARK load %0d %0.3f", pages, $realtime);
      end
      packet_start <= ch_axis_tlast;
    end
  end

endmodule

bind ldpc_decoder_tb page_marks pages (.*);
