// Self-checking top-level testbench of ldpc_decoder
module ldpc_decoder_tb;

  localparam int STIMULUS_DEPTH = 65536;
  localparam int EXPECTED_DEPTH = 32768;
  localparam int SEGMENT_DEPTH = 256;
  localparam int STATUS_BEAT = 128;

  // Design ports
  logic clk = 1'b1;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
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
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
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

  // Run settings
  string test_name = "?";
  string then_name = "";
  string cases_path = "tests/cases";
  real period_ns = 0.0;
  int period_ps = 0;
  int drive_ps = 0;
  int seed = 1;
  int pace = 0;
  int pace_first = -1;
  int channel_gaps = 0;
  int bm_stalls = 0;
  int interval_from = 1;
  int interval_to = 0;
  int max_interval = 0;
  bit interval_enabled = 1'b0;
  int reset_cycles = 8;
  int tail = 1200;
  int watchdog = 20000;
  int cycle_limit = 2000000;
  int wrap_before = 3;
  int wrap_after = 65540;
  bit wrap = 1'b0;
  bit settings_ready = 1'b0;

  // Vectors
  logic [39:0] stimulus [STIMULUS_DEPTH];
  logic [67:0] expected [EXPECTED_DEPTH];
  logic [95:0] segment_line [SEGMENT_DEPTH];
  int segment_count = 0;
  int stimulus_total = 0;
  int expected_total = 0;
  int stimulus_first [SEGMENT_DEPTH];
  int stimulus_count [SEGMENT_DEPTH];
  int expected_first [SEGMENT_DEPTH];
  int expected_count [SEGMENT_DEPTH];
  int reset_trigger [SEGMENT_DEPTH];
  bit run_start [SEGMENT_DEPTH];

  // Random streams
  logic [31:0] gap_state = 32'h1;
  logic [31:0] stall_state = 32'h1;
  logic [31:0] junk_state = 32'h1;

  // Monitor state for the coming rising edge
  int edge_count = 0;
  bit sync_first = 1'b1;
  bit sync_second = 1'b1;
  bit internal_reset = 1'b0;
  bit previous_reset = 1'b0;
  int output_segment = -1;
  int output_seen = 0;
  bit channel_taken = 1'b0;
  bit held_valid = 1'b0;
  logic [65:0] held_beat = '0;
  int packet_beat = 0;
  int status_number = 0;
  int previous_status_edge = -1;
  int largest_interval = -1;
  int beats_checked = 0;
  int packets_checked = 0;
  int quiet_edges = 0;
  int pace_due = 0;
  bit packet_open = 1'b0;
  int release_edge = -1;
  int taken_edge = -1;
  bit hold_active = 1'b0;
  bit output_held = 1'b0;

  // Failure report
  task automatic fail(input string message);
    $display("BENCH FAIL run=%s %s", test_name, message);
    $fatal(1, "bench stopped at edge %0d", edge_count);
  endtask

  // Random numbers, the same in every simulator
  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [31:0] seeded(input int base, input int stream);
    logic [31:0] x;
    x = 32'(base) * 32'h9E37_79B9 + 32'(stream) * 32'h85EB_CA6B + 32'h2545_F491;
    if (x == 0) x = 32'h1;
    repeat (4) x = xorshift(x);
    return x;
  endfunction

  task automatic read_settings();
    if (!$value$plusargs("test=%s", test_name)) fail("no +test given");
    void'($value$plusargs("then=%s", then_name));
    void'($value$plusargs("cases=%s", cases_path));
    wrap = test_name == "wrap";
    void'($value$plusargs("wrap_before=%d", wrap_before));
    void'($value$plusargs("wrap_after=%d", wrap_after));
    if (wrap) cycle_limit = (wrap_before + wrap_after) * 2 * (STATUS_BEAT + 1) + 10000;
    if (!$value$plusargs("period_ns=%f", period_ns)) fail("no +period_ns given");
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if (period_ps < 4) fail($sformatf("period of %0d ps is too short", period_ps));
    drive_ps = period_ps / 4;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pace=%d", pace));
    pace_first = pace;
    void'($value$plusargs("pace_first=%d", pace_first));
    void'($value$plusargs("channel_gaps=%d", channel_gaps));
    void'($value$plusargs("bm_stalls=%d", bm_stalls));
    if ($value$plusargs("interval_from=%d", interval_from)) interval_enabled = 1'b1;
    if ($value$plusargs("interval_to=%d", interval_to)) interval_enabled = 1'b1;
    if ($value$plusargs("max_interval=%d", max_interval)) interval_enabled = 1'b1;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("tail=%d", tail));
    void'($value$plusargs("watchdog=%d", watchdog));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    if (reset_cycles < 8) fail($sformatf("+reset_cycles=%0d is below the minimum of 8", reset_cycles));
    if (interval_from < 1) interval_from = 1;
    watchdog = watchdog + pace + pace_first;
    gap_state = seeded(seed, 1);
    stall_state = seeded(seed, 2);
    junk_state = seeded(seed, 3);
  endtask

  // Vector files
  // A second folder given by +then runs after the first, with a reset between, as if it were its next segment.
  task automatic load_folder(input string name);
    string folder;
    int first_segment;
    folder = {cases_path, "/", name};
    first_segment = segment_count;

    $readmemh({folder, "/stimulus.hex"}, stimulus, stimulus_total);
    $readmemh({folder, "/expected.hex"}, expected, expected_total);
    $readmemh({folder, "/segments.hex"}, segment_line, segment_count);

    while (stimulus_total < STIMULUS_DEPTH && stimulus[stimulus_total] !== '1) stimulus_total++;
    while (expected_total < EXPECTED_DEPTH && expected[expected_total] !== '1) expected_total++;
    while (segment_count < SEGMENT_DEPTH && segment_line[segment_count] !== '1) segment_count++;
    if (segment_count == first_segment) fail($sformatf("vectors: no segment read from %s/segments.hex", folder));
    if (stimulus_total == STIMULUS_DEPTH) fail("vectors: stimulus.hex is longer than the bench holds");
    if (expected_total == EXPECTED_DEPTH) fail("vectors: expected.hex is longer than the bench holds");
    if (segment_count == SEGMENT_DEPTH) fail("vectors: segments.hex is longer than the bench holds");
    for (int k = first_segment; k < segment_count; k++) run_start[k] = k == first_segment;
  endtask

  task automatic load_vectors();
    int total;

    for (int i = 0; i < STIMULUS_DEPTH; i++) stimulus[i] = '1;
    for (int i = 0; i < EXPECTED_DEPTH; i++) expected[i] = '1;
    for (int i = 0; i < SEGMENT_DEPTH; i++) segment_line[i] = '1;
    load_folder(test_name);
    if (then_name != "") load_folder(then_name);

    total = 0;
    for (int k = 0; k < segment_count; k++) begin
      stimulus_first[k] = total;
      stimulus_count[k] = int'(segment_line[k][95:64]);
      total += stimulus_count[k];
    end
    if (total != stimulus_total)
      fail($sformatf("vectors: segments hold %0d stimulus beats, stimulus.hex has %0d", total, stimulus_total));

    total = 0;
    for (int k = 0; k < segment_count; k++) begin
      expected_first[k] = total;
      expected_count[k] = int'(segment_line[k][63:32]);
      reset_trigger[k] = int'(segment_line[k][31:0]);
      total += expected_count[k];
      if (k < segment_count - 1 && !run_start[k + 1] && reset_trigger[k] > expected_count[k])
        fail($sformatf("vectors: segment %0d resets after %0d of its %0d output beats",
                       k, reset_trigger[k], expected_count[k]));
    end
    if (total != expected_total)
      fail($sformatf("vectors: segments hold %0d output beats, expected.hex has %0d", total, expected_total));

    for (int k = 0; k < segment_count; k++) begin
      for (int i = 0; i < stimulus_count[k]; i++) begin
        if (stimulus[stimulus_first[k] + i][35] !== (!run_start[k] && i == 0) && !(run_start[k] && i == 0))
          fail($sformatf("vectors: reset flag of stimulus beat %0d disagrees with segment %0d", stimulus_first[k] + i, k));
      end
    end
  endtask

  // Wrap run
  // The bench sends short codewords itself, each a one-beat second soft page. Such a page opens a codeword
  // with flag NOHARD and closes it SHORT, so its output is 128 zero beats and a status word with both flags.
  function automatic logic [67:0] wrap_beat(input int number);
    int codeword;
    int beat;
    logic [15:0] sequence_number;
    codeword = number / (STATUS_BEAT + 1);
    beat = number % (STATUS_BEAT + 1);
    sequence_number = codeword < wrap_before ? 16'(codeword) : 16'(codeword - wrap_before);
    if (beat < STATUS_BEAT) return {2'b00, beat == 0, 1'b0, 64'd0};
    return {2'b00, 1'b0, 1'b1, 11'd0, 1'b1, 3'd0, 1'b1, 32'd0, sequence_number};
  endfunction

  task automatic setup_wrap();
    segment_count = 1;
    stimulus_first[0] = 0;
    stimulus_count[0] = 0;
    expected_first[0] = 0;
    expected_count[0] = (wrap_before + wrap_after) * (STATUS_BEAT + 1);
    reset_trigger[0] = 0;
    run_start[0] = 1'b1;
  endtask

  task automatic send_generated(input logic [39:0] beat);
    offer_beat(beat);
    do next_cycle(); while (!channel_taken);
  endtask

  task automatic run_wrap();
    reset_design(0, 1'b0);
    for (int i = 0; i < wrap_before + wrap_after; i++) begin
      if (i == wrap_before) send_generated({5'b00000, 2'd3, 1'b1, 8'h05, 24'h5A5A5A});
      send_generated({5'b00000, 2'd2, 1'b1, 32'(i)});
    end
    idle_channel();
    while (output_seen < expected_count[0]) next_cycle();
  endtask

  // Clock
  initial begin
    wait (settings_ready);
    forever begin
      #((period_ps / 2) * 1ps) clk = 1'b0;
      #((period_ps - period_ps / 2) * 1ps) clk = 1'b1;
    end
  end

  // Monitor
  // Every signal is sampled at the falling edge, where it already holds the value that the next rising edge takes,
  // so the checks do not depend on the order of events at the rising edge.
  always @(negedge clk) begin
    edge_count++;
    internal_reset = !sync_second;
    sync_second = sync_first;
    sync_first = rst_n;
    channel_taken = (ch_axis_tvalid === 1'b1) && (ch_axis_tready === 1'b1);
    output_held = (bm_axis_tvalid === 1'b1) && (bm_axis_tready === 1'b0) && packet_beat > 0;

    if (internal_reset) begin
      if (!previous_reset) begin
        output_segment++;
        output_seen = 0;
        packet_beat = 0;
        held_valid = 1'b0;
        status_number = 0;
        previous_status_edge = -1;
      end
      if (ch_axis_tready !== 1'b0)
        fail($sformatf("segment=%0d edge=%0d ch_axis_tready=%b with ch_axis_tvalid=%b while the internal reset is asserted",
                       output_segment, edge_count, ch_axis_tready, ch_axis_tvalid));
      if (bm_axis_tvalid !== 1'b0)
        fail($sformatf("segment=%0d edge=%0d bm_axis_tvalid=%b with bm_axis_tready=%b while the internal reset is asserted",
                       output_segment, edge_count, bm_axis_tvalid, bm_axis_tready));
    end else if (output_segment >= 0) begin
      if (previous_reset) release_edge = edge_count;
      check_output();
    end
    previous_reset = internal_reset;

    if (channel_taken || (bm_axis_tvalid === 1'b1 && bm_axis_tready === 1'b1) || internal_reset) quiet_edges = 0;
    else quiet_edges++;
    if (quiet_edges > watchdog)
      fail($sformatf("segment=%0d watchdog: no transfer for %0d cycles, %0d of %0d output beats seen",
                     output_segment, quiet_edges, output_seen,
                     output_segment >= 0 ? expected_count[output_segment] : 0));
    if (edge_count > cycle_limit) fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
  end

  task automatic check_output();
    logic [65:0] actual;
    logic [67:0] wanted;
    int index;
    actual = {bm_axis_tuser, bm_axis_tlast, bm_axis_tdata};

    if ($isunknown(ch_axis_tready) || $isunknown(bm_axis_tvalid))
      fail($sformatf("segment=%0d edge=%0d unknown handshake output, ch_axis_tready=%b bm_axis_tvalid=%b",
                     output_segment, edge_count, ch_axis_tready, bm_axis_tvalid));

    // Held beat
    if (held_valid && (bm_axis_tvalid !== 1'b1 || actual !== held_beat))
      fail($sformatf("segment=%0d beat=%0d edge=%0d output beat changed before it was taken, held=%h now valid=%b %h",
                     output_segment, output_seen, edge_count, held_beat, bm_axis_tvalid, actual));
    held_valid = 1'b0;

    // Packet rate with the port always ready
    if (bm_stalls == 0 && packet_beat > 0 && bm_axis_tvalid !== 1'b1)
      fail($sformatf("segment=%0d beat=%0d edge=%0d gap before packet beat %0d while bm_axis_tready is held high",
                     output_segment, output_seen, edge_count, packet_beat));
    if (bm_axis_tvalid !== 1'b1) return;

    if (output_seen >= expected_count[output_segment])
      fail($sformatf("segment=%0d beat=%0d edge=%0d extra output beat, expected none actual=%h",
                     output_segment, output_seen, edge_count, {2'b00, actual}));
    if (bm_axis_tready !== 1'b1) begin
      held_valid = 1'b1;
      held_beat = actual;
      return;
    end

    // Compare with the model
    index = expected_first[output_segment] + output_seen;
    wanted = wrap ? wrap_beat(output_seen) : expected[index];
    if (wanted[66]) hold_active = 1'b1;
    wanted[66] = 1'b0;
    if ({2'b00, actual} !== wanted)
      fail($sformatf("segment=%0d beat=%0d edge=%0d expected=%h actual=%h",
                     output_segment, output_seen, edge_count, wanted, {2'b00, actual}));

    // Packet framing
    if (bm_axis_tuser !== (packet_beat == 0) || bm_axis_tlast !== (packet_beat == STATUS_BEAT))
      fail($sformatf("segment=%0d beat=%0d edge=%0d packet beat %0d has tuser=%b tlast=%b",
                     output_segment, output_seen, edge_count, packet_beat, bm_axis_tuser, bm_axis_tlast));
    packet_beat = bm_axis_tlast ? 0 : packet_beat + 1;
    output_seen++;
    beats_checked++;

    if (bm_axis_tlast) begin
      packets_checked++;
      status_number++;
      measure_interval();
    end
  endtask

  // Interval between status beats
  task automatic measure_interval();
    int interval;
    if (previous_status_edge >= 0 && status_number - 1 >= interval_from &&
        (interval_to == 0 || status_number <= interval_to)) begin
      interval = edge_count - previous_status_edge;
      if (interval > largest_interval) largest_interval = interval;
      if (max_interval > 0 && interval > max_interval)
        fail($sformatf("segment=%0d status beats %0d and %0d are %0d cycles apart, more than %0d",
                       output_segment, status_number - 1, status_number, interval, max_interval));
    end
    previous_status_edge = edge_count;
  endtask

  // Driver steps
  task automatic next_cycle();
    @(posedge clk);
    #(drive_ps * 1ps);
    if (bm_stalls > 0) begin
      stall_state = xorshift(stall_state);
      bm_axis_tready = (stall_state % 100) >= 32'(bm_stalls);
    end
    if (hold_active) bm_axis_tready = 1'b0;
    else if (bm_stalls == 0) bm_axis_tready = 1'b1;
  endtask

  task automatic idle_channel();
    ch_axis_tvalid = 1'b0;
  endtask

  task automatic offer_beat(input logic [39:0] beat);
    ch_axis_tvalid = 1'b1;
    ch_axis_tdata = beat[31:0];
    ch_axis_tlast = beat[32];
    ch_axis_tuser = beat[34:33];
  endtask

  // A beat offered during reset is not part of any segment, so its data are random.
  task automatic offer_junk(input int next_index);
    logic [39:0] beat;
    beat = next_index < stimulus_total ? stimulus[next_index] : '0;
    junk_state = xorshift(junk_state);
    beat[31:0] = junk_state;
    offer_beat(beat);
  endtask

  // The sender keeps offering the next beat of a packet that the reset cuts, and the first reset meets a busy
  // channel too. Every other reset finds the channel idle, so no accepted beat resets the ingress on its way.
  task automatic reset_design(input int next_index, input bit channel_busy);
    rst_n = 1'b0;
    if (channel_busy) offer_junk(next_index);
    else idle_channel();
    repeat (reset_cycles) begin
      next_cycle();
      if (channel_taken) offer_junk(next_index);
    end
    rst_n = 1'b1;
    repeat (2) begin
      next_cycle();
      if (channel_taken) offer_junk(next_index);
    end
    pace_due = edge_count + pace_first;
    hold_active = 1'b0;
  endtask

  task automatic send_beat(input int index, input bit first_after_release);
    logic [39:0] beat;
    beat = stimulus[index];

    // A beat marked to be taken at once is offered in the cycle after the beat before, with no gap or pacing.
    if (!first_after_release && !beat[37]) begin
      forever begin
        gap_state = xorshift(gap_state);
        if ((gap_state % 100) >= 32'(channel_gaps)) break;
        idle_channel();
        next_cycle();
      end
    end
    if (beat[36] && !beat[37] && pace > 0) begin
      while (edge_count < pace_due) begin
        idle_channel();
        next_cycle();
      end
      pace_due = edge_count + pace;
    end

    // bm_axis_tready hold
    while (beat[38] && !hold_active) begin
      idle_channel();
      next_cycle();
    end

    offer_beat(beat);
    do next_cycle(); while (!channel_taken);
    packet_open = !beat[32];
    if (beat[37] && first_after_release && edge_count != release_edge)
      fail($sformatf("stimulus beat %0d taken at edge %0d, the reset's release was at edge %0d", index, edge_count,
                     release_edge));
    if (beat[37] && !first_after_release && edge_count != taken_edge + 1)
      fail($sformatf("stimulus beat %0d taken at edge %0d, the beat before at edge %0d", index, edge_count, taken_edge));
    if (beat[38] && !output_held)
      fail($sformatf("stimulus beat %0d taken at edge %0d with no output packet held by bm_axis_tready", index, edge_count));
    if (beat[39]) hold_active = 1'b0;
    taken_edge = edge_count;
  endtask

  // Nothing more may come
  task automatic finish_folder(input int last_segment);
    repeat (tail) next_cycle();
    if (output_segment != last_segment || output_seen != expected_count[last_segment])
      fail($sformatf("segment=%0d %0d of %0d output beats seen at the end", output_segment, output_seen,
                     expected_count[last_segment]));
  endtask

  // Stimulus
  initial begin
    read_settings();
    if (wrap) setup_wrap();
    else load_vectors();
    bm_axis_tready = bm_stalls == 0;
    settings_ready = 1'b1;

    if (wrap) run_wrap();
    for (int k = 0; k < segment_count && !wrap; k++) begin
      reset_design(stimulus_first[k], k == 0 || packet_open);
      for (int i = 0; i < stimulus_count[k]; i++) send_beat(stimulus_first[k] + i, i == 0);
      if (k < segment_count - 1 && !run_start[k + 1]) begin
        if (stimulus_count[k] > 0) idle_channel();
        while (output_seen < reset_trigger[k]) next_cycle();
      end else if (k < segment_count - 1) begin
        idle_channel();
        while (output_seen < expected_count[k]) next_cycle();
        finish_folder(k);
      end else begin
        idle_channel();
        while (output_seen < expected_count[k]) next_cycle();
      end
    end

    finish_folder(segment_count - 1);
    if (interval_enabled) begin
      if (largest_interval < 0) fail("no interval between status beats was measured");
      $display("FIGURE codeword_cycles %0d", largest_interval);
    end
    $display("run %s%s: %0d segments, %0d stimulus beats, %0d output beats in %0d packets, %0d cycles",
             test_name, then_name == "" ? "" : {" then ", then_name}, segment_count, stimulus_total, beats_checked,
             packets_checked, edge_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
