// Decoder configuration registers, the copy that each slot takes when its codeword opens, and the sequence restart
module decoder_config (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        config_write,
  input  logic [7:0]  config_address,
  input  logic [23:0] config_value,

  input  logic        open_valid,
  input  logic [1:0]  open_slot,

  output logic [41:0] slot_config,
  output logic [71:0] slot_read_table,
  output logic        sequence_restart
);

  localparam logic [7:0] READ_TABLE_ADDRESS = 8'h00;
  localparam logic [7:0] FIRST_THRESHOLD_ADDRESS = 8'h01;
  localparam logic [7:0] THRESHOLD_STEP_ADDRESS = 8'h02;
  localparam logic [7:0] FLIP_MAGNITUDE_ADDRESS = 8'h03;
  localparam logic [7:0] MAX_PASSES_ADDRESS = 8'h04;
  localparam logic [7:0] SEQUENCE_RESTART_ADDRESS = 8'h05;

  // Sequence restart, a write with no stored value
  assign sequence_restart = config_write & config_address == SEQUENCE_RESTART_ADDRESS;

  // Registers in force
  logic [23:0] read_table;
  logic [4:0]  first_threshold;
  logic [2:0]  threshold_step;
  logic [1:0]  flip_magnitude;
  logic [3:0]  max_passes;
  logic        register_clk;

  clock_gate u_register_gate (
    .clk         (clk),
    .enable      (config_write | rst),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (rst) begin
      read_table <= 24'hFAC053;
      first_threshold <= 5'd3;
      threshold_step <= 3'd1;
      flip_magnitude <= 2'd1;
      max_passes <= 4'd2;
    end else begin
      case (config_address)
        READ_TABLE_ADDRESS: read_table <= config_value;
        FIRST_THRESHOLD_ADDRESS: first_threshold <= config_value[4:0];
        THRESHOLD_STEP_ADDRESS: threshold_step <= config_value[2:0];
        FLIP_MAGNITUDE_ADDRESS: flip_magnitude <= config_value[1:0];
        MAX_PASSES_ADDRESS: max_passes <= config_value[3:0];
        default: ;
      endcase
    end
  end

  // Copy per slot
  // The copies need no reset of their own. Reset opens their gates, so they load the register defaults.
  for (genvar s = 0; s < 3; s++) begin : g_slot
    logic [37:0] copy;
    logic        copy_clk;

    clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (open_valid & open_slot == 2'(s) | rst),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      copy <= {read_table, max_passes, flip_magnitude, threshold_step, first_threshold};
    end

    assign slot_config[14*s +: 14] = copy[13:0];
    assign slot_read_table[24*s +: 24] = copy[37:14];
  end

endmodule
