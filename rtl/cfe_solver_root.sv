// Integer square root of a pivot followed by the reciprocal of that root.
module cfe_solver_root (
  input  logic        clk,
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
  logic [17:0] triple;                 // three times the root

  // ROOT DIGIT
  // All three trial remainders are formed at once and the sign bits pick the digit, so
  // no subtraction follows the comparison.
  logic [21:0] root_rest;
  logic [22:0] less_one;
  logic [22:0] less_two;
  logic [22:0] less_three;
  logic [1:0]  root_digit;
  logic [21:0] root_left;

  assign root_rest = {rest, operand[31:28]};
  assign less_one = {1'b0, root_rest} - {4'b0000, root, 3'b001};
  assign less_two = {1'b0, root_rest} - {3'b000, root, 4'b0100};
  assign less_three = {1'b0, root_rest} - ({3'b000, root, 4'b0000} + {4'b0000, root, 3'b000} + 23'd9);

  always_comb begin
    if (!less_three[22]) begin
      root_digit = 2'd3;
      root_left = less_three[21:0];
    end else if (!less_two[22]) begin
      root_digit = 2'd2;
      root_left = less_two[21:0];
    end else if (!less_one[22]) begin
      root_digit = 2'd1;
      root_left = less_one[21:0];
    end else begin
      root_digit = 2'd0;
      root_left = root_rest;
    end
  end

  // QUOTIENT DIGIT
  logic [17:0] divide_rest;
  logic [18:0] minus_one;
  logic [18:0] minus_two;
  logic [18:0] minus_three;
  logic [1:0]  divide_digit;
  logic [17:0] divide_left;

  assign divide_rest = {rest[15:0], 2'b00};
  assign minus_one = {1'b0, divide_rest} - {3'b000, root};
  assign minus_two = {1'b0, divide_rest} - {2'b00, root, 1'b0};
  assign minus_three = {1'b0, divide_rest} - {1'b0, triple};

  always_comb begin
    if (!minus_three[18]) begin
      divide_digit = 2'd3;
      divide_left = minus_three[17:0];
    end else if (!minus_two[18]) begin
      divide_digit = 2'd2;
      divide_left = minus_two[17:0];
    end else if (!minus_one[18]) begin
      divide_digit = 2'd1;
      divide_left = minus_one[17:0];
    end else begin
      divide_digit = 2'd0;
      divide_left = divide_rest;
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
  // below every divisor because a clamped pivot is at least 256.
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (start) begin
          operand <= {1'b0, pivot};
          rest <= '0;
          root <= '0;
        end
      end
      ROOT: begin
        operand <= {operand[27:0], 4'b0000};
        rest <= root_left[17:0];
        root <= {root[13:0], root_digit};
      end
      SETUP: begin
        triple <= {1'b0, root, 1'b0} + {2'b00, root};
        rest <= 18'd8;
        recip <= '0;
      end
      DIVIDE: begin
        rest <= divide_left;
        recip <= {recip[25:0], divide_digit};
      end
    endcase
  end

endmodule
