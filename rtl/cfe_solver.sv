// Sequential complex solver: whitening filter and re-estimated channel.
module cfe_solver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         abort,
  input  logic         solve_start,
  input  logic         solve_mode,
  input  logic [15:0]  load_r,
  input  logic [15:0]  load_g,
  input  logic [5:0]   ctx_hyp,         // not used: the covariance arrives derotated
  output logic         solve_done,
  output logic         solve_clamped,
  output logic         solve_kept,
  input  logic         win_valid,
  input  logic [1:0]   win_branch,
  input  logic [2:0]   win_tap,
  input  logic [17:0]  win_c_re,
  input  logic [17:0]  win_c_im,
  input  logic [17:0]  win_h_re,
  input  logic [17:0]  win_h_im,
  output logic         cov_rd_window,
  output logic [3:0]   cov_rd_pair,
  input  logic [31:0]  cov_rd_re,
  input  logic [31:0]  cov_rd_im,
  output logic         reest_rd_sel,
  output logic [4:0]   reest_rd_index,
  input  logic [31:0]  reest_rd_re,
  input  logic [31:0]  reest_rd_im,
  output logic [319:0] white_m_flat,
  output logic signed [6:0] white_shift,
  output logic [719:0] chan_flat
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

  localparam logic [15:0] KN_TRAINING = 16'd19212;
  localparam logic [15:0] KN_REEST = 16'd50499;

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       first_im;
    logic [2:0] preset;
    logic [1:0] sign_re;
    logic [1:0] sign_im;
    logic       last;
    logic [3:0] wb_kind;
    logic [4:0] wb_index;
  } control_t;

  typedef struct packed {
    logic [4:0] a_index;
    logic [1:0] a_form;
    logic [4:0] b_index;
    logic [1:0] b_form;
    control_t   control;
  } fetch_t;


  // SEQUENCER
  logic       seq_busy;
  logic       mode;
  logic       gram_factor;
  logic       factor_begin;
  logic       step_normalise;
  logic       step_base;
  logic [2:0] base_index;
  logic       step_drop;
  logic       finish;
  logic       kept;
  logic       op_valid;
  logic [2:0] a_source;
  logic [4:0] a_index;
  logic [1:0] a_form;
  logic [3:0] b_source;
  logic [4:0] b_index;
  logic [1:0] b_form;
  logic [1:0] sign_re;
  logic [1:0] sign_im;
  logic       first;
  logic       first_im;
  logic [2:0] preset;
  logic       last;
  logic [3:0] wb_kind;
  logic [4:0] wb_index;
  logic       op_ready;
  logic       pipe_idle;
  logic       root_ready;
  logic       floor_hit;

  cfe_solver_seq u_seq (
    .clk            (clk),
    .rst_n          (rst_n),
    .abort          (abort),
    .solve_start    (solve_start),
    .solve_mode     (solve_mode),
    .op_ready       (op_ready),
    .pipe_idle      (pipe_idle),
    .root_ready     (root_ready),
    .floor_hit      (floor_hit),
    .busy           (seq_busy),
    .mode           (mode),
    .gram_factor    (gram_factor),
    .factor_begin   (factor_begin),
    .step_normalise (step_normalise),
    .step_base      (step_base),
    .base_index     (base_index),
    .step_drop      (step_drop),
    .finish         (finish),
    .kept           (kept),
    .op_valid       (op_valid),
    .a_source       (a_source),
    .a_index        (a_index),
    .a_form         (a_form),
    .b_source       (b_source),
    .b_index        (b_index),
    .b_form         (b_form),
    .sign_re        (sign_re),
    .sign_im        (sign_im),
    .first          (first),
    .first_im       (first_im),
    .preset         (preset),
    .last           (last),
    .wb_kind        (wb_kind),
    .wb_index       (wb_index)
  );

  // CLOCK GATE
  logic     clk_dp;
  logic     gate_enable;
  logic     root_busy;
  logic     root_done;
  fetch_t   fetch;
  control_t read;
  control_t stage1;
  control_t stage2;
  control_t stage3;

  assign pipe_idle = !(fetch.control.valid || read.valid || stage1.valid || stage2.valid || stage3.valid);
  assign gate_enable = seq_busy || solve_start || !pipe_idle || root_busy || root_done || win_valid;

  cfe_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gated_clk (clk_dp)
  );

  // The fetch register and its one-hot picks hold while an operation waits, so they load
  // on their own gate, which an abort opens as well to clear them.
  logic fetch_clk;

  cfe_clock_gate u_fetch_gate (
    .clk       (clk),
    .enable    (gate_enable && (op_ready || abort)),
    .test_mode (test_mode),
    .gated_clk (fetch_clk)
  );

  // STORES
  logic [19:0][33:0] c_store;          // training correlations, 5 * branch + tap
  logic [19:0][35:0] chan_store;
  logic [9:0][31:0]  filter_store;
  logic [9:0][33:0]  slot_re;          // L, then its inverse, lower triangle
  logic [9:0][33:0]  slot_im;
  logic [4:0][27:0]  recip;
  logic [4:0][38:0]  diagonal;         // raw diagonal, then normalised and loaded
  logic [40:0]       trace;            // five diagonals below 2^38
  logic [29:0]       trace_scaled;
  logic [29:0]       loading;
  logic [48:0]       widest;           // KN times a slot stays below 2^49
  logic [5:0]        drop;
  logic [2:0]        pivot_column;

  // PREFIX ADDER
  // Synthesis maps every + to a Kogge-Stone adder. This Han-Carlson adder runs Kogge-Stone
  // on the odd bits only and takes each even bit from its odd neighbour's carry in one more
  // level, for about two thirds of the cells. Narrower sums pass zero-extended words and keep
  // the bits they need. The loaded diagonal keeps a plain +, because through this function
  // it was mapped as a carry chain too slow for its path.
  function automatic logic [49:0] prefix_sum(input logic [49:0] x, input logic [49:0] y, input logic carry_in);
    logic [49:0] half;
    logic [49:0] generate_bit;
    logic [49:0] propagate_bit;
    logic [49:0] next_generate;
    logic [49:0] next_propagate;
    half = x ^ y;
    generate_bit = x & y;
    generate_bit[0] = generate_bit[0] | (half[0] & carry_in);
    propagate_bit = half;
    for (int i = 1; i < 50; i += 2) begin
      generate_bit[i] = generate_bit[i] | (propagate_bit[i] & generate_bit[i - 1]);
      propagate_bit[i] = propagate_bit[i] & propagate_bit[i - 1];
    end
    for (int d = 2; d < 50; d *= 2) begin
      next_generate = generate_bit;
      next_propagate = propagate_bit;
      for (int i = d + 1; i < 50; i += 2) begin
        next_generate[i] = generate_bit[i] | (propagate_bit[i] & generate_bit[i - d]);
        next_propagate[i] = propagate_bit[i] & propagate_bit[i - d];
      end
      generate_bit = next_generate;
      propagate_bit = next_propagate;
    end
    for (int i = 2; i < 50; i += 2) begin
      generate_bit[i] = generate_bit[i] | (propagate_bit[i] & generate_bit[i - 1]);
    end
    return half ^ {generate_bit[48:0], carry_in};
  endfunction

  // Unsigned x < y, from the sign of x - y one bit wider.
  function automatic logic less_than(input logic [31:0] x, input logic [31:0] y);
    logic [49:0] difference;
    difference = prefix_sum(50'({1'b0, x}), 50'(~{1'b0, y}), 1'b1);
    return difference[32];
  endfunction

  // SHARED READS
  // An operation reads at most one reciprocal, so both operands share one multiplexer.
  // The diagonal is scaled while no operation is issued, so the scaling and the A
  // operand share one as well.
  logic [27:0] recip_read;
  logic [38:0] diagonal_read;
  logic [4:0]  recip_pick;             // one-hot reciprocal of the fetch register
  logic [4:0]  diagonal_pick;
  logic [19:0] a_entry;                // one-hot a_index of the fetch register
  logic [19:0] b_entry;                // one-hot b_index of the fetch register

  assign diagonal_pick = step_base ? 5'(1) << base_index : a_entry[4:0];

  always_comb begin
    recip_read = '0;
    diagonal_read = '0;
    for (int entry = 0; entry < 5; entry++) begin
      if (recip_pick[entry]) begin
        recip_read |= recip[entry];
      end
      if (diagonal_pick[entry]) begin
        diagonal_read |= diagonal[entry];
      end
    end
  end

  // A OPERAND
  logic signed [33:0] read_a_re;        // operand words of the read stage
  logic signed [33:0] read_a_im;
  logic               read_a_negate;
  logic signed [33:0] read_b_re;
  logic signed [33:0] read_b_im;
  logic               read_b_negate;
  logic signed [33:0] a_re;
  logic signed [33:0] a_im;
  logic signed [34:0] a_value;
  logic [7:0]         a_pick;           // one-hot a_source of the fetch register, real word
  logic [4:0]         a_pick_im;        // the same for the imaginary word
  logic [8:0]         b_pick;           // one-hot b_source up to B_LOAD, real word
  logic [3:0]         b_pick_im;

  // The sources and the store entries are picked by one-hot flags loaded with the fetch
  // register, so the operand multiplexer is a flat AND-OR. Slots are below entry 10 and
  // the middle vectors below entry 5. A word that the form leaves out has its flags
  // cleared, so it is read as zero and the forms need no masks behind the read registers.
  always_comb begin
    a_re = '0;
    a_im = '0;
    for (int entry = 0; entry < 10; entry++) begin
      if (a_pick[A_SLOT] && a_entry[entry])
        a_re |= slot_re[entry];
      if (a_pick_im[A_SLOT] && a_entry[entry])
        a_im |= slot_im[entry];
    end
    for (int entry = 0; entry < 20; entry++) begin
      if (a_pick[A_CSTORE] && a_entry[entry])
        a_re |= 34'(signed'(c_store[entry][33:17]));
      if (a_pick_im[A_CSTORE] && a_entry[entry])
        a_im |= 34'(signed'(c_store[entry][16:0]));
    end
    if (a_pick[A_COV])
      a_re |= 34'(signed'(cov_rd_re));
    if (a_pick_im[A_COV])
      a_im |= 34'(signed'(cov_rd_im));
    if (a_pick[A_GRAM] || a_pick[A_CORR])
      a_re |= 34'(signed'(reest_rd_re));
    if (a_pick_im[A_GRAM] || a_pick_im[A_CORR])
      a_im |= 34'(signed'(reest_rd_im));
    if (a_pick[A_BASE])
      a_re |= 34'(diagonal_read);
    if (a_pick[A_TRACE])
      a_re |= {4'd0, trace_scaled};
    if (a_pick[A_RECIP])
      a_re |= {6'd0, recip_read};
  end

  logic        fetch_a_negate;
  logic [49:0] a_total;

  assign fetch_a_negate = (fetch.a_form == F_DIFF);
  assign a_total = prefix_sum(50'(read_a_im), 50'(read_a_re), read_a_negate);
  assign a_value = a_total[34:0];

  // B OPERAND
  logic signed [33:0] b_re;
  logic signed [33:0] b_im;
  logic signed [34:0] b_value;

  always_comb begin
    b_re = '0;
    b_im = '0;
    for (int entry = 0; entry < 10; entry++) begin
      if (b_pick[B_SLOT] && b_entry[entry])
        b_re |= slot_re[entry];
      if (b_pick_im[B_SLOT] && b_entry[entry])
        b_im |= slot_im[entry];
    end
    for (int entry = 0; entry < 20; entry++) begin
      if (b_pick[B_CHAN] && b_entry[entry])
        b_re |= 34'(signed'(chan_store[entry][35:18]));
      if (b_pick_im[B_CHAN] && b_entry[entry])
        b_im |= 34'(signed'(chan_store[entry][17:0]));
    end
    for (int entry = 0; entry < 5; entry++) begin
      if (b_pick[B_MIDDLE] && b_entry[entry])
        b_re |= 34'(signed'(filter_store[2 * entry]));
      if (b_pick_im[B_MIDDLE] && b_entry[entry])
        b_im |= 34'(signed'(filter_store[2 * entry + 1]));
    end
    if (b_pick[B_CORR])
      b_re |= 34'(signed'(reest_rd_re));
    if (b_pick_im[B_CORR])
      b_im |= 34'(signed'(reest_rd_im));
    if (b_pick[B_RECIP])
      b_re |= {6'd0, recip_read};
    if (b_pick[B_ONE])
      b_re |= 34'sd1;
    if (b_pick[B_SIXTEEN])
      b_re |= 34'sd16;
    if (b_pick[B_KN])
      b_re |= {18'd0, mode ? KN_REEST : KN_TRAINING};
    if (b_pick[B_LOAD])
      b_re |= {18'd0, gram_factor ? load_g : load_r};
  end

  // All four forms of either operand go through one adder: the unused word is read as
  // zero, and the difference (imaginary less real) registers the complement of the real
  // word and adds a carry.
  logic        fetch_b_negate;
  logic [49:0] b_total;

  assign fetch_b_negate = (fetch.b_form == F_DIFF);
  assign b_total = prefix_sum(50'(read_b_im), 50'(read_b_re), read_b_negate);
  assign b_value = b_total[34:0];

  // PORT ADDRESSES
  assign cov_rd_window = mode;
  assign cov_rd_pair = fetch.a_index[3:0];

  // The re-estimate port address and the reciprocal index are loaded with the
  // fetch register from the decoded operation, because the port multiplexer
  // sits in another unit and its output returns to the operand multiplexer.
  logic [7:0] a_pick_next;
  logic [8:0] b_pick_next;
  logic       a_real_next;
  logic       a_imaginary_next;
  logic       b_real_next;
  logic       b_imaginary_next;

  assign a_real_next = (a_form != F_IM);
  assign a_imaginary_next = (a_form != F_RE);
  assign b_real_next = (b_form != F_IM);
  assign b_imaginary_next = (b_form != F_RE);

  always_comb begin
    a_pick_next = '0;
    a_pick_next[a_source] = 1'b1;
    b_pick_next = '0;
    if (b_source >= B_LOAD)
      b_pick_next[8] = (b_source == B_LOAD);
    else
      b_pick_next[b_source] = 1'b1;
  end

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_pick <= 8'(1) << A_SLOT;
      a_pick_im <= 5'(1) << A_SLOT;
      b_pick <= 9'(1) << B_SLOT;
      b_pick_im <= 4'(1) << B_SLOT;
      a_entry <= 20'd1;
      b_entry <= 20'd1;
      reest_rd_sel <= 1'b0;
      reest_rd_index <= 5'd0;
      recip_pick <= 5'd1;
    end else if (abort) begin
      a_pick <= 8'(1) << A_SLOT;
      a_pick_im <= 5'(1) << A_SLOT;
      b_pick <= 9'(1) << B_SLOT;
      b_pick_im <= 4'(1) << B_SLOT;
      a_entry <= 20'd1;
      b_entry <= 20'd1;
      reest_rd_sel <= 1'b0;
      reest_rd_index <= 5'd0;
      recip_pick <= 5'd1;
    end else begin
      a_pick <= a_pick_next & {8{a_real_next}};
      a_pick_im <= a_pick_next[4:0] & {5{a_imaginary_next}};
      b_pick <= b_pick_next & {9{b_real_next}};
      b_pick_im <= b_pick_next[3:0] & {4{b_imaginary_next}};
      a_entry <= 20'(1) << a_index;
      b_entry <= 20'(1) << b_index;
      reest_rd_sel <= (a_source == A_CORR) || (b_source == B_CORR);
      reest_rd_index <= (b_source == B_CORR) ? b_index : a_index;
      recip_pick <= 5'(1) << ((a_source == A_RECIP) ? a_index[2:0] : b_index[2:0]);
    end
  end

  // INTERLOCK
  // An operation waits while a result it reads is still in the pipeline.
  logic [9:0] pending_slot;
  logic [4:0] pending_middle;

  always_comb begin
    pending_slot = '0;
    pending_middle = '0;
    for (int stage = 0; stage < 4; stage++) begin
      control_t control;
      case (stage)
        0: control = read;
        1: control = stage1;
        2: control = stage2;
        default: control = stage3;
      endcase
      if (control.valid && control.last) begin
        if (control.wb_kind == W_NORM || control.wb_kind == W_RAW || control.wb_kind == W_LOWER
            || control.wb_kind == W_INVACC || control.wb_kind == W_INV) begin
          pending_slot[control.wb_index[3:0]] = 1'b1;
        end
        if (control.wb_kind == W_MIDDLE) begin
          pending_middle[control.wb_index[2:0]] = 1'b1;
        end
      end
    end
  end

  logic stall;

  always_comb begin
    stall = 1'b0;
    if ((a_pick[A_SLOT] || a_pick_im[A_SLOT]) && |(pending_slot & a_entry[9:0])) begin
      stall = 1'b1;
    end
    if ((b_pick[B_SLOT] || b_pick_im[B_SLOT]) && |(pending_slot & b_entry[9:0])) begin
      stall = 1'b1;
    end
    if ((b_pick[B_MIDDLE] || b_pick_im[B_MIDDLE]) && |(pending_middle & b_entry[4:0])) begin
      stall = 1'b1;
    end
  end

  // PIPELINE CONTROL
  // The decoded operation waits in the fetch register, which addresses the stores and
  // the read ports, until no result it depends on is still in flight. The operand words
  // are registered before the sums and differences of the complex products are formed.
  logic issue;

  assign issue = fetch.control.valid && !stall;
  assign op_ready = !fetch.control.valid || !stall;

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch <= '0;
    end else if (abort) begin
      fetch <= '0;
    end else begin
      fetch.a_index <= a_index;
      fetch.a_form <= a_form;
      fetch.b_index <= b_index;
      fetch.b_form <= b_form;
      fetch.control.valid <= op_valid;
      fetch.control.first <= first;
      fetch.control.first_im <= first_im;
      fetch.control.preset <= preset;
      fetch.control.sign_re <= sign_re;
      fetch.control.sign_im <= sign_im;
      fetch.control.last <= last;
      fetch.control.wb_kind <= wb_kind;
      fetch.control.wb_index <= wb_index;
    end
  end

  always_ff @(posedge clk_dp or negedge rst_n) begin
    if (!rst_n) begin
      read <= '0;
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
    end else if (abort) begin
      read <= '0;
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
    end else begin
      read <= fetch.control;
      read.valid <= issue;
      stage1 <= read;
      stage2 <= stage1;
      stage3 <= stage2;
    end
  end

  always_ff @(posedge clk_dp) begin
    read_a_re <= a_re ^ {34{fetch_a_negate}};
    read_a_im <= a_im;
    read_a_negate <= fetch_a_negate;
    read_b_re <= b_re ^ {34{fetch_b_negate}};
    read_b_im <= b_im;
    read_b_negate <= fetch_b_negate;
  end

  // MULTIPLY AND ACCUMULATE
  logic [6:0]         amount;
  logic signed [65:0] acc_re;
  logic signed [65:0] acc_im;
  logic signed [33:0] shifted_re;
  logic signed [33:0] shifted_im;
  logic               scale;
  logic [40:0]        scale_input;
  logic [4:0]         scale_step;       // (28 + shift) / 2

  // The extraction shift and the saturation limit are chosen one stage early and
  // registered, because they steer every bit of the shifters and the overflow test.
  // The limit is the lowest accumulator bit that must still equal the sign.
  logic [6:0]  limit;
  logic [6:0]  limit_bit;
  logic [64:0] limit_mask;

  always_comb begin
    case (stage2.wb_kind)
      W_NORM: limit = {1'b0, scale_step, 1'b0} + 7'd5;
      W_RAW: limit = 7'd33;
      W_INVACC: limit = 7'd49;
      W_INV: limit = 7'd48;
      W_MIDDLE: limit = 7'd43;
      W_CHAN: limit = {1'b0, scale_step, 1'b0} + 7'd21;
      default: limit = 7'd65;
    endcase
  end

  always_ff @(posedge clk_dp) begin
    limit_bit <= limit;
  end

  // Every limit is at least 5, so the lowest bits are never tested.
  always_comb begin
    limit_mask = '0;
    for (int bit_index = 5; bit_index < 65; bit_index++) begin
      limit_mask[bit_index] = (7'(bit_index) >= limit_bit);
    end
  end

  always_ff @(posedge clk_dp) begin
    case (stage2.wb_kind)
      W_NORM: amount <= {1'b0, scale_step, 1'b0};
      W_RAW: amount <= 7'd28;
      W_LOWER: amount <= 7'd59;
      W_INVACC: amount <= 7'd44;
      W_INV: amount <= 7'd43;
      W_LOADING: amount <= 7'd44;
      W_MIDDLE: amount <= 7'd40;
      W_CHAN: amount <= {1'b0, scale_step, 1'b0} + 7'd32;
      default: amount <= 7'd28 + {1'b0, drop};
    endcase
  end

  // Each sum is clocked only by the parts that add to it, so no part adds zero.
  logic clk_acc_re;
  logic clk_acc_im;

  cfe_clock_gate u_acc_re_gate (
    .clk       (clk),
    .enable    (stage2.valid && stage2.sign_re[1]),
    .test_mode (test_mode),
    .gated_clk (clk_acc_re)
  );

  cfe_clock_gate u_acc_im_gate (
    .clk       (clk),
    .enable    (stage2.valid && stage2.sign_im[1]),
    .test_mode (test_mode),
    .gated_clk (clk_acc_im)
  );

  // A part that updates both sums adds the same signed product to each, so the
  // multiplier takes the sign. The width pass of the mantissas needs magnitudes only,
  // so there the product of a negative A word (real or imaginary, never both) is negated.
  logic read_negate;
  logic read_magnitude;

  assign read_magnitude = (read.wb_kind == W_WIDEST) && (read_a_re[33] || read_a_im[33]);
  assign read_negate = (read.sign_re[1] ? read.sign_re[0] : read.sign_im[0]) ^ read_magnitude;

  cfe_solver_mac u_mac (
    .clk           (clk_dp),
    .clk_acc_re    (clk_acc_re),
    .clk_acc_im    (clk_acc_im),
    .a             (a_value),
    .b             (b_value),
    .first         (stage2.first),
    .first_im      (stage2.first_im),
    .preset        (stage2.preset),
    .negate        (read_negate),
    .amount        (amount),
    .scale         (scale),
    .scale_value   (scale_input),
    .scale_step    (scale_step),
    .acc_re        (acc_re),
    .acc_im        (acc_im),
    .shifted_re    (shifted_re),
    .shifted_im    (shifted_im)
  );

  // ROOT AND RECIPROCAL
  // The pivot is compared and clamped in the writeback cycle, where the root loads it,
  // and the root starts one cycle later.
  logic        result;
  logic        pivot_below_floor;
  logic        pivot_below_load;
  logic        acc_negative;
  logic        acc_large;
  logic        pivot_load;
  logic        pivot_start;
  logic        pivot_floor;
  logic [27:0] root_recip;

  assign result = stage3.valid && stage3.last;
  assign acc_negative = acc_re[65];
  assign acc_large = |acc_re[64:32];

  // The floor is the larger of the scaled trace and twice the loading, so the pivot is
  // compared with each of them. Both hold from the base step to the end of the factor.
  assign pivot_below_floor = acc_negative || (!acc_large && (less_than(acc_re[31:0], {14'd0, trace_scaled[29:12]})
                                                             || less_than({1'b0, acc_re[31:1]}, {2'b00, loading})));
  assign pivot_below_load = acc_negative || (!acc_large && less_than(acc_re[31:0], {2'b00, loading}));

  assign pivot_load = result && stage3.wb_kind == W_PIVOT && !abort;

  always_ff @(posedge clk_dp) begin
    pivot_floor <= pivot_below_floor;
  end

  always_ff @(posedge clk_dp or negedge rst_n) begin
    if (!rst_n) begin
      pivot_start <= 1'b0;
    end else begin
      pivot_start <= pivot_load;
    end
  end

  logic clk_root;

  cfe_clock_gate u_root_gate (
    .clk       (clk),
    .enable    (pivot_load || root_busy),
    .test_mode (test_mode),
    .gated_clk (clk_root)
  );

  cfe_solver_root u_root (
    .clk      (clk_dp),
    .clk_data (clk_root),
    .rst_n    (rst_n),
    .clear    (abort),
    .start    (pivot_start),
    .pivot    (pivot_below_load ? {1'b0, loading} : acc_re[30:0]),
    .busy     (root_busy),
    .done     (root_done),
    .recip    (root_recip)
  );

  // NORMALISATION
  logic [5:0]        trace_length;
  logic signed [6:0] trace_excess;
  logic signed [5:0] trace_shift;
  logic [5:0]        widest_length;
  logic [5:0]        widest_drop;
  logic [30:0]       scale_output;
  logic signed [38:0] base_diagonal;

  always_comb begin
    trace_length = '0;
    for (int bit_index = 0; bit_index < 41; bit_index++) begin
      if (trace[bit_index]) begin
        trace_length = 6'(bit_index + 1);
      end
    end
    widest_length = '0;
    for (int bit_index = 0; bit_index < 49; bit_index++) begin
      if (widest[bit_index]) begin
        widest_length = 6'(bit_index + 1);
      end
    end
  end

  assign widest_drop = (widest_length > 6'd15) ? widest_length - 6'd15 : 6'd0;
  assign trace_excess = 7'({1'b0, trace_length}) - 7'sd30;
  assign trace_shift = (trace == '0) ? 6'sd0 : 6'(trace_excess + 7'(trace_excess[0]));

  // The trace and each diagonal are scaled one cycle after their step, by the registered
  // shift, and the diagonal takes the loading one cycle later still. The pipeline is empty
  // in those steps, so the scaling borrows the real result shifter of the MAC.
  logic       trace_step;
  logic       base_step;
  logic [2:0] base_row;
  logic [30:0] base_scaled;

  assign base_diagonal = diagonal_read;
  assign scale_input = trace_step ? trace : (base_diagonal[38] ? 41'd0 : 41'(base_diagonal));
  assign scale = trace_step || step_base;
  assign scale_output = shifted_re[30:0];

  always_ff @(posedge clk_dp or negedge rst_n) begin
    if (!rst_n) begin
      trace_step <= 1'b0;
      base_step <= 1'b0;
    end else begin
      trace_step <= step_normalise;
      base_step <= step_base;
    end
  end

  always_ff @(posedge clk_dp) begin
    base_row <= base_index;
    base_scaled <= scale_output;
  end

  // WRITEBACK
  logic signed [33:0] slot_word_re;
  logic signed [33:0] slot_word_im;
  logic signed [31:0] middle_re;
  logic signed [31:0] middle_im;
  logic signed [17:0] chan_re;
  logic signed [17:0] chan_im;
  logic [3:0]         mant_entry;

  // Saturation is detected on the unshifted sums, in parallel with the shifters: a
  // result overflows when any bit at or above its limit differs from the sign.
  logic [64:0] outside_re;
  logic [64:0] outside_im;
  logic        over_re;
  logic        over_im;

  assign outside_re = acc_re[64:0] ^ {65{acc_re[65]}};
  assign outside_im = acc_im[64:0] ^ {65{acc_im[65]}};
  assign over_re = |(outside_re & limit_mask);
  assign over_im = |(outside_im & limit_mask);

  always_comb begin
    slot_word_re = shifted_re;
    slot_word_im = shifted_im;
    middle_re = shifted_re[31:0];
    middle_im = shifted_im[31:0];
    chan_re = shifted_re[17:0];
    chan_im = shifted_im[17:0];
    if (over_re) begin
      slot_word_re = {acc_re[65], {33{!acc_re[65]}}};
      middle_re = {acc_re[65], {31{!acc_re[65]}}};
      chan_re = {acc_re[65], {17{!acc_re[65]}}};
    end
    if (over_im) begin
      slot_word_im = {acc_im[65], {33{!acc_im[65]}}};
      middle_im = {acc_im[65], {31{!acc_im[65]}}};
      chan_im = {acc_im[65], {17{!acc_im[65]}}};
    end
  end

  assign mant_entry = stage3.wb_index[3:0];

  // STORE GATES
  // Every group of registers written together has its own gate in place of an enable
  // multiplexer per bit. The gates take the free-running clock, not clk_dp, so that the
  // stores sit at the same gating depth as the pipeline that feeds them.
  logic       slot_kind;
  logic [9:0] slot_write;
  logic [9:0] slot_clk;
  logic [4:0] recip_write;
  logic [4:0] recip_clk;
  logic [4:0] diagonal_write;
  logic [4:0] diagonal_clk;
  logic       diagonal_result;
  logic       trace_write;
  logic       trace_clk;
  logic       widest_write;
  logic       widest_clk;
  logic       loading_write;
  logic       loading_clk;
  logic       trace_scaled_clk;

  assign slot_kind = stage3.wb_kind == W_RAW || stage3.wb_kind == W_NORM || stage3.wb_kind == W_LOWER
                     || stage3.wb_kind == W_INVACC || stage3.wb_kind == W_INV;
  assign diagonal_result = result && stage3.wb_kind == W_DIAG;
  assign trace_write = factor_begin || (diagonal_result && !acc_negative);
  assign widest_write = factor_begin || (result && stage3.wb_kind == W_WIDEST);
  assign loading_write = result && stage3.wb_kind == W_LOADING;

  for (genvar entry = 0; entry < 10; entry++) begin : g_slot
    assign slot_write[entry] = result && slot_kind && stage3.wb_index[3:0] == 4'(entry);

    cfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_write[entry]),
      .test_mode (test_mode),
      .gated_clk (slot_clk[entry])
    );

    logic [33:0] word_re;
    logic [33:0] word_im;

    always_ff @(posedge slot_clk[entry]) begin
      word_re <= slot_word_re;
      word_im <= slot_word_im;
    end

    assign slot_re[entry] = word_re;
    assign slot_im[entry] = word_im;
  end

  for (genvar entry = 0; entry < 5; entry++) begin : g_pivot
    assign recip_write[entry] = root_done && pivot_column == 3'(entry);
    assign diagonal_write[entry] = (base_step && base_row == 3'(entry))
                                   || (diagonal_result && stage3.wb_index[2:0] == 3'(entry));

    cfe_clock_gate u_recip_gate (
      .clk       (clk),
      .enable    (recip_write[entry]),
      .test_mode (test_mode),
      .gated_clk (recip_clk[entry])
    );

    cfe_clock_gate u_diagonal_gate (
      .clk       (clk),
      .enable    (diagonal_write[entry]),
      .test_mode (test_mode),
      .gated_clk (diagonal_clk[entry])
    );

    logic [27:0] recip_word;
    logic [38:0] diagonal_word;

    always_ff @(posedge recip_clk[entry]) begin
      recip_word <= root_recip;
    end

    always_ff @(posedge diagonal_clk[entry]) begin
      diagonal_word <= base_step ? 39'({8'd0, base_scaled} + {9'd0, loading}) : acc_re[38:0];
    end

    assign recip[entry] = recip_word;
    assign diagonal[entry] = diagonal_word;
  end

  cfe_clock_gate u_trace_gate (
    .clk       (clk),
    .enable    (trace_write),
    .test_mode (test_mode),
    .gated_clk (trace_clk)
  );

  cfe_clock_gate u_widest_gate (
    .clk       (clk),
    .enable    (widest_write),
    .test_mode (test_mode),
    .gated_clk (widest_clk)
  );

  cfe_clock_gate u_loading_gate (
    .clk       (clk),
    .enable    (loading_write),
    .test_mode (test_mode),
    .gated_clk (loading_clk)
  );

  cfe_clock_gate u_trace_scaled_gate (
    .clk       (clk),
    .enable    (trace_step),
    .test_mode (test_mode),
    .gated_clk (trace_scaled_clk)
  );

  always_ff @(posedge trace_clk) begin
    trace <= factor_begin ? 41'd0 : 41'(prefix_sum(50'(trace), 50'(acc_re[40:0]), 1'b0));
  end

  always_ff @(posedge widest_clk) begin
    widest <= factor_begin ? 49'd0 : widest | acc_re[48:0];
  end

  always_ff @(posedge loading_clk) begin
    loading <= (shifted_re[29:0] < 30'd256) ? 30'd256 : shifted_re[29:0];
  end

  always_ff @(posedge trace_scaled_clk) begin
    trace_scaled <= scale_output[29:0];
  end

  always_ff @(posedge clk_dp) begin
    if (result && stage3.wb_kind == W_PIVOT) begin
      pivot_column <= stage3.wb_index[2:0];
    end
  end

  logic shift_clk;
  logic drop_clk;

  cfe_clock_gate u_shift_gate (
    .clk       (clk),
    .enable    (step_normalise),
    .test_mode (test_mode),
    .gated_clk (shift_clk)
  );

  cfe_clock_gate u_drop_gate (
    .clk       (clk),
    .enable    (step_drop),
    .test_mode (test_mode),
    .gated_clk (drop_clk)
  );

  // The normalisation shift is even and lies from -28 to 12, so only (28 + shift) / 2 is
  // kept. The extraction amounts, the limits and the rounding constant of the channel
  // (bit 31 + shift) are formed from it.
  always_ff @(posedge shift_clk) begin
    scale_step <= 5'(6'sd14 + 6'(trace_shift >>> 1));
  end

  always_ff @(posedge drop_clk) begin
    drop <= widest_drop;
    white_shift <= 7'(8'd25 + {3'b000, scale_step} - {2'b00, widest_drop});
  end

  always_ff @(posedge clk_dp or negedge rst_n) begin
    if (!rst_n) begin
      floor_hit <= 1'b0;
      root_ready <= 1'b0;
    end else begin
      if (factor_begin) begin
        floor_hit <= 1'b0;
      end else if (pivot_start) begin
        floor_hit <= floor_hit || pivot_floor;
      end
      if (root_done) begin
        root_ready <= 1'b1;
      end else if (op_valid && op_ready && last && wb_kind == W_PIVOT) begin
        root_ready <= 1'b0;
      end
    end
  end

  // OUTPUT STORES
  logic [4:0] win_entry;

  assign win_entry = 5'(5 * win_branch) + {2'b00, win_tap};

  logic        chan_result;
  logic [35:0] chan_word;
  logic [19:0] win_write;
  logic [19:0] chan_write;
  logic [19:0] win_clk;
  logic [19:0] chan_clk;

  assign chan_result = result && stage3.wb_kind == W_CHAN;
  assign chan_word = win_valid ? {win_h_re, win_h_im} : {chan_re, chan_im};

  for (genvar entry = 0; entry < 20; entry++) begin : g_chan
    assign win_write[entry] = win_valid && win_entry == 5'(entry);
    assign chan_write[entry] = win_write[entry] || (chan_result && stage3.wb_index == 5'(entry));

    cfe_clock_gate u_win_gate (
      .clk       (clk),
      .enable    (win_write[entry]),
      .test_mode (test_mode),
      .gated_clk (win_clk[entry])
    );

    cfe_clock_gate u_chan_gate (
      .clk       (clk),
      .enable    (chan_write[entry]),
      .test_mode (test_mode),
      .gated_clk (chan_clk[entry])
    );

    logic [33:0] c_word;
    logic [35:0] h_word;

    // The search sends 17-bit correlations sign-extended, so each half keeps 17 bits.
    always_ff @(posedge win_clk[entry]) begin
      c_word <= {win_c_re[16:0], win_c_im[16:0]};
    end

    always_ff @(posedge chan_clk[entry]) begin
      h_word <= chan_word;
    end

    assign c_store[entry] = c_word;
    assign chan_store[entry] = h_word;

    assign chan_flat[36 * entry +: 36] = chan_store[entry];
  end

  // The five middle vectors of the channel solve are kept in the whitening filter
  // store, which is rewritten later in the same solve, to avoid a separate store.
  // A mantissa real part clears the imaginary half, which a second write fills for the
  // entries off the diagonal, so the two halves have separate gates.
  logic        middle_result;
  logic        mant_result;
  logic [31:0] filter_word [2];
  logic [9:0]  upper_write;
  logic [9:0]  lower_write;
  logic [9:0]  upper_clk;
  logic [9:0]  lower_clk;

  assign middle_result = result && stage3.wb_kind == W_MIDDLE;
  assign mant_result = result && stage3.wb_kind == W_MANT;

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      filter_word[part] = (part == 0) ? middle_re : middle_im;
      if (stage3.wb_kind != W_MIDDLE) begin
        filter_word[part] = stage3.wb_index[4] ? {shifted_re[15:0], shifted_re[15:0]} : {shifted_re[15:0], 16'd0};
      end
    end
  end

  for (genvar entry = 0; entry < 10; entry++) begin : g_filter
    assign lower_write[entry] = (middle_result && stage3.wb_index[2:0] == 3'(entry / 2))
                                || (mant_result && mant_entry == 4'(entry));
    assign upper_write[entry] = lower_write[entry] && !(mant_result && stage3.wb_index[4]);

    cfe_clock_gate u_upper_gate (
      .clk       (clk),
      .enable    (upper_write[entry]),
      .test_mode (test_mode),
      .gated_clk (upper_clk[entry])
    );

    cfe_clock_gate u_lower_gate (
      .clk       (clk),
      .enable    (lower_write[entry]),
      .test_mode (test_mode),
      .gated_clk (lower_clk[entry])
    );

    logic [15:0] upper_word;
    logic [15:0] lower_word;

    always_ff @(posedge upper_clk[entry]) begin
      upper_word <= filter_word[entry % 2][31:16];
    end

    always_ff @(posedge lower_clk[entry]) begin
      lower_word <= filter_word[entry % 2][15:0];
    end

    assign filter_store[entry] = {upper_word, lower_word};

    assign white_m_flat[32 * entry +: 32] = filter_store[entry];
  end

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_done <= 1'b0;
      solve_clamped <= 1'b0;
      solve_kept <= 1'b0;
    end else begin
      solve_done <= finish;
      solve_clamped <= finish && floor_hit && !kept;
      solve_kept <= finish && kept;
    end
  end

endmodule
