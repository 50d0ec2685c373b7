// One offset-search lane: derotation, training correlation, channel and residual metric.
module cfe_lane (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_mode,
    input  logic               enable,           // datapath clock
    input  logic               abort,
    input  logic        [5:0]  hypothesis,

    // phasor steering, four cycles ahead of the sample it serves
    input  logic               phase_load,
    input  logic               phase_advance,
    input  logic               phase_odd,        // odd sample phase at a load, half step at an advance

    // operation broadcast
    input  logic               op_sample,
    input  logic               op_mac,
    input  logic               op_metric,
    input  logic               op_first,         // first sample of a branch, first product of a row
    input  logic               op_last,          // last product of a row
    input  logic               op_round_first,   // first sample of the round
    input  logic               op_round_last,    // last metric term of the round
    input  logic        [2:0]  op_column,
    input  logic        [31:0] op_data,          // sample {I, Q} in [23:0] or inverse Gram entry {re, im}
    input  logic        [19:0] rotate_index,     // tap t at [4t+3:4t], four cycles after its sample

    output logic               metric_valid,
    output logic signed [39:0] metric,
    output logic               result_valid,
    output logic signed [16:0] result_c_re,
    output logic signed [16:0] result_c_im,
    output logic signed [17:0] result_h_re,       // derotated sample in stage 3 while no result is valid
    output logic signed [17:0] result_h_im
);

  localparam int TAPS = 5;

  logic gated_clk;

  cfe_clock_gate u_gate (
      .clk      (clk),
      .enable   (enable),
      .test_mode(test_mode),
      .gated_clk(gated_clk)
  );

  // OPERATION PIPELINE
  // Stage 1 multiplies, 2 sums, 3 rotates or accumulates the row, 4 updates the state.
  logic [4:1] stage_sample;
  logic [4:1] stage_mac;
  logic [4:1] stage_metric;
  logic [4:1] stage_first;
  logic [4:1] stage_last;
  logic [4:1] stage_round_first;
  logic [4:1] stage_round_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_sample <= '0;
      stage_mac <= '0;
      stage_metric <= '0;
      stage_first <= '0;
      stage_last <= '0;
      stage_round_first <= '0;
      stage_round_last <= '0;
      metric_valid <= 1'b0;
      result_valid <= 1'b0;
    end else if (abort) begin
      stage_sample <= '0;
      stage_mac <= '0;
      stage_metric <= '0;
      metric_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      stage_sample <= {stage_sample[3:1], op_sample};
      stage_mac <= {stage_mac[3:1], op_mac};
      stage_metric <= {stage_metric[3:1], op_metric};
      stage_first <= {stage_first[3:1], op_first};
      stage_last <= {stage_last[3:1], op_last};
      stage_round_first <= {stage_round_first[3:1], op_round_first};
      stage_round_last <= {stage_round_last[3:1], op_round_last};
      metric_valid <= stage_metric[4] & stage_round_last[4];
      result_valid <= stage_mac[4] & stage_last[4];
    end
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

  cfe_phasor u_phasor (
      .clk       (gated_clk),
      .load      (phase_load),
      .load_phase(start_phase),
      .advance   (phase_advance),
      .step      (phase_odd ? half_step : half_step << 1),
      .cos_value (cos_value),
      .sin_value (sin_value)
  );

  // OPERAND SELECT
  // Complex products use three multipliers: with k0 = c (a + b), k1 = a (d - c),
  // k2 = b (c + d), (a + jb)(c + jd) = (k0 - k2) + j (k0 + k1).
  logic signed [16:0] corr_re [TAPS];   // 22 terms of at most 2897
  logic signed [16:0] corr_im [TAPS];
  logic signed [16:0] keep_re;
  logic signed [16:0] keep_im;
  logic signed [17:0] h_re;
  logic signed [17:0] h_im;
  logic signed [16:0] column_re;
  logic signed [16:0] column_im;
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [15:0] gram_re;
  logic signed [15:0] gram_im;
  logic signed [16:0] operand_a [3];
  logic signed [17:0] operand_b [3];

  assign column_re = corr_re[op_column];
  assign column_im = corr_im[op_column];
  assign sample_i = op_data[23:12];
  assign sample_q = op_data[11:0];
  assign gram_re = op_data[31:16];
  assign gram_im = op_data[15:0];

  // product: g c with g the inverse Gram entry and c the correlation of the column
  // sample: (I + jQ)(cos - j sin)
  // metric: Re(conj(c) h) of the row just solved, on the first and last multipliers
  always_ff @(posedge gated_clk) begin
    operand_a[0] <= column_re;
    operand_b[0] <= 18'(gram_re) + 18'(gram_im);
    operand_a[1] <= 17'(gram_re);
    operand_b[1] <= 18'(column_im) - 18'(column_re);
    operand_a[2] <= 17'(gram_im);
    operand_b[2] <= 18'(column_re) + 18'(column_im);
    if (op_sample) begin
      operand_a[0] <= 17'(cos_value);
      operand_b[0] <= 18'(sample_i) + 18'(sample_q);
      operand_a[1] <= 17'(sample_i);
      operand_b[1] <= -18'(sin_value) - 18'(cos_value);
      operand_a[2] <= 17'(sample_q);
      operand_b[2] <= 18'(cos_value) - 18'(sin_value);
    end
    if (op_metric) begin
      operand_a[0] <= keep_re;
      operand_b[0] <= h_re;
      operand_a[2] <= keep_im;
      operand_b[2] <= h_im;
    end
  end

  // the correlation of the diagonal column is kept for the metric and the result
  always_ff @(posedge gated_clk) begin
    if (op_mac && op_last) begin
      keep_re <= column_re;
      keep_im <= column_im;
    end
  end

  // MULTIPLY
  // Radix-4 Booth product. Each row is |digit| x, inverted when the digit is negative
  // with the missing one added at the row's bit 0. The row's sign bit is complemented
  // and the sum of the 2^18 offsets this leaves is taken off at the end.
  function automatic logic [34:0] booth_product(input logic signed [16:0] a, input logic signed [17:0] b);
    logic [18:0] window;
    logic [2:0]  digit;
    logic        negative;
    logic [18:0] row;
    logic [34:0] total;
    window = {b, 1'b0};
    total = '0;
    for (int i = 0; i < 9; i++) begin
      digit = window[2*i +: 3];
      negative = digit[2] && (digit != 3'b111);
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: row = 19'(a);
        3'b011, 3'b100: row = 19'(a) << 1;
        default: row = '0;
      endcase
      row = row ^ {19{negative}};
      total = total + (35'({~row[18], row[17:0]}) << (2 * i)) + (35'(negative) << (2 * i));
    end
    return total - (35'h15555 << 18);
  endfunction

  logic signed [34:0] product [3];

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 3; i++) begin
      product[i] <= booth_product(operand_a[i], operand_b[i]);
    end
  end

  // SUMS
  // Derotation adds the rounding constant here, so its result is a plain bit slice.
  logic signed [35:0] product_wide [3];
  logic               flip_last;
  logic        [35:0] round_constant;
  logic signed [35:0] sum_re;
  logic signed [35:0] sum_im;

  for (genvar i = 0; i < 3; i++) begin : gen_wide
    assign product_wide[i] = 36'(product[i]);
  end

  assign flip_last = !stage_metric[2];
  assign round_constant = stage_sample[2] ? 36'd8192 : 36'd0;

  always_ff @(posedge gated_clk) begin
    sum_re <= product_wide[0] + (product_wide[2] ^ {36{flip_last}}) + round_constant + 36'(flip_last);
    sum_im <= product_wide[0] + product_wide[1] + round_constant;
  end

  // FINE ROTATIONS AND SQUARES
  // Every rotation by k pi/8 is a quarter turn of one of these four rounded values,
  // so the taps only select and negate them in the next stage.
  // A negative value is squared through its complement, (~x + 1)^2 = (~x)^2 + 2 ~x + 1,
  // and each cross term of the array appears once, doubled. The window keeps |x| below 2^12.
  function automatic logic [23:0] square(input logic signed [12:0] value);
    logic [11:0] folded;
    logic [23:0] total;
    folded = value[11:0] ^ {12{value[12]}};
    total = value[12] ? 24'({folded, 1'b1}) : 24'd0;
    for (int i = 0; i < 12; i++) begin
      total = total + (folded[i] ? (((24'(folded) >> (i + 1)) << (2 * i + 2)) | (24'd1 << (2 * i))) : 24'd0);
    end
    return total;
  endfunction

  logic signed [12:0]   derotated_re;
  logic signed [12:0]   derotated_im;
  logic [2:0][13:0]     rotated_re;
  logic [2:0][13:0]     rotated_im;
  logic signed [13:0]   fine_re [4];
  logic signed [13:0]   fine_im [4];
  logic        [23:0]   square_re;
  logic        [23:0]   square_im;

  assign derotated_re = sum_re[26:14];
  assign derotated_im = sum_im[26:14];

  cfe_rotate #(
      .WIDTH(13),
      .COUNT(3)
  ) u_rotate (
      .value_re  (derotated_re),
      .value_im  (derotated_im),
      .index     ({4'd3, 4'd2, 4'd1}),
      .rotated_re(rotated_re),
      .rotated_im(rotated_im)
  );

  always_ff @(posedge gated_clk) begin
    fine_re[0] <= 14'(derotated_re);
    fine_im[0] <= 14'(derotated_im);
    for (int f = 1; f < 4; f++) begin
      fine_re[f] <= $signed(rotated_re[f-1]);
      fine_im[f] <= $signed(rotated_im[f-1]);
    end
    square_re <= square(derotated_re);
    square_im <= square(derotated_im);
  end

  // TAP TERMS
  // Quarter turns swap and negate. The negation is left to the correlation adder as
  // an inverted operand and a carry in.
  logic [TAPS-1:0][3:0] tap_index;
  logic signed [13:0]   picked_re [TAPS];
  logic signed [13:0]   picked_im [TAPS];
  logic [TAPS-1:0]      negate_re;
  logic [TAPS-1:0]      negate_im;

  assign tap_index = rotate_index;

  for (genvar t = 0; t < TAPS; t++) begin : gen_tap
    assign picked_re[t] = tap_index[t][2] ? fine_im[tap_index[t][1:0]] : fine_re[tap_index[t][1:0]];
    assign picked_im[t] = tap_index[t][2] ? fine_re[tap_index[t][1:0]] : fine_im[tap_index[t][1:0]];
    assign negate_re[t] = tap_index[t][2] ^ tap_index[t][3];
    assign negate_im[t] = tap_index[t][3];
  end

  // ROW ACCUMULATOR
  // Starting the row at 2^13 turns the final shift into round-half-up.
  logic signed [35:0] acc_re;
  logic signed [35:0] acc_im;

  always_ff @(posedge gated_clk) begin
    if (stage_mac[3]) begin
      acc_re <= (stage_first[3] ? 36'sd8192 : acc_re) + sum_re;
      acc_im <= (stage_first[3] ? 36'sd8192 : acc_im) + sum_im;
    end
  end

  // CHANNEL TAP
  function automatic logic signed [17:0] saturate_tap(input logic signed [35:0] value);
    if (value[35:31] == {5{value[31]}}) begin
      return value[31:14];
    end
    return value[35] ? -18'sd131072 : 18'sd131071;
  endfunction

  always_ff @(posedge gated_clk) begin
    if (stage_mac[4] && stage_last[4]) begin
      h_re <= saturate_tap(acc_re);
      h_im <= saturate_tap(acc_im);
    end
  end

  // CORRELATION
  always_ff @(posedge gated_clk) begin
    if (stage_sample[4]) begin
      for (int t = 0; t < TAPS; t++) begin
        corr_re[t] <= (stage_first[4] ? 17'sd0 : corr_re[t]) + (17'(picked_re[t]) ^ {17{negate_re[t]}}) + 17'(negate_re[t]);
        corr_im[t] <= (stage_first[4] ? 17'sd0 : corr_im[t]) + (17'(picked_im[t]) ^ {17{negate_im[t]}}) + 17'(negate_im[t]);
      end
    end
  end

  // METRIC
  // 16 times the energy less Re(conj(c) h); samples add in stage 4, metric terms subtract in stage 3.
  logic signed [39:0] metric_acc;
  logic        [39:0] energy_part;
  logic        [39:0] explained_part;

  assign energy_part = stage_sample[4] ? ({12'd0, square_re, 4'd0} + {12'd0, square_im, 4'd0}) : 40'd0;
  assign explained_part = stage_metric[3] ? 40'(sum_re) : 40'd0;

  always_ff @(posedge gated_clk) begin
    if (stage_sample[4] || stage_metric[3]) begin
      metric_acc <= ((stage_sample[4] && stage_round_first[4]) ? 40'sd0 : metric_acc) + energy_part - explained_part;
    end
    if (stage_metric[4] && stage_round_last[4]) begin
      metric <= metric_acc;
    end
  end

  // RESULT
  assign result_c_re = keep_re;
  assign result_c_im = keep_im;
  // The search reads the derotated window of the winner here during its window pass.
  assign result_h_re = result_valid ? h_re : 18'(derotated_re);
  assign result_h_im = result_valid ? h_im : 18'(derotated_im);

endmodule
