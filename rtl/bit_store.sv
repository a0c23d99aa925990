// The bit store holds the three codeword slots in nine macros, slot s in macros 3s to 3s + 2 and word w of a slot in
// bank w mod 3 at address w div 3. It routes the read and write requests of the load unit, the decode core and the
// drain, each given as slot, bank and address registers, to their macros in the cycle they are made, and registers
// each unit's read data after the macros, so that the data reach the unit two cycles after its request.
module bit_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic         load_read_enable,
  input  logic [1:0]   load_read_slot,
  input  logic [1:0]   load_read_bank,
  input  logic [5:0]   load_read_address,
  output logic [255:0] load_read_data,
  input  logic         load_write_enable,
  input  logic [1:0]   load_write_slot,
  input  logic [1:0]   load_write_bank,
  input  logic [5:0]   load_write_address,
  input  logic [255:0] load_write_data,

  input  logic         decode_read_enable,
  input  logic [1:0]   decode_read_slot,
  input  logic [1:0]   decode_read_bank,
  input  logic [5:0]   decode_read_address,
  output logic [255:0] decode_read_data,
  input  logic         decode_write_enable,
  input  logic [1:0]   decode_write_slot,
  input  logic [1:0]   decode_write_bank,
  input  logic [5:0]   decode_write_address,
  input  logic [255:0] decode_write_data,

  input  logic         drain_read_enable,
  input  logic [1:0]   drain_read_slot,
  input  logic [1:0]   drain_read_bank,
  input  logic [5:0]   drain_read_address,
  output logic [63:0]  drain_read_data,

  input  logic [2:0]   slot_loading,
  input  logic [2:0]   slot_loaded,
  input  logic [2:0]   slot_decoding,
  input  logic [2:0]   slot_draining
);

  localparam logic [5:0] SLOT_ADDRESSES = 6'd48;

  // Write data of each slot
  // A slot's macros see only the data of the unit that owns the slot, and zeros while it is free or draining, so
  // that their data pins stay still when another slot is written.
  logic [255:0] slot_write_data [3];

  // Slot clocks
  // A slot's three macro gates hang below a gate of their own, which runs only while a unit owns the slot, so the
  // clock wires to the macros of an idle slot stay still. Every request meets its slot in one of these states.
  logic [2:0] slot_clk;

  for (genvar s = 0; s < 3; s++) begin : g_slot
    assign slot_write_data[s] = {256{slot_loading[s]}} & load_write_data
                              | {256{slot_loaded[s] | slot_decoding[s]}} & decode_write_data;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_loading[s] | slot_loaded[s] | slot_decoding[s] | slot_draining[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[s])
    );
  end

  // Macros
  logic [8:0]   load_read_hit;
  logic [8:0]   load_write_hit;
  logic [8:0]   decode_read_hit;
  logic [8:0]   decode_write_hit;
  logic [8:0]   drain_read_hit;
  logic [255:0] macro_data [9];

  for (genvar m = 0; m < 9; m++) begin : g_macro
    localparam logic [1:0] SLOT = 2'(m / 3);
    localparam logic [1:0] BANK = 2'(m % 3);

    logic       enable;
    logic       write;
    logic [5:0] address;

    assign load_read_hit[m] = load_read_enable & load_read_slot == SLOT & load_read_bank == BANK;
    assign load_write_hit[m] = load_write_enable & load_write_slot == SLOT & load_write_bank == BANK;
    assign decode_read_hit[m] = decode_read_enable & decode_read_slot == SLOT & decode_read_bank == BANK;
    assign decode_write_hit[m] = decode_write_enable & decode_write_slot == SLOT & decode_write_bank == BANK;
    assign drain_read_hit[m] = drain_read_enable & drain_read_slot == SLOT & drain_read_bank == BANK;

    assign enable = load_read_hit[m] | load_write_hit[m] | decode_read_hit[m] | decode_write_hit[m] | drain_read_hit[m];
    assign write = load_write_hit[m] | decode_write_hit[m];

    always_comb begin
      address = '0;
      address = address | {6{load_read_hit[m]}} & load_read_address;
      address = address | {6{load_write_hit[m]}} & load_write_address;
      address = address | {6{decode_read_hit[m]}} & decode_read_address;
      address = address | {6{decode_write_hit[m]}} & decode_write_address;
      address = address | {6{drain_read_hit[m]}} & drain_read_address;
    end

    sram_64x256 u_sram (
      .clk        (slot_clk[m / 3]),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (slot_write_data[m / 3]),
      .read_data  (macro_data[m])
    );
  end

  // Macro of each read, one cycle later
  logic [8:0] load_select;
  logic [8:0] decode_select;
  logic [8:0] drain_select;
  logic       select_clk;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (load_read_enable | decode_read_enable | drain_read_enable | |load_select | |decode_select | |drain_select | rst),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (rst) begin
      load_select <= '0;
      decode_select <= '0;
      drain_select <= '0;
    end else begin
      load_select <= load_read_hit;
      decode_select <= decode_read_hit;
      drain_select <= drain_read_hit;
    end
  end

  // Read data selection
  logic [255:0] load_data;
  logic [255:0] decode_data;
  logic [63:0]  drain_data;

  always_comb begin
    load_data = '0;
    decode_data = '0;
    drain_data = '0;
    for (int m = 0; m < 9; m++) begin
      load_data = load_data | {256{load_select[m]}} & macro_data[m];
      decode_data = decode_data | {256{decode_select[m]}} & macro_data[m];
      drain_data = drain_data | {64{drain_select[m]}} & {macro_data[m][159:128], macro_data[m][31:0]};
    end
  end

  // Read data registers
  logic load_data_clk;
  logic decode_data_clk;
  logic drain_data_clk;

  clock_gate u_load_data_gate (
    .clk         (clk),
    .enable      (|load_select | rst),
    .test_enable (scan_en),
    .gated_clk   (load_data_clk)
  );

  clock_gate u_decode_data_gate (
    .clk         (clk),
    .enable      (|decode_select | rst),
    .test_enable (scan_en),
    .gated_clk   (decode_data_clk)
  );

  clock_gate u_drain_data_gate (
    .clk         (clk),
    .enable      (|drain_select | rst),
    .test_enable (scan_en),
    .gated_clk   (drain_data_clk)
  );

  always_ff @(posedge load_data_clk) begin
    load_read_data <= load_data;
  end

  always_ff @(posedge decode_data_clk) begin
    decode_read_data <= decode_data;
  end

  always_ff @(posedge drain_data_clk) begin
    drain_read_data <= drain_data;
  end

  // Request checks
  logic [4:0] macro_requests [9];

  for (genvar m = 0; m < 9; m++) begin : g_requests
    assign macro_requests[m] = {load_read_hit[m], load_write_hit[m], decode_read_hit[m], decode_write_hit[m], drain_read_hit[m]};
  end

  // The checks wait for the reset pin as well, because the synchronized reset is itself unknown until the pin has
  // been low for two cycles after power-up.
  always_ff @(posedge clk) begin
    if (rst_n && !rst) begin
      for (int m = 0; m < 9; m++) begin
        assert ((macro_requests[m] & macro_requests[m] - 5'd1) == 5'd0)
          else $error("bit_store: macro %0d has two requests in one cycle", m);
      end

      assert (!load_read_enable || load_read_slot != 2'd3 && slot_loading[load_read_slot] && load_read_bank != 2'd3 && load_read_address < SLOT_ADDRESSES)
        else $error("bit_store: load read of slot %0d bank %0d address %0d", load_read_slot, load_read_bank, load_read_address);
      assert (!load_write_enable || load_write_slot != 2'd3 && slot_loading[load_write_slot] && load_write_bank != 2'd3 && load_write_address < SLOT_ADDRESSES)
        else $error("bit_store: load write of slot %0d bank %0d address %0d", load_write_slot, load_write_bank, load_write_address);
      assert (!decode_read_enable || decode_read_slot != 2'd3 && (slot_loaded[decode_read_slot] || slot_decoding[decode_read_slot]) && decode_read_bank != 2'd3 && decode_read_address < SLOT_ADDRESSES)
        else $error("bit_store: decode read of slot %0d bank %0d address %0d", decode_read_slot, decode_read_bank, decode_read_address);
      assert (!decode_write_enable || decode_write_slot != 2'd3 && (slot_loaded[decode_write_slot] || slot_decoding[decode_write_slot]) && decode_write_bank != 2'd3 && decode_write_address < SLOT_ADDRESSES)
        else $error("bit_store: decode write of slot %0d bank %0d address %0d", decode_write_slot, decode_write_bank, decode_write_address);
      assert (!drain_read_enable || drain_read_slot != 2'd3 && slot_draining[drain_read_slot] && drain_read_bank != 2'd3 && drain_read_address < SLOT_ADDRESSES)
        else $error("bit_store: drain read of slot %0d bank %0d address %0d", drain_read_slot, drain_read_bank, drain_read_address);
    end
  end

endmodule
