// Combinational rotation of one complex value by several multiples of pi/8.
module cfe_rotate #(
    parameter int WIDTH = 13,  // input bits
    parameter int COUNT = 1    // rotations of the same value
) (
    input  logic signed [WIDTH-1:0]      value_re,
    input  logic signed [WIDTH-1:0]      value_im,
    input  logic signed [WIDTH:0]        value_difference,  // value_re - value_im
    input  logic signed [WIDTH:0]        value_sum,         // value_re + value_im
    input  logic        [COUNT-1:0][3:0]     index,  // k of exp(j k pi/8)
    output logic        [COUNT-1:0][WIDTH:0] rotated_re,
    output logic        [COUNT-1:0][WIDTH:0] rotated_im
);

  localparam int PRODUCT = WIDTH + 15;  // |re c - im s| < 2^(WIDTH + 14)

  function automatic logic [1:0][PRODUCT-1:0] full_add(input logic [PRODUCT-1:0] x, input logic [PRODUCT-1:0] y,
                                                      input logic [PRODUCT-1:0] z);
    return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
  endfunction

  // CONSTANT PRODUCTS
  // Constants at 2^14 in signed digits: cos pi/8 = 15137 = 2^14 - 2^10 - 2^8 + 2^5 + 1,
  // sin pi/8 = 6270 = 2^13 - 2^11 + 2^7 - 2, cos pi/4 = 11585 = 2^13 + 2^11 + 2^10 + 2^8 + 2^6 + 1.
  // The pi/4 step multiplies re - im and re + im, so it needs no product of each part.
  // The caller forms them, where it can take them a cycle ahead.
  // Each product is kept as a sum row and a carry row. A negative digit enters as the
  // complemented copy, and the ones that complement misses are added back once per output.
  localparam int COS_MISSING = 2 ** 10 + 2 ** 8;
  localparam int SIN_MISSING = 2 ** 11 + 2 ** 1;

  logic [PRODUCT-1:0]      value [2];
  logic [1:0][PRODUCT-1:0] times_cos [2];   // {carry, sum}, short of COS_MISSING
  logic [1:0][PRODUCT-1:0] times_sin [2];   // short of SIN_MISSING
  logic signed [WIDTH:0]   pair [2];         // re - im, re + im
  logic [1:0][PRODUCT-1:0] times_half [2];   // of each pair

  assign value[0] = PRODUCT'(value_re);
  assign value[1] = PRODUCT'(value_im);
  assign pair[0] = value_difference;
  assign pair[1] = value_sum;

  for (genvar v = 0; v < 2; v++) begin : gen_constant
    logic [1:0][PRODUCT-1:0] cos_first;
    logic [1:0][PRODUCT-1:0] cos_second;
    logic [1:0][PRODUCT-1:0] sin_first;
    logic [1:0][PRODUCT-1:0] half_first;
    logic [1:0][PRODUCT-1:0] half_second;
    logic [1:0][PRODUCT-1:0] half_third;
    logic [PRODUCT-1:0]      pair_wide;

    assign cos_first = full_add(value[v] << 14, ~value[v] << 10, ~value[v] << 8);
    assign cos_second = full_add(cos_first[0], cos_first[1], value[v] << 5);
    assign times_cos[v] = full_add(cos_second[0], cos_second[1], value[v]);

    assign sin_first = full_add(value[v] << 13, ~value[v] << 11, value[v] << 7);
    assign times_sin[v] = full_add(sin_first[0], sin_first[1], ~value[v] << 1);

    assign pair_wide = PRODUCT'(pair[v]);
    assign half_first = full_add(pair_wide << 13, pair_wide << 11, pair_wide << 10);
    assign half_second = full_add(pair_wide << 8, pair_wide << 6, pair_wide);
    assign half_third = full_add(half_first[0], half_first[1], half_second[0]);
    assign times_half[v] = full_add(half_third[0], half_third[1], half_second[1]);
  end

  // PREFIX ADDER
  // Han-Carlson: a Kogge-Stone tree over the odd bits and one more level for the even ones.
  // It has about half the prefix cells of the Kogge-Stone adder that synthesis maps a + to,
  // for that one level.
  function automatic logic [PRODUCT-1:0] prefix_sum(input logic [PRODUCT-1:0] a, input logic [PRODUCT-1:0] b);
    logic [PRODUCT-1:0] half;
    logic [PRODUCT-1:0] generate_bit;
    logic [PRODUCT-1:0] propagate_bit;
    half = a ^ b;
    generate_bit = a & b;
    propagate_bit = half;

    for (int i = 1; i < PRODUCT; i += 2) begin
      generate_bit[i] = generate_bit[i] | (propagate_bit[i] & generate_bit[i - 1]);
      propagate_bit[i] = propagate_bit[i] & propagate_bit[i - 1];
    end

    // falling, so that each bit reads the level before
    for (int d = 2; d < PRODUCT; d *= 2) begin
      for (int i = PRODUCT - 1 - PRODUCT % 2; i > d; i -= 2) begin
        generate_bit[i] = generate_bit[i] | (propagate_bit[i] & generate_bit[i - d]);
        propagate_bit[i] = propagate_bit[i] & propagate_bit[i - d];
      end
    end

    for (int i = 2; i < PRODUCT; i += 2) begin
      generate_bit[i] = generate_bit[i] | (propagate_bit[i] & generate_bit[i - 1]);
    end

    return half ^ {generate_bit[PRODUCT-2:0], 1'b0};
  endfunction

  // FINE ROTATIONS
  // Steps 0 to 3 of pi/8, rounded half up. Step 0 is exact. Each step adds two products
  // in one more carry-save pair and a single carry-propagate adder. A subtracted product
  // is both rows complemented, which is short of 2.
  function automatic logic [PRODUCT-1:0] combine(input logic [1:0][PRODUCT-1:0] early,
                                                 input logic [1:0][PRODUCT-1:0] late,
                                                 input int offset);
    logic [1:0][PRODUCT-1:0] first;
    logic [1:0][PRODUCT-1:0] second;
    logic [1:0][PRODUCT-1:0] third;
    first = full_add(early[0], early[1], PRODUCT'(8192 + offset));
    second = full_add(late[0], late[1], first[0]);
    third = full_add(second[0], second[1], first[1]);
    return prefix_sum(third[0], third[1]);
  endfunction

  function automatic logic [PRODUCT-1:0] round_half(input logic [1:0][PRODUCT-1:0] product);
    logic [1:0][PRODUCT-1:0] rows;
    rows = full_add(product[0], product[1], PRODUCT'(8192));
    return prefix_sum(rows[0], rows[1]);
  endfunction

  logic [PRODUCT-1:0]    eighth_re;
  logic [PRODUCT-1:0]    eighth_im;
  logic [PRODUCT-1:0]    quarter_re;
  logic [PRODUCT-1:0]    quarter_im;
  logic [PRODUCT-1:0]    three_eighths_re;
  logic [PRODUCT-1:0]    three_eighths_im;
  logic signed [WIDTH:0] fine_re [4];
  logic signed [WIDTH:0] fine_im [4];

  assign eighth_re = combine(~times_sin[1], times_cos[0], 2 - SIN_MISSING + COS_MISSING);
  assign eighth_im = combine(times_sin[0], times_cos[1], SIN_MISSING + COS_MISSING);
  assign quarter_re = round_half(times_half[0]);
  assign quarter_im = round_half(times_half[1]);
  assign three_eighths_re = combine(times_sin[0], ~times_cos[1], SIN_MISSING + 2 - COS_MISSING);
  assign three_eighths_im = combine(times_sin[1], times_cos[0], SIN_MISSING + COS_MISSING);

  assign fine_re[0] = (WIDTH + 1)'(value_re);
  assign fine_im[0] = (WIDTH + 1)'(value_im);
  assign fine_re[1] = eighth_re[WIDTH+14:14];
  assign fine_im[1] = eighth_im[WIDTH+14:14];
  assign fine_re[2] = quarter_re[WIDTH+14:14];
  assign fine_im[2] = quarter_im[WIDTH+14:14];
  assign fine_re[3] = three_eighths_re[WIDTH+14:14];
  assign fine_im[3] = three_eighths_im[WIDTH+14:14];

  // QUARTER TURNS
  // Every output picks one rounded fine value, so negation follows the rounding
  // exactly as in the model.
  for (genvar i = 0; i < COUNT; i++) begin : gen_rotation
    logic        [1:0]     fine;
    logic        [1:0]     coarse;
    logic signed [WIDTH:0] picked_re;
    logic signed [WIDTH:0] picked_im;

    assign fine = index[i][1:0];
    assign coarse = index[i][3:2];
    assign picked_re = coarse[0] ? fine_im[fine] : fine_re[fine];
    assign picked_im = coarse[0] ? fine_re[fine] : fine_im[fine];
    assign rotated_re[i] = (coarse[0] ^ coarse[1]) ? -picked_re : picked_re;
    assign rotated_im[i] = coarse[1] ? -picked_im : picked_im;
  end

endmodule
