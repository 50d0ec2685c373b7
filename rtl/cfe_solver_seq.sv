// Operation sequencer of the solver: factor, channel solve and whitening mantissas.
module cfe_solver_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       abort,
  input  logic       solve_start,
  input  logic       solve_mode,
  input  logic       op_ready,
  input  logic       pipe_idle,
  input  logic       root_ready,
  input  logic       floor_hit,
  output logic       busy,
  output logic       mode,
  output logic       gram_factor,
  output logic       factor_begin,
  output logic       step_normalise,
  output logic       step_base,       // registered copy of the base phase, which steers the shifters
  output logic [2:0] base_index,
  output logic       step_drop,
  output logic       finish,
  output logic       kept,
  output logic       op_valid,
  output logic [2:0] a_source,
  output logic [4:0] a_index,
  output logic [1:0] a_form,
  output logic [3:0] b_source,
  output logic [4:0] b_index,
  output logic [1:0] b_form,
  output logic [1:0] sign_re,
  output logic [1:0] sign_im,
  output logic       first,
  output logic       first_im,
  output logic [2:0] preset,
  output logic       last,
  output logic [3:0] wb_kind,
  output logic [4:0] wb_index
);

  // CODES
  localparam logic [2:0] A_SLOT = 3'd0;
  localparam logic [2:0] A_CSTORE = 3'd1;
  localparam logic [2:0] A_COV = 3'd2;
  localparam logic [2:0] A_GRAM = 3'd3;
  localparam logic [2:0] A_CORR = 3'd4;
  localparam logic [2:0] A_BASE = 3'd5;
  localparam logic [2:0] A_TRACE = 3'd6;
  localparam logic [2:0] A_RECIP = 3'd7;

  localparam logic [3:0] B_SLOT = 4'd0;
  localparam logic [3:0] B_CHAN = 4'd1;
  localparam logic [3:0] B_MIDDLE = 4'd2;
  localparam logic [3:0] B_CORR = 4'd3;
  localparam logic [3:0] B_RECIP = 4'd4;
  localparam logic [3:0] B_ONE = 4'd5;
  localparam logic [3:0] B_SIXTEEN = 4'd6;
  localparam logic [3:0] B_KN = 4'd7;
  localparam logic [3:0] B_LOAD = 4'd8;

  localparam logic [1:0] F_RE = 2'd0;
  localparam logic [1:0] F_IM = 2'd1;
  localparam logic [1:0] F_SUM = 2'd2;
  localparam logic [1:0] F_DIFF = 2'd3;

  localparam logic [2:0] P_NONE = 3'd0;
  localparam logic [2:0] P_ROUND30 = 3'd1;
  localparam logic [2:0] P_ROUND15 = 3'd2;
  localparam logic [2:0] P_FLOOR14 = 3'd3;
  localparam logic [2:0] P_ROUND11 = 3'd4;
  localparam logic [2:0] P_CHAN = 3'd5;

  localparam logic [3:0] W_DIAG = 4'd0;
  localparam logic [3:0] W_LOADING = 4'd1;
  localparam logic [3:0] W_RAW = 4'd2;
  localparam logic [3:0] W_LOWER = 4'd3;
  localparam logic [3:0] W_INVACC = 4'd4;
  localparam logic [3:0] W_INV = 4'd5;
  localparam logic [3:0] W_PIVOT = 4'd6;
  localparam logic [3:0] W_MIDDLE = 4'd7;
  localparam logic [3:0] W_CHAN = 4'd8;
  localparam logic [3:0] W_WIDEST = 4'd9;
  localparam logic [3:0] W_MANT = 4'd10;
  localparam logic [3:0] W_NORM = 4'd11;

  typedef enum logic [3:0] {
    K_CMUL, K_CMULC, K_CCMUL, K_RMULA, K_RMULAC, K_RMULB, K_REDOT, K_SCALAR, K_SCALARI
  } kind_t;

  typedef enum logic [4:0] {
    IDLE, DIAG, TRACE_WAIT, NORMALISE, LOADING, LOAD_WAIT, BASE, PIVOT, ENTRY_LOAD, INVACC, ENTRY,
    INVSCALE, ROOT_WAIT, SCALE, MIDDLE, CHAN, SOLVE_WAIT, MANT, MANT_WAIT, FINISH
  } phase_t;

  // INDEX TABLES
  function automatic logic [4:0] slot_of(input logic [2:0] row, input logic [2:0] column);
    logic [4:0] start;
    case (row)
      3'd2: start = 5'd1;
      3'd3: start = 5'd3;
      3'd4: start = 5'd6;
      default: start = 5'd0;
    endcase
    return start + {2'b00, column};
  endfunction

  function automatic logic [4:0] pair_of(input logic [2:0] row, input logic [2:0] column);
    logic [4:0] start;
    case (row)
      3'd1: start = 5'd4;
      3'd2: start = 5'd7;
      3'd3: start = 5'd9;
      default: start = 5'd0;
    endcase
    return start + {2'b00, column} - {2'b00, row};
  endfunction

  function automatic logic [4:0] gram_of(input logic [2:0] row, input logic [2:0] column);
    logic [4:0] start;
    case (row)
      3'd1: start = 5'd5;
      3'd2: start = 5'd9;
      3'd3: start = 5'd12;
      3'd4: start = 5'd14;
      default: start = 5'd0;
    endcase
    return start + {2'b00, column} - {2'b00, row};
  endfunction

  function automatic logic [4:0] tap_of(input logic [2:0] branch, input logic [3:0] tap);
    return 5'(branch * 5) + 5'(tap);
  endfunction

  // STATE
  phase_t      phase;
  logic [2:0]  column;                 // Cholesky column j
  logic [2:0]  row;                    // row of the task, inverse column or channel tap
  logic [1:0]  branch;
  logic [3:0]  term;
  logic [1:0]  part;
  logic        tail;                   // last inverse row, after the last root
  logic        pass;                   // mantissa pass: 0 finds the width, 1 writes
  logic [3:0]  entry;                  // loaded slot, then whitening entry q
  logic        component;

  logic [2:0]  last_index;             // size of the matrix minus one
  logic [2:0]  inverse_row;
  logic [2:0]  entry_row;
  logic [2:0]  entry_column;
  logic [2:0]  load_row;
  logic [2:0]  load_column;
  logic [3:0]  last_slot;

  assign last_index = gram_factor ? 3'd4 : 3'd3;
  assign inverse_row = tail ? last_index : column - 3'd1;
  assign last_slot = gram_factor ? 4'd9 : 4'd5;

  always_comb begin
    case (entry)
      4'd0: {load_row, load_column} = {3'd1, 3'd0};
      4'd1: {load_row, load_column} = {3'd2, 3'd0};
      4'd2: {load_row, load_column} = {3'd2, 3'd1};
      4'd3: {load_row, load_column} = {3'd3, 3'd0};
      4'd4: {load_row, load_column} = {3'd3, 3'd1};
      4'd5: {load_row, load_column} = {3'd3, 3'd2};
      4'd6: {load_row, load_column} = {3'd4, 3'd0};
      4'd7: {load_row, load_column} = {3'd4, 3'd1};
      4'd8: {load_row, load_column} = {3'd4, 3'd2};
      default: {load_row, load_column} = {3'd4, 3'd3};
    endcase
  end

  always_comb begin
    case (entry)
      4'd0: {entry_row, entry_column} = {3'd0, 3'd0};
      4'd1: {entry_row, entry_column} = {3'd1, 3'd0};
      4'd2: {entry_row, entry_column} = {3'd1, 3'd1};
      4'd3: {entry_row, entry_column} = {3'd2, 3'd0};
      4'd4: {entry_row, entry_column} = {3'd2, 3'd1};
      4'd5: {entry_row, entry_column} = {3'd2, 3'd2};
      4'd6: {entry_row, entry_column} = {3'd3, 3'd0};
      4'd7: {entry_row, entry_column} = {3'd3, 3'd1};
      4'd8: {entry_row, entry_column} = {3'd3, 3'd2};
      default: {entry_row, entry_column} = {3'd3, 3'd3};
    endcase
  end

  // TERM DECODE
  kind_t      kind;
  logic       negate;
  logic [3:0] last_term;
  logic [3:0] next_term;
  logic [2:0] c_source;
  logic [2:0] slot_column;
  logic [2:0] inverse_k;

  assign c_source = mode ? A_CORR : A_CSTORE;
  assign slot_column = 3'(term - 4'd1);
  assign inverse_k = row + 3'(term);

  always_comb begin
    kind = K_SCALAR;
    negate = 1'b0;
    a_source = A_BASE;
    a_index = '0;
    b_source = B_ONE;
    b_index = '0;
    last_term = '0;
    next_term = term + 4'd1;
    preset = P_NONE;
    wb_kind = W_DIAG;
    wb_index = '0;
    op_valid = 1'b1;
    case (phase)
      DIAG: begin
        wb_kind = W_DIAG;
        wb_index = {2'b00, row};
        if (gram_factor) begin
          a_source = A_GRAM;
          a_index = gram_of(row, row);
        end else if (term == 4'd0) begin
          a_source = A_COV;
          a_index = pair_of(row, row);
          b_source = B_SIXTEEN;
          last_term = 4'd5;
        end else begin
          kind = K_REDOT;
          negate = 1'b1;
          a_source = c_source;
          a_index = tap_of(row, term - 4'd1);
          b_source = B_CHAN;
          b_index = tap_of(row, term - 4'd1);
          last_term = 4'd5;
        end
      end
      LOADING: begin
        a_source = A_TRACE;
        b_source = B_LOAD;
        wb_kind = W_LOADING;
      end
      PIVOT: begin
        last_term = {1'b0, column};
        wb_kind = W_PIVOT;
        wb_index = {2'b00, column};
        if (term == 4'd0) begin
          a_index = {2'b00, column};
        end else begin
          kind = K_REDOT;
          negate = 1'b1;
          a_source = A_SLOT;
          a_index = slot_of(column, 3'(term - 4'd1));
          b_source = B_SLOT;
          b_index = slot_of(column, 3'(term - 4'd1));
        end
      end
      ENTRY_LOAD: begin
        wb_kind = W_NORM;
        wb_index = {1'b0, entry};
        if (gram_factor) begin
          kind = K_RMULA;
          a_source = A_GRAM;
          a_index = gram_of(load_column, load_row);
        end else if (term == 4'd0) begin
          kind = K_RMULA;
          a_source = A_COV;
          a_index = pair_of(load_column, load_row);
          b_source = B_SIXTEEN;
          last_term = 4'd5;
        end else begin
          kind = K_CMULC;
          negate = 1'b1;
          a_source = c_source;
          a_index = tap_of(load_column, term - 4'd1);
          b_source = B_CHAN;
          b_index = tap_of(load_row, term - 4'd1);
          last_term = 4'd5;
        end
      end
      ENTRY: begin
        last_term = {1'b0, column};
        wb_kind = W_RAW;
        wb_index = slot_of(row, column);
        a_source = A_SLOT;
        if (term == 4'd0) begin
          kind = K_RMULAC;
          a_index = slot_of(row, column);
        end else begin
          kind = K_CMULC;
          negate = 1'b1;
          a_index = slot_of(row, slot_column);
          b_source = B_SLOT;
          b_index = slot_of(column, slot_column);
        end
      end
      SCALE: begin
        kind = K_RMULA;
        if (column == 3'd0) begin
          kind = K_RMULAC;
        end
        a_source = A_SLOT;
        a_index = slot_of(row, column);
        b_source = B_RECIP;
        b_index = {2'b00, column};
        preset = P_ROUND30;
        wb_kind = W_LOWER;
        wb_index = slot_of(row, column);
      end
      INVACC: begin
        last_term = {1'b0, inverse_row - row - 3'd1};
        preset = P_ROUND15;
        wb_kind = W_INVACC;
        wb_index = slot_of(inverse_row, row);
        if (term == 4'd0) begin
          kind = K_RMULA;
          a_source = A_SLOT;
          a_index = slot_of(inverse_row, row);
          b_source = B_RECIP;
          b_index = {2'b00, row};
        end else begin
          kind = K_CMUL;
          a_source = A_SLOT;
          a_index = slot_of(inverse_row, inverse_k);
          b_source = B_SLOT;
          b_index = slot_of(inverse_k, row);
        end
      end
      INVSCALE: begin
        kind = K_RMULA;
        negate = 1'b1;
        a_source = A_SLOT;
        a_index = slot_of(inverse_row, row);
        b_source = B_RECIP;
        b_index = {2'b00, inverse_row};
        preset = P_FLOOR14;
        wb_kind = W_INV;
        wb_index = slot_of(inverse_row, row);
      end
      MIDDLE: begin
        last_term = {1'b0, row};
        preset = P_ROUND11;
        wb_kind = W_MIDDLE;
        wb_index = {2'b00, row};
        if (term == 4'd0) begin
          kind = K_RMULB;
          a_source = A_RECIP;
          a_index = {2'b00, row};
          b_source = B_CORR;
          b_index = tap_of({1'b0, branch}, {1'b0, row});
        end else begin
          kind = K_CMUL;
          a_source = A_SLOT;
          a_index = slot_of(row, 3'(term - 4'd1));
          b_source = B_CORR;
          b_index = tap_of({1'b0, branch}, term - 4'd1);
        end
      end
      CHAN: begin
        last_term = {1'b0, 3'd4 - row};
        preset = P_CHAN;
        wb_kind = W_CHAN;
        wb_index = tap_of({1'b0, branch}, {1'b0, row});
        if (term == 4'd0) begin
          kind = K_RMULB;
          a_source = A_RECIP;
          a_index = {2'b00, row};
          b_source = B_MIDDLE;
          b_index = {2'b00, row};
        end else begin
          kind = K_CCMUL;
          a_source = A_SLOT;
          a_index = slot_of(inverse_k, row);
          b_source = B_MIDDLE;
          b_index = {2'b00, inverse_k};
        end
      end
      MANT: begin
        b_source = B_KN;
        wb_kind = pass ? W_MANT : W_WIDEST;
        wb_index = {component, entry};
        if (entry_row == entry_column) begin
          a_source = A_RECIP;
          a_index = {2'b00, entry_row};
        end else begin
          if (component) begin
            kind = K_SCALARI;
          end
          a_source = A_SLOT;
          a_index = slot_of(entry_row, entry_column);
        end
      end
      default: begin
        op_valid = 1'b0;
      end
    endcase
  end

  // PART DECODE
  logic [1:0] last_part;
  logic [1:0] plus_re;
  logic [1:0] plus_im;
  logic       start_im;                // first part of a term that adds to the imaginary sum

  always_comb begin
    last_part = 2'd0;
    a_form = F_RE;
    b_form = F_RE;
    plus_re = 2'b00;
    plus_im = 2'b00;
    start_im = 1'b0;
    case (kind)
      K_CMUL, K_CMULC, K_CCMUL: begin
        last_part = 2'd2;
        start_im = (part == 2'd0);
        case (part)
          2'd0: begin
            a_form = (kind == K_CCMUL) ? F_DIFF : F_SUM;
            b_form = F_RE;
            plus_re = (kind == K_CCMUL) ? 2'b11 : 2'b10;
            plus_im = (kind == K_CCMUL) ? 2'b11 : 2'b10;
          end
          2'd1: begin
            a_form = F_RE;
            b_form = (kind == K_CMULC) ? F_SUM : F_DIFF;
            plus_im = (kind == K_CMULC) ? 2'b11 : 2'b10;
          end
          default: begin
            a_form = F_IM;
            b_form = (kind == K_CMULC) ? F_DIFF : F_SUM;
            plus_re = (kind == K_CMUL) ? 2'b11 : 2'b10;
          end
        endcase
      end
      K_RMULA, K_RMULAC: begin
        last_part = 2'd1;
        a_form = part[0] ? F_IM : F_RE;
        plus_re = part[0] ? 2'b00 : 2'b10;
        plus_im = part[0] ? {1'b1, kind == K_RMULAC} : 2'b00;
        start_im = part[0];
      end
      K_RMULB: begin
        last_part = 2'd1;
        b_form = part[0] ? F_IM : F_RE;
        plus_re = part[0] ? 2'b00 : 2'b10;
        plus_im = part[0] ? 2'b10 : 2'b00;
        start_im = part[0];
      end
      K_REDOT: begin
        last_part = 2'd1;
        a_form = part[0] ? F_IM : F_RE;
        b_form = part[0] ? F_IM : F_RE;
        plus_re = 2'b10;
      end
      K_SCALARI: begin
        a_form = F_IM;
        plus_re = 2'b10;
      end
      default: begin
        plus_re = 2'b10;
      end
    endcase
  end

  assign sign_re = {plus_re[1], plus_re[0] ^ (negate & plus_re[1])};
  assign sign_im = {plus_im[1], plus_im[0] ^ (negate & plus_im[1])};
  assign first = (term == 4'd0) && (part == 2'd0);
  assign first_im = (term == 4'd0) && start_im;
  assign last = (term == last_term) && (part == last_part);

  // SEQUENCE
  logic issue;
  logic task_done;

  assign issue = op_valid && op_ready;
  assign task_done = issue && last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      column <= '0;
      row <= '0;
      branch <= '0;
      term <= '0;
      part <= '0;
      tail <= 1'b0;
      pass <= 1'b0;
      entry <= '0;
      component <= 1'b0;
      mode <= 1'b0;
      gram_factor <= 1'b0;
      step_base <= 1'b0;
    end else if (abort) begin
      phase <= IDLE;
      step_base <= 1'b0;
    end else begin
      if (issue) begin
        if (part == last_part) begin
          part <= '0;
          term <= last ? 4'd0 : next_term;
        end else begin
          part <= part + 2'd1;
        end
      end
      case (phase)
        IDLE: begin
          if (solve_start) begin
            mode <= solve_mode;
            gram_factor <= solve_mode;
            phase <= DIAG;
            row <= '0;
            term <= '0;
            part <= '0;
          end
        end
        DIAG: begin
          if (task_done) begin
            if (row == last_index) begin
              phase <= TRACE_WAIT;
            end else begin
              row <= row + 3'd1;
            end
          end
        end
        TRACE_WAIT: begin
          if (pipe_idle) begin
            phase <= NORMALISE;
          end
        end
        NORMALISE: begin
          phase <= LOADING;
        end
        LOADING: begin
          if (task_done) begin
            phase <= LOAD_WAIT;
          end
        end
        LOAD_WAIT: begin
          if (pipe_idle) begin
            phase <= BASE;
            step_base <= 1'b1;
            row <= '0;
          end
        end
        BASE: begin
          if (row == last_index) begin
            phase <= PIVOT;
            step_base <= 1'b0;
            column <= '0;
            tail <= 1'b0;
          end else begin
            row <= row + 3'd1;
          end
        end
        PIVOT: begin
          if (task_done) begin
            if (column == 3'd0) begin
              phase <= ENTRY_LOAD;
              entry <= '0;
            end else if (column >= 3'd2) begin
              phase <= INVACC;
              row <= '0;
            end else if (column != last_index) begin
              phase <= ENTRY;
              row <= column + 3'd1;
            end else begin
              phase <= ROOT_WAIT;
            end
          end
        end
        ENTRY_LOAD: begin
          if (task_done) begin
            if (entry == last_slot) begin
              phase <= ROOT_WAIT;
            end else begin
              entry <= entry + 4'd1;
            end
          end
        end
        INVACC: begin
          if (task_done) begin
            if (row == inverse_row - 3'd1) begin
              if (!tail && column != last_index) begin
                phase <= ENTRY;
                row <= column + 3'd1;
              end else begin
                phase <= INVSCALE;
                row <= '0;
              end
            end else begin
              row <= row + 3'd1;
            end
          end
        end
        ENTRY: begin
          if (task_done) begin
            if (row == last_index) begin
              if (column >= 3'd2) begin
                phase <= INVSCALE;
                row <= '0;
              end else begin
                phase <= ROOT_WAIT;
              end
            end else begin
              row <= row + 3'd1;
            end
          end
        end
        INVSCALE: begin
          if (task_done) begin
            if (row == inverse_row - 3'd1) begin
              if (!tail) begin
                phase <= ROOT_WAIT;
              end else if (gram_factor) begin
                phase <= MIDDLE;
                branch <= '0;
                row <= 3'd4;
              end else begin
                phase <= MANT;
                pass <= 1'b0;
                entry <= '0;
                component <= 1'b0;
              end
            end else begin
              row <= row + 3'd1;
            end
          end
        end
        ROOT_WAIT: begin
          if (root_ready) begin
            if (gram_factor && floor_hit) begin
              phase <= FINISH;
            end else if (column != last_index) begin
              phase <= SCALE;
              row <= column + 3'd1;
            end else begin
              phase <= INVACC;
              tail <= 1'b1;
              row <= '0;
            end
          end
        end
        SCALE: begin
          if (task_done) begin
            if (row == last_index) begin
              phase <= PIVOT;
              column <= column + 3'd1;
            end else begin
              row <= row + 3'd1;
            end
          end
        end
        MIDDLE: begin
          if (task_done) begin
            if (row == 3'd0) begin
              phase <= CHAN;
              row <= 3'd4;
            end else begin
              row <= row - 3'd1;
            end
          end
        end
        CHAN: begin
          if (task_done) begin
            if (row != 3'd0) begin
              row <= row - 3'd1;
            end else if (branch != 2'd3) begin
              phase <= MIDDLE;
              branch <= branch + 2'd1;
              row <= 3'd4;
            end else begin
              phase <= SOLVE_WAIT;
            end
          end
        end
        SOLVE_WAIT: begin
          if (pipe_idle) begin
            phase <= DIAG;
            gram_factor <= 1'b0;
            row <= '0;
          end
        end
        MANT: begin
          if (task_done) begin
            if (entry_row != entry_column && !component) begin
              component <= 1'b1;
            end else if (entry == 4'd9) begin
              phase <= MANT_WAIT;
            end else begin
              entry <= entry + 4'd1;
              component <= 1'b0;
            end
          end
        end
        MANT_WAIT: begin
          if (pipe_idle) begin
            if (!pass) begin
              phase <= MANT;
              pass <= 1'b1;
              entry <= '0;
              component <= 1'b0;
            end else begin
              phase <= FINISH;
            end
          end
        end
        FINISH: begin
          if (pipe_idle) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // STEPS
  assign busy = (phase != IDLE);
  assign factor_begin = (phase == IDLE && solve_start) || (phase == SOLVE_WAIT && pipe_idle);
  assign step_normalise = (phase == NORMALISE);
  assign base_index = row;
  assign step_drop = (phase == MANT_WAIT) && pipe_idle && !pass;
  assign finish = (phase == FINISH) && pipe_idle && !abort;
  assign kept = gram_factor && floor_hit;

endmodule
