// The drain takes decoded slots in ring order and issues one beat per cycle, 128 data beats and the status beat.
// A data beat reads one word of the slot, and each beat carries a tag through the two cycles of the read, after
// which it is written into a five-entry queue for the egress. Beats are issued only while the queue has room for
// every beat in flight, so back-pressure from the buffer manager loses nothing and a free-flowing port still takes
// one beat per cycle.
module drain_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [2:0]  slot_decoded,
  input  logic [2:0]  slot_malformed,
  output logic        drain_begin,
  output logic [1:0]  drain_begin_slot,
  output logic        drain_done,
  output logic [1:0]  drain_done_slot,
  output logic [1:0]  status_slot,
  input  logic [63:0] status_word,

  output logic        drain_read_enable,
  output logic [1:0]  drain_read_slot,
  output logic [1:0]  drain_read_bank,
  output logic [5:0]  drain_read_address,
  input  logic [63:0] drain_read_data,

  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic        beat_user,
  output logic        beat_last,
  input  logic        beat_take
);

  localparam int QUEUE_DEPTH = 5;
  localparam logic [7:0] STATUS_BEAT = 8'd128;

  // Drain state
  logic       active;
  logic [1:0] pointer;
  logic       malformed;
  logic [7:0] beat_index;
  logic [2:0] credit;
  logic       issue;

  logic       pointer_decoded;
  logic       pointer_malformed;

  always_comb begin
    case (pointer)
      2'd1: begin
        pointer_decoded = slot_decoded[1];
        pointer_malformed = slot_malformed[1];
      end
      2'd2: begin
        pointer_decoded = slot_decoded[2];
        pointer_malformed = slot_malformed[2];
      end
      default: begin
        pointer_decoded = slot_decoded[0];
        pointer_malformed = slot_malformed[0];
      end
    endcase
  end

  assign drain_begin = ~active & pointer_decoded;
  assign drain_begin_slot = pointer;
  assign issue = active & credit != 3'(QUEUE_DEPTH);

  // Beat tags at the request, one cycle later and with the read data
  logic       request_valid;
  logic       request_first;
  logic       request_status;
  logic       request_zero;
  logic       read_valid;
  logic       read_first;
  logic       read_status;
  logic       read_zero;
  logic [1:0] read_slot;
  logic       data_valid;
  logic       data_first;
  logic       data_status;
  logic       data_zero;
  logic [1:0] data_slot;

  // Queue
  logic [65:0] queue [QUEUE_DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  count;

  assign beat_valid = count != 3'd0;

  // Unit clock
  logic unit_enable;
  logic unit_clk;

  assign unit_enable = active | pointer_decoded | request_valid | read_valid | data_valid | beat_valid;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Issue
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      active <= 1'b0;
      pointer <= '0;
      credit <= '0;
      drain_read_enable <= 1'b0;
      request_valid <= 1'b0;
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      if (drain_begin) begin
        active <= 1'b1;
      end else if (issue & beat_index == STATUS_BEAT) begin
        active <= 1'b0;
        pointer <= pointer == 2'd2 ? 2'd0 : pointer + 2'd1;
      end

      credit <= credit + 3'(issue) - 3'(beat_take);
      drain_read_enable <= issue & ~malformed & beat_index != STATUS_BEAT;
      request_valid <= issue;
      read_valid <= request_valid;
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (drain_begin) begin
      malformed <= pointer_malformed;
      beat_index <= '0;
    end else if (issue) begin
      beat_index <= beat_index + 8'd1;
    end

    drain_read_slot <= pointer;
    drain_read_bank <= 2'(beat_index % 8'd3);
    drain_read_address <= 6'(beat_index / 8'd3);
    request_first <= beat_index == 8'd0;
    request_status <= beat_index == STATUS_BEAT;
    request_zero <= malformed;
    read_first <= request_first;
    read_status <= request_status;
    read_zero <= request_zero;
    read_slot <= drain_read_slot;
    data_first <= read_first;
    data_status <= read_status;
    data_zero <= read_zero;
    data_slot <= read_slot;
  end

  // The slot is free once its status word is in the queue
  assign drain_done = data_valid & data_status;
  assign drain_done_slot = data_slot;
  assign status_slot = data_slot;

  // Queue write
  logic [63:0] entry_data;

  always_comb begin
    if (data_status) begin
      entry_data = status_word;
    end else if (data_zero) begin
      entry_data = '0;
    end else begin
      entry_data = drain_read_data;
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic [65:0] entry;
    logic        entry_clk;

    clock_gate u_entry_gate (
      .clk         (unit_clk),
      .enable      (data_valid & write_pointer == 3'(i) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {data_status, data_first, entry_data};
    end

    assign queue[i] = entry;
  end

  // Queue pointers
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (data_valid) begin
        write_pointer <= write_pointer == 3'(QUEUE_DEPTH - 1) ? 3'd0 : write_pointer + 3'd1;
      end

      if (beat_take) begin
        read_pointer <= read_pointer == 3'(QUEUE_DEPTH - 1) ? 3'd0 : read_pointer + 3'd1;
      end

      count <= count + 3'(data_valid) - 3'(beat_take);
    end
  end

  // Queue read
  logic [65:0] head;

  always_comb begin
    head = queue[0];
    for (int i = 1; i < QUEUE_DEPTH; i++) begin
      if (read_pointer == 3'(i)) begin
        head = queue[i];
      end
    end
  end

  assign beat_last = head[65];
  assign beat_user = head[64];
  assign beat_data = head[63:0];

endmodule
