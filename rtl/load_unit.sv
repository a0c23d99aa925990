// The load unit merges the three pages of a codeword into its slot. The hard page and the first soft page are
// collected eight beats to a word in the hold register and written packed, group p of the hard page into word 4p
// and of the first soft page into word 4p + 1. The second soft page reads both packed words of a group at the
// group's first two beats, and each of its words of two block columns then runs through a fixed four-stage
// pipeline (request, wait, merge through the slot's read table, write) and is written once. A close from the
// ingress follows the same pipeline, so slot control marks the slot loaded only with its last write.
module load_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [1:0]   beat_slot,
  input  logic [1:0]   beat_page,
  input  logic [8:0]   beat_column,
  input  logic [31:0]  beat_data,
  input  logic         close_valid,
  input  logic [1:0]   close_slot,

  input  logic [71:0]  slot_read_table,

  output logic         load_read_enable,
  output logic [1:0]   load_read_slot,
  output logic [1:0]   load_read_bank,
  output logic [5:0]   load_read_address,
  input  logic [255:0] load_read_data,

  output logic         load_write_enable,
  output logic [1:0]   load_write_slot,
  output logic [1:0]   load_write_bank,
  output logic [5:0]   load_write_address,
  output logic [255:0] load_write_data,

  output logic         load_close,
  output logic [1:0]   load_close_slot
);

  localparam logic [1:0] SECOND_SOFT_PAGE = 2'd2;

  // Pipeline registers
  logic        request_valid;
  logic        request_close;
  logic [1:0]  request_slot;
  logic [7:0]  request_word;
  logic [63:0] request_data;
  logic        wait_valid;
  logic        wait_close;
  logic [1:0]  wait_slot;
  logic [7:0]  wait_word;
  logic [63:0] wait_data;
  logic        merge_valid;
  logic        merge_close;
  logic [1:0]  merge_slot;
  logic [7:0]  merge_word;
  logic [63:0] merge_data;
  logic [31:0] even_data;

  // Packed words of the group being merged
  logic         capture_wait;
  logic         read_odd_word;
  logic         hold_capture;
  logic [255:0] hold_data;

  // Beat classes
  logic second_soft;
  logic packed_beat;
  logic packed_write_arrives;
  logic packed_read_arrives;
  logic even_arrives;
  logic word_arrives;

  assign second_soft = beat_page == SECOND_SOFT_PAGE;
  assign packed_beat = beat_valid & ~second_soft;
  assign packed_write_arrives = packed_beat & beat_column[2:0] == 3'd7;
  assign packed_read_arrives = beat_valid & second_soft & beat_column[2:1] == 2'd0;
  assign even_arrives = beat_valid & second_soft & ~beat_column[0];
  assign word_arrives = beat_valid & second_soft & beat_column[0];

  // Clock gates
  logic unit_enable;
  logic unit_clk;
  logic even_clk;
  logic read_clk;
  logic request_clk;
  logic wait_clk;
  logic merge_clk;
  logic write_clk;

  assign unit_enable = beat_valid | close_valid | request_valid | request_close | wait_valid | wait_close | merge_valid | merge_close | load_read_enable | capture_wait | hold_capture | load_write_enable | load_close;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  clock_gate u_even_gate (
    .clk         (unit_clk),
    .enable      (even_arrives | rst),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  clock_gate u_read_gate (
    .clk         (unit_clk),
    .enable      (packed_read_arrives | rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  clock_gate u_request_gate (
    .clk         (unit_clk),
    .enable      (word_arrives | rst),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  clock_gate u_wait_gate (
    .clk         (unit_clk),
    .enable      (request_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (wait_clk)
  );

  clock_gate u_merge_gate (
    .clk         (unit_clk),
    .enable      (wait_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  clock_gate u_write_gate (
    .clk         (unit_clk),
    .enable      (merge_valid | packed_write_arrives | rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // Pipeline control
  // A hard or first soft beat within three cycles of a packed hard read means that the second soft page before it
  // was cut short. Its capture is dropped, because it would overwrite the beats just collected, and the codeword it
  // belongs to is malformed and never decoded.
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      request_close <= 1'b0;
      load_read_enable <= 1'b0;
      capture_wait <= 1'b0;
      hold_capture <= 1'b0;
      wait_valid <= 1'b0;
      wait_close <= 1'b0;
      merge_valid <= 1'b0;
      merge_close <= 1'b0;
      load_write_enable <= 1'b0;
      load_close <= 1'b0;
    end else begin
      request_valid <= word_arrives;
      request_close <= close_valid;
      load_read_enable <= packed_read_arrives;
      capture_wait <= load_read_enable & ~read_odd_word & ~packed_beat;
      hold_capture <= capture_wait & ~packed_beat;
      wait_valid <= request_valid;
      wait_close <= request_close;
      merge_valid <= wait_valid;
      merge_close <= wait_close;
      load_write_enable <= merge_valid | packed_write_arrives;
      load_close <= merge_close;
    end
  end

  // A close travels alone or with the last beat of its page, so one slot serves both. A packed write never meets a
  // merge or a close in the write stage, because it needs eight beats of a new page.
  always_ff @(posedge unit_clk) begin
    request_slot <= close_valid ? close_slot : beat_slot;
    wait_slot <= request_slot;
    merge_slot <= wait_slot;
    load_write_slot <= packed_write_arrives ? beat_slot : merge_slot;
  end

  assign load_read_slot = request_slot;
  assign load_close_slot = load_write_slot;

  // Packed reads
  // Each request goes out as its bank and address registers, because the macro clock gates take their enables
  // early in the clock tree and leave no time for a division by three after the word register.
  logic [7:0] read_word;

  assign read_word = {beat_column[8:3], 1'b0, beat_column[0]};

  always_ff @(posedge read_clk) begin
    read_odd_word <= read_word[0];
    load_read_bank <= 2'(read_word % 8'd3);
    load_read_address <= 6'(read_word / 8'd3);
  end

  // Hold register
  // It collects beats 0 to 6 of each group of a hard or first soft page, and takes the packed hard word of each
  // group of a second soft page from the read data.
  for (genvar b = 0; b < 8; b++) begin : g_segment
    logic collect;
    logic segment_clk;

    if (b < 7) begin : g_collect
      assign collect = packed_beat & beat_column[2:0] == 3'(b);
    end else begin : g_last
      assign collect = 1'b0;
    end

    clock_gate u_segment_gate (
      .clk         (unit_clk),
      .enable      (collect | hold_capture & ~packed_beat | rst),
      .test_enable (scan_en),
      .gated_clk   (segment_clk)
    );

    always_ff @(posedge segment_clk) begin
      hold_data[32*b +: 32] <= collect ? beat_data : load_read_data[32*b +: 32];
    end
  end

  // Pipeline data
  always_ff @(posedge even_clk) begin
    even_data <= beat_data;
  end

  always_ff @(posedge request_clk) begin
    request_word <= beat_column[8:1];
    request_data <= {beat_data, even_data};
  end

  always_ff @(posedge wait_clk) begin
    wait_word <= request_word;
    wait_data <= request_data;
  end

  // The slot's read table is taken a stage early to keep its selection out of the merge
  logic [23:0] wait_table;
  logic [23:0] read_table;

  always_comb begin
    case (wait_slot)
      2'd1: wait_table = slot_read_table[47:24];
      2'd2: wait_table = slot_read_table[71:48];
      default: wait_table = slot_read_table[23:0];
    endcase
  end

  always_ff @(posedge merge_clk) begin
    merge_word <= wait_word;
    merge_data <= wait_data;
    read_table <= wait_table;
  end

  // Merge
  // The packed hard word is in the hold register and the packed first soft word in the read data, each with the
  // two block columns of word 4p + i in bits 64i + 63 to 64i.
  logic [63:0]  hard_pair;
  logic [63:0]  soft_pair;
  logic [255:0] merged_word;

  assign hard_pair = hold_data[64*merge_word[1:0] +: 64];
  assign soft_pair = load_read_data[64*merge_word[1:0] +: 64];

  for (genvar c = 0; c < 2; c++) begin : g_column
    logic [31:0] page_bits;
    logic [31:0] hard_bits;
    logic [31:0] soft_bits;

    assign page_bits = merge_data[32*c +: 32];
    assign hard_bits = hard_pair[32*c +: 32];
    assign soft_bits = soft_pair[32*c +: 32];

    for (genvar k = 0; k < 32; k++) begin : g_lane
      logic [2:0] reads;
      logic [2:0] entry;

      assign reads = {hard_bits[k], soft_bits[k], page_bits[k]};
      assign entry = read_table[3*reads +: 3];

      assign merged_word[128*c + k] = entry[2];
      assign merged_word[128*c+32 + k] = entry[2];
      assign merged_word[128*c+64 + k] = entry[0];
      assign merged_word[128*c+96 + k] = entry[1];
    end
  end

  // Write
  logic [7:0] write_word;

  assign write_word = packed_write_arrives ? {beat_column[8:3], 1'b0, beat_page[0]} : merge_word;

  always_ff @(posedge write_clk) begin
    load_write_bank <= 2'(write_word % 8'd3);
    load_write_address <= 6'(write_word / 8'd3);
    if (packed_write_arrives) begin
      load_write_data <= {beat_data, hold_data[223:0]};
    end else begin
      load_write_data <= merged_word;
    end
  end

endmodule
