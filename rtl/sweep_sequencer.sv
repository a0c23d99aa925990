// Column issue, sweep planning and codeword status of the decode core
// A lead counter runs three cycles ahead of stage A and issues the columns of one sweep after another, and a
// record of each column follows it down the pipeline. The next sweep is planned at the lead's last column, before
// the stop decision, and the decision one cycle after the sweep's last write cancels a pass of a converged
// codeword or squashes a speculative initializing sweep of the next one. The sequencer also requests the
// bit-store reads and reports the begin, end and status of each codeword.
module sweep_sequencer (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n,
  input  logic [2:0]  slot_loaded,
  input  logic [2:0]  slot_malformed,
  input  logic [41:0] slot_config,
  input  logic        converged_now,
  input  logic [31:0] flips,
  output logic        busy,
  output logic        decode_begin,
  output logic        decode_end,
  output logic [1:0]  decode_slot,
  output logic        decode_converged,
  output logic [3:0]  decode_passes,
  output logic [17:0] decode_flips,
  output logic        read_enable,
  output logic [1:0]  read_slot,
  output logic [1:0]  read_bank,
  output logic [5:0]  read_address,
  output logic        table_valid,
  output logic [8:0]  table_column,
  output logic        issue_valid,
  output logic        issue_init,
  output logic        restart,
  output logic        valid_a,
  output logic        init_a,
  output logic        even_a,
  output logic        pass_one_a,
  output logic        pass_a,
  output logic        pass_b,
  output logic        valid_b,
  output logic        init_b,
  output logic        even_b,
  output logic        valid_c,
  output logic        init_c,
  output logic        last_c,
  output logic        valid_d,
  output logic        init_d,
  output logic        even_d,
  output logic [7:0]  word_d,
  output logic [1:0]  slot_d,
  output logic        squash,
  output logic [2:0]  threshold_step,
  output logic [1:0]  flip_magnitude,
  output logic [4:0]  first_threshold
);

  localparam logic [8:0] LAST_COLUMN = 9'(ldpc_code_pkg::COLUMNS - 1);

  // Stages behind the lead
  localparam int STAGES = 7;
  localparam int MIDDLE = 0;
  localparam int ISSUE = 1;
  localparam int STAGE_A = 2;
  localparam int STAGE_B = 3;
  localparam int STAGE_C = 4;
  localparam int STAGE_D = 5;
  localparam int STAGE_E = 6;

  typedef struct packed {
    logic       valid;
    logic       init;
    logic       pass_one;
    logic       last;
    logic [1:0] slot;
    logic [8:0] column;
  } column_t;

  typedef enum logic [1:0] {
    NEXT_PASS,
    NEXT_SPECULATIVE,
    NEXT_INIT,
    NEXT_STOP
  } plan_t;

  function automatic logic [13:0] config_of(input logic [41:0] configs, input logic [1:0] slot);
    case (slot)
      2'd1: config_of = configs[27:14];
      2'd2: config_of = configs[41:28];
      default: config_of = configs[13:0];
    endcase
  endfunction

  function automatic logic slot_flag(input logic [2:0] flags, input logic [1:0] slot);
    case (slot)
      2'd1: slot_flag = flags[1];
      2'd2: slot_flag = flags[2];
      default: slot_flag = flags[0];
    endcase
  endfunction

  function automatic logic [1:0] ring_next(input logic [1:0] slot);
    ring_next = (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  // Lead
  logic       lead_valid;
  logic [8:0] lead_column;
  logic       lead_init;
  logic [1:0] lead_slot;
  logic [3:0] lead_pass;
  logic       lead_end;
  logic [13:0] lead_config;
  logic [3:0] lead_max_passes;
  logic       passes_left;
  column_t    lead_record;

  // Slots
  logic [1:0] ring_slot;
  logic       begun_waiting;
  logic [1:0] begun_slot;
  logic       ring_loaded;
  logic       ring_ready;
  logic       ring_malformed;
  logic       waiting;
  logic [1:0] next_slot;

  // Plan and decision
  plan_t      plan;
  plan_t      plan_next;
  logic       plan_limit;
  logic       take_next;
  logic       decide_pending;
  plan_t      decide_plan;
  logic [1:0] decide_slot;
  logic [3:0] decide_pass;
  logic       decide_limit;
  logic       speculating;
  logic [1:0] owner_slot;
  logic [3:0] owner_pass;
  logic       decide_now;
  logic       cancel;
  logic       finish;
  logic       kill;

  // Idle starts
  logic       skip_pending;
  logic       idle;
  logic       start;
  logic       start_skip;
  logic       begin_event;

  column_t    stage [STAGES];

  assign lead_end = lead_valid & (lead_column == LAST_COLUMN);
  assign lead_config = config_of(slot_config, lead_slot);
  assign lead_max_passes = lead_config[13:10];
  assign passes_left = lead_pass < lead_max_passes;

  assign ring_loaded = slot_flag(slot_loaded, ring_slot);
  assign waiting = begun_waiting | ring_ready;
  assign next_slot = begun_waiting ? begun_slot : ring_slot;

  // Slot state of the ring, a cycle late
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_ready <= 1'b0;
      ring_malformed <= 1'b0;
    end else begin
      ring_ready <= ring_loaded & ~slot_flag(slot_malformed, ring_slot);
      ring_malformed <= ring_loaded & slot_flag(slot_malformed, ring_slot);
    end
  end

  // Next sweep, prepared every cycle and taken at the lead's last column
  always_comb begin
    if (passes_left && (lead_pass < 4'd2 || !waiting)) begin
      plan_next = NEXT_PASS;
    end else if (waiting && passes_left) begin
      plan_next = NEXT_SPECULATIVE;
    end else if (waiting) begin
      plan_next = NEXT_INIT;
    end else begin
      plan_next = NEXT_STOP;
    end
  end

  always_ff @(posedge clk) begin
    plan <= plan_next;
    plan_limit <= ~passes_left;
  end

  assign take_next = lead_end & (plan == NEXT_SPECULATIVE || plan == NEXT_INIT);

  // Stop decision, one cycle after the last write of the sweep
  assign decide_now = stage[STAGE_E].valid & stage[STAGE_E].last;
  assign cancel = decide_now & converged_now & (decide_plan == NEXT_PASS);
  assign squash = decide_now & ~converged_now & (decide_plan == NEXT_SPECULATIVE);
  assign finish = decide_now & (converged_now | decide_limit);
  assign kill = cancel | squash;

  assign idle = ~lead_valid & ~decide_pending & ~decode_begin & ~decode_end & ~skip_pending;
  assign start = idle & waiting;
  assign start_skip = idle & ~begun_waiting & ring_malformed;
  assign begin_event = (take_next & ~begun_waiting) | (start & ~begun_waiting) | start_skip;

  always_comb begin
    lead_record.valid = lead_valid;
    lead_record.init = lead_init;
    lead_record.pass_one = lead_pass == 4'd1;
    lead_record.last = lead_column == LAST_COLUMN;
    lead_record.slot = lead_slot;
    lead_record.column = lead_column;
  end

  // Lead counter
  always_ff @(posedge clk) begin
    if (rst) begin
      lead_valid <= 1'b0;
    end else if (squash) begin
      lead_column <= 9'd3;
      lead_init <= 1'b0;
      lead_slot <= owner_slot;
      lead_pass <= owner_pass + 4'd1;
    end else if (cancel) begin
      lead_valid <= 1'b0;
    end else if (start) begin
      lead_valid <= 1'b1;
      lead_column <= 9'd0;
      lead_init <= 1'b1;
      lead_slot <= next_slot;
      lead_pass <= 4'd0;
    end else if (lead_end) begin
      lead_column <= 9'd0;
      case (plan)
        NEXT_PASS: begin
          lead_pass <= lead_pass + 4'd1;
          lead_init <= 1'b0;
        end
        NEXT_SPECULATIVE, NEXT_INIT: begin
          lead_pass <= 4'd0;
          lead_init <= 1'b1;
          lead_slot <= next_slot;
        end
        default: begin
          lead_valid <= 1'b0;
        end
      endcase
    end else if (lead_valid) begin
      lead_column <= lead_column + 9'd1;
    end
  end

  // Column records behind the lead
  // A squash refills the stages up to A with the resumed pass. The pass flags of stages A and B are registered
  // beside the records, because they drive clock-gate enables directly.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < STAGES; i++) begin
        stage[i].valid <= 1'b0;
      end
      pass_a <= 1'b0;
      pass_b <= 1'b0;
    end else if (kill) begin
      for (int i = 0; i < STAGES; i++) begin
        stage[i].valid <= 1'b0;
      end
      pass_a <= squash;
      pass_b <= 1'b0;
      if (squash) begin
        for (int i = MIDDLE; i <= STAGE_A; i++) begin
          stage[i].valid <= 1'b1;
          stage[i].init <= 1'b0;
          stage[i].pass_one <= 1'b0;
          stage[i].last <= 1'b0;
          stage[i].slot <= owner_slot;
          stage[i].column <= 9'(STAGE_A - i);
        end
      end
    end else begin
      stage[MIDDLE] <= lead_record;
      for (int i = ISSUE; i < STAGES; i++) begin
        stage[i] <= stage[i-1];
      end
      pass_a <= stage[ISSUE].valid & ~stage[ISSUE].init;
      pass_b <= pass_a;
    end
  end

  // Plan record until the decision
  always_ff @(posedge clk) begin
    if (rst) begin
      decide_pending <= 1'b0;
      speculating <= 1'b0;
    end else if (lead_end) begin
      decide_pending <= 1'b1;
      speculating <= plan == NEXT_SPECULATIVE;
    end else if (decide_now) begin
      decide_pending <= 1'b0;
      speculating <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lead_end) begin
      decide_plan <= plan;
      decide_slot <= lead_slot;
      decide_pass <= lead_pass;
      decide_limit <= plan_limit;
      owner_slot <= lead_slot;
      owner_pass <= lead_pass;
    end
  end

  // Slot ring
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_slot <= 2'd0;
      begun_waiting <= 1'b0;
    end else begin
      if (begin_event) begin
        ring_slot <= ring_next(ring_slot);
      end
      if (squash) begin
        begun_waiting <= 1'b1;
      end else if (take_next || start) begin
        begun_waiting <= 1'b0;
      end
    end
  end

  // The squashed codeword has had its begin and is taken first at the next plan
  always_ff @(posedge clk) begin
    if (squash) begin
      begun_slot <= lead_slot;
    end
  end

  // Codeword events
  always_ff @(posedge clk) begin
    if (rst) begin
      decode_begin <= 1'b0;
      decode_end <= 1'b0;
      skip_pending <= 1'b0;
      decode_slot <= 2'd0;
      decode_converged <= 1'b0;
      decode_passes <= 4'd0;
    end else begin
      decode_begin <= begin_event;
      decode_end <= finish | skip_pending;
      skip_pending <= start_skip;
      if (begin_event) begin
        decode_slot <= ring_slot;
      end else if (finish) begin
        decode_slot <= decide_slot;
      end
      if (finish) begin
        decode_converged <= converged_now;
        decode_passes <= decide_pass;
      end else if (skip_pending) begin
        decode_converged <= 1'b0;
        decode_passes <= 4'd0;
      end
    end
  end

  // Flip count
  logic [5:0] column_flips_next;
  logic [5:0] column_flips;
  logic       column_counted;

  always_comb begin
    column_flips_next = '0;
    for (int k = 0; k < 32; k++) begin
      column_flips_next += 6'(flips[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      column_counted <= 1'b0;
      decode_flips <= '0;
    end else begin
      column_counted <= stage[STAGE_D].valid & ~stage[STAGE_D].init;
      if (decode_end) begin
        decode_flips <= '0;
      end else if (column_counted) begin
        decode_flips <= decode_flips + 18'(column_flips);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage[STAGE_D].valid && !stage[STAGE_D].init) begin
      column_flips <= column_flips_next;
    end
  end

  // Bit-store reads
  // A pass reads word w two cycles before column 2w is in stage A, and an initializing sweep one cycle later,
  // because it needs the bits only in stage C. A speculative initializing sweep also reads word 0 of
  // the current codeword, and a squash word 1, so that the resumed pass has its first words in time. A cancel
  // drops the read of the cancelled pass, which would else fall in the cycle of decode_end.
  logic       pass_read;
  logic       init_read;
  logic       resume_read;
  logic       read_next;
  logic [1:0] read_slot_next;
  logic [7:0] read_word_next;

  assign pass_read = lead_valid & ~lead_init & ~lead_column[0];
  assign init_read = lead_valid & lead_init & lead_column[0];
  assign resume_read = lead_valid & lead_init & speculating & (lead_column == 9'd4);
  assign read_next = squash | (~cancel & (pass_read | init_read | resume_read));

  always_comb begin
    if (squash) begin
      read_slot_next = owner_slot;
      read_word_next = 8'd1;
    end else if (resume_read) begin
      read_slot_next = owner_slot;
      read_word_next = 8'd0;
    end else begin
      read_slot_next = lead_slot;
      read_word_next = lead_column[8:1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= 1'b0;
      read_slot <= 2'd0;
      read_bank <= 2'd0;
      read_address <= 6'd0;
    end else begin
      read_enable <= read_next;
      if (read_next) begin
        read_slot <= read_slot_next;
        read_bank <= 2'(read_word_next % 8'd3);
        read_address <= 6'(read_word_next / 8'd3);
      end
    end
  end

  // Flip settings of the codeword, loaded as each pass starts
  always_ff @(posedge clk) begin
    if (lead_valid && !lead_init && lead_column == 9'd0) begin
      flip_magnitude <= lead_config[9:8];
      threshold_step <= lead_config[7:5];
      first_threshold <= lead_config[4:0];
    end
  end

  // Stage records
  always_comb begin
    table_valid = stage[MIDDLE].valid;
    table_column = stage[MIDDLE].column;
    issue_valid = stage[ISSUE].valid;
    issue_init = stage[ISSUE].init;
    restart = squash;
    valid_a = stage[STAGE_A].valid;
    init_a = stage[STAGE_A].init;
    even_a = ~stage[STAGE_A].column[0];
    pass_one_a = stage[STAGE_A].pass_one;
    valid_b = stage[STAGE_B].valid;
    init_b = stage[STAGE_B].init;
    even_b = ~stage[STAGE_B].column[0];
    valid_c = stage[STAGE_C].valid;
    init_c = stage[STAGE_C].init;
    last_c = stage[STAGE_C].last;
    valid_d = stage[STAGE_D].valid;
    init_d = stage[STAGE_D].init;
    even_d = ~stage[STAGE_D].column[0];
    word_d = stage[STAGE_D].column[8:1];
    slot_d = stage[STAGE_D].slot;
  end

  // Work in flight or a codeword to take
  always_comb begin
    busy = lead_valid | decide_pending | skip_pending | decode_begin | decode_end | read_enable | waiting;
    busy |= ring_malformed | ring_loaded;
    for (int i = 0; i < STAGES; i++) begin
      busy |= stage[i].valid;
    end
  end

  // Events never meet, and a decision never falls on a plan
  // The checks wait for the reset pin as well, because the synchronized reset is itself unknown until the pin has
  // been low for two cycles after power-up.
  always_ff @(posedge clk) begin
    if (rst_n && !rst) begin
      assert (!(decode_begin && decode_end));
      assert (!(decide_now && lead_end));
    end
  end

endmodule
