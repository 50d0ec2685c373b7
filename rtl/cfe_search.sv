// Offset search control: deals hypotheses to the lanes and feeds them in lock step.
module cfe_search #(
    parameter int LANES = 3
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 test_mode,
    input  logic                 abort,

    // burst context
    input  logic                 ctx_mod,
    input  logic                 ctx_page,

    input  logic                 search_start,
    output logic                 search_done,
    output logic [5:0]           search_hyp,

    // winner results
    output logic                 win_valid,
    output logic [1:0]           win_branch,
    output logic [2:0]           win_tap,
    output logic [17:0]          win_c_re,
    output logic [17:0]          win_c_im,
    output logic [17:0]          win_h_re,
    output logic [17:0]          win_h_im,

    // derotated window of the winner
    output logic                 rerun_y_valid,
    output logic [7:0]           rerun_y_symbol,
    output logic [103:0]         rerun_y_flat,

    // burst memory
    output logic                 rd_req_search,
    output logic [7:0]           rd_addr_search,
    input  logic                 rd_gnt_search,
    input  logic                 rd_valid_search,
    input  logic [95:0]          rd_data,

    // training memory
    output logic                 trn_req,
    output logic [5:0]           trn_addr,
    input  logic                 trn_gnt,
    input  logic                 trn_valid,
    input  logic [63:0]          trn_data,

    // lane broadcast
    output logic [LANES-1:0]     lane_enable,
    output logic [6*LANES-1:0]   lane_hypothesis,
    output logic                 lane_phase_load,
    output logic                 lane_phase_advance,
    output logic                 lane_phase_odd,
    output logic                 lane_op_sample,
    output logic                 lane_op_mac,
    output logic                 lane_op_metric,
    output logic                 lane_op_first,
    output logic                 lane_op_last,
    output logic                 lane_op_round_first,
    output logic                 lane_op_round_last,
    output logic [2:0]           lane_op_column,
    output logic [31:0]          lane_op_data,
    output logic [19:0]          lane_rotate_index,

    // lane results
    input  logic                 lane_metric_valid,   // lane 0, all lanes finish together
    input  logic [40*LANES-1:0]  lane_metric,
    input  logic                 lane_result_valid,   // lane 0
    input  logic [16:0]          lane_result_c_re,
    input  logic [16:0]          lane_result_c_im,
    input  logic [17:0]          lane_result_h_re,    // derotated sample when no result is valid
    input  logic [17:0]          lane_result_h_im
);

  localparam int HYPOTHESES = 64;
  localparam int SYMBOLS = 22;            // least-squares window 65..86
  localparam int FIRST_SYMBOL = 65;
  localparam int TRAINING_LENGTH = 26;    // symbols 61..86

  typedef enum logic [3:0] {
    IDLE,
    TRAINING,
    SAMPLES,
    GAP,
    SOLVE,
    TAIL,
    SETTLE,
    WINDOW,
    DRAIN
  } state_t;

  state_t state;
  logic   rerun;
  logic   busy;
  logic   gated_clk;

  assign busy = (state != IDLE);

  cfe_clock_gate u_gate (
      .clk      (clk),
      .enable   (busy),
      .test_mode(test_mode),
      .gated_clk(gated_clk)
  );

  // SCRIPT POSITION
  logic [1:0] branch;
  logic [4:0] count;
  logic [2:0] row;
  logic [2:0] position;
  logic [6:0] round_base;

  // SLOT DECODE
  // A row is four products, the metric term of the row before, and the diagonal product.
  // Row 0 has no metric term. The diagonal goes last so that its correlation can be kept.
  logic       row_metric_slot;
  logic       row_last;
  logic [3:0] column_sum;
  logic [2:0] column;
  logic [4:0] entry;
  logic [4:0] gram_word;
  logic       want_burst;
  logic       want_training;
  logic       step;
  logic       window_first;

  assign row_metric_slot = (row != 3'd0) && (position == 3'd4);
  assign row_last = (row == 3'd0) ? (position == 3'd4) : (position == 3'd5);
  assign column_sum = 4'(row) + 4'(position) + 4'd1;
  assign column = row_last ? row : ((column_sum >= 4'd5) ? 3'(column_sum - 4'd5) : column_sum[2:0]);
  assign entry = 5'(row) * 5'd5 + 5'(column);
  assign gram_word = (ctx_mod ? 5'd17 : 5'd4) + 5'(entry[4:1]);

  assign want_burst = (state == SAMPLES) || (state == WINDOW);
  assign want_training = (state == TRAINING) || ((state == SOLVE) && !row_metric_slot);
  assign step = want_burst ? rd_gnt_search : (want_training ? trn_gnt : 1'b1);
  assign window_first = (count == 5'd0) && (branch == 2'd0);

  assign rd_req_search = want_burst;
  assign rd_addr_search = 8'(FIRST_SYMBOL) + 8'(count);
  assign trn_req = want_training;
  assign trn_addr = {ctx_page, (state == TRAINING) ? (ctx_mod ? 5'd2 : 5'd0) + 5'(count) : gram_word};

  // TOKENS
  // A token waits here for the four-cycle memory latency, so that it meets its read data.
  typedef struct packed {
    logic       sample;
    logic       mac;
    logic       metric;
    logic       training;
    logic       first;
    logic       last;
    logic       round_first;
    logic       round_last;
    logic       ring_step;
    logic       window;
    logic [2:0] column;
    logic       upper;
    logic [1:0] branch;
  } token_t;

  token_t token;
  token_t delay [4];

  always_comb begin
    token = '0;
    token.branch = branch;
    token.column = column;
    token.upper = entry[0];
    case (state)
      TRAINING: begin
        token.training = 1'b1;
        token.upper = count[0];
      end
      SAMPLES: begin
        token.sample = 1'b1;
        token.first = (count == 5'd0);
        token.round_first = (count == 5'd0) && (branch == 2'd0);
        token.ring_step = 1'b1;
      end
      WINDOW: begin
        token.sample = 1'b1;
        token.window = 1'b1;
        token.branch = {branch[0], branch[1]};
      end
      GAP: begin
        token.metric = (count == 5'd0) && (branch != 2'd0);
        token.ring_step = 1'b1;
      end
      SOLVE: begin
        token.metric = row_metric_slot;
        token.mac = !row_metric_slot;
        token.first = (position == 3'd0);
        token.last = row_last;
      end
      TAIL: begin
        token.metric = (count == 5'd4);
        token.round_last = (count == 5'd4);
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        delay[i] <= '0;
      end
    end else if (abort) begin
      for (int i = 0; i < 4; i++) begin
        delay[i] <= '0;
      end
    end else begin
      delay[0] <= step ? token : '0;
      for (int i = 1; i < 4; i++) begin
        delay[i] <= delay[i-1];
      end
    end
  end

  token_t arrived;

  assign arrived = delay[3];

  // CONTROL
  logic       last_round;
  logic       compare_active;
  logic       compare_finish;
  logic [6:0] compare_base;
  logic [$clog2(LANES+1)-1:0] compare_index;
  logic       last_win;

  assign last_round = (round_base + 7'(LANES)) >= 7'(HYPOTHESES);
  assign last_win = win_valid && (win_branch == 2'd3) && (win_tap == 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      rerun <= 1'b0;
      branch <= '0;
      count <= '0;
      row <= '0;
      position <= '0;
      round_base <= '0;
      compare_base <= '0;
      search_done <= 1'b0;
    end else if (abort) begin
      state <= IDLE;
      rerun <= 1'b0;
      search_done <= 1'b0;
    end else begin
      search_done <= 1'b0;
      case (state)
        IDLE: begin
          if (search_start) begin
            state <= TRAINING;
            rerun <= 1'b0;
            branch <= '0;
            count <= '0;
            round_base <= '0;
          end
        end
        TRAINING: begin
          if (step) begin
            count <= count + 5'd1;
            if (count == 5'd1) begin
              state <= SAMPLES;
              count <= '0;
            end
          end
        end
        SAMPLES: begin
          if (step) begin
            count <= count + 5'd1;
            if (count == 5'(SYMBOLS - 1)) begin
              state <= GAP;
              count <= '0;
            end
          end
        end
        GAP: begin
          count <= count + 5'd1;
          if (count == 5'd3) begin
            state <= SOLVE;
            row <= '0;
            position <= '0;
          end
        end
        SOLVE: begin
          if (step) begin
            position <= position + 3'd1;
            if (row_last) begin
              row <= row + 3'd1;
              position <= '0;
              if (row == 3'd4) begin
                count <= '0;
                branch <= branch + 2'd1;
                if (branch != 2'd3) begin
                  state <= SAMPLES;
                end else if (rerun) begin
                  state <= DRAIN;
                end else begin
                  state <= TAIL;
                end
              end
            end
          end
        end
        TAIL: begin
          count <= count + 5'd1;
          if (count == 5'd4) begin
            count <= '0;
            compare_base <= round_base;
            if (last_round) begin
              state <= SETTLE;
            end else begin
              state <= SAMPLES;
              round_base <= round_base + 7'(LANES);
            end
          end
        end
        SETTLE: begin
          if (compare_finish) begin
            state <= WINDOW;
            rerun <= 1'b1;
          end
        end
        WINDOW: begin
          if (step) begin
            branch <= branch + 2'd1;
            if (branch == 2'd3) begin
              count <= count + 5'd1;
              if (count == 5'(SYMBOLS - 1)) begin
                state <= SAMPLES;
                count <= '0;
              end
            end
          end
        end
        DRAIN: begin
          if (last_win) begin
            state <= IDLE;
            rerun <= 1'b0;
            search_done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // LANE BROADCAST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_phase_load <= 1'b0;
      lane_phase_advance <= 1'b0;
      lane_phase_odd <= 1'b0;
      lane_op_sample <= 1'b0;
      lane_op_mac <= 1'b0;
      lane_op_metric <= 1'b0;
      lane_op_first <= 1'b0;
      lane_op_last <= 1'b0;
      lane_op_round_first <= 1'b0;
      lane_op_round_last <= 1'b0;
      lane_op_column <= '0;
    end else if (abort) begin
      lane_phase_load <= 1'b0;
      lane_phase_advance <= 1'b0;
      lane_op_sample <= 1'b0;
      lane_op_mac <= 1'b0;
      lane_op_metric <= 1'b0;
    end else begin
      if (state == WINDOW) begin
        lane_phase_load <= step && window_first;
        lane_phase_advance <= step && !window_first && !branch[0];
        lane_phase_odd <= !window_first;
      end else begin
        lane_phase_load <= want_burst && step && (count == 5'd0);
        lane_phase_advance <= want_burst && step && (count != 5'd0);
        lane_phase_odd <= branch[0] && (count == 5'd0);
      end
      lane_op_sample <= arrived.sample;
      lane_op_mac <= arrived.mac;
      lane_op_metric <= arrived.metric;
      lane_op_first <= arrived.first;
      lane_op_last <= arrived.last;
      lane_op_round_first <= arrived.round_first;
      lane_op_round_last <= arrived.round_last;
      lane_op_column <= arrived.column;
    end
  end

  // branch order is antenna 0 phase 0, antenna 0 phase 1, antenna 1 phase 0, antenna 1 phase 1
  logic [23:0] branch_sample;
  logic [31:0] gram_entry;

  assign branch_sample = rd_data[95 - 24 * arrived.branch -: 24];
  assign gram_entry = arrived.upper ? trn_data[63:32] : trn_data[31:0];

  always_ff @(posedge gated_clk) begin
    if (arrived.sample) begin
      lane_op_data <= {8'd0, branch_sample};
    end else if (arrived.mac) begin
      lane_op_data <= gram_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (arrived.sample) begin
      assert (rd_valid_search)
      else $error("burst read data missing for a search token");
    end
    if (arrived.mac || arrived.training) begin
      assert (trn_valid)
      else $error("training read data missing for a search token");
    end
  end

  // TRAINING RING
  // Negated training indices, symbol 61 + p at position p. The ring turns once per
  // sample and once per gap slot, 26 steps a branch, and its head meets the tap
  // selects four cycles after the sample reaches the lanes.
  logic [3:0] ring [TRAINING_LENGTH];
  logic [3:0] ring_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_delay <= '0;
    end else if (abort) begin
      ring_delay <= '0;
    end else begin
      ring_delay <= {ring_delay[2:0], arrived.ring_step};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (arrived.training && !arrived.upper) begin
      for (int p = 0; p < 16; p++) begin
        ring[p] <= 4'd0 - trn_data[4*p +: 4];
      end
    end else if (arrived.training && arrived.upper) begin
      for (int p = 16; p < TRAINING_LENGTH; p++) begin
        ring[p] <= 4'd0 - trn_data[4*(p-16) +: 4];
      end
    end else if (ring_delay[3]) begin
      for (int p = 0; p < TRAINING_LENGTH; p++) begin
        ring[p] <= ring[(p + 1) % TRAINING_LENGTH];
      end
    end
  end

  // tap t rotates by the training symbol t places back
  always_ff @(posedge gated_clk) begin
    if (ring_delay[3]) begin
      lane_rotate_index <= {ring[0], ring[1], ring[2], ring[3], ring[4]};
    end
  end

  // HYPOTHESES
  logic [5:0] best_hyp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_hypothesis <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        lane_hypothesis[6*i +: 6] <= rerun ? best_hyp : 6'(round_base + 7'(i));
      end
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : gen_enable
    assign lane_enable[i] = busy && (!rerun || (i == 0));
  end

  // BEST METRIC
  // Metrics are compared one lane a cycle while the next round runs. A strict
  // comparison in rising k keeps the lowest hypothesis on a tie.
  logic signed [39:0] best_metric;
  logic               best_valid;
  logic signed [39:0] candidate;
  logic        [6:0]  candidate_hyp;
  logic               candidate_wins;

  assign candidate = lane_metric[40*compare_index +: 40];
  assign candidate_hyp = compare_base + 7'(compare_index);
  assign candidate_wins = (candidate_hyp < 7'(HYPOTHESES)) && (!best_valid || (candidate < best_metric));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_active <= 1'b0;
      compare_index <= '0;
      compare_finish <= 1'b0;
      best_valid <= 1'b0;
      best_hyp <= '0;
    end else if (abort) begin
      compare_active <= 1'b0;
      compare_finish <= 1'b0;
    end else begin
      compare_finish <= 1'b0;
      if (state == IDLE && search_start) begin
        best_valid <= 1'b0;
      end
      if (lane_metric_valid && !rerun) begin
        compare_active <= 1'b1;
        compare_index <= '0;
      end
      if (compare_active) begin
        if (candidate_wins) begin
          best_valid <= 1'b1;
          best_hyp <= candidate_hyp[5:0];
        end
        compare_index <= compare_index + 1'b1;
        if (compare_index == $bits(compare_index)'(LANES - 1)) begin
          compare_active <= 1'b0;
          compare_finish <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (compare_active && candidate_wins) begin
      best_metric <= candidate;
    end
  end

  assign search_hyp = best_hyp;

  // WINDOW PASS
  // Before the winner rerun, lane 0 derotates symbols 65 to 86 once more, branch by branch
  // in the order 0, 2, 1, 3, so that its phasor only ever steps forward by half a step.
  // Each derotated sample is on the lane's h outputs three cycles after its operation.
  logic [3:0] capture_valid;
  logic [1:0] capture_branch [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= '0;
      rerun_y_valid <= 1'b0;
      rerun_y_symbol <= 8'(FIRST_SYMBOL);
    end else if (abort) begin
      capture_valid <= '0;
      rerun_y_valid <= 1'b0;
      rerun_y_symbol <= 8'(FIRST_SYMBOL);
    end else begin
      capture_valid <= {capture_valid[2:0], arrived.window};
      rerun_y_valid <= capture_valid[3] && (capture_branch[3] == 2'd3);
      if (state == IDLE) begin
        rerun_y_symbol <= 8'(FIRST_SYMBOL);
      end else if (rerun_y_valid) begin
        rerun_y_symbol <= rerun_y_symbol + 8'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    capture_branch[0] <= arrived.branch;
    for (int i = 1; i < 4; i++) begin
      capture_branch[i] <= capture_branch[i-1];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (capture_valid[3]) begin
      rerun_y_flat[26 * capture_branch[3] +: 26] <= {lane_result_h_re[12:0], lane_result_h_im[12:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid[3]) begin
      assert (!lane_result_valid)
      else $error("lane result collides with a window sample");
    end
  end

  // WINNER RESULTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_branch <= '0;
      win_tap <= '0;
    end else if (!rerun) begin
      win_branch <= '0;
      win_tap <= '0;
    end else if (win_valid) begin
      win_tap <= (win_tap == 3'd4) ? 3'd0 : win_tap + 3'd1;
      win_branch <= (win_tap == 3'd4) ? win_branch + 2'd1 : win_branch;
    end
  end

  assign win_valid = rerun && lane_result_valid;
  assign win_c_re = 18'(signed'(lane_result_c_re));
  assign win_c_im = 18'(signed'(lane_result_c_im));
  assign win_h_re = lane_result_h_re;
  assign win_h_im = lane_result_h_im;

endmodule
