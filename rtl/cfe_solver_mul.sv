// Radix-8 Booth product of two signed 35-bit words modulo 2^66, left as a sum and a carry word.
module cfe_solver_mul (
  input  logic signed [34:0] a,
  input  logic signed [34:0] b,
  output logic [65:0]        sum,
  output logic [65:0]        carry
);

  // Every row holds its sign bit inverted, which makes it non-negative, and the constant row
  // takes the 2^36 each of them gained back off. The carry word always has bit 0 clear.
  localparam int DIGITS = 12;

  function automatic logic [65:0] sign_correction();
    logic [65:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total += 66'd1 << (36 + 3 * digit);
    end
    return -total;
  endfunction

  localparam logic [65:0] SIGN_CORRECTION = sign_correction();

  function automatic logic [131:0] compress(input logic [65:0] x, input logic [65:0] y, input logic [65:0] z);
    logic [65:0] differ;
    logic [65:0] total;
    logic [65:0] spill;
    differ = x ^ y;
    total = differ ^ z;
    spill = ((differ & z) | (~differ & y)) << 1;
    return {total, spill};
  endfunction

  // MULTIPLES
  // Digits run from -4 to 4, so the rows pick one of a, 2a, 3a and 4a, each at most
  // 37 bits signed, and complement it for a negative digit.
  logic [36:0] a_one;
  logic [36:0] a_two;
  logic [36:0] a_three;
  logic [36:0] a_four;
  logic [35:0] b_wide;

  assign a_one = 37'(a);
  assign a_two = {a_one[35:0], 1'b0};
  assign a_four = {a_one[34:0], 2'b00};
  assign a_three = a_one + a_two;
  assign b_wide = 36'(b);

  // BOOTH ROWS
  // The negation bit of each digit sits below the next row, which starts three bits higher;
  // the last one goes into the constant row, which is clear below bit 36.
  logic [DIGITS:0][65:0] rows;

  always_comb begin
    rows[DIGITS] = SIGN_CORRECTION;
    for (int digit = 0; digit < DIGITS; digit++) begin
      rows[digit] = '0;
    end
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic [3:0]  group;
      logic [2:0]  level;
      logic        negative;
      logic [36:0] magnitude;
      logic [36:0] term;
      group = {b_wide[3 * digit + 2], b_wide[3 * digit + 1], b_wide[3 * digit],
               (digit == 0) ? 1'b0 : b_wide[3 * digit - 1]};
      negative = group[3];
      level = group[2:0] ^ {3{negative}};
      magnitude = ({37{!level[2] && (level[1] ^ level[0])}} & a_one)
                  | ({37{level == 3'b011 || level == 3'b100}} & a_two)
                  | ({37{level[2] && (level[1] ^ level[0])}} & a_three)
                  | ({37{level == 3'b111}} & a_four);
      term = magnitude ^ {37{negative}};
      rows[digit] |= 66'({~term[36], term[35:0]}) << (3 * digit);
      rows[digit + 1][3 * digit] = negative;
    end
  end

  // REDUCTION TREE
  // Thirteen rows in five levels of carry-save adders.
  logic [8:0][65:0] level1;
  logic [5:0][65:0] level2;
  logic [3:0][65:0] level3;
  logic [2:0][65:0] level4;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      {level1[2 * group], level1[2 * group + 1]} = compress(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
    end
    level1[8] = rows[12];
    for (int group = 0; group < 3; group++) begin
      {level2[2 * group], level2[2 * group + 1]} = compress(level1[3 * group], level1[3 * group + 1],
                                                           level1[3 * group + 2]);
    end
    for (int group = 0; group < 2; group++) begin
      {level3[2 * group], level3[2 * group + 1]} = compress(level2[3 * group], level2[3 * group + 1],
                                                           level2[3 * group + 2]);
    end
    {level4[0], level4[1]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    {sum, carry} = compress(level4[0], level4[1], level4[2]);
  end

endmodule
