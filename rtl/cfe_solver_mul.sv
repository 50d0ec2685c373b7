// Radix-8 Booth product of two signed 35-bit words, or its negation, modulo 2^66 as a sum and a carry word.
module cfe_solver_mul (
  input  logic signed [34:0] a,
  input  logic signed [34:0] b,
  input  logic [11:0]        negate,   // one copy per row
  output logic [65:0]        sum,
  output logic [65:0]        carry
);

  // Every row holds its sign bit inverted, which makes it non-negative, and the constant row
  // takes the 2^36 each of them gained back off.
  localparam int DIGITS = 12;
  localparam int DEPTH = 16;           // most bits in one column

  function automatic logic [65:0] sign_correction();
    logic [65:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total += 66'd1 << (36 + 3 * digit);
    end
    return -total;
  endfunction

  localparam logic [65:0] SIGN_CORRECTION = sign_correction();

  // MULTIPLES
  // Digits run from -4 to 4, so the rows pick one of a, 2a, 3a and 4a, each at most
  // 37 bits signed, and complement it for a negative digit. A negated product negates
  // every digit.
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
      negative = group[3] ^ negate[digit];
      level = group[2:0] ^ {3{group[3]}};
      magnitude = ({37{!level[2] && (level[1] ^ level[0])}} & a_one)
                  | ({37{level == 3'b011 || level == 3'b100}} & a_two)
                  | ({37{level[2] && (level[1] ^ level[0])}} & a_three)
                  | ({37{level == 3'b111}} & a_four);
      term = magnitude ^ {37{negative}};
      rows[digit] |= 66'({~term[36], term[35:0]}) << (3 * digit);
      rows[digit + 1][3 * digit] = negative;
    end
  end

  // The rows are known to be clear outside their span, so each column holds only the bits
  // that can be set, and the constant row only its ones.
  function automatic logic live(input int row, input int column);
    if (row == DIGITS) begin
      return SIGN_CORRECTION[column] || column == 3 * (DIGITS - 1);
    end
    return (column >= 3 * row && column < 3 * row + 37) || (row > 0 && column == 3 * row - 3);
  endfunction

  // REDUCTION TREE
  // Dadda reduction: each step brings every column down to the next height of the series
  // 2, 3, 4, 6, 9, 13 with the fewest full and half adders, counting the carries that the
  // column below sends in the same step.
  logic [65:0][DEPTH-1:0] heap;
  logic [65:0][DEPTH-1:0] next_heap;
  int                     height [66];
  int                     next_height [66];

  always_comb begin
    heap = '0;
    for (int column = 0; column < 66; column++) begin
      height[column] = 0;
      for (int row = 0; row <= DIGITS; row++) begin
        if (live(row, column)) begin
          heap[column][height[column]] = rows[row][column];
          height[column] = height[column] + 1;
        end
      end
    end
    for (int target = 9; target >= 2; target = (target == 9) ? 6 : (target == 6) ? 4 : target - 1) begin
      int carry_in;
      next_heap = '0;
      for (int column = 0; column < 66; column++) begin
        next_height[column] = 0;
      end
      carry_in = 0;
      for (int column = 0; column < 66; column++) begin
        int excess;
        int taken;
        int adders;
        excess = height[column] + carry_in - target;
        taken = 0;
        adders = 0;
        while (excess > 0) begin
          logic x;
          logic y;
          logic z;
          x = heap[column][taken];
          y = heap[column][taken + 1];
          z = (excess > 1) ? heap[column][taken + 2] : 1'b0;
          next_heap[column][next_height[column]] = x ^ y ^ z;
          next_height[column] = next_height[column] + 1;
          if (column < 65) begin
            next_heap[column + 1][next_height[column + 1]] = (x & y) | (z & (x ^ y));
            next_height[column + 1] = next_height[column + 1] + 1;
          end
          taken = taken + ((excess > 1) ? 3 : 2);
          excess = excess - 2;
          adders = adders + 1;
        end
        while (taken < height[column]) begin
          next_heap[column][next_height[column]] = heap[column][taken];
          next_height[column] = next_height[column] + 1;
          taken = taken + 1;
        end
        carry_in = adders;
      end
      heap = next_heap;
      for (int column = 0; column < 66; column++) begin
        height[column] = next_height[column];
      end
    end
    for (int column = 0; column < 66; column++) begin
      sum[column] = heap[column][0];
      carry[column] = heap[column][1];
    end
  end

endmodule
