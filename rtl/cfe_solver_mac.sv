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

  // PRODUCT
  // Sums are exact modulo 2^66, which holds every result.
  logic [65:0] reduced_sum;
  logic [65:0] reduced_carry;
  logic [65:0] product_sum;
  logic [65:0] product_carry;

  cfe_solver_mul u_mul (.a(a_q), .b(b_q), .sum(reduced_sum), .carry(reduced_carry));

  always_ff @(posedge clk) begin
    product_sum <= reduced_sum;
    product_carry <= reduced_carry;
  end

  function automatic logic [131:0] compress(input logic [65:0] x, input logic [65:0] y, input logic [65:0] z);
    logic [65:0] differ;
    logic [65:0] total;
    logic [65:0] spill;
    differ = x ^ y;
    total = differ ^ z;
    spill = ((differ & z) | (~differ & y)) << 1;
    return {total, spill};
  endfunction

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
  // normalisation of small matrices needs. The largest steps come first, so that each
  // step keeps only the bits that the smaller steps can still reach. Amounts stay below
  // 96 (at most 60 plus a shift of 31 or 28 plus a drop of 63), so the steps of 64 and
  // 32 never combine and share one multiplexer.
  function automatic logic [33:0] extract(input logic [65:0] value, input logic [6:0] shift_amount);
    logic [96:0] start;
    logic [64:0] step32;
    logic [48:0] step16;
    logic [40:0] step8;
    logic [36:0] step4;
    logic [34:0] step2;
    start = 97'(signed'({value, 28'd0}));
    if (shift_amount[6]) begin
      step32 = 65'(signed'(start[96:64]));
    end else begin
      step32 = shift_amount[5] ? start[96:32] : start[64:0];
    end
    step16 = shift_amount[4] ? step32[64:16] : step32[48:0];
    step8 = shift_amount[3] ? step16[48:8] : step16[40:0];
    step4 = shift_amount[2] ? step8[40:4] : step8[36:0];
    step2 = shift_amount[1] ? step4[36:2] : step4[34:0];
    return shift_amount[0] ? step2[34:1] : step2[33:0];
  endfunction

  assign shifted_re = extract(acc_re, amount);
  assign shifted_im = extract(acc_im, amount);

endmodule
