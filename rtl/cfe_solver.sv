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

  localparam logic [15:0] KN_TRAINING = 16'd19212;
  localparam logic [15:0] KN_REEST = 16'd50499;

  typedef struct packed {
    logic       valid;
    logic       first;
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
  control_t stage4;

  assign pipe_idle = !(fetch.control.valid || read.valid || stage1.valid || stage2.valid || stage3.valid
                       || stage4.valid);
  assign gate_enable = seq_busy || solve_start || !pipe_idle || root_busy || root_done || win_valid;

  cfe_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gated_clk (clk_dp)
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
  logic signed [5:0] shift;
  logic [29:0]       loading;
  logic [31:0]       threshold;
  logic [48:0]       widest;           // KN times a slot stays below 2^49
  logic [5:0]        drop;
  logic [2:0]        pivot_column;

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
  logic [1:0]         read_a_form;
  logic signed [33:0] read_b_re;
  logic signed [33:0] read_b_im;
  logic [1:0]         read_b_form;
  logic signed [33:0] a_re;
  logic signed [33:0] a_im;
  logic signed [34:0] a_value;
  logic [7:0]         a_pick;           // one-hot a_source of the fetch register
  logic [8:0]         b_pick;           // one-hot b_source up to B_LOAD

  // The sources and the store entries are picked by one-hot flags loaded with the fetch
  // register, so the operand multiplexer is a flat AND-OR. Slots are below entry 10 and
  // the middle vectors below entry 5.
  always_comb begin
    a_re = '0;
    a_im = '0;
    for (int entry = 0; entry < 10; entry++) begin
      if (a_pick[A_SLOT] && a_entry[entry]) begin
        a_re |= slot_re[entry];
        a_im |= slot_im[entry];
      end
    end
    for (int entry = 0; entry < 20; entry++) begin
      if (a_pick[A_CSTORE] && a_entry[entry]) begin
        a_re |= 34'(signed'(c_store[entry][33:17]));
        a_im |= 34'(signed'(c_store[entry][16:0]));
      end
    end
    if (a_pick[A_COV]) begin
      a_re |= 34'(signed'(cov_rd_re));
      a_im |= 34'(signed'(cov_rd_im));
    end
    if (a_pick[A_GRAM] || a_pick[A_CORR]) begin
      a_re |= 34'(signed'(reest_rd_re));
      a_im |= 34'(signed'(reest_rd_im));
    end
    if (a_pick[A_BASE])
      a_re |= 34'(diagonal_read);
    if (a_pick[A_TRACE])
      a_re |= {4'd0, trace_scaled};
    if (a_pick[A_RECIP])
      a_re |= {6'd0, recip_read};
  end

  always_comb begin
    case (read_a_form)
      F_RE: a_value = 35'(read_a_re);
      F_IM: a_value = 35'(read_a_im);
      default: a_value = 35'(read_a_re) + 35'(read_a_im);
    endcase
  end

  // B OPERAND
  logic signed [33:0] b_re;
  logic signed [33:0] b_im;
  logic signed [34:0] b_value;

  always_comb begin
    b_re = '0;
    b_im = '0;
    for (int entry = 0; entry < 10; entry++) begin
      if (b_pick[B_SLOT] && b_entry[entry]) begin
        b_re |= slot_re[entry];
        b_im |= slot_im[entry];
      end
    end
    for (int entry = 0; entry < 20; entry++) begin
      if (b_pick[B_CHAN] && b_entry[entry]) begin
        b_re |= 34'(signed'(chan_store[entry][35:18]));
        b_im |= 34'(signed'(chan_store[entry][17:0]));
      end
    end
    for (int entry = 0; entry < 5; entry++) begin
      if (b_pick[B_MIDDLE] && b_entry[entry]) begin
        b_re |= 34'(signed'(filter_store[2 * entry]));
        b_im |= 34'(signed'(filter_store[2 * entry + 1]));
      end
    end
    if (b_pick[B_CORR]) begin
      b_re |= 34'(signed'(reest_rd_re));
      b_im |= 34'(signed'(reest_rd_im));
    end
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

  // All four forms go through one adder: the unused word is cleared, and the difference
  // adds the complement of the real word and a carry.
  logic [34:0] b_real;
  logic [34:0] b_imaginary;
  logic        b_negate;

  assign b_negate = (read_b_form == F_DIFF);
  assign b_real = (read_b_form == F_IM) ? 35'd0 : 35'(read_b_re) ^ {35{b_negate}};
  assign b_imaginary = (read_b_form == F_RE) ? 35'd0 : 35'(read_b_im);
  assign b_value = b_imaginary + b_real + 35'(b_negate);

  // PORT ADDRESSES
  assign cov_rd_window = mode;
  assign cov_rd_pair = fetch.a_index[3:0];

  // The re-estimate port address and the reciprocal index are loaded with the
  // fetch register from the decoded operation, because the port multiplexer
  // sits in another unit and its output returns to the operand multiplexer.
  logic [7:0] a_pick_next;
  logic [8:0] b_pick_next;

  always_comb begin
    a_pick_next = '0;
    a_pick_next[a_source] = 1'b1;
    b_pick_next = '0;
    if (b_source >= B_LOAD)
      b_pick_next[8] = (b_source == B_LOAD);
    else
      b_pick_next[b_source] = 1'b1;
  end

  always_ff @(posedge clk_dp or negedge rst_n) begin
    if (!rst_n) begin
      a_pick <= 8'(1) << A_SLOT;
      b_pick <= 9'(1) << B_SLOT;
      a_entry <= 20'd1;
      b_entry <= 20'd1;
      reest_rd_sel <= 1'b0;
      reest_rd_index <= 5'd0;
      recip_pick <= 5'd1;
    end else if (abort) begin
      a_pick <= 8'(1) << A_SLOT;
      b_pick <= 9'(1) << B_SLOT;
      a_entry <= 20'd1;
      b_entry <= 20'd1;
      reest_rd_sel <= 1'b0;
      reest_rd_index <= 5'd0;
      recip_pick <= 5'd1;
    end else if (op_ready) begin
      a_pick <= a_pick_next;
      b_pick <= b_pick_next;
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
    for (int stage = 0; stage < 5; stage++) begin
      control_t control;
      case (stage)
        0: control = read;
        1: control = stage1;
        2: control = stage2;
        3: control = stage3;
        default: control = stage4;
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
    if (a_pick[A_SLOT] && |(pending_slot & a_entry[9:0])) begin
      stall = 1'b1;
    end
    if (b_pick[B_SLOT] && |(pending_slot & b_entry[9:0])) begin
      stall = 1'b1;
    end
    if (b_pick[B_MIDDLE] && |(pending_middle & b_entry[4:0])) begin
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

  always_ff @(posedge clk_dp or negedge rst_n) begin
    if (!rst_n) begin
      fetch <= '0;
      read <= '0;
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
      stage4 <= '0;
    end else if (abort) begin
      fetch <= '0;
      read <= '0;
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
      stage4 <= '0;
    end else begin
      if (op_ready) begin
        fetch.a_index <= a_index;
        fetch.a_form <= a_form;
        fetch.b_index <= b_index;
        fetch.b_form <= b_form;
        fetch.control.valid <= op_valid;
        fetch.control.first <= first;
        fetch.control.preset <= preset;
        fetch.control.sign_re <= sign_re;
        fetch.control.sign_im <= sign_im;
        fetch.control.last <= last;
        fetch.control.wb_kind <= wb_kind;
        fetch.control.wb_index <= wb_index;
      end
      read <= fetch.control;
      read.valid <= issue;
      stage1 <= read;
      stage2 <= stage1;
      stage3 <= stage2;
      stage4 <= stage3;
    end
  end

  always_ff @(posedge clk_dp) begin
    read_a_re <= a_re;
    read_a_im <= a_im;
    read_a_form <= fetch.a_form;
    read_b_re <= b_re;
    read_b_im <= b_im;
    read_b_form <= fetch.b_form;
  end

  // MULTIPLY AND ACCUMULATE
  logic signed [65:0] preset_value;
  logic [6:0]         amount;
  logic signed [65:0] acc_re;
  logic signed [65:0] acc_im;
  logic signed [33:0] shifted_re;
  logic signed [33:0] shifted_im;
  logic [6:0]         chan_exponent;

  assign chan_exponent = 7'(7'sd31 + 7'(shift));

  always_comb begin
    case (stage2.preset)
      P_ROUND30: preset_value = 66'sd1 <<< 30;
      P_ROUND15: preset_value = 66'sd1 <<< 15;
      P_FLOOR14: preset_value = (66'sd1 <<< 14) - 66'sd1;
      P_ROUND11: preset_value = 66'sd1 <<< 11;
      P_CHAN: preset_value = 66'sd1 <<< chan_exponent;
      default: preset_value = '0;
    endcase
  end

  // The extraction shift and the saturation limit are chosen one stage early and
  // registered, because they steer every bit of the shifters and the overflow test.
  // The limit is the lowest accumulator bit that must still equal the sign.
  logic [6:0]  limit;
  logic [6:0]  limit_bit;
  logic [64:0] limit_mask;

  always_comb begin
    case (stage3.wb_kind)
      W_NORM: limit = 7'(7'sd33 + 7'(shift));
      W_RAW: limit = 7'd33;
      W_INVACC: limit = 7'd49;
      W_INV: limit = 7'd48;
      W_MIDDLE: limit = 7'd43;
      W_CHAN: limit = 7'(7'sd49 + 7'(shift));
      default: limit = 7'd65;
    endcase
  end

  always_ff @(posedge clk_dp) begin
    limit_bit <= limit;
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 65; bit_index++) begin
      limit_mask[bit_index] = (7'(bit_index) >= limit_bit);
    end
  end

  always_ff @(posedge clk_dp) begin
    case (stage3.wb_kind)
      W_NORM: amount <= 7'(7'sd28 + 7'(shift));
      W_RAW: amount <= 7'd28;
      W_LOWER: amount <= 7'd59;
      W_INVACC: amount <= 7'd44;
      W_INV: amount <= 7'd43;
      W_LOADING: amount <= 7'd44;
      W_MIDDLE: amount <= 7'd40;
      W_CHAN: amount <= 7'(7'sd60 + 7'(shift));
      default: amount <= 7'd28 + {1'b0, drop};
    endcase
  end

  logic clk_acc;

  cfe_clock_gate u_acc_gate (
    .clk       (clk),
    .enable    (stage2.valid),
    .test_mode (test_mode),
    .gated_clk (clk_acc)
  );

  cfe_solver_mac u_mac (
    .clk        (clk_dp),
    .clk_acc    (clk_acc),
    .a          (a_value),
    .b          (b_value),
    .first      (stage2.first),
    .preset     (preset_value),
    .sign_re    (stage2.sign_re),
    .sign_im    (stage2.sign_im),
    .amount     (amount),
    .acc_re     (acc_re),
    .acc_im     (acc_im),
    .shifted_re (shifted_re),
    .shifted_im (shifted_im)
  );

  // ROOT AND RECIPROCAL
  // The pivot is compared and clamped in the writeback cycle and the root starts one
  // cycle later from the registered value.
  logic        result;
  logic        pivot_below_floor;
  logic        pivot_below_load;
  logic        acc_negative;
  logic        acc_large;
  logic        pivot_start;
  logic        pivot_floor;
  logic [30:0] pivot_value;
  logic [27:0] root_recip;

  assign result = stage4.valid && stage4.last;
  assign acc_negative = acc_re[65];
  assign acc_large = |acc_re[64:32];
  assign pivot_below_floor = acc_negative || (!acc_large && acc_re[31:0] < threshold);
  assign pivot_below_load = acc_negative || (!acc_large && acc_re[31:0] < {2'b00, loading});

  always_ff @(posedge clk_dp) begin
    pivot_value <= pivot_below_load ? {1'b0, loading} : acc_re[30:0];
    pivot_floor <= pivot_below_floor;
  end

  always_ff @(posedge clk_dp or negedge rst_n) begin
    if (!rst_n) begin
      pivot_start <= 1'b0;
    end else begin
      pivot_start <= result && stage4.wb_kind == W_PIVOT && !abort;
    end
  end

  cfe_solver_root u_root (
    .clk    (clk_dp),
    .rst_n  (rst_n),
    .clear  (abort),
    .start  (pivot_start),
    .pivot  (pivot_value),
    .busy   (root_busy),
    .done   (root_done),
    .recip  (root_recip)
  );

  // NORMALISATION
  logic [5:0]        trace_length;
  logic signed [6:0] trace_excess;
  logic signed [5:0] trace_shift;
  logic [5:0]        widest_length;
  logic [5:0]        widest_drop;
  logic [40:0]       scale_input;
  logic [4:0]        scale_step;       // (28 + shift) / 2, loaded with shift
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
  // shift, and the diagonal takes the loading one cycle later still. The shift is always
  // even, so the scaling steps by two bits, largest step first.
  function automatic logic [30:0] scale_down(input logic [40:0] value, input logic [4:0] step);
    logic [68:0] start;
    logic [60:0] step32;
    logic [44:0] step16;
    logic [36:0] step8;
    logic [32:0] step4;
    start = {value, 28'd0};
    step32 = step[4] ? 61'(start[68:32]) : start[60:0];
    step16 = step[3] ? step32[60:16] : step32[44:0];
    step8 = step[2] ? step16[44:8] : step16[36:0];
    step4 = step[1] ? step8[36:4] : step8[32:0];
    return step[0] ? step4[32:2] : step4[30:0];
  endfunction

  logic       trace_step;
  logic       base_step;
  logic [2:0] base_row;
  logic [30:0] base_scaled;

  assign base_diagonal = diagonal_read;
  assign scale_input = trace_step ? trace : (base_diagonal[38] ? 41'd0 : 41'(base_diagonal));
  assign scale_output = scale_down(scale_input, scale_step);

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
  logic [65:0]        widest_term;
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

  assign widest_term = acc_negative ? 66'(-acc_re) : 66'(acc_re);
  assign mant_entry = stage4.wb_index[3:0];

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
  logic       threshold_clk;
  logic       trace_scaled_clk;

  assign slot_kind = stage4.wb_kind == W_RAW || stage4.wb_kind == W_NORM || stage4.wb_kind == W_LOWER
                     || stage4.wb_kind == W_INVACC || stage4.wb_kind == W_INV;
  assign diagonal_result = result && stage4.wb_kind == W_DIAG;
  assign trace_write = factor_begin || (diagonal_result && !acc_negative);
  assign widest_write = factor_begin || (result && stage4.wb_kind == W_WIDEST);
  assign loading_write = result && stage4.wb_kind == W_LOADING;

  for (genvar entry = 0; entry < 10; entry++) begin : g_slot
    assign slot_write[entry] = result && slot_kind && stage4.wb_index[3:0] == 4'(entry);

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
                                   || (diagonal_result && stage4.wb_index[2:0] == 3'(entry));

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

  cfe_clock_gate u_threshold_gate (
    .clk       (clk),
    .enable    (step_base),
    .test_mode (test_mode),
    .gated_clk (threshold_clk)
  );

  cfe_clock_gate u_trace_scaled_gate (
    .clk       (clk),
    .enable    (trace_step),
    .test_mode (test_mode),
    .gated_clk (trace_scaled_clk)
  );

  always_ff @(posedge trace_clk) begin
    trace <= factor_begin ? 41'd0 : trace + acc_re[40:0];
  end

  always_ff @(posedge widest_clk) begin
    widest <= factor_begin ? 49'd0 : widest | widest_term[48:0];
  end

  always_ff @(posedge loading_clk) begin
    loading <= (shifted_re[29:0] < 30'd256) ? 30'd256 : shifted_re[29:0];
  end

  always_ff @(posedge threshold_clk) begin
    threshold <= ({1'b0, loading, 1'b0} > {14'd0, trace_scaled[29:12]}) ? {1'b0, loading, 1'b0}
                                                                        : {14'd0, trace_scaled[29:12]};
  end

  always_ff @(posedge trace_scaled_clk) begin
    trace_scaled <= scale_output[29:0];
  end

  always_ff @(posedge clk_dp) begin
    if (result && stage4.wb_kind == W_PIVOT) begin
      pivot_column <= stage4.wb_index[2:0];
    end
    if (step_normalise) begin
      shift <= trace_shift;
      scale_step <= 5'(6'sd14 + 6'(trace_shift >>> 1));
    end
    if (step_drop) begin
      drop <= widest_drop;
      white_shift <= 7'(8'sd39 + 8'(shift >>> 1) - 8'({2'b00, widest_drop}));
    end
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

  assign chan_result = result && stage4.wb_kind == W_CHAN;
  assign chan_word = win_valid ? {win_h_re, win_h_im} : {chan_re, chan_im};

  for (genvar entry = 0; entry < 20; entry++) begin : g_chan
    assign win_write[entry] = win_valid && win_entry == 5'(entry);
    assign chan_write[entry] = win_write[entry] || (chan_result && stage4.wb_index == 5'(entry));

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

  assign middle_result = result && stage4.wb_kind == W_MIDDLE;
  assign mant_result = result && stage4.wb_kind == W_MANT;

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      filter_word[part] = (part == 0) ? middle_re : middle_im;
      if (stage4.wb_kind != W_MIDDLE) begin
        filter_word[part] = stage4.wb_index[4] ? {shifted_re[15:0], shifted_re[15:0]} : {shifted_re[15:0], 16'd0};
      end
    end
  end

  for (genvar entry = 0; entry < 10; entry++) begin : g_filter
    assign lower_write[entry] = (middle_result && stage4.wb_index[2:0] == 3'(entry / 2))
                                || (mant_result && mant_entry == 4'(entry));
    assign upper_write[entry] = lower_write[entry] && !(mant_result && stage4.wb_index[4]);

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
