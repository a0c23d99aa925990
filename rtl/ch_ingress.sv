// The port stage keeps an accepted beat in a main register and, while the framing stage holds it, the next beat in
// a skid register, so that ch_axis_tready comes from a flop and one beat still passes per cycle. The framing stage
// applies the packet and codeword rules to the beat in the main register and sends page beats to the load unit,
// register writes to the configuration, and open and close events to slot control, all registered. A beat that
// opens a codeword waits in the main register until the next slot of the ring is free.
module ch_ingress (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        ch_axis_tvalid,
  output logic        ch_axis_tready,
  input  logic [31:0] ch_axis_tdata,
  input  logic [1:0]  ch_axis_tuser,
  input  logic        ch_axis_tlast,

  input  logic [2:0]  slot_free,

  output logic        beat_valid,
  output logic [1:0]  beat_slot,
  output logic [1:0]  beat_page,
  output logic [8:0]  beat_column,
  output logic [31:0] beat_data,

  output logic        config_write,
  output logic [7:0]  config_address,
  output logic [23:0] config_value,

  output logic        open_valid,
  output logic [1:0]  open_slot,

  output logic        close_valid,
  output logic [1:0]  close_slot,
  output logic [4:0]  close_flags
);

  localparam logic [1:0] HARD_PAGE = 2'd0;
  localparam logic [1:0] FIRST_SOFT_PAGE = 2'd1;
  localparam logic [1:0] SECOND_SOFT_PAGE = 2'd2;
  localparam logic [1:0] CONFIG_PACKET = 2'd3;
  localparam logic [8:0] PAGE_BEATS = 9'd288;
  localparam logic [8:0] LAST_COLUMN = 9'd287;
  localparam int SHORT = 0;
  localparam int LONG = 1;
  localparam int ORDER = 2;
  localparam int TYPE = 3;
  localparam int NOHARD = 4;

  // Port stage
  logic        main_valid;
  logic [31:0] main_data;
  logic [1:0]  main_user;
  logic        main_last;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic [1:0]  skid_user;
  logic        skid_last;
  logic        accept;
  logic        take;
  logic        main_free;
  logic        main_load;
  logic        skid_load;
  logic        port_clk;
  logic        main_clk;
  logic        skid_clk;

  assign ch_axis_tready = ~skid_valid & ~rst;
  assign accept = ch_axis_tvalid & ch_axis_tready;
  assign main_free = ~main_valid | take;
  assign main_load = main_free & (skid_valid | accept);
  assign skid_load = ~skid_valid & accept & ~main_free;

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (ch_axis_tvalid | main_valid | skid_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load | rst),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | rst),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge port_clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      main_valid <= ~main_free | skid_valid | accept;
      skid_valid <= skid_valid & ~main_free | skid_load;
    end
  end

  always_ff @(posedge main_clk) begin
    if (skid_valid) begin
      main_data <= skid_data;
      main_user <= skid_user;
      main_last <= skid_last;
    end else begin
      main_data <= ch_axis_tdata;
      main_user <= ch_axis_tuser;
      main_last <= ch_axis_tlast;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= ch_axis_tdata;
    skid_user <= ch_axis_tuser;
    skid_last <= ch_axis_tlast;
  end

  // Packet and codeword state
  logic       in_packet;
  logic [1:0] packet_type;
  logic [8:0] next_column;
  logic       dropping;
  logic       codeword_open;
  logic [1:0] codeword_slot;
  logic       second_soft_expected;
  logic [4:0] codeword_flags;
  logic [1:0] open_pointer;

  // Framing of the beat in the main register
  logic       first_beat;
  logic [1:0] beat_type;
  logic [8:0] column;
  logic       page_packet;
  logic       cut;
  logic       opening;
  logic       stall;
  logic       type_changed;
  logic       dropped;
  logic       closing;
  logic [1:0] slot;
  logic [4:0] beat_flags;
  logic [4:0] flags;
  logic       next_slot_free;

  always_comb begin
    case (open_pointer)
      2'd1: next_slot_free = slot_free[1];
      2'd2: next_slot_free = slot_free[2];
      default: next_slot_free = slot_free[0];
    endcase
  end

  assign first_beat = ~in_packet;
  assign beat_type = first_beat ? main_user : packet_type;
  assign column = first_beat ? 9'd0 : next_column;
  assign page_packet = beat_type != CONFIG_PACKET;
  assign cut = first_beat & main_user == HARD_PAGE & codeword_open;
  assign opening = first_beat & page_packet & ~codeword_open;
  assign stall = cut | opening & ~next_slot_free;
  assign take = main_valid & ~stall;
  assign type_changed = ~first_beat & main_user != packet_type;
  assign dropped = ~first_beat & (dropping | type_changed) | page_packet & column == PAGE_BEATS;
  assign closing = beat_type == SECOND_SOFT_PAGE & main_last;
  assign slot = opening ? open_pointer : codeword_slot;

  always_comb begin
    beat_flags = '0;
    beat_flags[SHORT] = page_packet & main_last & column < LAST_COLUMN;
    beat_flags[LONG] = page_packet & column == PAGE_BEATS;
    beat_flags[TYPE] = page_packet & type_changed;
    beat_flags[NOHARD] = opening & main_user != HARD_PAGE;
    beat_flags[ORDER] = first_beat & codeword_open & (main_user == FIRST_SOFT_PAGE & second_soft_expected | main_user == SECOND_SOFT_PAGE & ~second_soft_expected);
  end

  assign flags = (opening ? 5'd0 : codeword_flags) | beat_flags;

  // Framing registers and events
  logic next_beat_valid;
  logic next_config_write;
  logic frame_clk;
  logic beat_clk;
  logic config_clk;

  assign next_beat_valid = take & page_packet & ~dropped;
  assign next_config_write = take & ~page_packet & ~dropped;

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (main_valid | beat_valid | config_write | open_valid | close_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (next_beat_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (next_config_write | rst),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (rst) begin
      in_packet <= 1'b0;
      dropping <= 1'b0;
      codeword_open <= 1'b0;
      codeword_flags <= '0;
      open_pointer <= '0;
      beat_valid <= 1'b0;
      config_write <= 1'b0;
      open_valid <= 1'b0;
      close_valid <= 1'b0;
    end else begin
      if (take) begin
        in_packet <= ~main_last;
        dropping <= ~first_beat & (dropping | type_changed);
        codeword_flags <= flags;
      end

      if (take & opening) begin
        open_pointer <= open_pointer == 2'd2 ? 2'd0 : open_pointer + 2'd1;
      end

      if (main_valid & cut) begin
        codeword_open <= 1'b0;
      end else if (take & page_packet) begin
        codeword_open <= ~closing;
      end

      beat_valid <= next_beat_valid;
      config_write <= next_config_write;
      open_valid <= take & opening;
      close_valid <= main_valid & cut | take & closing;
    end
  end

  // Packet type, column and codeword slot need no reset
  always_ff @(posedge frame_clk) begin
    if (take & first_beat) begin
      packet_type <= main_user;
    end

    if (take) begin
      next_column <= column == PAGE_BEATS ? PAGE_BEATS : column + 9'd1;
    end

    if (take & opening) begin
      codeword_slot <= open_pointer;
    end

    if (take & first_beat & page_packet) begin
      second_soft_expected <= main_user == FIRST_SOFT_PAGE;
    end

    open_slot <= open_pointer;
    close_slot <= cut ? codeword_slot : slot;
    close_flags <= cut ? codeword_flags | 5'(1 << ORDER) : flags;
  end

  always_ff @(posedge beat_clk) begin
    beat_slot <= slot;
    beat_page <= beat_type;
    beat_column <= column;
    beat_data <= main_data;
  end

  always_ff @(posedge config_clk) begin
    config_address <= main_data[31:24];
    config_value <= main_data[23:0];
  end

endmodule
