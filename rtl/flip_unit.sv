// Metric, flip decision and update of the 32 lanes of one block column
// Stage B takes each lane's four checks from R1, forms the excluded minimums and signed terms, and adds them in
// parallel as the metric and as the metric plus the threshold step, each by a two-level carry-save tree and one
// prefix adder, with the step entering through a registered table of group 3's term plus step. The trees read
// their own copy of the checks, which loads only in flip passes, so they stay still through an initializing sweep.
// Stage C indexes the threshold vector with the metric plus step, flips, and updates the bit and its four checks.
// It also keeps the pass's largest metric as a thermometer code, which sets the next pass's threshold vector when
// the pass's last column leaves stage C.
module flip_unit (
  input  logic         a_clk,
  input  logic         b_clk,
  input  logic         c_clk,
  input  logic         metric_a_clk,
  input  logic         metric_b_clk,
  input  logic [639:0] rotated_state,
  input  logic [3:0]   first,
  input  logic [63:0]  metric_magnitude,
  input  logic [127:0] column_bits,
  input  logic         pass_one,
  input  logic [2:0]   threshold_step,
  input  logic         flip_enable,
  input  logic         init,
  input  logic         sweep_end,
  input  logic [1:0]   flip_magnitude,
  input  logic [4:0]   first_threshold,
  output logic [639:0] update_state,
  output logic [127:0] update_bits,
  output logic [31:0]  flips,
  output logic         row_write
);

  localparam int LANES = ldpc_code_pkg::LANES;
  localparam int GROUPS = ldpc_code_pkg::GROUPS;
  localparam int ROW_BITS = 160;
  localparam int LEVELS = 25;

  // Metric values are kept biased by 12, so 0..24 stands for -12..12
  localparam int BIAS = 12;

  // The fresh state of a block row that the sweep touches for the first time
  localparam logic [4:0] FRESH_CHECK = 5'b0_11_11;

  function automatic logic [3:0] insert(input logic [1:0] min1, input logic [1:0] min2, input logic [1:0] magnitude);
    if (magnitude < min1) begin
      insert = {magnitude, min1};
    end else if (magnitude < min2) begin
      insert = {min1, magnitude};
    end else begin
      insert = {min1, min2};
    end
  endfunction

  function automatic logic [3:0] replace(input logic [1:0] min1, input logic [1:0] min2, input logic [1:0] old,
                                         input logic [1:0] magnitude);
    logic [1:0] kept;
    kept = (old == min1) ? min2 : min1;
    replace = insert(kept, min2, magnitude);
  endfunction

  // Signed term plus 3, the excluded minimum or its negative by the syndrome
  function automatic logic [4:0] signed_term(input logic syndrome, input logic [1:0] excluded);
    signed_term[0] = ~excluded[0];
    signed_term[1] = syndrome ? ~(excluded[1] ^ excluded[0]) : ~excluded[1];
    signed_term[2] = syndrome & (excluded[1] | excluded[0]);
    signed_term[4:3] = 2'b00;
  endfunction

  // One carry-save level as {carry, sum}
  // The carry out of bit 4 is dropped, because no total reaches 32.
  function automatic logic [9:0] compress(input logic [4:0] a, input logic [4:0] b, input logic [4:0] c);
    logic [3:0] majority;
    majority = (a[3:0] & b[3:0]) | (a[3:0] & c[3:0]) | (b[3:0] & c[3:0]);
    compress = {majority, 1'b0, a ^ b ^ c};
  endfunction

  // Five-bit prefix adder, carries from two levels of generate and propagate spans
  function automatic logic [4:0] prefix_add(input logic [4:0] a, input logic [4:0] b);
    logic [4:0] generate_one;
    logic [4:0] propagate_one;
    logic [4:0] generate_two;
    logic [4:0] propagate_two;
    logic [3:0] generate_four;
    generate_one = a & b;
    propagate_one = a ^ b;
    generate_two[0] = generate_one[0];
    propagate_two[0] = propagate_one[0];
    for (int i = 1; i < 5; i++) begin
      generate_two[i] = generate_one[i] | (propagate_one[i] & generate_one[i-1]);
      propagate_two[i] = propagate_one[i] & propagate_one[i-1];
    end
    generate_four[1:0] = generate_two[1:0];
    for (int i = 2; i < 4; i++) begin
      generate_four[i] = generate_two[i] | (propagate_two[i] & generate_two[i-2]);
    end
    prefix_add = propagate_one ^ {generate_four, 1'b0};
  endfunction

  // Term plus step for each {syndrome, excluded minimum}, registered with the column's checks
  logic [4:0] step_operand;
  logic [4:0] stepped_terms_next [8];

  assign step_operand = pass_one ? 5'd0 : {2'b00, threshold_step};

  always_comb begin
    for (int value = 0; value < 8; value++) begin
      stepped_terms_next[value] = signed_term(value[2], value[1:0]) + step_operand;
    end
  end

  // R1
  logic [639:0] r1_state;
  logic [3:0]   r1_first;
  logic [639:0] r1_metric_state;
  logic [4:0]   stepped_terms [8];

  always_ff @(posedge a_clk) begin
    r1_state <= rotated_state;
    r1_first <= first;
  end

  // Metric operands, loaded only by pass columns
  always_ff @(posedge metric_a_clk) begin
    r1_metric_state <= rotated_state;
    stepped_terms <= stepped_terms_next;
  end

  // Stage B
  logic [4:0]   metric [LANES];
  logic [4:0]   metric_step [LANES];
  logic [639:0] entry_state;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic [4:0] term [GROUPS];
      logic [4:0] stepped_term;
      logic [9:0] level_one;
      logic [9:0] level_two;
      logic [9:0] level_stepped;
      logic [1:0] magnitude;
      magnitude = {metric_magnitude[LANES+k], metric_magnitude[k]};

      // Signed terms, both candidates formed while the magnitude is compared with min1
      for (int g = 0; g < GROUPS; g++) begin
        logic       syndrome;
        logic [1:0] min1;
        logic [1:0] min2;
        logic       excludes_min1;
        syndrome = r1_metric_state[ROW_BITS*g + 5*k + 4];
        min1 = r1_metric_state[ROW_BITS*g + 5*k + 2 +: 2];
        min2 = r1_metric_state[ROW_BITS*g + 5*k +: 2];
        excludes_min1 = magnitude == min1;
        term[g] = excludes_min1 ? signed_term(syndrome, min2) : signed_term(syndrome, min1);
        if (g == GROUPS - 1) begin
          stepped_term = excludes_min1 ? stepped_terms[{syndrome, min2}] : stepped_terms[{syndrome, min1}];
        end
      end

      // Carry-save trees
      level_one = compress(term[0], term[1], term[2]);
      level_two = compress(level_one[4:0], level_one[9:5], term[3]);
      level_stepped = compress(level_one[4:0], level_one[9:5], stepped_term);

      metric[k] = prefix_add(level_two[4:0], level_two[9:5]);
      metric_step[k] = prefix_add(level_stepped[4:0], level_stepped[9:5]);
    end
  end

  // First touch of a block row in the initializing sweep
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int k = 0; k < LANES; k++) begin
        entry_state[ROW_BITS*g + 5*k +: 5] = r1_first[g] ? FRESH_CHECK : r1_state[ROW_BITS*g + 5*k +: 5];
      end
    end
  end

  // R2
  logic [639:0] r2_state;
  logic [127:0] r2_bits;
  logic [4:0]   r2_metric [LANES];
  logic [4:0]   r2_metric_step [LANES];

  always_ff @(posedge b_clk) begin
    r2_state <= entry_state;
    r2_bits <= column_bits;
  end

  always_ff @(posedge metric_b_clk) begin
    r2_metric <= metric;
    r2_metric_step <= metric_step;
  end

  // Stage C
  logic [LEVELS-1:0] threshold;
  logic [LEVELS-1:0] running;
  logic [31:0]       threshold_vector;
  logic [LANES-1:0]  flip;
  logic [639:0]      state_next;
  logic [127:0]      bits_next;
  logic [LEVELS-1:0] column_levels;
  logic [LEVELS-1:0] pass_levels;
  logic [LEVELS-1:0] first_vector;
  logic [LEVELS-1:0] pass_vector;

  // Metric plus step at or above 25 always meets the threshold of a later pass
  assign threshold_vector = {{(32-LEVELS){1'b1}}, threshold};

  always_comb begin
    column_levels = '0;
    for (int k = 0; k < LANES; k++) begin
      logic       hard;
      logic [1:0] magnitude;
      logic       unsatisfied;
      unsatisfied = 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        unsatisfied |= r2_state[ROW_BITS*g + 5*k + 4];
      end
      hard = r2_bits[k];
      magnitude = {r2_bits[96+k], r2_bits[64+k]};

      // Flip decision and bit state
      flip[k] = flip_enable & unsatisfied & threshold_vector[r2_metric_step[k]];
      bits_next[k] = hard ^ flip[k];
      bits_next[32+k] = r2_bits[32+k];
      bits_next[64+k] = flip[k] ? flip_magnitude[0] : magnitude[0];
      bits_next[96+k] = flip[k] ? flip_magnitude[1] : magnitude[1];

      // Check update
      for (int g = 0; g < GROUPS; g++) begin
        logic       syndrome;
        logic [1:0] min1;
        logic [1:0] min2;
        logic [3:0] minimums;
        syndrome = r2_state[ROW_BITS*g + 5*k + 4];
        min1 = r2_state[ROW_BITS*g + 5*k + 2 +: 2];
        min2 = r2_state[ROW_BITS*g + 5*k +: 2];
        if (init) begin
          minimums = insert(min1, min2, magnitude);
        end else if (flip[k]) begin
          minimums = replace(min1, min2, magnitude, flip_magnitude);
        end else begin
          minimums = {min1, min2};
        end
        state_next[ROW_BITS*g + 5*k + 4] = syndrome ^ (init ? hard : flip[k]);
        state_next[ROW_BITS*g + 5*k +: 4] = minimums;
      end

      // Largest metric among bits with an unsatisfied check
      for (int i = 0; i < LEVELS; i++) begin
        column_levels[i] |= flip_enable & unsatisfied & (r2_metric[k] >= 5'(i));
      end
    end
  end

  // Threshold vectors, with bit x set where a metric plus step of x flips
  assign pass_levels = running | column_levels;

  always_comb begin
    for (int x = 0; x < LEVELS; x++) begin
      first_vector[x] = 6'(x + 16 - BIAS) >= {1'b0, ~first_threshold[4], first_threshold[3:0]};
      pass_vector[x] = (x == LEVELS - 1) ? 1'b1 : ~pass_levels[(x + 1) % LEVELS];
    end
  end

  always_ff @(posedge c_clk) begin
    if (sweep_end) begin
      running <= '0;
      threshold <= init ? first_vector : pass_vector;
    end else begin
      running <= pass_levels;
    end
  end

  // R3
  always_ff @(posedge c_clk) begin
    update_state <= state_next;
    update_bits <= bits_next;
    flips <= flip;
    row_write <= init | (|flip);
  end

endmodule
