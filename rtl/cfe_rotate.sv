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

  // SCALED INPUTS
  // Constants at 2^14: cos pi/8 = 15137, sin pi/8 = 6270, cos pi/4 = 11585.
  logic signed [PRODUCT-1:0] re_wide;
  logic signed [PRODUCT-1:0] im_wide;
  logic signed [PRODUCT-1:0] difference_wide;
  logic signed [PRODUCT-1:0] sum_wide;
  logic signed [PRODUCT-1:0] re_cos;
  logic signed [PRODUCT-1:0] re_sin;
  logic signed [PRODUCT-1:0] im_cos;
  logic signed [PRODUCT-1:0] im_sin;
  logic signed [PRODUCT-1:0] difference_half;
  logic signed [PRODUCT-1:0] sum_half;

  assign re_wide = PRODUCT'(value_re);
  assign im_wide = PRODUCT'(value_im);
  assign difference_wide = re_wide - im_wide;
  assign sum_wide = re_wide + im_wide;

  assign re_cos = (re_wide <<< 14) - (re_wide <<< 10) - (re_wide <<< 8) + (re_wide <<< 5) + re_wide;
  assign re_sin = (re_wide <<< 13) - (re_wide <<< 11) + (re_wide <<< 7) - (re_wide <<< 1);
  assign im_cos = (im_wide <<< 14) - (im_wide <<< 10) - (im_wide <<< 8) + (im_wide <<< 5) + im_wide;
  assign im_sin = (im_wide <<< 13) - (im_wide <<< 11) + (im_wide <<< 7) - (im_wide <<< 1);
  assign difference_half = (difference_wide <<< 13) + (difference_wide <<< 12) - (difference_wide <<< 10)
                         + (difference_wide <<< 8) + (difference_wide <<< 6) + difference_wide;
  assign sum_half = (sum_wide <<< 13) + (sum_wide <<< 12) - (sum_wide <<< 10)
                  + (sum_wide <<< 8) + (sum_wide <<< 6) + sum_wide;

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

  assign eighth_re = re_cos - im_sin + PRODUCT'(8192);
  assign eighth_im = re_sin + im_cos + PRODUCT'(8192);
  assign quarter_re = difference_half + PRODUCT'(8192);
  assign quarter_im = sum_half + PRODUCT'(8192);
  assign three_eighths_re = re_sin - im_cos + PRODUCT'(8192);
  assign three_eighths_im = re_cos + im_sin + PRODUCT'(8192);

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
