// Integer square root of a pivot followed by the reciprocal of that root.
module cfe_solver_root (
  input  logic        clk,
  input  logic        clk_data,        // gated by the cycle before start and by busy
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic [30:0] pivot,
  output logic        busy,
  output logic        done,
  output logic [27:0] recip
);

  typedef enum logic [1:0] {IDLE, ROOT, SETUP, DIVIDE} state_t;

  state_t      state;
  logic [3:0]  count;
  logic [31:0] operand;                // pivot bits not yet consumed
  logic [17:0] rest;                   // remainder of the root, then of the division
  logic [15:0] root;

  // PREFIX ADDER
  // Brent-Kung carry tree with a carry in; the root has the slack for its depth.
  function automatic logic [22:0] add_sparse(input logic [22:0] x, input logic [22:0] y, input logic carry_in);
    logic [22:0] generate_bits;
    logic [22:0] propagate_bits;
    logic [22:0] carry_out;
    logic [22:0] spans;
    generate_bits = x & y;
    propagate_bits = x ^ y;
    carry_out = generate_bits;
    carry_out[0] |= propagate_bits[0] & carry_in;
    spans = propagate_bits;
    for (int span = 1; span < 23; span *= 2) begin
      for (int bit_index = 2 * span - 1; bit_index < 23; bit_index += 2 * span) begin
        carry_out[bit_index] |= spans[bit_index] & carry_out[bit_index - span];
        spans[bit_index] &= spans[bit_index - span];
      end
    end
    for (int span = 8; span >= 1; span /= 2) begin
      for (int bit_index = 3 * span - 1; bit_index < 23; bit_index += 2 * span) begin
        carry_out[bit_index] |= spans[bit_index] & carry_out[bit_index - span];
        spans[bit_index] &= spans[bit_index - span];
      end
    end
    return propagate_bits ^ {carry_out[21:0], carry_in};
  endfunction

  // TRIAL SUBTRACTIONS
  // All three trial remainders are formed at once and the sign bits pick the digit, so
  // no subtraction follows the comparison. The root and the division never run together,
  // so they share the three subtractors. The root's third trial subtracts 24 * root + 9,
  // which is 3 * root + 1 three bits up with a one below; the division's is 3 * root.
  logic [21:0] root_rest;
  logic [17:0] divide_rest;
  logic        dividing;
  logic [22:0] triple;
  logic [21:0] trial_rest;
  logic [21:0] trial_one;
  logic [21:0] trial_two;
  logic [21:0] trial_three;
  logic [22:0] less_one;
  logic [22:0] less_two;
  logic [22:0] less_three;
  logic [1:0]  digit;
  logic [21:0] left;

  assign root_rest = {rest, operand[31:28]};
  assign divide_rest = {rest[15:0], 2'b00};
  assign dividing = (state == DIVIDE);
  assign triple = add_sparse(23'({root, 1'b0}), 23'(root), !dividing);

  always_comb begin
    if (dividing) begin
      trial_rest = 22'(divide_rest);
      trial_one = 22'(root);
      trial_two = 22'({root, 1'b0});
      trial_three = triple[21:0];
    end else begin
      trial_rest = root_rest;
      trial_one = 22'({root, 3'b001});
      trial_two = 22'({root, 4'b0100});
      trial_three = {triple[18:0], 3'b001};
    end
  end

  assign less_one = add_sparse({1'b0, trial_rest}, ~{1'b0, trial_one}, 1'b1);
  assign less_two = add_sparse({1'b0, trial_rest}, ~{1'b0, trial_two}, 1'b1);
  assign less_three = add_sparse({1'b0, trial_rest}, ~{1'b0, trial_three}, 1'b1);

  always_comb begin
    if (!less_three[22]) begin
      digit = 2'd3;
      left = less_three[21:0];
    end else if (!less_two[22]) begin
      digit = 2'd2;
      left = less_two[21:0];
    end else if (!less_one[22]) begin
      digit = 2'd1;
      left = less_one[21:0];
    end else begin
      digit = 2'd0;
      left = trial_rest;
    end
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (clear) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (start) begin
              state <= ROOT;
              count <= '0;
            end
          end
          ROOT: begin
            count <= count + 4'd1;
            if (count == 4'd7) begin
              state <= SETUP;
            end
          end
          SETUP: begin
            state <= DIVIDE;
            count <= '0;
          end
          DIVIDE: begin
            count <= count + 4'd1;
            if (count == 4'd13) begin
              state <= IDLE;
              done <= 1'b1;
            end
          end
        endcase
      end
    end
  end

  assign busy = (state != IDLE);

  // DATAPATH
  // The quotient starts from the dividend bits above 27 (2^31 >> 28 = 8), which are
  // below every divisor because a clamped pivot is at least 256. The operand is only
  // read while the root runs and the quotient only once it is done, so both shift freely
  // in the other phases. The pivot is loaded in the cycle before start, and its clock
  // stops in the start cycle, so the operand holds it until the root runs.
  always_ff @(posedge clk_data) begin
    operand <= (state == IDLE) ? {1'b0, pivot} : {operand[27:0], 4'b0000};
    recip <= (state == SETUP) ? 28'd0 : {recip[25:0], digit};
    case (state)
      IDLE: begin
        rest <= '0;
        root <= '0;
      end
      ROOT: begin
        rest <= left[17:0];
        root <= {root[13:0], digit};
      end
      SETUP: begin
        rest <= 18'd8;
      end
      DIVIDE: begin
        rest <= left[17:0];
      end
    endcase
  end

endmodule
