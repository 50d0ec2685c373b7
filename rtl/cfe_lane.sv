// One offset-search lane: derotation, training correlation, channel and residual metric.
module cfe_lane (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_mode,
    input  logic               enable,           // datapath clock
    input  logic               abort,
    input  logic        [5:0]  hypothesis,

    // phasor steering, two cycles ahead of the sample it serves
    input  logic               phase_load,
    input  logic               phase_advance,
    input  logic               phase_odd,        // odd sample phase at a load, half step at an advance

    // operation broadcast
    input  logic               op_sample,
    input  logic               op_mac,
    input  logic               op_metric,        // with op_first, adds the held energy instead
    input  logic               op_first,         // sample: first of a branch; mac: first of a row
    input  logic               op_last,          // mac: diagonal product, last of a row
    input  logic               op_round_first,   // sample: restarts the energy; metric: restarts the metric
    input  logic               op_round_last,    // metric: metric complete
    input  logic        [2:0]  op_column,
    input  logic        [31:0] op_data,          // sample {I, Q} or inverse Gram entry {re, im}, 16 bits each
    input  logic        [19:0] rotate_index,     // tap t at [4t+3:4t], five and six cycles after its sample

    output logic               metric_valid,
    output logic signed [39:0] metric,
    output logic               result_valid,
    output logic signed [16:0] result_c_re,
    output logic signed [16:0] result_c_im,
    output logic signed [17:0] result_h_re,      // derotated sample in stage 3 while no result is valid
    output logic signed [17:0] result_h_im
);

  localparam int TAPS = 5;

  // OPERATION DECODE
  // op_first without mac or metric hands the finished correlations to the solve, so the
  // first sample of a branch does it for the branch before. Samples must be two cycles
  // apart for the correlation, energy and rotation stages, which run at half rate. Closer
  // samples still derotate correctly, which the window pass of the search relies on.
  logic is_metric;
  logic is_fold;
  logic is_copy;

  assign is_metric = op_metric && !op_first;
  assign is_fold = op_metric && op_first;
  assign is_copy = op_first && !op_mac && !op_metric;

  logic [6:1] stage_sample;
  logic [6:1] stage_first;
  logic [3:1] stage_mac;
  logic [3:1] stage_last;
  logic [3:1] stage_round_first;
  logic [2:1] stage_round_last;
  logic [2:1] stage_metric;
  logic [2:1] stage_fold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_sample <= '0;
      stage_first <= '0;
      stage_mac <= '0;
      stage_last <= '0;
      stage_round_first <= '0;
      stage_round_last <= '0;
      stage_metric <= '0;
      stage_fold <= '0;
      metric_valid <= 1'b0;
      result_valid <= 1'b0;
    end else if (abort) begin
      stage_sample <= '0;
      stage_mac <= '0;
      stage_metric <= '0;
      stage_fold <= '0;
      metric_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      stage_sample <= {stage_sample[5:1], op_sample};
      stage_first <= {stage_first[5:1], op_first};
      stage_mac <= {stage_mac[2:1], op_mac};
      stage_last <= {stage_last[2:1], op_last};
      stage_round_first <= {stage_round_first[2:1], op_round_first};
      stage_round_last <= {stage_round_last[1], op_round_last};
      stage_metric <= {stage_metric[1], is_metric};
      stage_fold <= {stage_fold[1], is_fold};
      metric_valid <= stage_metric[2] && stage_round_last[2];
      result_valid <= is_metric;
    end
  end

  // SAMPLE SPACING
  // A sample one cycle after another spoils the correlation and energy terms of the one
  // before. The window pass takes only the derotated values, so it may do that, but a
  // solve or a fold must never read spoiled terms. A lane that is not enabled computes
  // nothing that is read.
  logic spoiled;         // since the last energy restart
  logic spoiled_solve;   // correlations in the solve copy

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spoiled <= 1'b0;
      spoiled_solve <= 1'b0;
    end else begin
      if (op_sample && stage_sample[1]) begin
        spoiled <= 1'b1;
      end else if (op_sample && op_round_first) begin
        spoiled <= 1'b0;
      end
      if (is_copy) begin
        spoiled_solve <= spoiled;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && enable && (op_mac || is_metric))
      assert (!spoiled_solve)
        else $error("lane solve reads correlations of samples closer than two cycles");
    if (rst_n && enable && is_fold)
      assert (!spoiled)
        else $error("lane energy holds squares of samples closer than two cycles");
  end

  // CLOCK GATES
  // Register groups that load on some cycles only get their own gate instead of an
  // enable multiplexer per bit.
  localparam int PIPE = 0;
  localparam int KEEP = 1;
  localparam int SOLVE = 2;
  localparam int WINDOW = 3;
  localparam int ROW = 4;
  localparam int TOTAL = 5;
  localparam int TAP = 6;
  localparam int HOLD = 7;
  localparam int FINE = 8;
  localparam int ENERGY = 9;
  localparam int HALF = 10;
  localparam int LATE = 11;
  localparam int GROUPS = 12;

  logic [GROUPS-1:0] group_enable;
  logic [GROUPS-1:0] group_clk;

  assign group_enable[PIPE] = enable;
  assign group_enable[KEEP] = enable && op_mac && op_last;
  assign group_enable[SOLVE] = enable && is_copy;
  assign group_enable[WINDOW] = enable && stage_sample[2];
  assign group_enable[HALF] = enable && (stage_sample[2] || stage_sample[3]);
  assign group_enable[ROW] = enable && stage_mac[2];
  assign group_enable[TOTAL] = enable && (stage_metric[2] || stage_fold[2]);
  assign group_enable[TAP] = enable && stage_mac[3] && stage_last[3];
  assign group_enable[HOLD] = enable && stage_sample[3];
  assign group_enable[FINE] = enable && stage_sample[4];
  assign group_enable[LATE] = enable && stage_sample[5];
  assign group_enable[ENERGY] = enable && (stage_sample[3] || stage_sample[4]);

  for (genvar g = 0; g < GROUPS; g++) begin : gen_gate
    cfe_clock_gate u_gate (
        .clk      (clk),
        .enable   (group_enable[g]),
        .test_mode(test_mode),
        .gated_clk(group_clk[g])
    );
  end

  // PHASOR
  // The window starts at symbol 65, so its phase is 12 (k - 32) (130 + p).
  logic signed [5:0]  detune;
  logic        [15:0] detune_wide;
  logic        [15:0] half_step;
  logic        [15:0] window_phase;
  logic        [15:0] start_phase;
  logic signed [15:0] cos_value;
  logic signed [15:0] sin_value;

  assign detune = {~hypothesis[5], hypothesis[4:0]};
  assign detune_wide = 16'(detune);
  assign half_step = (detune_wide << 3) + (detune_wide << 2);
  assign window_phase = (detune_wide << 10) + (detune_wide << 9) + (detune_wide << 4) + (detune_wide << 3);
  assign start_phase = window_phase + (phase_odd ? half_step : 16'd0);

  cfe_phasor #(
      .LATENCY(1)
  ) u_phasor (
      .clk       (group_clk[PIPE]),
      .load      (phase_load),
      .load_phase(start_phase),
      .advance   (phase_advance),
      .step      (phase_odd ? half_step : half_step << 1),
      .cos_value (cos_value),
      .sin_value (sin_value)
  );

  // PREFIX ADDER
  // Synthesis maps every + to a Kogge-Stone adder. Paths with time to spare call this
  // Brent-Kung adder instead, which has about half the prefix cells for a few more levels.
  function automatic logic [39:0] prefix_sum(input logic [39:0] a, input logic [39:0] b, input logic carry_in);
    logic [39:0] half;
    logic [39:0] generate_bit;
    logic [39:0] propagate_bit;
    half = a ^ b;
    generate_bit = a & b;
    generate_bit[0] = generate_bit[0] | (half[0] & carry_in);
    propagate_bit = half;

    for (int d = 1; d < 40; d *= 2) begin
      for (int i = 2 * d - 1; i < 40; i += 2 * d) begin
        generate_bit[i] = generate_bit[i] | (propagate_bit[i] & generate_bit[i - d]);
        propagate_bit[i] = propagate_bit[i] & propagate_bit[i - d];
      end
    end

    for (int d = 16; d >= 1; d /= 2) begin
      for (int i = 3 * d - 1; i < 40; i += 2 * d) begin
        generate_bit[i] = generate_bit[i] | (propagate_bit[i] & generate_bit[i - d]);
        propagate_bit[i] = propagate_bit[i] & propagate_bit[i - d];
      end
    end

    return half ^ {generate_bit[38:0], carry_in};
  endfunction

  // OPERAND SELECT
  // Complex products use three multipliers: with k0 = c (a + b), k1 = a (d - c),
  // k2 = b (c + d), (a + jb)(c + jd) = (k0 - k2) + j (k0 + k1).
  logic signed [16:0] corr_re [TAPS];     // 22 terms of at most 2897
  logic signed [16:0] corr_im [TAPS];
  logic signed [16:0] solve_re [TAPS];    // correlations of the branch being solved
  logic signed [16:0] solve_im [TAPS];
  logic signed [16:0] keep_re;
  logic signed [16:0] keep_im;
  logic signed [17:0] h_re;
  logic signed [17:0] h_im;
  logic signed [16:0] column_re;
  logic signed [16:0] column_im;
  logic signed [15:0] upper;
  logic signed [15:0] lower;
  logic signed [16:0] first_term;
  logic signed [16:0] second_term;
  logic signed [17:0] term_sum;
  logic signed [17:0] term_difference;
  logic signed [16:0] operand_a0;
  logic signed [17:0] operand_b0;
  logic signed [15:0] operand_a1;
  logic signed [17:0] operand_b1;
  logic signed [16:0] operand_a2;
  logic signed [17:0] operand_b2;

  // The column and tap picks are AND-OR trees on decoded selects, which map to fewer
  // cells than indexed reads.
  always_comb begin
    column_re = '0;
    column_im = '0;
    for (int t = 0; t < TAPS; t++) begin
      column_re |= solve_re[t] & {17{op_column == 3'(t)}};
      column_im |= solve_im[t] & {17{op_column == 3'(t)}};
    end
  end

  assign upper = op_data[31:16];
  assign lower = op_data[15:0];

  // A sample and a product share the pre-adders: (c, d) is (cos, -sin) or (c_re, c_im),
  // and -sin is ~sin with the missing one as carry in.
  assign first_term = op_sample ? 17'(cos_value) : column_re;
  assign second_term = op_sample ? ~17'(sin_value) : column_im;
  assign term_sum = 18'(first_term) + 18'(second_term) + 18'(op_sample);
  assign term_difference = 18'(second_term) - 18'(first_term) + 18'(op_sample);

  // sample: (I + jQ)(cos - j sin); product: g c with g the inverse Gram entry and c the
  // correlation of the column; metric: Re(conj(c) h) of the row just solved, on the
  // first and last multipliers; energy: no product on the last multiplier
  always_ff @(posedge group_clk[PIPE]) begin
    operand_a1 <= upper;
    operand_b1 <= term_difference;
    if (op_metric) begin
      operand_a0 <= keep_re;
      operand_b0 <= h_re;
      operand_a2 <= op_first ? 17'sd0 : keep_im;
      operand_b2 <= h_im;
    end else begin
      operand_a0 <= first_term;
      operand_b0 <= 18'(prefix_sum(40'(18'(upper)), 40'(18'(lower)), 1'b0));
      operand_a2 <= 17'(lower);
      operand_b2 <= term_sum;
    end
  end

  // the diagonal column is kept for the metric term and the result
  always_ff @(posedge group_clk[KEEP]) begin
    keep_re <= column_re;
    keep_im <= column_im;
  end

  always_ff @(posedge group_clk[SOLVE]) begin
    solve_re <= corr_re;
    solve_im <= corr_im;
  end

  // MULTIPLY
  // Radix-4 Booth rows, each |digit| x and inverted when the digit is negative. The
  // missing one of a negative row is placed two columns below the next row, and the
  // offsets of the complemented sign bits are folded into constant ones at each row's
  // top, so only the last row's missing one needs a row of its own. The rows are 40
  // bits wide, so the sum and carry rows add up to the sign-extended product.
  localparam int ROWS = 10;

  function automatic logic [ROWS-1:0][39:0] booth_rows_wide(input logic signed [16:0] a, input logic signed [17:0] b);
    logic [18:0]           window;
    logic [2:0]            digit;
    logic                  negative;
    logic                  carry;
    logic [17:0]           row;
    logic [ROWS-1:0][39:0] rows;
    window = {b, 1'b0};
    carry = 1'b0;
    for (int i = 0; i < 9; i++) begin
      digit = window[2*i +: 3];
      negative = digit[2] && (digit != 3'b111);
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: row = 18'(a);
        3'b011, 3'b100: row = 18'(a) << 1;
        default: row = '0;
      endcase
      row = row ^ {18{negative}};
      if (i == 0) begin
        rows[i] = 40'({~row[17], row[17], row[17:0]});
      end else begin
        rows[i] = 40'({1'b1, ~row[17], row[16:0], 1'b0, carry}) << (2 * i - 2);
      end
      carry = negative;
    end
    rows[8][39:35] = '1;
    rows[9] = 40'(carry) << 16;
    return rows;
  endfunction

  function automatic logic [ROWS-1:0][39:0] booth_rows_narrow(input logic signed [15:0] a, input logic signed [17:0] b);
    logic [18:0]           window;
    logic [2:0]            digit;
    logic                  negative;
    logic                  carry;
    logic [16:0]           row;
    logic [ROWS-1:0][39:0] rows;
    window = {b, 1'b0};
    carry = 1'b0;
    for (int i = 0; i < 9; i++) begin
      digit = window[2*i +: 3];
      negative = digit[2] && (digit != 3'b111);
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: row = 17'(a);
        3'b011, 3'b100: row = 17'(a) << 1;
        default: row = '0;
      endcase
      row = row ^ {17{negative}};
      if (i == 0) begin
        rows[i] = 40'({~row[16], row[16], row[16:0]});
      end else begin
        rows[i] = 40'({1'b1, ~row[16], row[15:0], 1'b0, carry}) << (2 * i - 2);
      end
      carry = negative;
    end
    rows[8][39:34] = '1;
    rows[9] = 40'(carry) << 16;
    return rows;
  endfunction

  function automatic logic [1:0][39:0] full_add(input logic [39:0] x, input logic [39:0] y, input logic [39:0] z);
    return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
  endfunction

  // CARRY-SAVE TREE
  // Five full-adder levels take the ten rows down to a sum row and a carry row. The
  // carry-propagate addition is left to the sum stage, where it merges with the adders
  // already there, so the multiply stage has no carry chain at all.
  function automatic logic [1:0][39:0] reduce(input logic [ROWS-1:0][39:0] rows);
    logic [2:0][1:0][39:0] first;
    logic [1:0][1:0][39:0] second;
    logic [1:0][39:0]      third;
    logic [1:0][39:0]      fourth;
    for (int g = 0; g < 3; g++) begin
      first[g] = full_add(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end
    second[0] = full_add(first[0][0], first[0][1], first[1][0]);
    second[1] = full_add(first[1][1], first[2][0], first[2][1]);
    third = full_add(second[0][0], second[0][1], second[1][0]);
    fourth = full_add(third[0], third[1], second[1][1]);
    return full_add(fourth[0], fourth[1], rows[9]);
  endfunction

  logic [1:0][39:0] narrow_rows;
  logic [1:0][39:0] wide_rows0;
  logic [1:0][39:0] wide_rows2;
  logic [1:0][39:0] product0;   // {carry, sum}
  logic [1:0][35:0] product1;
  logic [1:0][39:0] product2;   // complemented, as the sum stage only subtracts it
  logic [75:0]      held0;
  logic [70:0]      held1;
  logic [70:0]      held2;

  assign narrow_rows = reduce(booth_rows_narrow(operand_a1, operand_b1));
  assign wide_rows0 = reduce(booth_rows_wide(operand_a0, operand_b0));
  assign wide_rows2 = ~reduce(booth_rows_wide(operand_a2, operand_b2));

  // The sign rows fix some product bits at one for every operand: the top
  // four sum bits of a wide product, the top sum bit of the narrow one, and
  // the low five bits, bit 6 and the top three bits of the complemented carry
  // row. They are not held, because a register with a constant input is
  // removed in synthesis and then has no partner for the equivalence proof.
  always_ff @(posedge group_clk[PIPE]) begin
    held0 <= {wide_rows0[1], wide_rows0[0][35:0]};
    held1 <= {narrow_rows[1][35:0], narrow_rows[0][34:0]};
    held2 <= {wide_rows2[1][36:7], wide_rows2[1][5], wide_rows2[0]};
  end

  assign product0 = {held0[75:36], 4'b1111, held0[35:0]};
  assign product1 = {held1[70:35], 1'b1, held1[34:0]};
  assign product2 = {3'b111, held2[70:41], 1'b1, held2[40], 5'b11111, held2[39:0]};

  always_ff @(posedge group_clk[PIPE]) begin
    if (rst_n && (stage_sample[1] || stage_mac[1] || stage_metric[1])) begin
      assert (wide_rows0[0][39:36] == 4'b1111 && narrow_rows[0][35] == 1'b1)
        else $error("product sign bits not one");
      assert (wide_rows2[1][39:37] == 3'b111 && wide_rows2[1][6] == 1'b1 && wide_rows2[1][4:0] == 5'b11111)
        else $error("complemented carry bits not one");
    end
  end

  // SUM STAGE
  // One adder pair serves every operation. Derotation and the first product of a row
  // start from 2^13, so the later shifts are round-half-up bit slices. Metric terms are
  // subtracted from the running total, and the energy enters it in place of a product.
  // The search sends the energy operation after the last square of a round and before
  // the first square of the next.
  logic signed [35:0] acc_re;
  logic signed [35:0] acc_im;
  logic        [30:0] energy;   // 88 squares of at most 2897^2
  logic signed [39:0] total;
  logic signed [39:0] base_re;
  logic signed [35:0] base_im;
  logic signed [39:0] addend;
  logic signed [39:0] addend_carry;
  logic               negate_product;
  logic signed [39:0] sum_re;
  logic signed [35:0] sum_im;
  logic               row_start;

  // The base operand's selects are decoded from the next stage-2 flags into registers of
  // their own, so that the stage-2 flags, which also load the clock-gate enables, stay off
  // the adder's path. An abort clears the sample, mac, metric and fold flags but holds
  // stage_first and stage_round_first, so next_first repeats stage_first[2] in that cycle.
  // A held stage_round_first[1] needs no such care, as it is read only with a metric
  // flag. Each select register holds what its decode of the stage-2 flags gives:
  //   row_start   stage_sample[2] || stage_first[2]
  //   take_acc    stage_mac[2] && !row_start
  //   take_total  !stage_mac[2] && (metric || fold) && !(metric && round first)
  //   base_fixed  take_acc || take_total || (!stage_mac[2] && metric && round first)
  // The base is acc_re, total, 2^13 or (base_fixed alone) zero.
  logic next_sample;
  logic next_first;
  logic next_mac;
  logic next_metric;
  logic next_fold;
  logic take_acc;
  logic take_total;
  logic base_fixed;

  assign next_sample = stage_sample[1] && !abort;
  assign next_first = abort ? stage_first[2] : stage_first[1];
  assign next_mac = stage_mac[1] && !abort;
  assign next_metric = stage_metric[1] && !abort;
  assign next_fold = stage_fold[1] && !abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_start <= 1'b0;
      take_acc <= 1'b0;
      take_total <= 1'b0;
      base_fixed <= 1'b0;
    end else begin
      row_start <= next_sample || next_first;
      take_acc <= next_mac && !(next_sample || next_first);
      take_total <= !next_mac && (next_metric || next_fold) && !(next_metric && stage_round_first[1]);
      base_fixed <= next_mac ? !(next_sample || next_first) : (next_metric || next_fold);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (row_start == (stage_sample[2] || stage_first[2]))
        else $error("row_start register differs from its stage-2 decode");
      assert (take_acc == (stage_mac[2] && !(stage_sample[2] || stage_first[2])))
        else $error("take_acc register differs from its stage-2 decode");
      assert (take_total == (!stage_mac[2] && (stage_metric[2] || stage_fold[2])
                             && !(stage_metric[2] && stage_round_first[2])))
        else $error("take_total register differs from its stage-2 decode");
      assert (base_fixed == (stage_mac[2] ? !(stage_sample[2] || stage_first[2])
                                          : (stage_metric[2] || stage_fold[2])))
        else $error("base_fixed register differs from its stage-2 decode");
    end
  end

  assign negate_product = stage_metric[2];
  assign base_re = ({40{take_acc}} & 40'(acc_re)) | ({40{take_total}} & total) | (40'(!base_fixed) << 13);
  assign base_im = ({36{!row_start}} & acc_im) | (36'(row_start) << 13);
  // A product arrives as sum and carry rows, and its negation is both rows inverted
  // plus two. Together with the negation of a metric term that gives 2 or 4 here.
  assign addend = stage_fold[2] ? 40'({energy, 4'd0}) : (product0[0] ^ {40{negate_product}});
  assign addend_carry = stage_fold[2] ? 40'sd0 : (product0[1] ^ {40{negate_product}});
  assign sum_re = base_re + addend + addend_carry + 40'({negate_product, ~negate_product, 1'b0}) + product2[0] + product2[1];
  assign sum_im = base_im + product0[0][35:0] + product0[1][35:0] + product1[0] + product1[1];

  // A 12-bit sample derotates to a magnitude of at most 2897.1, which keeps every fine
  // rotation inside 13 bits.
  always_ff @(posedge clk) begin
    if (rst_n && enable && stage_sample[2])
      assert (longint'($signed(sum_re[39:14])) ** 2 + longint'($signed(sum_im[35:14])) ** 2 < 64'd8398404)
        else $error("derotated sample (%0d, %0d) not below 2898", $signed(sum_re[39:14]), $signed(sum_im[35:14]));
  end

  logic signed [12:0] window_im;
  logic signed [12:0] half_value;   // real part in stage 3, imaginary part in stage 4

  always_ff @(posedge group_clk[WINDOW]) begin
    window_im <= sum_im[26:14];
  end

  always_ff @(posedge group_clk[HALF]) begin
    half_value <= stage_sample[2] ? sum_re[26:14] : window_im;
  end

  always_ff @(posedge group_clk[ROW]) begin
    acc_re <= sum_re[35:0];
    acc_im <= sum_im;
  end

  always_ff @(posedge group_clk[TOTAL]) begin
    total <= sum_re;
  end

  // CHANNEL TAP
  function automatic logic signed [17:0] saturate_tap(input logic signed [35:0] value);
    if (value[35:31] == {5{value[31]}}) begin
      return value[31:14];
    end
    return value[35] ? -18'sd131072 : 18'sd131071;
  endfunction

  always_ff @(posedge group_clk[TAP]) begin
    h_re <= saturate_tap(acc_re);
    h_im <= saturate_tap(acc_im);
  end

  // FINE ROTATIONS
  // Rotations by pi/8 and 3 pi/8 take three cycles. The products of the real part are
  // resolved first and held, then those of the imaginary part go through the same
  // adders. The real parts of the rotations are formed while the imaginary products are
  // still in carry-save form, and the imaginary parts one cycle later from the two
  // resolved sets. Every held real product carries the rounding half.
  // The pi/4 rotation is (re - im, re + im) times cos pi/4. The pair register takes the
  // difference in stage 3 and the sum in stage 4, and one product with its own rounding
  // half gives the real part in stage 4 and the imaginary part in stage 5.
  // Constants at 2^14 in signed digits: cos pi/8 = 15137 = 2^14 - 2^10 - 2^8 + 2^5 + 1,
  // sin pi/8 = 6270 = 2^13 - 2^11 + 2^7 - 2, cos pi/4 = 11585 = 2^13 + 2^11 + 2^10 + 2^8 + 2^6 + 1.
  // A negative digit enters as the complemented copy, and the ones that complement misses
  // sit in the free low bits of the leading row, so every product is exact. Rows are 40
  // bits for the shared full_add, but only bits 26 and below are read, so synthesis trims
  // the rest.
  localparam logic [39:0] COS_MISSING = 40'(2 ** 10 + 2 ** 8);
  localparam logic [39:0] SIN_MISSING = 40'(2 ** 11 + 2 ** 1);

  function automatic logic [1:0][1:0][39:0] constant_products(input logic signed [12:0] value);
    logic [39:0]           x;
    logic [1:0][39:0]      cos_first;
    logic [1:0][39:0]      cos_second;
    logic [1:0][39:0]      sin_first;
    logic [1:0][1:0][39:0] products;
    x = 40'(value);
    cos_first = full_add((x << 14) | COS_MISSING, ~x << 10, ~x << 8);
    cos_second = full_add(cos_first[0], cos_first[1], x << 5);
    products[0] = full_add(cos_second[0], cos_second[1], x);
    sin_first = full_add((x << 13) | SIN_MISSING, ~x << 11, x << 7);
    products[1] = full_add(sin_first[0], sin_first[1], ~x << 1);
    return products;
  endfunction

  function automatic logic [1:0][39:0] half_product(input logic signed [13:0] value);
    logic [39:0]      x;
    logic [1:0][39:0] half_first;
    logic [1:0][39:0] half_second;
    logic [1:0][39:0] half_third;
    x = 40'(value);
    half_first = full_add(x << 13, x << 11, x << 10);
    half_second = full_add(x << 8, x << 6, x);
    half_third = full_add(half_first[0], half_first[1], half_second[0]);
    return full_add(half_third[0], half_third[1], half_second[1]);
  endfunction

  function automatic logic [26:0] resolve(input logic [1:0][39:0] product, input logic add_half);
    logic [1:0][39:0] rows;
    rows = full_add(product[0], product[1], 40'(add_half) << 13);
    return 27'(prefix_sum(rows[0], rows[1], 1'b0));
  endfunction

  // A subtracted product is both rows complemented, which is short of 2. The free low
  // bit of the carry row and the carry in of the adder take the two ones.
  function automatic logic [12:0] rotated_part(input logic [26:0] held, input logic [1:0][39:0] negated);
    logic [1:0][39:0] rows;
    logic [39:0]      sum;
    rows = full_add(40'(held), negated[0], negated[1]);
    sum = prefix_sum(40'({rows[0][26:0], 1'b1}), 40'({rows[1][26:1], 1'b1, 1'b1}), 1'b0);
    return sum[27:15];
  endfunction

  function automatic logic [12:0] late_part(input logic [26:0] real_product, input logic [26:0] imag_product);
    logic [39:0] sum;
    sum = prefix_sum(40'(real_product), 40'(imag_product), 1'b0);
    return sum[26:14];
  endfunction

  logic [1:0][1:0][39:0] products;   // {cos, sin} of half_value, each {carry, sum}
  logic        [26:0]    resolved_cos;
  logic        [26:0]    resolved_sin;
  logic        [26:0]    resolved_half;
  logic        [26:0]    re_cos;
  logic        [25:0]    re_sin;
  logic        [26:0]    im_cos;
  logic        [25:0]    im_sin;
  logic signed [13:0]    pair;       // re - im in stage 4, re + im in stage 5

  assign products = constant_products(half_value);
  assign resolved_cos = resolve(products[0], stage_sample[3]);
  assign resolved_sin = resolve(products[1], stage_sample[3]);
  assign resolved_half = resolve(half_product(pair), 1'b1);

  logic signed [12:0] unrotated_re;
  logic signed [12:0] unrotated_im;
  logic signed [12:0] fine_re [1:3];   // |y| stays below 2898 through every rotation
  logic signed [12:0] fine_im [1:3];

  // window_im still holds the imaginary part in stage 4
  always_ff @(posedge group_clk[ENERGY]) begin
    pair <= 14'(stage_sample[3] ? half_value : unrotated_re) + (14'(window_im) ^ {14{stage_sample[3]}})
        + 14'(stage_sample[3]);
  end

  // The unrotated real part is only read in stage 5, so it is taken a cycle early.
  always_ff @(posedge group_clk[HOLD]) begin
    unrotated_re <= half_value;
    re_cos <= resolved_cos;
    re_sin <= 26'(resolved_sin);
  end

  always_ff @(posedge group_clk[FINE]) begin
    unrotated_im <= half_value;
    im_cos <= resolved_cos;
    im_sin <= 26'(resolved_sin);
    fine_re[1] <= rotated_part(re_cos, ~products[1]);
    fine_re[2] <= resolved_half[26:14];
    fine_re[3] <= rotated_part(27'(signed'(re_sin)), ~products[0]);
  end

  // The real products are still in place here, as the next sample reloads them at the
  // end of this cycle.
  always_ff @(posedge group_clk[LATE]) begin
    fine_im[1] <= late_part(27'(signed'(re_sin)), im_cos);
    fine_im[2] <= resolved_half[26:14];
    fine_im[3] <= late_part(re_cos, 27'(signed'(im_sin)));
  end

  // ENERGY
  // A negative value is squared through its complement, (~x + 1)^2 = (~x)^2 + 2 ~x + 1,
  // and each cross term of the array appears once, doubled. The window keeps |x| below 2^12.
  // The rows of the square and the running total go through one carry-save tree, so the
  // new total takes a single carry-propagate adder. The square is a 24-bit value: -2^12,
  // whose square wraps to zero there, adds a row that takes 2^24 away again.
  function automatic logic [1:0][30:0] reduce_energy(input logic [14:0][30:0] rows);
    logic [30:0] x;
    logic [30:0] y;
    logic [30:0] z;
    int count;
    int next;
    count = 15;
    while (count > 2) begin
      next = 0;
      for (int i = 0; i + 2 < count; i += 3) begin
        x = rows[i];
        y = rows[i + 1];
        z = rows[i + 2];
        rows[next] = x ^ y ^ z;
        rows[next + 1] = ((x & y) | (x & z) | (y & z)) << 1;
        next += 2;
      end
      for (int i = count - count % 3; i < count; i++) begin
        rows[next] = rows[i];
        next++;
      end
      count = next;
    end
    reduce_energy = {rows[1], rows[0]};
  endfunction

  function automatic logic [30:0] add_square(input logic [30:0] start, input logic signed [12:0] value);
    logic [11:0]       folded;
    logic [14:0][30:0] rows;
    logic [1:0][30:0]  reduced;
    folded = value[11:0] ^ {12{value[12]}};
    for (int i = 0; i < 12; i++)
      rows[i] = folded[i] ? 31'(((24'(folded) >> (i + 1)) << (2 * i + 2)) | (24'd1 << (2 * i))) : 31'd0;
    rows[12] = value[12] ? 31'({folded, 1'b1}) : 31'd0;
    rows[13] = start;
    rows[14] = (value[12] && value[11:0] == 12'd0) ? {7'h7f, 24'd0} : 31'd0;
    reduced = reduce_energy(rows);
    add_square = reduced[0] + reduced[1];
  endfunction

  always_ff @(posedge group_clk[ENERGY]) begin
    energy <= add_square((stage_sample[3] && stage_round_first[3]) ? 31'd0 : energy, half_value);
  end

  // CORRELATION
  // Stage 5 adds the real parts of the fine values, stage 6 the imaginary parts. A quarter
  // turn only decides which accumulator a part goes to and with which sign, so each tap
  // picks one of four parts and writes one of its two accumulators.
  logic                 imag_phase;
  logic                 restart;
  logic signed [12:0]   part [4];
  logic [TAPS-1:0][3:0] tap_index;
  logic [TAPS-1:0]      to_imag;

  // stage_first bits held through an abort are never read here, because the tap registers
  // load only for a sample in stage 5 or 6, and its flag moved down with it.
  assign imag_phase = stage_sample[6];
  assign restart = imag_phase ? stage_first[6] : stage_first[5];
  assign tap_index = rotate_index;

  assign part[0] = imag_phase ? unrotated_im : unrotated_re;

  for (genvar f = 1; f < 4; f++) begin : gen_part
    assign part[f] = imag_phase ? fine_im[f] : fine_re[f];
  end

  for (genvar t = 0; t < TAPS; t++) begin : gen_tap
    logic               negate;
    logic signed [12:0] picked;
    logic signed [16:0] previous;
    logic signed [16:0] tap_sum;
    logic signed [16:0] tap_re;
    logic signed [16:0] tap_im;
    logic               re_clk;
    logic               im_clk;

    assign to_imag[t] = tap_index[t][2] ^ imag_phase;
    assign negate = imag_phase ? (tap_index[t][2] ^ tap_index[t][3]) : tap_index[t][3];

    always_comb begin
      picked = '0;
      for (int f = 0; f < 4; f++)
        picked |= part[f] & {13{tap_index[t][1:0] == 2'(f)}};
    end

    assign previous = restart ? 17'sd0 : (to_imag[t] ? corr_im[t] : corr_re[t]);
    assign tap_sum = 17'(prefix_sum(40'(previous), 40'(17'(picked) ^ {17{negate}}), negate));

    cfe_clock_gate u_re_gate (
        .clk      (clk),
        .enable   (enable && (stage_sample[5] || stage_sample[6]) && !to_imag[t]),
        .test_mode(test_mode),
        .gated_clk(re_clk)
    );

    cfe_clock_gate u_im_gate (
        .clk      (clk),
        .enable   (enable && (stage_sample[5] || stage_sample[6]) && to_imag[t]),
        .test_mode(test_mode),
        .gated_clk(im_clk)
    );

    always_ff @(posedge re_clk) begin
      tap_re <= tap_sum;
    end

    always_ff @(posedge im_clk) begin
      tap_im <= tap_sum;
    end

    assign corr_re[t] = tap_re;
    assign corr_im[t] = tap_im;
  end

  // RESULT
  // The search reads the derotated window of the winner here during its window pass.
  assign metric = total;
  assign result_c_re = keep_re;
  assign result_c_im = keep_im;
  assign result_h_re = result_valid ? h_re : 18'(half_value);
  assign result_h_im = result_valid ? h_im : 18'(window_im);

endmodule
