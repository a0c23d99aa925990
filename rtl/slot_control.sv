// Slot control keeps the state of the three codeword slots and moves each one through free, loading, loaded,
// decoding, decoded and draining on the events of the ingress, the load unit, the decode core and the drain. It
// gives every codeword its sequence number when it opens, keeps its error flags when it closes and its decode
// status when the core ends it, and forms the status word for the drain.
module slot_control (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        open_valid,
  input  logic [1:0]  open_slot,
  input  logic        sequence_restart,
  input  logic        close_valid,
  input  logic [1:0]  close_slot,
  input  logic [4:0]  close_flags,
  input  logic        load_close,
  input  logic [1:0]  load_close_slot,

  input  logic        decode_begin,
  input  logic        decode_end,
  input  logic [1:0]  decode_slot,
  input  logic        decode_converged,
  input  logic [3:0]  decode_passes,
  input  logic [17:0] decode_flips,

  input  logic        drain_begin,
  input  logic [1:0]  drain_begin_slot,
  input  logic        drain_done,
  input  logic [1:0]  drain_done_slot,
  input  logic [1:0]  status_slot,
  output logic [63:0] status_word,

  output logic [2:0]  slot_free,
  output logic [2:0]  slot_loading,
  output logic [2:0]  slot_loaded,
  output logic [2:0]  slot_malformed,
  output logic [2:0]  slot_decoding,
  output logic [2:0]  slot_decoded,
  output logic [2:0]  slot_draining
);

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] LOADING = 3'd1;
  localparam logic [2:0] LOADED = 3'd2;
  localparam logic [2:0] DECODING = 3'd3;
  localparam logic [2:0] DECODED = 3'd4;
  localparam logic [2:0] DRAINING = 3'd5;

  // Sequence counter
  // A restart clears the counter for the next opening. It comes from a configuration beat and an opening from a page
  // beat, so the two never meet in one cycle.
  logic [15:0] next_sequence;
  logic        counter_clk;

  clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (open_valid | sequence_restart | rst),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (rst | sequence_restart) begin
      next_sequence <= '0;
    end else begin
      next_sequence <= next_sequence + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !rst) begin
      assert (!(open_valid && sequence_restart)) else $error("slot_control: sequence restart and opening in one cycle");
    end
  end

  // Slots
  logic [63:0] slot_status [3];

  for (genvar s = 0; s < 3; s++) begin : g_slot
    logic [2:0]  state;
    logic [15:0] sequence_number;
    logic [4:0]  flags;
    logic        converged;
    logic [3:0]  passes;
    logic [17:0] flips;
    logic        open_event;
    logic        close_event;
    logic        loaded_event;
    logic        begin_event;
    logic        end_event;
    logic        drain_begin_event;
    logic        drain_done_event;
    logic        state_clk;
    logic        sequence_clk;
    logic        flags_clk;
    logic        status_clk;

    assign open_event = open_valid & open_slot == 2'(s);
    assign close_event = close_valid & close_slot == 2'(s);
    assign loaded_event = load_close & load_close_slot == 2'(s);
    assign begin_event = decode_begin & decode_slot == 2'(s);
    assign end_event = decode_end & decode_slot == 2'(s);
    assign drain_begin_event = drain_begin & drain_begin_slot == 2'(s);
    assign drain_done_event = drain_done & drain_done_slot == 2'(s);

    clock_gate u_state_gate (
      .clk         (clk),
      .enable      (open_event | loaded_event | begin_event | end_event | drain_begin_event | drain_done_event | rst),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    clock_gate u_sequence_gate (
      .clk         (clk),
      .enable      (open_event | rst),
      .test_enable (scan_en),
      .gated_clk   (sequence_clk)
    );

    clock_gate u_flags_gate (
      .clk         (clk),
      .enable      (close_event | rst),
      .test_enable (scan_en),
      .gated_clk   (flags_clk)
    );

    clock_gate u_status_gate (
      .clk         (clk),
      .enable      (end_event | rst),
      .test_enable (scan_en),
      .gated_clk   (status_clk)
    );

    // State
    always_ff @(posedge state_clk) begin
      if (rst) begin
        state <= FREE;
      end else if (open_event) begin
        state <= LOADING;
      end else if (loaded_event) begin
        state <= LOADED;
      end else if (begin_event) begin
        state <= DECODING;
      end else if (end_event) begin
        state <= DECODED;
      end else if (drain_begin_event) begin
        state <= DRAINING;
      end else if (drain_done_event) begin
        state <= FREE;
      end
    end

    // Sequence number, flags and decode status
    always_ff @(posedge sequence_clk) begin
      sequence_number <= next_sequence;
    end

    always_ff @(posedge flags_clk) begin
      if (rst) begin
        flags <= '0;
      end else begin
        flags <= close_flags;
      end
    end

    always_ff @(posedge status_clk) begin
      converged <= decode_converged;
      passes <= decode_passes;
      flips <= decode_flips;
    end

    assign slot_free[s] = state == FREE;
    assign slot_loading[s] = state == LOADING;
    assign slot_loaded[s] = state == LOADED;
    assign slot_decoding[s] = state == DECODING;
    assign slot_decoded[s] = state == DECODED;
    assign slot_draining[s] = state == DRAINING;
    assign slot_malformed[s] = flags != 5'd0;
    assign slot_status[s] = {11'd0, flags, 6'd0, flips, passes, 3'd0, converged, sequence_number};

    // Events only in their own states
    // The checks wait for the reset pin as well, because the synchronized reset is itself unknown until the pin
    // has been low for two cycles after power-up.
    always_ff @(posedge clk) begin
      if (rst_n && !rst) begin
        assert (!open_event || state == FREE) else $error("slot_control: slot %0d opened while not free", s);
        assert (!close_event || state == LOADING || open_event) else $error("slot_control: slot %0d closed while not loading", s);
        assert (!loaded_event || state == LOADING) else $error("slot_control: slot %0d loaded while not loading", s);
        assert (!begin_event || state == LOADED) else $error("slot_control: slot %0d decode began while not loaded", s);
        assert (!end_event || state == DECODING) else $error("slot_control: slot %0d decode ended while not decoding", s);
        assert (!drain_begin_event || state == DECODED) else $error("slot_control: slot %0d drained while not decoded", s);
        assert (!drain_done_event || state == DRAINING) else $error("slot_control: slot %0d freed while not draining", s);
      end
    end
  end

  always_comb begin
    case (status_slot)
      2'd1: status_word = slot_status[1];
      2'd2: status_word = slot_status[2];
      default: status_word = slot_status[0];
    endcase
  end

endmodule
