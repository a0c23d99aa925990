// Shift simulation through every scan chain of a netlist
module scan_shift_tb;

  localparam int CHAINS = 40;
  localparam int PATTERN = 32;
  // 0011 four times, then a lone one
  localparam bit [0:PATTERN-1] FLUSH = 32'b0011_0011_0011_0011_0000_0001_0000_0000;

  logic clk = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;
  logic ch_axis_tready;
  logic bm_axis_tvalid;
  logic [63:0] bm_axis_tdata;
  logic bm_axis_tuser;
  logic bm_axis_tlast;

  ldpc_decoder dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ch_axis_tvalid (1'b0),
    .ch_axis_tready (ch_axis_tready),
    .ch_axis_tdata  (32'h0),
    .ch_axis_tuser  (2'h0),
    .ch_axis_tlast  (1'b0),
    .bm_axis_tvalid (bm_axis_tvalid),
    .bm_axis_tready (1'b0),
    .bm_axis_tdata  (bm_axis_tdata),
    .bm_axis_tuser  (bm_axis_tuser),
    .bm_axis_tlast  (bm_axis_tlast)
  );

  // Shift clock, 100 MHz
  always #5ns clk = ~clk;

  // Chain table: length, intact, parity
  logic [19:0] chain_table [CHAINS];
  int length [CHAINS];
  bit parity [CHAINS];
  int errors [CHAINS];
  int longest = 0;
  int failed = 0;

  initial begin
    string path;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "SCAN FAIL no +chains table given");
    for (int i = 0; i < CHAINS; i++) chain_table[i] = 'x;
    $readmemh(path, chain_table);
    for (int i = 0; i < CHAINS; i++) begin
      if ($isunknown(chain_table[i])) $fatal(1, "SCAN FAIL chain %0d missing from %s", i, path);
      length[i] = int'(chain_table[i][19:2]);
      parity[i] = chain_table[i][0];
      if (!chain_table[i][1]) $display("SCAN chain %0d is not intact in the netlist", i);
      if (length[i] > longest) longest = length[i];
    end

    // The value taken at edge m leaves chain i after edge m + length - 1, inverted by its parity.
    for (int edge_number = 0; edge_number < longest + PATTERN; edge_number++) begin
      scan_in = {CHAINS{edge_number < PATTERN ? FLUSH[edge_number % PATTERN] : 1'b0}};
      @(posedge clk);
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        automatic int position = edge_number + 1 - length[i];
        if (length[i] > 0 && position >= 0 && position < PATTERN && scan_out[i] !== (FLUSH[position] ^ parity[i])) begin
          if (errors[i] < 4)
            $display("SCAN chain %0d bit %0d of the pattern: scan_out=%b, expected %b after %0d flops", i, position,
                     scan_out[i], FLUSH[position] ^ parity[i], length[i]);
          errors[i]++;
        end
      end
    end

    for (int i = 0; i < CHAINS; i++) begin
      if (errors[i] > 0 || length[i] == 0 || !chain_table[i][1]) begin
        $display("SCAN chain %0d failed: %0d of %0d pattern bits wrong, %0d flops", i, errors[i], PATTERN, length[i]);
        failed++;
      end
    end
    if (failed > 0) $fatal(1, "SCAN FAIL %0d of %0d chains", failed, CHAINS);
    $display("SCAN PASS %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, longest + PATTERN);
    $finish;
  end

endmodule
