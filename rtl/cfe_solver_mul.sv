// Radix-4 Booth product of two signed 18-bit words, left as a sum and a carry word.
module cfe_solver_mul (
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  output logic [35:0]        sum,
  output logic [35:0]        carry
);

  // Every row holds its sign bit inverted, which makes it non-negative, so sum + carry
  // equals a * b + 2^18 * (4^9 - 1) / 3 exactly. The accumulator removes that bias.

  function automatic logic [71:0] compress(input logic [35:0] x, input logic [35:0] y, input logic [35:0] z);
    logic [35:0] total;
    logic [35:0] spill;
    total = x ^ y ^ z;
    spill = ((x & y) | (x & z) | (y & z)) << 1;
    return {total, spill};
  endfunction

  // BOOTH ROWS
  logic [9:0][35:0] rows;
  logic [18:0] a_wide;

  assign a_wide = {a[17], a};

  always_comb begin
    rows[9] = '0;
    for (int digit = 0; digit < 9; digit++) begin
      logic [2:0]  group;
      logic        one;
      logic        two;
      logic        negative;
      logic [18:0] magnitude;
      logic [18:0] term;
      group = {b[2 * digit + 1], b[2 * digit], (digit == 0) ? 1'b0 : b[2 * digit - 1]};
      one = group[0] ^ group[1];
      two = (group == 3'b011) || (group == 3'b100);
      negative = group[2];
      magnitude = one ? a_wide : (two ? {a_wide[17:0], 1'b0} : 19'd0);
      term = negative ? ~magnitude : magnitude;
      rows[digit] = 36'({~term[18], term[17:0]}) << (2 * digit);
      rows[9][2 * digit] = negative;
    end
  end

  // REDUCTION TREE
  logic [35:0] sum0;
  logic [35:0] carry0;
  logic [35:0] sum1;
  logic [35:0] carry1;
  logic [35:0] sum2;
  logic [35:0] carry2;
  logic [35:0] sum3;
  logic [35:0] carry3;
  logic [35:0] sum4;
  logic [35:0] carry4;
  logic [35:0] sum5;
  logic [35:0] carry5;
  logic [35:0] sum6;
  logic [35:0] carry6;

  assign {sum0, carry0} = compress(rows[0], rows[1], rows[2]);
  assign {sum1, carry1} = compress(rows[3], rows[4], rows[5]);
  assign {sum2, carry2} = compress(rows[6], rows[7], rows[8]);
  assign {sum3, carry3} = compress(sum0, carry0, sum1);
  assign {sum4, carry4} = compress(carry1, sum2, carry2);
  assign {sum5, carry5} = compress(sum3, carry3, sum4);
  assign {sum6, carry6} = compress(sum5, carry5, rows[9]);
  assign {sum, carry} = compress(sum6, carry6, carry4);

endmodule
