// The load unit merges the three pages of a codeword into its slot, one word of two block columns at a time. The
// even beat of a word is held until the odd beat arrives, and the word then runs through a fixed four-stage
// pipeline: a read request for the soft pages, a wait, the merge with the read data through the slot's read table,
// and the write. A close from the ingress follows the same pipeline, so slot control marks the slot loaded only
// with its last write.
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
  output logic [7:0]   load_read_word,
  input  logic [127:0] load_read_data,

  output logic         load_write_enable,
  output logic [1:0]   load_write_slot,
  output logic [7:0]   load_write_word,
  output logic [255:0] load_write_data,

  output logic         load_close,
  output logic [1:0]   load_close_slot
);

  localparam logic [1:0] HARD_PAGE = 2'd0;
  localparam logic [1:0] FIRST_SOFT_PAGE = 2'd1;

  // Pipeline registers
  logic        request_valid;
  logic        request_close;
  logic [1:0]  request_slot;
  logic [1:0]  request_page;
  logic [1:0]  request_bank;
  logic [63:0] request_data;
  logic        wait_valid;
  logic        wait_close;
  logic [1:0]  wait_slot;
  logic [1:0]  wait_page;
  logic [1:0]  wait_bank;
  logic [7:0]  wait_word;
  logic [63:0] wait_data;
  logic        merge_valid;
  logic        merge_close;
  logic [1:0]  merge_slot;
  logic [1:0]  merge_page;
  logic [1:0]  merge_bank;
  logic [7:0]  merge_word;
  logic [63:0] merge_data;
  logic [31:0] even_data;

  // Word arrival
  logic       word_arrives;
  logic [7:0] word;
  logic [1:0] bank;
  logic       bank_conflict;

  assign word_arrives = beat_valid & beat_column[0];
  assign word = beat_column[8:1];
  assign bank = 2'(word % 8'd3);

  // The write issued together with this read belongs to the word now in the merge stage. Words of one page never
  // meet in a bank, but the first word of a page can meet the last word of a short page of the same codeword, and
  // that read is dropped because such a codeword is malformed and never decoded.
  assign bank_conflict = merge_valid & merge_slot == beat_slot & merge_bank == bank;

  // Clock gates
  logic unit_enable;
  logic unit_clk;
  logic even_clk;
  logic request_clk;
  logic wait_clk;
  logic merge_clk;
  logic write_clk;

  assign unit_enable = beat_valid | close_valid | request_valid | request_close | wait_valid | wait_close | merge_valid | merge_close | load_write_enable | load_close;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  clock_gate u_even_gate (
    .clk         (unit_clk),
    .enable      (beat_valid & ~beat_column[0] | rst),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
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
    .enable      (merge_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // Pipeline control
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      request_close <= 1'b0;
      load_read_enable <= 1'b0;
      wait_valid <= 1'b0;
      wait_close <= 1'b0;
      merge_valid <= 1'b0;
      merge_close <= 1'b0;
      load_write_enable <= 1'b0;
      load_close <= 1'b0;
    end else begin
      request_valid <= word_arrives;
      request_close <= close_valid;
      load_read_enable <= word_arrives & beat_page != HARD_PAGE & ~bank_conflict;
      wait_valid <= request_valid;
      wait_close <= request_close;
      merge_valid <= wait_valid;
      merge_close <= wait_close;
      load_write_enable <= merge_valid;
      load_close <= merge_close;
    end
  end

  // A close travels alone or with the last beat of its page, so one slot serves both
  always_ff @(posedge unit_clk) begin
    request_slot <= close_valid ? close_slot : beat_slot;
    wait_slot <= request_slot;
    merge_slot <= wait_slot;
    load_write_slot <= merge_slot;
  end

  assign load_read_slot = request_slot;
  assign load_close_slot = load_write_slot;

  // Pipeline data
  always_ff @(posedge even_clk) begin
    even_data <= beat_data;
  end

  always_ff @(posedge request_clk) begin
    request_page <= beat_page;
    request_bank <= bank;
    load_read_word <= word;
    request_data <= {beat_data, even_data};
  end

  always_ff @(posedge wait_clk) begin
    wait_page <= request_page;
    wait_bank <= request_bank;
    wait_word <= load_read_word;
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
    merge_page <= wait_page;
    merge_bank <= wait_bank;
    merge_word <= wait_word;
    merge_data <= wait_data;
    read_table <= wait_table;
  end

  // Merge
  logic [255:0] merged_word;

  for (genvar c = 0; c < 2; c++) begin : g_column
    logic [31:0] page_bits;
    logic [31:0] hard_bits;
    logic [31:0] soft_bits;

    assign page_bits = merge_data[32*c +: 32];
    assign hard_bits = load_read_data[64*c +: 32];
    assign soft_bits = load_read_data[64*c+32 +: 32];

    for (genvar k = 0; k < 32; k++) begin : g_lane
      logic [2:0] reads;
      logic [2:0] entry;
      logic       decision;
      logic [1:0] magnitude;

      assign reads = {hard_bits[k], soft_bits[k], page_bits[k]};
      assign entry = read_table[3*reads +: 3];

      always_comb begin
        if (merge_page == HARD_PAGE) begin
          decision = page_bits[k];
          magnitude = 2'b00;
        end else if (merge_page == FIRST_SOFT_PAGE) begin
          decision = hard_bits[k];
          magnitude = {1'b0, page_bits[k]};
        end else begin
          decision = entry[2];
          magnitude = entry[1:0];
        end
      end

      assign merged_word[128*c + k] = decision;
      assign merged_word[128*c+32 + k] = decision;
      assign merged_word[128*c+64 + k] = magnitude[0];
      assign merged_word[128*c+96 + k] = magnitude[1];
    end
  end

  // Write
  always_ff @(posedge write_clk) begin
    load_write_word <= merge_word;
    load_write_data <= merged_word;
  end

endmodule
