// Radix-4 Booth product of two signed 35-bit words modulo 2^66, left as a sum and a carry word.
module cfe_solver_mul (
  input  logic signed [34:0] a,
  input  logic signed [34:0] b,
  output logic [65:0]        sum,
  output logic [65:0]        carry
);

  // Every row holds its sign bit inverted, which makes it non-negative, and the constant row
  // takes the 2^35 each of them gained back off. The carry word always has bit 0 clear.
  localparam int DIGITS = 18;

  function automatic logic [65:0] sign_correction();
    logic [65:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total += 66'd1 << (35 + 2 * digit);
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

  // BOOTH ROWS
  // The negation bit of each digit sits below the next row, which starts two bits higher;
  // the last one goes into the constant row, which is clear below bit 35.
  logic [DIGITS:0][65:0] rows;
  logic [35:0]           a_wide;
  logic [35:0]           b_wide;

  assign a_wide = 36'(a);
  assign b_wide = 36'(b);

  always_comb begin
    rows[DIGITS] = SIGN_CORRECTION;
    for (int digit = 0; digit < DIGITS; digit++) begin
      rows[digit] = '0;
    end
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic [2:0]  group;
      logic        one;
      logic        two;
      logic        negative;
      logic [35:0] magnitude;
      logic [35:0] term;
      group = {b_wide[2 * digit + 1], b_wide[2 * digit], (digit == 0) ? 1'b0 : b_wide[2 * digit - 1]};
      one = group[0] ^ group[1];
      two = (group == 3'b011) || (group == 3'b100);
      negative = group[2];
      magnitude = ({36{one}} & a_wide) | ({36{two}} & {a_wide[34:0], 1'b0});
      term = magnitude ^ {36{negative}};
      rows[digit] |= 66'({~term[35], term[34:0]}) << (2 * digit);
      rows[digit + 1][2 * digit] = negative;
    end
  end

  // REDUCTION TREE
  // Nineteen rows in six levels of carry-save adders.
  logic [12:0][65:0] level1;
  logic [8:0][65:0]  level2;
  logic [5:0][65:0]  level3;
  logic [3:0][65:0]  level4;
  logic [2:0][65:0]  level5;

  always_comb begin
    for (int group = 0; group < 6; group++) begin
      {level1[2 * group], level1[2 * group + 1]} = compress(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
    end
    level1[12] = rows[18];
    for (int group = 0; group < 4; group++) begin
      {level2[2 * group], level2[2 * group + 1]} = compress(level1[3 * group], level1[3 * group + 1],
                                                           level1[3 * group + 2]);
    end
    level2[8] = level1[12];
    for (int group = 0; group < 3; group++) begin
      {level3[2 * group], level3[2 * group + 1]} = compress(level2[3 * group], level2[3 * group + 1],
                                                           level2[3 * group + 2]);
    end
    for (int group = 0; group < 2; group++) begin
      {level4[2 * group], level4[2 * group + 1]} = compress(level3[3 * group], level3[3 * group + 1],
                                                           level3[3 * group + 2]);
    end
    {level5[0], level5[1]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    {sum, carry} = compress(level5[0], level5[1], level5[2]);
  end

endmodule
