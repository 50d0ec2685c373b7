// Pipelined 35x35 multiplier and the two carry-save accumulators of the solver.
module cfe_solver_mac (
  input  logic               clk,
  input  logic               clk_acc,       // gated by the update of the accumulators
  input  logic signed [34:0] a,
  input  logic signed [34:0] b,
  input  logic               first,
  input  logic signed [65:0] preset,
  input  logic [1:0]         sign_re,
  input  logic [1:0]         sign_im,
  input  logic [6:0]         amount,
  output logic signed [65:0] acc_re,
  output logic signed [65:0] acc_im,
  output logic signed [33:0] shifted_re,
  output logic signed [33:0] shifted_im
);

  // OPERANDS
  logic signed [34:0] a_q;
  logic signed [34:0] b_q;

  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
  end

  // PARTIAL PRODUCTS
  // Each operand is cut into a signed upper half and an unsigned lower 17 bits, so every
  // piece is an 18x18 signed product. The pieces stay in carry-save form.
  localparam logic [65:0] BOOTH_BIAS = 66'd87381 << 18;
  localparam logic [65:0] BIAS_CORRECTION = 66'(-(BOOTH_BIAS * ((66'd1 << 34) + (66'd1 << 18) + 66'd1)));

  logic signed [17:0] a_low;
  logic signed [17:0] a_high;
  logic signed [17:0] b_low;
  logic signed [17:0] b_high;
  logic [3:0][35:0]   piece_sum;
  logic [3:0][35:0]   piece_carry;

  assign a_low = {1'b0, a_q[16:0]};
  assign a_high = a_q[34:17];
  assign b_low = {1'b0, b_q[16:0]};
  assign b_high = b_q[34:17];

  cfe_solver_mul u_ll (.a(a_low), .b(b_low), .sum(piece_sum[0]), .carry(piece_carry[0]));
  cfe_solver_mul u_lh (.a(a_low), .b(b_high), .sum(piece_sum[1]), .carry(piece_carry[1]));
  cfe_solver_mul u_hl (.a(a_high), .b(b_low), .sum(piece_sum[2]), .carry(piece_carry[2]));
  cfe_solver_mul u_hh (.a(a_high), .b(b_high), .sum(piece_sum[3]), .carry(piece_carry[3]));

  // PRODUCT REDUCTION
  // The eight words and the bias correction are reduced to a sum and a carry word in the
  // multiplier stage, and both accumulators share them. Sums are exact modulo 2^66, which
  // holds every result.
  logic [7:0][65:0] rows;
  logic [65:0]      reduced_sum;
  logic [65:0]      reduced_carry;
  logic [65:0]      product_sum;
  logic [65:0]      product_carry;

  always_comb begin
    rows[0] = 66'(piece_sum[0]);
    rows[1] = 66'(piece_carry[0]);
    rows[2] = 66'(piece_sum[1]) << 17;
    rows[3] = 66'(piece_carry[1]) << 17;
    rows[4] = 66'(piece_sum[2]) << 17;
    rows[5] = 66'(piece_carry[2]) << 17;
    rows[6] = 66'(piece_sum[3]) << 34;
    rows[7] = 66'(piece_carry[3]) << 34;
  end

  function automatic logic [131:0] compress(input logic [65:0] x, input logic [65:0] y, input logic [65:0] z);
    logic [65:0] total;
    logic [65:0] spill;
    total = x ^ y ^ z;
    spill = ((x & y) | (x & z) | (y & z)) << 1;
    return {total, spill};
  endfunction

  always_comb begin
    logic [65:0] s1;
    logic [65:0] c1;
    logic [65:0] s2;
    logic [65:0] c2;
    logic [65:0] s3;
    logic [65:0] c3;
    logic [65:0] s4;
    logic [65:0] c4;
    logic [65:0] s5;
    logic [65:0] c5;
    logic [65:0] s6;
    logic [65:0] c6;
    {s1, c1} = compress(rows[0], rows[1], rows[2]);
    {s2, c2} = compress(rows[3], rows[4], rows[5]);
    {s3, c3} = compress(rows[6], rows[7], BIAS_CORRECTION);
    {s4, c4} = compress(s1, c1, s2);
    {s5, c5} = compress(c2, s3, c3);
    {s6, c6} = compress(s4, c4, s5);
    {reduced_sum, reduced_carry} = compress(s6, c6, c5);
  end

  always_ff @(posedge clk) begin
    product_sum <= reduced_sum;
    product_carry <= reduced_carry;
  end

  // CARRY-SAVE ACCUMULATION
  // A subtracted product enters as the complement of both words plus two. The two ones
  // go into bit 0 of the carry words, which is always clear.
  function automatic logic [131:0] accumulate(input logic [65:0] base_sum, input logic [65:0] base_carry,
                                              input logic [65:0] add_sum, input logic [65:0] add_carry,
                                              input logic [1:0] sign);
    logic [65:0] flip;
    logic [65:0] s1;
    logic [65:0] c1;
    logic [65:0] s2;
    logic [65:0] c2;
    if (!sign[1]) begin
      return {base_sum, base_carry};
    end
    flip = {66{sign[0]}};
    {s1, c1} = compress(add_sum ^ flip, add_carry ^ flip, base_sum);
    c1[0] = sign[0];
    {s2, c2} = compress(s1, c1, {base_carry[65:1], sign[0]});
    return {s2, c2};
  endfunction

  logic [65:0] sum_re;
  logic [65:0] carry_re;
  logic [65:0] sum_im;
  logic [65:0] carry_im;
  logic [65:0] base_sum_re;
  logic [65:0] base_carry_re;
  logic [65:0] base_sum_im;
  logic [65:0] base_carry_im;

  assign base_sum_re = first ? preset : sum_re;
  assign base_carry_re = first ? 66'd0 : carry_re;
  assign base_sum_im = first ? preset : sum_im;
  assign base_carry_im = first ? 66'd0 : carry_im;

  always_ff @(posedge clk_acc) begin
    {sum_re, carry_re} <= accumulate(base_sum_re, base_carry_re, product_sum, product_carry, sign_re);
    {sum_im, carry_im} <= accumulate(base_sum_im, base_carry_im, product_sum, product_carry, sign_im);
  end

  // RESOLVED ACCUMULATORS
  always_ff @(posedge clk) begin
    acc_re <= sum_re + carry_re;
    acc_im <= sum_im + carry_im;
  end

  // RESULT SHIFTERS
  // The accumulator enters 28 bits up, so amounts below 28 shift left, which the
  // normalisation of small matrices needs.
  logic signed [93:0] wide_re;
  logic signed [93:0] wide_im;

  assign wide_re = {acc_re, 28'd0};
  assign wide_im = {acc_im, 28'd0};
  assign shifted_re = 34'(wide_re >>> amount);
  assign shifted_im = 34'(wide_im >>> amount);

endmodule
