// Four-state run in which no control output may be unknown once reset has acted
module known_outputs_tb;

  int period_ps = 833;
  localparam int PAGE_BEATS = 288;
  localparam int WAIT_CYCLES = 6000;

  logic clk = 1'b1;
  logic rst_n = 1'b0;
  logic [39:0] scan_out;
  logic ch_axis_tvalid = 1'b0;
  logic ch_axis_tready;
  logic [31:0] ch_axis_tdata = '0;
  logic [1:0] ch_axis_tuser = '0;
  logic ch_axis_tlast = 1'b0;
  logic bm_axis_tvalid;
  logic bm_axis_tready = 1'b0;
  logic [63:0] bm_axis_tdata;
  logic bm_axis_tuser;
  logic bm_axis_tlast;

  ldpc_decoder dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (40'h0),
    .scan_out       (scan_out),
    .ch_axis_tvalid (ch_axis_tvalid),
    .ch_axis_tready (ch_axis_tready),
    .ch_axis_tdata  (ch_axis_tdata),
    .ch_axis_tuser  (ch_axis_tuser),
    .ch_axis_tlast  (ch_axis_tlast),
    .bm_axis_tvalid (bm_axis_tvalid),
    .bm_axis_tready (bm_axis_tready),
    .bm_axis_tdata  (bm_axis_tdata),
    .bm_axis_tuser  (bm_axis_tuser),
    .bm_axis_tlast  (bm_axis_tlast)
  );

  // clock of the functional mode, +period_ps for a speed grade
  // An odd period is split into whole picoseconds, since half of 769 ps would round to 385 at this precision.
  initial begin
    void'($value$plusargs("period_ps=%d", period_ps));
    forever begin
      #((period_ps / 2) * 1ps) clk = ~clk;
      #((period_ps - period_ps / 2) * 1ps) clk = ~clk;
    end
  end

  // Control outputs, checked at every falling edge after the first reset
  bit checking = 1'b0;
  int cycles_checked = 0;
  int unknown = 0;
  int last_unknown = 0;
  int status_beats = 0;
  logic [31:0] random_state = 32'h1234_5678;

  always @(negedge clk) begin
    if (checking) begin
      cycles_checked++;
      if ($isunknown({ch_axis_tready, bm_axis_tvalid, bm_axis_tlast, bm_axis_tuser, scan_out})) begin
        if (unknown < 4 || $isunknown({ch_axis_tready, bm_axis_tvalid, bm_axis_tlast, bm_axis_tuser}))
          $display("KNOWN unknown output in cycle %0d: ch_axis_tready=%b bm_axis_tvalid=%b bm_axis_tlast=%b bm_axis_tuser=%b scan_out=%b",
                   cycles_checked, ch_axis_tready, bm_axis_tvalid, bm_axis_tlast, bm_axis_tuser, scan_out);
        unknown++;
        last_unknown = cycles_checked;
      end
      if (bm_axis_tvalid === 1'b1 && bm_axis_tready === 1'b1 && bm_axis_tlast === 1'b1) status_beats++;
    end
  end

  function automatic logic [31:0] next_random(input logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Driver steps, a quarter period after the rising edge
  task automatic next_cycle();
    @(posedge clk);
    #(period_ps * 0.25ps);
    random_state = next_random(random_state);
    bm_axis_tready = random_state[3:0] != 4'h0;
  endtask

  task automatic reset_design();
    rst_n = 1'b0;
    ch_axis_tvalid = 1'b0;
    repeat (8) next_cycle();
    rst_n = 1'b1;
  endtask

  task automatic send_beat(input logic [1:0] kind, input logic last, input logic [31:0] data);
    ch_axis_tvalid = 1'b1;
    ch_axis_tuser = kind;
    ch_axis_tlast = last;
    ch_axis_tdata = data;
    do next_cycle(); while (!(ch_axis_tready === 1'b1));
    ch_axis_tvalid = 1'b0;
  endtask

  task automatic send_page(input logic [1:0] kind, input int beats);
    for (int beat = 0; beat < beats; beat++) begin
      random_state = next_random(random_state);
      send_beat(kind, beat == PAGE_BEATS - 1, random_state);
    end
  endtask

  task automatic send_codeword();
    for (int kind = 0; kind < 3; kind++) send_page(2'(kind), PAGE_BEATS);
  endtask

  task automatic await_status(input int count);
    int waited = 0;
    while (status_beats < count && waited < WAIT_CYCLES) begin
      next_cycle();
      waited++;
    end
    if (status_beats < count) $display("KNOWN no status beat %0d within %0d cycles", count, WAIT_CYCLES);
  endtask

  initial begin
    // reset at its minimum length from an unknown state
    repeat (2) next_cycle();
    reset_design();
    checking = 1'b1;

    // one pass at most, a codeword of random reads, then a reset inside a page and another codeword
    send_beat(2'd3, 1'b1, {8'h04, 24'd1});
    send_codeword();
    await_status(1);
    send_page(2'd0, 100);
    reset_design();
    send_codeword();
    await_status(2);
    repeat (20) next_cycle();

    if (unknown > 0 || status_beats < 2)
      $fatal(1, "KNOWN FAIL %0d of %0d cycles with an unknown control output, the last in cycle %0d, %0d status beats",
             unknown, cycles_checked, last_unknown, status_beats);
    $display("KNOWN PASS %0d cycles checked, %0d status beats", cycles_checked, status_beats);
    $finish;
  end

endmodule
