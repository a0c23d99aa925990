// Weighted bit-flipping LDPC decoder of one NAND channel
module ldpc_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out,

  input  logic        ch_axis_tvalid,
  output logic        ch_axis_tready,
  input  logic [31:0] ch_axis_tdata,
  input  logic [1:0]  ch_axis_tuser,
  input  logic        ch_axis_tlast,

  output logic        bm_axis_tvalid,
  input  logic        bm_axis_tready,
  output logic [63:0] bm_axis_tdata,
  output logic        bm_axis_tuser,
  output logic        bm_axis_tlast
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Reset
  logic rst;

  reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // Ingress
  logic        beat_valid;
  logic [1:0]  beat_slot;
  logic [1:0]  beat_page;
  logic [8:0]  beat_column;
  logic [31:0] beat_data;
  logic        config_write;
  logic [7:0]  config_address;
  logic [23:0] config_value;
  logic        open_valid;
  logic [1:0]  open_slot;
  logic        close_valid;
  logic [1:0]  close_slot;
  logic [4:0]  close_flags;
  logic [2:0]  slot_free;

  ch_ingress u_ch_ingress (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .ch_axis_tvalid (ch_axis_tvalid),
    .ch_axis_tready (ch_axis_tready),
    .ch_axis_tdata  (ch_axis_tdata),
    .ch_axis_tuser  (ch_axis_tuser),
    .ch_axis_tlast  (ch_axis_tlast),
    .slot_free      (slot_free),
    .beat_valid     (beat_valid),
    .beat_slot      (beat_slot),
    .beat_page      (beat_page),
    .beat_column    (beat_column),
    .beat_data      (beat_data),
    .config_write   (config_write),
    .config_address (config_address),
    .config_value   (config_value),
    .open_valid     (open_valid),
    .open_slot      (open_slot),
    .close_valid    (close_valid),
    .close_slot     (close_slot),
    .close_flags    (close_flags)
  );

  // Configuration
  logic [41:0] slot_config;
  logic [71:0] slot_read_table;
  logic        sequence_restart;

  decoder_config u_decoder_config (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .config_write    (config_write),
    .config_address  (config_address),
    .config_value    (config_value),
    .open_valid      (open_valid),
    .open_slot       (open_slot),
    .slot_config     (slot_config),
    .slot_read_table (slot_read_table),
    .sequence_restart (sequence_restart)
  );

  // Load
  logic         load_read_enable;
  logic [1:0]   load_read_slot;
  logic [1:0]   load_read_bank;
  logic [5:0]   load_read_address;
  logic [255:0] load_read_data;
  logic         load_write_enable;
  logic [1:0]   load_write_slot;
  logic [1:0]   load_write_bank;
  logic [5:0]   load_write_address;
  logic [255:0] load_write_data;
  logic         load_close;
  logic [1:0]   load_close_slot;

  load_unit u_load_unit (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .beat_valid        (beat_valid),
    .beat_slot         (beat_slot),
    .beat_page         (beat_page),
    .beat_column       (beat_column),
    .beat_data         (beat_data),
    .close_valid       (close_valid),
    .close_slot        (close_slot),
    .slot_read_table   (slot_read_table),
    .load_read_enable  (load_read_enable),
    .load_read_slot    (load_read_slot),
    .load_read_bank    (load_read_bank),
    .load_read_address (load_read_address),
    .load_read_data    (load_read_data),
    .load_write_enable (load_write_enable),
    .load_write_slot   (load_write_slot),
    .load_write_bank   (load_write_bank),
    .load_write_address (load_write_address),
    .load_write_data   (load_write_data),
    .load_close        (load_close),
    .load_close_slot   (load_close_slot)
  );

  // Slot control
  logic        decode_begin;
  logic        decode_end;
  logic [1:0]  decode_slot;
  logic        decode_converged;
  logic [3:0]  decode_passes;
  logic [17:0] decode_flips;
  logic        drain_begin;
  logic [1:0]  drain_begin_slot;
  logic        drain_done;
  logic [1:0]  drain_done_slot;
  logic [1:0]  status_slot;
  logic [63:0] status_word;
  logic [2:0]  slot_loading;
  logic [2:0]  slot_loaded;
  logic [2:0]  slot_malformed;
  logic [2:0]  slot_decoding;
  logic [2:0]  slot_decoded;
  logic [2:0]  slot_draining;

  slot_control u_slot_control (
    .clk              (clk),
    .rst              (rst),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .open_valid       (open_valid),
    .open_slot        (open_slot),
    .sequence_restart (sequence_restart),
    .close_valid      (close_valid),
    .close_slot       (close_slot),
    .close_flags      (close_flags),
    .load_close       (load_close),
    .load_close_slot  (load_close_slot),
    .decode_begin     (decode_begin),
    .decode_end       (decode_end),
    .decode_slot      (decode_slot),
    .decode_converged (decode_converged),
    .decode_passes    (decode_passes),
    .decode_flips     (decode_flips),
    .drain_begin      (drain_begin),
    .drain_begin_slot (drain_begin_slot),
    .drain_done       (drain_done),
    .drain_done_slot  (drain_done_slot),
    .status_slot      (status_slot),
    .status_word      (status_word),
    .slot_free        (slot_free),
    .slot_loading     (slot_loading),
    .slot_loaded      (slot_loaded),
    .slot_malformed   (slot_malformed),
    .slot_decoding    (slot_decoding),
    .slot_decoded     (slot_decoded),
    .slot_draining    (slot_draining)
  );

  // Decode core
  logic         read_enable;
  logic [1:0]   read_slot;
  logic [1:0]   read_bank;
  logic [5:0]   read_address;
  logic [255:0] read_data;
  logic         write_enable;
  logic [1:0]   write_slot;
  logic [1:0]   write_bank;
  logic [5:0]   write_address;
  logic [255:0] write_data;

  decode_core u_decode_core (
    .clk              (clk),
    .rst              (rst),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .slot_loaded      (slot_loaded),
    .slot_malformed   (slot_malformed),
    .slot_config      (slot_config),
    .decode_begin     (decode_begin),
    .decode_end       (decode_end),
    .decode_slot      (decode_slot),
    .decode_converged (decode_converged),
    .decode_passes    (decode_passes),
    .decode_flips     (decode_flips),
    .read_enable      (read_enable),
    .read_slot        (read_slot),
    .read_bank        (read_bank),
    .read_address     (read_address),
    .read_data        (read_data),
    .write_enable     (write_enable),
    .write_slot       (write_slot),
    .write_bank       (write_bank),
    .write_address    (write_address),
    .write_data       (write_data)
  );

  // Drain
  logic        drain_read_enable;
  logic [1:0]  drain_read_slot;
  logic [1:0]  drain_read_bank;
  logic [5:0]  drain_read_address;
  logic [63:0] drain_read_data;
  logic        drain_beat_valid;
  logic [63:0] drain_beat_data;
  logic        drain_beat_user;
  logic        drain_beat_last;
  logic        drain_beat_take;

  drain_unit u_drain_unit (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .slot_decoded      (slot_decoded),
    .slot_malformed    (slot_malformed),
    .drain_begin       (drain_begin),
    .drain_begin_slot  (drain_begin_slot),
    .drain_done        (drain_done),
    .drain_done_slot   (drain_done_slot),
    .status_slot       (status_slot),
    .status_word       (status_word),
    .drain_read_enable (drain_read_enable),
    .drain_read_slot   (drain_read_slot),
    .drain_read_bank   (drain_read_bank),
    .drain_read_address (drain_read_address),
    .drain_read_data   (drain_read_data),
    .beat_valid        (drain_beat_valid),
    .beat_data         (drain_beat_data),
    .beat_user         (drain_beat_user),
    .beat_last         (drain_beat_last),
    .beat_take         (drain_beat_take)
  );

  // Egress
  bm_egress u_bm_egress (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .beat_valid     (drain_beat_valid),
    .beat_data      (drain_beat_data),
    .beat_user      (drain_beat_user),
    .beat_last      (drain_beat_last),
    .beat_take      (drain_beat_take),
    .bm_axis_tvalid (bm_axis_tvalid),
    .bm_axis_tready (bm_axis_tready),
    .bm_axis_tdata  (bm_axis_tdata),
    .bm_axis_tuser  (bm_axis_tuser),
    .bm_axis_tlast  (bm_axis_tlast)
  );

  // Bit store
  bit_store u_bit_store (
    .clk                 (clk),
    .rst                 (rst),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .load_read_enable    (load_read_enable),
    .load_read_slot      (load_read_slot),
    .load_read_bank      (load_read_bank),
    .load_read_address   (load_read_address),
    .load_read_data      (load_read_data),
    .load_write_enable   (load_write_enable),
    .load_write_slot     (load_write_slot),
    .load_write_bank     (load_write_bank),
    .load_write_address  (load_write_address),
    .load_write_data     (load_write_data),
    .decode_read_enable  (read_enable),
    .decode_read_slot    (read_slot),
    .decode_read_bank    (read_bank),
    .decode_read_address (read_address),
    .decode_read_data    (read_data),
    .decode_write_enable (write_enable),
    .decode_write_slot   (write_slot),
    .decode_write_bank   (write_bank),
    .decode_write_address (write_address),
    .decode_write_data   (write_data),
    .drain_read_enable   (drain_read_enable),
    .drain_read_slot     (drain_read_slot),
    .drain_read_bank     (drain_read_bank),
    .drain_read_address  (drain_read_address),
    .drain_read_data     (drain_read_data),
    .slot_loading        (slot_loading),
    .slot_loaded         (slot_loaded),
    .slot_decoding       (slot_decoding),
    .slot_draining       (slot_draining)
  );

endmodule
