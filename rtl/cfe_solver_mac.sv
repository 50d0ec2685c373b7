// Pipelined 35x35 multiplier and the two carry-save accumulators of the solver.
module cfe_solver_mac (
  input  logic               clk,
  input  logic signed [34:0] a,
  input  logic signed [34:0] b,
  input  logic               update,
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
  // piece is an 18x18 signed product.
  logic signed [17:0] a_low;
  logic signed [17:0] a_high;
  logic signed [17:0] b_low;
  logic signed [17:0] b_high;
  logic signed [35:0] part_ll;
  logic signed [35:0] part_lh;
  logic signed [35:0] part_hl;
  logic signed [35:0] part_hh;

  assign a_low = {1'b0, a_q[16:0]};
  assign a_high = a_q[34:17];
  assign b_low = {1'b0, b_q[16:0]};
  assign b_high = b_q[34:17];

  always_ff @(posedge clk) begin
    part_ll <= a_low * b_low;
    part_lh <= a_low * b_high;
    part_hl <= a_high * b_low;
    part_hh <= a_high * b_high;
  end

  // CARRY-SAVE ACCUMULATION
  // The accumulators stay as sum and carry words, so the loop is a short full-adder tree.
  // A subtracted product enters as the complement of its four pieces plus four. Sums
  // are exact modulo 2^66, which holds every result.
  logic [65:0] row_ll;
  logic [65:0] row_lh;
  logic [65:0] row_hl;
  logic [65:0] row_hh;

  assign row_ll = 66'(part_ll);
  assign row_lh = 66'(part_lh) << 17;
  assign row_hl = 66'(part_hl) << 17;
  assign row_hh = 66'(part_hh) << 34;

  function automatic logic [131:0] compress(input logic [65:0] x, input logic [65:0] y, input logic [65:0] z);
    logic [65:0] sum;
    logic [65:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {sum, carry};
  endfunction

  function automatic logic [131:0] accumulate(input logic [65:0] base_sum, input logic [65:0] base_carry,
                                              input logic [1:0] sign, input logic [65:0] ll, input logic [65:0] lh,
                                              input logic [65:0] hl, input logic [65:0] hh);
    logic [65:0] flip;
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
    if (!sign[1]) begin
      return {base_sum, base_carry};
    end
    flip = {66{sign[0]}};
    {s1, c1} = compress(ll ^ flip, lh ^ flip, hl ^ flip);
    {s2, c2} = compress(hh ^ flip, base_sum, base_carry);
    {s3, c3} = compress(s1, c1, s2);
    {s4, c4} = compress(s3, c3, c2);
    {s5, c5} = compress(s4, c4, {63'd0, sign[0], 2'b00});
    return {s5, c5};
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

  always_ff @(posedge clk) begin
    if (update) begin
      {sum_re, carry_re} <= accumulate(base_sum_re, base_carry_re, sign_re, row_ll, row_lh, row_hl, row_hh);
      {sum_im, carry_im} <= accumulate(base_sum_im, base_carry_im, sign_im, row_ll, row_lh, row_hl, row_hh);
    end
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
