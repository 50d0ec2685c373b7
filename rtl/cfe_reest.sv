// Decision store and multiplier-free Gram and correlation sums for the re-estimate.
module cfe_reest #(
  parameter int STRIDE = 1,      // 2 for one of a pair of units, which take alternate symbols
  parameter int PARITY = 0       // first symbol
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         abort,
  input  logic         window_start,
  input  logic         dec_we,
  input  logic [5:0]   dec_beat,
  input  logic [15:0]  dec_data,
  input  logic         sweep_start,
  input  logic         sweep_valid,
  input  logic [7:0]   sweep_symbol,
  input  logic [103:0] sweep_y_flat,
  output logic         sweep_done,
  input  logic         reest_rd_sel,
  input  logic [4:0]   reest_rd_index,
  output logic [31:0]  reest_rd_re,
  output logic [31:0]  reest_rd_im,
  output logic [799:0] corr_flat,
  output logic [183:0] gram_flat,
  output logic [7:0]   decision_total
);

  localparam int BEATS = 37;
  localparam int TAPS = 5;
  localparam int BRANCHES = 4;
  localparam logic [7:0] LAST_DECISION = 8'd147;
  localparam logic [7:0] LAST_SAMPLE = 8'(152 - STRIDE + PARITY);
  localparam int GRAM_BITS = 23;         // 148 unit phasors of 2^14
  localparam int CORR_BITS = 20;         // 152 rotated samples below 2^12

  // PREFIX ADDER
  // The correlation and Gram sums close a one-cycle loop, so they take a Kogge-Stone adder with
  // five prefix levels. Synthesis mapped their + to a carry chain of 25 cell levels. A propagate
  // term is formed only where a later level reads it.
  function automatic logic [GRAM_BITS-1:0] prefix_sum(input logic [GRAM_BITS-1:0] a, input logic [GRAM_BITS-1:0] b,
                                                      input logic carry_in);
    logic [GRAM_BITS-1:0] half;
    logic [GRAM_BITS-1:0] generate_bit;
    logic [GRAM_BITS-1:0] propagate_bit;
    half = a ^ b;
    generate_bit = a & b;
    generate_bit[0] = generate_bit[0] | (half[0] & carry_in);
    propagate_bit = half;

    for (int d = 1; d < GRAM_BITS; d *= 2) begin
      for (int i = GRAM_BITS - 1; i >= d; i--) begin
        generate_bit[i] = generate_bit[i] | (propagate_bit[i] & generate_bit[i - d]);
        if (i >= 2 * d)
          propagate_bit[i] = propagate_bit[i] & propagate_bit[i - d];
      end
    end

    return half ^ {generate_bit[GRAM_BITS-2:0], carry_in};
  endfunction

  // CONTROL
  // Sums are not cleared at sweep_start. The first symbol of a sweep adds to
  // zero instead, which saves a clear on every accumulator bit.
  logic       sweep_active;
  logic       fresh;
  logic       capture;
  logic       rotate_active;
  logic [1:0] rotate_branch;
  logic       rotate_last;
  logic       rotate_first;
  logic       sum_active;
  logic       sum_last;
  logic       sum_first;
  logic       gram_update;

  assign capture = sweep_valid && sweep_active;
  assign gram_update = rotate_active && (rotate_branch == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      fresh <= 1'b0;
      rotate_active <= 1'b0;
      rotate_branch <= 2'd0;
      rotate_last <= 1'b0;
      rotate_first <= 1'b0;
      sum_active <= 1'b0;
      sum_last <= 1'b0;
      sum_first <= 1'b0;
      sweep_done <= 1'b0;
    end else begin
      sweep_done <= 1'b0;
      if (abort) begin
        sweep_active <= 1'b0;
        rotate_active <= 1'b0;
        sum_active <= 1'b0;
        sum_last <= 1'b0;
      end else begin
        if (sweep_start) begin
          sweep_active <= 1'b1;
          fresh <= 1'b1;
        end

        // one branch per cycle after each captured symbol
        if (capture) begin
          rotate_active <= 1'b1;
          rotate_branch <= 2'd0;
          rotate_last <= (sweep_symbol == LAST_SAMPLE);
          rotate_first <= fresh;
          fresh <= 1'b0;
        end else if (rotate_active) begin
          rotate_branch <= rotate_branch + 2'd1;
          if (rotate_branch == 2'd3)
            rotate_active <= 1'b0;
        end

        sum_active <= rotate_active;
        sum_first <= rotate_first;
        sum_last <= rotate_active && rotate_last && (rotate_branch == 2'd3);

        if (sum_last) begin
          sweep_active <= 1'b0;
          sweep_done <= 1'b1;
        end
      end
    end
  end

  // Symbols come at most one every four cycles, one branch per cycle
  always_ff @(posedge clk) begin
    if (rst_n && capture)
      assert (!rotate_active || rotate_branch == 2'd3)
        else $error("sweep symbol arrived while the previous one was still in rotation");
  end

  // CLOCK GATES
  // Each register group has its own gate, so that none needs a hold mux.
  logic capture_clk;
  logic rotate_clk;
  logic gram_clk;
  logic sum_clk;

  cfe_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  cfe_clock_gate u_rotate_gate (
    .clk       (clk),
    .enable    (rotate_active),
    .test_mode (test_mode),
    .gated_clk (rotate_clk)
  );

  cfe_clock_gate u_gram_gate (
    .clk       (clk),
    .enable    (gram_update),
    .test_mode (test_mode),
    .gated_clk (gram_clk)
  );

  cfe_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (sum_active),
    .test_mode (test_mode),
    .gated_clk (sum_clk)
  );

  // DECISION STORE
  logic [BEATS-1:0][15:0] beat_data;
  logic [BEATS-1:0] beat_present;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      beat_present <= '0;
    else if (window_start)
      beat_present <= '0;
    else if (dec_we && dec_beat < 6'(BEATS))
      beat_present[dec_beat] <= 1'b1;
  end

  for (genvar b = 0; b < BEATS; b++) begin : gen_beat
    logic beat_clk;
    logic [15:0] data;

    cfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (dec_we && dec_beat == 6'(b)),
      .test_mode (test_mode),
      .gated_clk (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      data <= dec_data;
    end

    assign beat_data[b] = data;
  end

  // DECISION HISTORY
  // Entry l holds the decision of symbol n - l for the symbol n in flight. Symbols
  // come STRIDE apart, and each capture looks up the STRIDE newest entries.
  logic [7:0]  previous_symbol;
  logic [3:0]  symbol_decision;
  logic        symbol_present;
  logic [3:0]  previous_decision;
  logic        previous_present;
  logic [3:0]  history [TAPS];
  logic [TAPS-1:0] history_present;

  assign previous_symbol = sweep_symbol - 8'd1;

  // Selects here are AND-OR trees on decoded indices, which map to fewer cells than
  // indexed reads. Beats from 37 on read zero, and symbol 255 (before symbol 0) is absent.
  function automatic logic [4:0] decision_of(input logic [7:0] symbol, input logic [BEATS-1:0][15:0] data,
                                             input logic [BEATS-1:0] present);
    logic [15:0] word;
    word = '0;
    for (int b = 0; b < BEATS; b++)
      word |= data[b] & {16{symbol[7:2] == 6'(b)}};
    decision_of = {(symbol <= LAST_DECISION) && present[symbol[7:2]], word[4 * symbol[1:0] +: 4]};
  endfunction

  assign {symbol_present, symbol_decision} = decision_of(sweep_symbol, beat_data, beat_present);
  assign {previous_present, previous_decision} = decision_of(previous_symbol, beat_data, beat_present);

  // The first symbol of a sweep has no predecessors but those it looks up
  always_ff @(posedge capture_clk) begin
    history[0] <= symbol_decision;
    history_present[0] <= symbol_present;
    if (STRIDE == 2) begin
      history[1] <= previous_decision;
      history_present[1] <= previous_present;
    end
    for (int l = STRIDE; l < TAPS; l++) begin
      history[l] <= history[l - STRIDE];
      history_present[l] <= history_present[l - STRIDE] && !fresh;
    end
  end

  // GRAM SUMS
  // G is Toeplitz here because every decision outside 0..147 is absent and
  // the sample range 0..151 covers all five taps, so G[l][m] depends on m - l
  // only. Lag 0 is a count of present decisions.
  function automatic logic [31:0] unit_phasor(input logic [3:0] index);
    logic signed [15:0] fine_re;
    logic signed [15:0] fine_im;
    case (index[1:0])
      2'd0: begin fine_re = 16'sd16384; fine_im = 16'sd0; end
      2'd1: begin fine_re = 16'sd15137; fine_im = 16'sd6270; end
      2'd2: begin fine_re = 16'sd11585; fine_im = 16'sd11585; end
      default: begin fine_re = 16'sd6270; fine_im = 16'sd15137; end
    endcase
    case (index[3:2])
      2'd0: unit_phasor = {fine_re, fine_im};
      2'd1: unit_phasor = {-fine_im, fine_re};
      2'd2: unit_phasor = {-fine_re, -fine_im};
      default: unit_phasor = {fine_im, -fine_re};
    endcase
  endfunction

  // Ring position k holds lag k between symbols. The ring turns once per
  // branch, so branch b finds lag b + 1 at the head and adds it at the tail.
  // An abort may leave the ring turned, which is harmless because the first
  // symbol of the next sweep rewrites every position.
  logic signed [GRAM_BITS-1:0] gram_re [1:TAPS-1];
  logic signed [GRAM_BITS-1:0] gram_im [1:TAPS-1];
  logic [7:0]  decision_count;
  logic [2:0]  lag_index;
  logic        lag_present;
  logic [31:0] lag_term;
  logic signed [GRAM_BITS-1:0] lag_re;
  logic signed [GRAM_BITS-1:0] lag_im;

  assign lag_index = 3'(rotate_branch) + 3'd1;
  assign lag_present = history_present[0] && history_present[lag_index];
  assign lag_term = unit_phasor(history[lag_index] - history[0]);
  assign lag_re = lag_present ? GRAM_BITS'($signed(lag_term[31:16])) : '0;
  assign lag_im = lag_present ? GRAM_BITS'($signed(lag_term[15:0])) : '0;

  always_ff @(posedge gram_clk) begin
    decision_count <= (rotate_first ? 8'd0 : decision_count) + 8'(history_present[0]);
  end

  always_ff @(posedge rotate_clk) begin
    for (int k = 1; k < TAPS - 1; k++) begin
      gram_re[k] <= gram_re[k + 1];
      gram_im[k] <= gram_im[k + 1];
    end
    gram_re[TAPS-1] <= prefix_sum(rotate_first ? '0 : gram_re[1], lag_re, 1'b0);
    gram_im[TAPS-1] <= prefix_sum(rotate_first ? '0 : gram_im[1], lag_im, 1'b0);
  end

  // TAP SELECTION
  // Held from branch 0 on, since the next symbol may refill the history
  // while the last branch of this one is still being summed.
  logic [3:0]      tap_index [TAPS];
  logic [TAPS-1:0] tap_present;

  always_ff @(posedge gram_clk) begin
    for (int l = 0; l < TAPS; l++) begin
      tap_index[l] <= 4'd0 - history[l];
      tap_present[l] <= history_present[l];
    end
  end

  // FINE ROTATIONS
  // The rotations by 0, pi/8, pi/4 and 3pi/8 of the current branch serve all
  // five taps. Each tap then picks one and adds its quarter turn.
  // The branch being rotated sits in its own register, loaded one cycle
  // ahead, which keeps the branch select out of the rotation path. Branch b
  // is taken from the port b cycles after the capture. The whitening unit
  // rewrites it on the same edge at the earliest, when it derotates branch b
  // of the next symbol four cycles after this one, so no copy is held here.
  logic signed [12:0] branch_re;
  logic signed [12:0] branch_im;
  logic [2:0][13:0]   rotated_re;
  logic [2:0][13:0]   rotated_im;
  logic signed [12:0] fine_re [4];   // |y| stays below 2898 through every rotation
  logic signed [12:0] fine_im [4];

  logic branch_clk;

  cfe_clock_gate u_branch_gate (
    .clk       (clk),
    .enable    (capture || (rotate_active && rotate_branch != 2'd3)),
    .test_mode (test_mode),
    .gated_clk (branch_clk)
  );

  logic [1:0] next_branch;

  assign next_branch = capture ? 2'd0 : rotate_branch + 2'd1;

  logic signed [12:0] sweep_re;
  logic signed [12:0] sweep_im;
  logic signed [13:0] branch_difference;
  logic signed [13:0] branch_sum;

  always_comb begin
    sweep_re = '0;
    sweep_im = '0;
    for (int b = 0; b < BRANCHES; b++) begin
      sweep_re |= sweep_y_flat[26 * b + 13 +: 13] & {13{next_branch == 2'(b)}};
      sweep_im |= sweep_y_flat[26 * b +: 13] & {13{next_branch == 2'(b)}};
    end
  end

  // the pi/4 rotation multiplies these, so they are formed here, off the rotation path
  always_ff @(posedge branch_clk) begin
    branch_re <= sweep_re;
    branch_im <= sweep_im;
    branch_difference <= 14'(sweep_re) - 14'(sweep_im);
    branch_sum <= 14'(sweep_re) + 14'(sweep_im);
  end

  for (genvar b = 1; b < BRANCHES; b++) begin : gen_branch_check
    always_ff @(posedge clk) begin
      if (rst_n && !abort && rotate_active && rotate_branch == 2'(b - 1))
        assert (sweep_y_flat[26 * b +: 26] == $past(sweep_y_flat[26 * b +: 26], b))
          else $error("sweep branch %0d changed before it was rotated", b);
    end
  end

  // A 12-bit sample derotates to a magnitude of at most 2897.1
  always_ff @(posedge clk) begin
    if (rst_n && rotate_active)
      assert (int'(branch_re) * int'(branch_re) + int'(branch_im) * int'(branch_im) < 8398404)
        else $error("sweep sample (%0d, %0d) not below 2898", branch_re, branch_im);
    if (rst_n && rotate_active)
      assert (branch_difference == 14'(branch_re) - 14'(branch_im) && branch_sum == 14'(branch_re) + 14'(branch_im))
        else $error("sweep sample sum or difference out of step");
  end

  cfe_rotate #(
    .WIDTH (13),
    .COUNT (3)
  ) u_rotate (
    .value_re         (branch_re),
    .value_im         (branch_im),
    .value_difference (branch_difference),
    .value_sum        (branch_sum),
    .index            ({4'd3, 4'd2, 4'd1}),
    .rotated_re       (rotated_re),
    .rotated_im       (rotated_im)
  );

  always_ff @(posedge rotate_clk) begin
    fine_re[0] <= branch_re;
    fine_im[0] <= branch_im;
    for (int f = 1; f < 4; f++) begin
      fine_re[f] <= 13'(rotated_re[f - 1]);
      fine_im[f] <= 13'(rotated_im[f - 1]);
    end
  end

  // CORRELATION RINGS
  // Ring l holds C[b][l] for the four branches and turns once per branch, so
  // the branch being summed is at the head and all are home after a symbol.
  logic signed [CORR_BITS-1:0] corr_re [TAPS][BRANCHES];
  logic signed [CORR_BITS-1:0] corr_im [TAPS][BRANCHES];
  logic signed [CORR_BITS-1:0] head_re [TAPS];
  logic signed [CORR_BITS-1:0] head_im [TAPS];
  logic signed [CORR_BITS-1:0] next_re [TAPS];
  logic signed [CORR_BITS-1:0] next_im [TAPS];
  logic signed [12:0] chosen_re [TAPS];
  logic signed [12:0] chosen_im [TAPS];
  logic signed [12:0] term_re [TAPS];
  logic signed [12:0] term_im [TAPS];
  logic signed [CORR_BITS-1:0] addend_re [TAPS];
  logic signed [CORR_BITS-1:0] addend_im [TAPS];
  logic negate_re [TAPS];
  logic negate_im [TAPS];

  // A quarter turn q maps (x, y) to (x, y), (-y, x), (-x, -y) or (y, -x)
  always_comb begin
    for (int l = 0; l < TAPS; l++) begin
      chosen_re[l] = '0;
      chosen_im[l] = '0;
      for (int f = 0; f < 4; f++) begin
        chosen_re[l] |= fine_re[f] & {13{tap_index[l][1:0] == 2'(f)}};
        chosen_im[l] |= fine_im[f] & {13{tap_index[l][1:0] == 2'(f)}};
      end
      term_re[l] = tap_index[l][2] ? chosen_im[l] : chosen_re[l];
      term_im[l] = tap_index[l][2] ? chosen_re[l] : chosen_im[l];
      negate_re[l] = tap_index[l][3] ^ tap_index[l][2];
      negate_im[l] = tap_index[l][3];
      head_re[l] = sum_first ? '0 : corr_re[l][0];
      head_im[l] = sum_first ? '0 : corr_im[l][0];
      addend_re[l] = tap_present[l] ? CORR_BITS'(term_re[l]) ^ {CORR_BITS{negate_re[l]}} : '0;
      addend_im[l] = tap_present[l] ? CORR_BITS'(term_im[l]) ^ {CORR_BITS{negate_im[l]}} : '0;
      next_re[l] = CORR_BITS'(prefix_sum(GRAM_BITS'(head_re[l]), GRAM_BITS'(addend_re[l]),
                                         tap_present[l] && negate_re[l]));
      next_im[l] = CORR_BITS'(prefix_sum(GRAM_BITS'(head_im[l]), GRAM_BITS'(addend_im[l]),
                                         tap_present[l] && negate_im[l]));
    end
  end

  always_ff @(posedge sum_clk) begin
    for (int l = 0; l < TAPS; l++) begin
      for (int b = 0; b < BRANCHES - 1; b++) begin
        corr_re[l][b] <= corr_re[l][b + 1];
        corr_im[l][b] <= corr_im[l][b + 1];
      end
      corr_re[l][BRANCHES - 1] <= next_re[l];
      corr_im[l][BRANCHES - 1] <= next_im[l];
    end
  end

  // READ PORT
  // Correlation word i is C[i / 5][i mod 5], and a correlation index from 20 on
  // reads zero. Gram word i is lag i, i - 5, i - 9 or i - 12, with the decision
  // count at lag 0 and at every index from 14 on. The port is an AND-OR tree on a
  // one-hot decode of the index, and the sign extension follows the selection.
  function automatic logic [2:0] gram_lag(input logic [4:0] index);
    if (index < 5'd5)
      return 3'(index);
    else if (index < 5'd9)
      return 3'(index - 5'd5);
    else if (index < 5'd12)
      return 3'(index - 5'd9);
    else if (index < 5'd14)
      return 3'(index - 5'd12);
    else
      return 3'd0;
  endfunction

  logic [BRANCHES*TAPS-1:0]    corr_pick;
  logic [TAPS-1:0]             gram_pick;
  logic signed [CORR_BITS-1:0] corr_read_re;
  logic signed [CORR_BITS-1:0] corr_read_im;
  logic signed [GRAM_BITS-1:0] gram_read_re;
  logic signed [GRAM_BITS-1:0] gram_read_im;

  always_comb begin
    corr_pick = '0;
    gram_pick = '0;
    if (reest_rd_sel) begin
      for (int i = 0; i < BRANCHES * TAPS; i++)
        corr_pick[i] = (reest_rd_index == 5'(i));
    end else begin
      for (int i = 0; i < 32; i++)
        if (reest_rd_index == 5'(i))
          gram_pick[gram_lag(5'(i))] = 1'b1;
    end

    corr_read_re = '0;
    corr_read_im = '0;
    for (int b = 0; b < BRANCHES; b++) begin
      for (int l = 0; l < TAPS; l++) begin
        corr_read_re |= corr_re[l][b] & {CORR_BITS{corr_pick[TAPS * b + l]}};
        corr_read_im |= corr_im[l][b] & {CORR_BITS{corr_pick[TAPS * b + l]}};
      end
    end

    gram_read_re = GRAM_BITS'({decision_count, 14'd0}) & {GRAM_BITS{gram_pick[0]}};
    gram_read_im = '0;
    for (int k = 1; k < TAPS; k++) begin
      gram_read_re |= gram_re[k] & {GRAM_BITS{gram_pick[k]}};
      gram_read_im |= gram_im[k] & {GRAM_BITS{gram_pick[k]}};
    end
  end

  assign reest_rd_re = 32'(corr_read_re) | 32'(gram_read_re);
  assign reest_rd_im = 32'(corr_read_im) | 32'(gram_read_im);

  // SUMS
  // Every sum in read-port order, for the merge of a pair of units
  always_comb begin
    for (int b = 0; b < BRANCHES; b++)
      for (int l = 0; l < TAPS; l++)
        corr_flat[2 * CORR_BITS * (TAPS * b + l) +: 2 * CORR_BITS] = {corr_re[l][b], corr_im[l][b]};
    for (int k = 1; k < TAPS; k++)
      gram_flat[2 * GRAM_BITS * (k - 1) +: 2 * GRAM_BITS] = {gram_re[k], gram_im[k]};
  end

  assign decision_total = decision_count;

endmodule
