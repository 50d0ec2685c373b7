// Combinational rotation of one complex value by several multiples of pi/8.
module cfe_rotate #(
    parameter int WIDTH = 13,  // input bits
    parameter int COUNT = 1    // rotations of the same value
) (
    input  logic signed [WIDTH-1:0]      value_re,
    input  logic signed [WIDTH-1:0]      value_im,
    input  logic        [COUNT-1:0][3:0]     index,  // k of exp(j k pi/8)
    output logic        [COUNT-1:0][WIDTH:0] rotated_re,
    output logic        [COUNT-1:0][WIDTH:0] rotated_im
);

  localparam int PRODUCT = WIDTH + 15;  // |re c - im s| < 2^(WIDTH + 14)

  // CONSTANT PRODUCTS
  // Constants at 2^14: cos pi/8 = 15137, sin pi/8 = 6270 = 2 x 3135, cos pi/4 = 11585.
  // All three come from one chain of six adders per input: 63, 95 = 63 + 32,
  // 3135 = 33 x 95, 12097 = 128 x 95 - 63, 11585 = 12097 - 512, 15137 = 12097 + 32 x 95.
  logic signed [PRODUCT-1:0] value [2];
  logic signed [PRODUCT-1:0] times_cos [2];
  logic signed [PRODUCT-1:0] times_sin [2];
  logic signed [PRODUCT-1:0] times_half [2];

  assign value[0] = PRODUCT'(value_re);
  assign value[1] = PRODUCT'(value_im);

  for (genvar v = 0; v < 2; v++) begin : gen_constant
    logic signed [PRODUCT-1:0] times63;
    logic signed [PRODUCT-1:0] times95;
    logic signed [PRODUCT-1:0] times3135;
    logic signed [PRODUCT-1:0] times12097;

    assign times63 = (value[v] <<< 6) - value[v];
    assign times95 = times63 + (value[v] <<< 5);
    assign times3135 = (times95 <<< 5) + times95;
    assign times12097 = (times95 <<< 7) - times63;
    assign times_cos[v] = times12097 + (times95 <<< 5);
    assign times_sin[v] = times3135 <<< 1;
    assign times_half[v] = times12097 - (value[v] <<< 9);
  end

  // FINE ROTATIONS
  // Steps 0 to 3 of pi/8, rounded half up. Step 0 is exact.
  logic signed [PRODUCT-1:0] eighth_re;
  logic signed [PRODUCT-1:0] eighth_im;
  logic signed [PRODUCT-1:0] quarter_re;
  logic signed [PRODUCT-1:0] quarter_im;
  logic signed [PRODUCT-1:0] three_eighths_re;
  logic signed [PRODUCT-1:0] three_eighths_im;
  logic signed [WIDTH:0]     fine_re [4];
  logic signed [WIDTH:0]     fine_im [4];

  assign eighth_re = times_cos[0] - times_sin[1] + PRODUCT'(8192);
  assign eighth_im = times_sin[0] + times_cos[1] + PRODUCT'(8192);
  assign quarter_re = times_half[0] - times_half[1] + PRODUCT'(8192);
  assign quarter_im = times_half[0] + times_half[1] + PRODUCT'(8192);
  assign three_eighths_re = times_sin[0] - times_cos[1] + PRODUCT'(8192);
  assign three_eighths_im = times_cos[0] + times_sin[1] + PRODUCT'(8192);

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
