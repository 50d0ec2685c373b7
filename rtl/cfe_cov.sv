// Covariance of the derotated branches over the training window and over symbols 0 to 151.
module cfe_cov (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         abort,
  input  logic         search_start,
  input  logic         sweep_start,
  input  logic         rerun_y_valid,
  input  logic [7:0]   rerun_y_symbol,
  input  logic [103:0] rerun_y_flat,
  input  logic         sweep_valid,
  input  logic [7:0]   sweep_symbol,
  input  logic [103:0] sweep_y_flat,
  output logic         cov_idle,
  input  logic         cov_rd_window,
  input  logic [3:0]   cov_rd_pair,
  output logic [31:0]  cov_rd_re,
  output logic [31:0]  cov_rd_im,
  output logic [639:0] sum_flat,
  output logic         cov_load,
  output logic         cov_multiply,
  output logic [25:0]  cov_pair_first,
  output logic [25:0]  cov_pair_second,
  output logic [25:0]  cov_power,
  output logic [25:0]  cov_cross_left,
  output logic [25:0]  cov_cross_third,
  output logic         cov_cross_negate,
  output logic         cov_sum,
  output logic         cov_sum_first,
  output logic [127:0] cov_bases,
  input  logic [127:0] cov_sums
);

  localparam logic [7:0] WINDOW_FIRST = 8'd65;
  localparam logic [7:0] WINDOW_LAST = 8'd86;
  localparam logic [7:0] LAST_SAMPLE = 8'd151;
  localparam int SUM_BITS = 32;      // 152 symbols below 2^23.1

  // CONTROL
  // One set of sums serves both windows. The training window is summed
  // during the search and read by the training solve before the first sweep
  // restarts the sums for the full burst, so cov_rd_window needs no storage.
  // A restart does not clear the sums: the first symbol adds to zero instead.
  logic       training_take;
  logic       sweep_take;
  logic       capture;
  logic       mac_active;
  logic [1:0] step;
  logic       fresh;
  logic       mac_first;
  logic       operand_active;
  logic       operand_first;
  logic       sum_active;
  logic       sum_first;

  assign training_take = rerun_y_valid && (rerun_y_symbol >= WINDOW_FIRST) && (rerun_y_symbol <= WINDOW_LAST);
  assign sweep_take = sweep_valid && (sweep_symbol <= LAST_SAMPLE);
  assign capture = (training_take || sweep_take) && !abort;
  assign cov_idle = !capture && !mac_active && !operand_active && !sum_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_active <= 1'b0;
      step <= 2'd0;
      fresh <= 1'b0;
      mac_first <= 1'b0;
      operand_active <= 1'b0;
      operand_first <= 1'b0;
      sum_active <= 1'b0;
      sum_first <= 1'b0;
    end else begin
      if (search_start || sweep_start)
        fresh <= 1'b1;
      operand_active <= mac_active && !abort;
      operand_first <= mac_first;
      sum_active <= operand_active && !abort;
      sum_first <= operand_first;
      if (abort) begin
        mac_active <= 1'b0;
      end else if (capture) begin
        mac_active <= 1'b1;
        step <= 2'd0;
        mac_first <= fresh && !(search_start || sweep_start);
        if (!(search_start || sweep_start))
          fresh <= 1'b0;
      end else if (mac_active) begin
        step <= step + 2'd1;
        if (step == 2'd3)
          mac_active <= 1'b0;
      end
    end
  end

  // Each producer sends at most one symbol every four cycles
  always_ff @(posedge clk) begin
    if (rst_n && capture)
      assert (!(training_take && sweep_take) && (!mac_active || step == 2'd3))
        else $error("covariance input faster than one symbol every four cycles");
  end

  // CLOCK GATES
  logic capture_clk;
  logic sum_clk;

  cfe_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  cfe_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (sum_active),
    .test_mode (test_mode),
    .gated_clk (sum_clk)
  );

  // SAMPLE CAPTURE
  logic signed [12:0] sample_re [4];
  logic signed [12:0] sample_im [4];

  always_ff @(posedge capture_clk) begin
    for (int b = 0; b < 4; b++) begin
      sample_re[b] <= sweep_take ? sweep_y_flat[26 * b + 13 +: 13] : rerun_y_flat[26 * b + 13 +: 13];
      sample_im[b] <= sweep_take ? sweep_y_flat[26 * b +: 13] : rerun_y_flat[26 * b +: 13];
    end
  end

  // PAIR SCHEDULE
  // The products and their sums are formed on the whitening units, which are
  // idle while the search reruns its winner and while the sweep streams. Unit P
  // forms the cross pairs (0,1) (0,2) (0,3) (1,2), one per step. Unit Q forms
  // the real and then the imaginary part of (1,3) and of (2,3). Unit D forms
  // |x_b|^2 of branch b in step b. The samples are selected one cycle ahead
  // of the products and go out as {re, im}.
  logic [1:0] p_first;
  logic [1:0] p_second;
  logic [1:0] q_first_branch;

  always_comb begin
    case (step)
      2'd0: begin p_first = 2'd0; p_second = 2'd1; end
      2'd1: begin p_first = 2'd0; p_second = 2'd2; end
      2'd2: begin p_first = 2'd0; p_second = 2'd3; end
      default: begin p_first = 2'd1; p_second = 2'd2; end
    endcase
    q_first_branch = step[1] ? 2'd2 : 2'd1;
  end

  // Q takes re_i and im_i in even steps and im_i and re_i in odd ones, where
  // the second product is negated
  assign cov_load = mac_active;
  assign cov_multiply = operand_active;
  assign cov_pair_first = {sample_re[p_first], sample_im[p_first]};
  assign cov_pair_second = {sample_re[p_second], sample_im[p_second]};
  assign cov_power = {sample_re[step], sample_im[step]};
  assign cov_cross_third = {sample_re[3], sample_im[3]};
  assign cov_cross_left = step[0] ? {sample_im[q_first_branch], sample_re[q_first_branch]}
                                  : {sample_re[q_first_branch], sample_im[q_first_branch]};
  assign cov_cross_negate = step[0];
  assign cov_sum = sum_active;
  assign cov_sum_first = sum_first;

  // ACCUMULATOR RINGS
  // Each ring holds the four sums that one unit output feeds, in step order.
  // It turns once per step, so the sum being updated is at the head and all
  // four are home after a symbol. The newest sum of a ring is the whitening
  // accumulator whose adder adds the products to the head. The passes reuse
  // those accumulators only after the solve has read the sums.
  logic signed [SUM_BITS-1:0] p_re_sum [3];
  logic signed [SUM_BITS-1:0] p_im_sum [3];
  logic signed [SUM_BITS-1:0] q_sum [3];
  logic signed [SUM_BITS-1:0] d_sum [3];
  logic signed [SUM_BITS-1:0] p_re_last;
  logic signed [SUM_BITS-1:0] p_im_last;
  logic signed [SUM_BITS-1:0] q_last;
  logic signed [SUM_BITS-1:0] d_last;

  assign {p_re_last, p_im_last, q_last, d_last} = cov_sums;
  assign cov_bases = {p_re_sum[0], p_im_sum[0], q_sum[0], d_sum[0]};

  always_ff @(posedge sum_clk) begin
    for (int k = 0; k < 2; k++) begin
      p_re_sum[k] <= p_re_sum[k + 1];
      p_im_sum[k] <= p_im_sum[k + 1];
      q_sum[k] <= q_sum[k + 1];
      d_sum[k] <= d_sum[k + 1];
    end
    p_re_sum[2] <= p_re_last;
    p_im_sum[2] <= p_im_last;
    q_sum[2] <= q_last;
    d_sum[2] <= d_last;
  end

  // READ PORT
  // The pair is decoded once and each output bit is an AND-OR of the decoded
  // flags. Pairs above 9 and the imaginary part of a diagonal read zero.
  logic [15:0] pick;

  assign pick = 16'd1 << cov_rd_pair;
  assign cov_rd_re = ({SUM_BITS{pick[0]}} & d_sum[0]) | ({SUM_BITS{pick[1]}} & p_re_sum[0])
                   | ({SUM_BITS{pick[2]}} & p_re_sum[1]) | ({SUM_BITS{pick[3]}} & p_re_sum[2])
                   | ({SUM_BITS{pick[4]}} & d_sum[1]) | ({SUM_BITS{pick[5]}} & p_re_last)
                   | ({SUM_BITS{pick[6]}} & q_sum[0]) | ({SUM_BITS{pick[7]}} & d_sum[2])
                   | ({SUM_BITS{pick[8]}} & q_sum[2]) | ({SUM_BITS{pick[9]}} & d_last);
  assign cov_rd_im = ({SUM_BITS{pick[1]}} & p_im_sum[0]) | ({SUM_BITS{pick[2]}} & p_im_sum[1])
                   | ({SUM_BITS{pick[3]}} & p_im_sum[2]) | ({SUM_BITS{pick[5]}} & p_im_last)
                   | ({SUM_BITS{pick[6]}} & q_sum[1]) | ({SUM_BITS{pick[8]}} & q_last);

  // Every pair as {re, im} in read-port order, for the merge of a pair of units
  assign sum_flat = {d_last, 32'd0, q_sum[2], q_last, d_sum[2], 32'd0, q_sum[0], q_sum[1], p_re_last, p_im_last,
                     d_sum[1], 32'd0, p_re_sum[2], p_im_sum[2], p_re_sum[1], p_im_sum[1], p_re_sum[0], p_im_sum[0],
                     d_sum[0], 32'd0};

endmodule
