// Pipelined 35x35 multiplier and the two accumulators of the solver.
module cfe_solver_mac (
  input  logic               clk,
  input  logic               clk_acc_re,    // gated by the parts that add to each sum
  input  logic               clk_acc_im,
  input  logic signed [34:0] a,
  input  logic signed [34:0] b,
  input  logic               first,
  input  logic               first_im,      // first part that adds to the imaginary sum
  input  logic [2:0]         preset,        // rounding constant of the first part
  input  logic               negate,        // of the part entering the multiplier stage
  input  logic [6:0]         amount,
  input  logic               scale,         // the real shifter scales scale_value instead
  input  logic [40:0]        scale_value,
  input  logic [4:0]         scale_step,    // half the amount of the scaling, (28 + shift) / 2
  output logic signed [65:0] acc_re,
  output logic signed [65:0] acc_im,
  output logic signed [33:0] shifted_re,
  output logic signed [33:0] shifted_im
);

  // OPERANDS
  logic signed [34:0] a_q;
  logic signed [34:0] b_q;
  logic [11:0]        negate_q;

  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
  end

  // The sign is registered once per Booth row, because one flop would drive every row
  // through a long buffer chain. The keep attribute stops synthesis from merging the copies.
  for (genvar row = 0; row < 12; row++) begin : g_negate
    (* keep *) always_ff @(posedge clk) negate_q[row] <= negate;
  end

  // PRODUCT
  // Sums are exact modulo 2^66, which holds every result.
  logic [65:0] reduced_sum;
  logic [65:0] reduced_carry;
  logic [65:0] product_sum;
  logic [65:0] product_carry;

  cfe_solver_mul u_mul (.a(a_q), .b(b_q), .negate(negate_q), .sum(reduced_sum), .carry(reduced_carry));

  always_ff @(posedge clk) begin
    product_sum <= reduced_sum;
    product_carry <= reduced_carry;
  end

  // PREFIX ADDER
  // Synthesis maps every + to a Kogge-Stone adder. This Han-Carlson adder runs Kogge-Stone
  // on the odd bits only and takes each even bit from its odd neighbour's carry in one more
  // level, for about two thirds of the cells.
  function automatic logic [65:0] prefix_sum(input logic [65:0] x, input logic [65:0] y, input logic carry_in);
    logic [65:0] half;
    logic [65:0] generate_bit;
    logic [65:0] propagate_bit;
    logic [65:0] next_generate;
    logic [65:0] next_propagate;
    half = x ^ y;
    generate_bit = x & y;
    generate_bit[0] = generate_bit[0] | (half[0] & carry_in);
    propagate_bit = half;
    for (int i = 1; i < 66; i += 2) begin
      generate_bit[i] = generate_bit[i] | (propagate_bit[i] & generate_bit[i - 1]);
      propagate_bit[i] = propagate_bit[i] & propagate_bit[i - 1];
    end
    for (int d = 2; d < 66; d *= 2) begin
      next_generate = generate_bit;
      next_propagate = propagate_bit;
      for (int i = d + 1; i < 66; i += 2) begin
        next_generate[i] = generate_bit[i] | (propagate_bit[i] & generate_bit[i - d]);
        next_propagate[i] = propagate_bit[i] & propagate_bit[i - d];
      end
      generate_bit = next_generate;
      propagate_bit = next_propagate;
    end
    for (int i = 2; i < 66; i += 2) begin
      generate_bit[i] = generate_bit[i] | (propagate_bit[i] & generate_bit[i - 1]);
    end
    return half ^ {generate_bit[64:0], carry_in};
  endfunction

  // ACCUMULATION
  // The product's two words and the base go through one row of full adders and one adder,
  // so the accumulators hold resolved sums.
  function automatic logic [65:0] accumulate(input logic [65:0] base, input logic [65:0] add_sum,
                                             input logic [65:0] add_carry);
    logic [65:0] differ;
    logic [65:0] total;
    logic [65:0] spill;
    differ = add_sum ^ add_carry;
    total = differ ^ base;
    spill = ((differ & base) | (~differ & add_carry)) << 1;
    return prefix_sum(total, spill, 1'b0);
  endfunction

  // The rounding constants are decoded here from registered codes, so that the mapping
  // sees the whole path into the accumulators.
  localparam logic [2:0] P_ROUND30 = 3'd1;
  localparam logic [2:0] P_ROUND15 = 3'd2;
  localparam logic [2:0] P_FLOOR14 = 3'd3;
  localparam logic [2:0] P_ROUND11 = 3'd4;
  localparam logic [2:0] P_CHAN = 3'd5;

  logic [65:0] preset_value;

  always_comb begin
    case (preset)
      P_ROUND30: preset_value = 66'd1 << 30;
      P_ROUND15: preset_value = 66'd1 << 15;
      P_FLOOR14: preset_value = (66'd1 << 14) - 66'd1;
      P_ROUND11: preset_value = 66'd1 << 11;
      P_CHAN: preset_value = 66'd8 << {scale_step, 1'b0};
      default: preset_value = '0;
    endcase
  end

  logic [65:0] base_re;
  logic [65:0] base_im;

  assign base_re = first ? preset_value : acc_re;
  assign base_im = first_im ? preset_value : acc_im;

  always_ff @(posedge clk_acc_re) begin
    acc_re <= accumulate(base_re, product_sum, product_carry);
  end

  always_ff @(posedge clk_acc_im) begin
    acc_im <= accumulate(base_im, product_sum, product_carry);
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

  logic [65:0] extract_re;
  logic [6:0]  amount_re;

  assign extract_re = scale ? 66'(scale_value) : acc_re;
  assign amount_re = scale ? {1'b0, scale_step, 1'b0} : amount;
  assign shifted_re = extract(extract_re, amount_re);
  assign shifted_im = extract(acc_im, amount);

endmodule
