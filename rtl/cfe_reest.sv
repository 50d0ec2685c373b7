// Decision store and multiplier-free Gram and correlation sums for the re-estimate.
module cfe_reest (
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
  output logic [31:0]  reest_rd_im
);

  localparam int BEATS = 37;
  localparam int TAPS = 5;
  localparam int BRANCHES = 4;
  localparam logic [7:0] LAST_DECISION = 8'd147;
  localparam logic [7:0] LAST_SAMPLE = 8'd151;
  localparam int GRAM_BITS = 23;         // 148 unit phasors of 2^14
  localparam int CORR_BITS = 20;         // 152 rotated samples below 2^12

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
  // Entry l holds the decision of symbol n - l for the symbol n in flight.
  logic [5:0]  symbol_beat;
  logic [15:0] symbol_beat_data;
  logic [3:0]  symbol_decision;
  logic        symbol_present;
  logic [3:0]  history [TAPS];
  logic [TAPS-1:0] history_present;

  assign symbol_beat = sweep_symbol[7:2];
  assign symbol_beat_data = (symbol_beat < 6'(BEATS)) ? beat_data[symbol_beat] : 16'd0;
  assign symbol_decision = symbol_beat_data[4 * sweep_symbol[1:0] +: 4];
  assign symbol_present = (sweep_symbol <= LAST_DECISION) && beat_present[symbol_beat];

  // The first symbol of a sweep has no predecessors
  always_ff @(posedge capture_clk) begin
    history[0] <= symbol_decision;
    history_present[0] <= symbol_present;
    for (int l = 1; l < TAPS; l++) begin
      history[l] <= history[l - 1];
      history_present[l] <= history_present[l - 1] && !fresh;
    end
  end

  // SAMPLE CAPTURE
  // Branch 0 goes straight to the rotation register below.
  logic signed [12:0] sample_re [1:BRANCHES-1];
  logic signed [12:0] sample_im [1:BRANCHES-1];

  always_ff @(posedge capture_clk) begin
    for (int b = 1; b < BRANCHES; b++) begin
      sample_re[b] <= sweep_y_flat[26 * b + 13 +: 13];
      sample_im[b] <= sweep_y_flat[26 * b +: 13];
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
    gram_re[TAPS-1] <= (rotate_first ? '0 : gram_re[1]) + lag_re;
    gram_im[TAPS-1] <= (rotate_first ? '0 : gram_im[1]) + lag_im;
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
  // ahead, which keeps the branch select out of the rotation path.
  logic signed [12:0] branch_re;
  logic signed [12:0] branch_im;
  logic [2:0][13:0]   rotated_re;
  logic [2:0][13:0]   rotated_im;
  logic signed [13:0] fine_re [4];
  logic signed [13:0] fine_im [4];

  logic branch_clk;

  cfe_clock_gate u_branch_gate (
    .clk       (clk),
    .enable    (capture || (rotate_active && rotate_branch != 2'd3)),
    .test_mode (test_mode),
    .gated_clk (branch_clk)
  );

  always_ff @(posedge branch_clk) begin
    if (capture) begin
      branch_re <= sweep_y_flat[13 +: 13];
      branch_im <= sweep_y_flat[0 +: 13];
    end else begin
      branch_re <= sample_re[rotate_branch + 2'd1];
      branch_im <= sample_im[rotate_branch + 2'd1];
    end
  end

  cfe_rotate #(
    .WIDTH (13),
    .COUNT (3)
  ) u_rotate (
    .value_re   (branch_re),
    .value_im   (branch_im),
    .index      ({4'd3, 4'd2, 4'd1}),
    .rotated_re (rotated_re),
    .rotated_im (rotated_im)
  );

  always_ff @(posedge rotate_clk) begin
    fine_re[0] <= 14'(branch_re);
    fine_im[0] <= 14'(branch_im);
    for (int f = 1; f < 4; f++) begin
      fine_re[f] <= $signed(rotated_re[f - 1]);
      fine_im[f] <= $signed(rotated_im[f - 1]);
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
  logic signed [13:0] chosen_re [TAPS];
  logic signed [13:0] chosen_im [TAPS];
  logic signed [13:0] term_re [TAPS];
  logic signed [13:0] term_im [TAPS];
  logic signed [CORR_BITS-1:0] addend_re [TAPS];
  logic signed [CORR_BITS-1:0] addend_im [TAPS];
  logic negate_re [TAPS];
  logic negate_im [TAPS];

  // A quarter turn q maps (x, y) to (x, y), (-y, x), (-x, -y) or (y, -x)
  always_comb begin
    for (int l = 0; l < TAPS; l++) begin
      chosen_re[l] = fine_re[tap_index[l][1:0]];
      chosen_im[l] = fine_im[tap_index[l][1:0]];
      term_re[l] = tap_index[l][2] ? chosen_im[l] : chosen_re[l];
      term_im[l] = tap_index[l][2] ? chosen_re[l] : chosen_im[l];
      negate_re[l] = tap_index[l][3] ^ tap_index[l][2];
      negate_im[l] = tap_index[l][3];
      head_re[l] = sum_first ? '0 : corr_re[l][0];
      head_im[l] = sum_first ? '0 : corr_im[l][0];
      addend_re[l] = tap_present[l] ? CORR_BITS'(term_re[l]) ^ {CORR_BITS{negate_re[l]}} : '0;
      addend_im[l] = tap_present[l] ? CORR_BITS'(term_im[l]) ^ {CORR_BITS{negate_im[l]}} : '0;
      next_re[l] = head_re[l] + addend_re[l] + CORR_BITS'(tap_present[l] && negate_re[l]);
      next_im[l] = head_im[l] + addend_im[l] + CORR_BITS'(tap_present[l] && negate_im[l]);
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
  // Each index is resolved to its word at elaboration, so the port is a
  // plain multiplexer on the index.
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

  function automatic logic [4:0] corr_entry(input logic [4:0] index);
    logic [1:0] branch;
    logic [2:0] tap;
    if (index < 5'd5) begin
      branch = 2'd0;
      tap = 3'(index);
    end else if (index < 5'd10) begin
      branch = 2'd1;
      tap = 3'(index - 5'd5);
    end else if (index < 5'd15) begin
      branch = 2'd2;
      tap = 3'(index - 5'd10);
    end else begin
      branch = 2'd3;
      tap = 3'(index - 5'd15);
    end
    return {branch, tap};
  endfunction

  logic [31:0][31:0] corr_word_re;
  logic [31:0][31:0] corr_word_im;
  logic [31:0][31:0] gram_word_re;
  logic [31:0][31:0] gram_word_im;

  for (genvar i = 0; i < 32; i++) begin : gen_word
    localparam logic [2:0] LAG = gram_lag(5'(i));
    localparam logic [4:0] ENTRY = corr_entry(5'(i));  // {branch, tap}

    if (ENTRY[2:0] < 3'(TAPS)) begin : gen_corr
      assign corr_word_re[i] = 32'(corr_re[ENTRY[2:0]][ENTRY[4:3]]);
      assign corr_word_im[i] = 32'(corr_im[ENTRY[2:0]][ENTRY[4:3]]);
    end else begin : gen_none
      assign corr_word_re[i] = '0;
      assign corr_word_im[i] = '0;
    end

    if (LAG == 3'd0) begin : gen_count
      assign gram_word_re[i] = {10'd0, decision_count, 14'd0};
      assign gram_word_im[i] = '0;
    end else begin : gen_lag
      assign gram_word_re[i] = 32'(gram_re[LAG]);
      assign gram_word_im[i] = 32'(gram_im[LAG]);
    end
  end

  assign reest_rd_re = reest_rd_sel ? corr_word_re[reest_rd_index] : gram_word_re[reest_rd_index];
  assign reest_rd_im = reest_rd_sel ? corr_word_im[reest_rd_index] : gram_word_im[reest_rd_index];

endmodule
