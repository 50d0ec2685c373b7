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

  typedef enum logic [2:0] {
    IDLE,
    TRAINING,
    RUN,
    SETTLE,
    WINDOW,
    RERUN,
    DRAIN
  } state_t;

  state_t state;
  logic   rerun;
  logic   busy;
  logic   streaming;
  logic   gated_clk;

  assign busy = (state != IDLE);
  assign streaming = (state == RUN) || (state == RERUN);

  cfe_clock_gate u_gate (
      .clk      (clk),
      .enable   (busy),
      .test_mode(test_mode),
      .gated_clk(gated_clk)
  );

  // Registers that load on some cycles only get their own gate instead of an enable
  // multiplexer per bit.
  localparam int RING = 0;
  localparam int TAPS = 1;
  localparam int BEST = 2;
  localparam int WINDOW_Y = 3;   // four groups, one per branch
  localparam int GROUPS = 7;

  logic [GROUPS-1:0] group_enable;
  logic [GROUPS-1:0] group_clk;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_gate
    cfe_clock_gate u_gate (
        .clk      (clk),
        .enable   (group_enable[g]),
        .test_mode(test_mode),
        .gated_clk(group_clk[g])
    );
  end

  // SCHEDULE
  // Two streams share the lanes' multipliers. The sample stream derotates a branch at
  // most every other cycle, and the solve stream fills the other cycles with G^-1 c and
  // the metric terms of the branch sampled before. A branch's correlations move to the
  // solve copy when the next branch starts, which needs the solve of the branch before
  // to be done with the copy and seven cycles since the last sample.
  logic [1:0] sample_branch;
  logic [4:0] sample_count;
  logic [6:0] round_base;
  logic       round_pending;    // the next round's hypotheses wait for its first sample
  logic       sample_active;
  logic [2:0] since_sample;
  logic       copy_owed;        // a sampled branch waits for its copy
  logic [1:0] owed_branch;

  logic       solve_busy;
  logic [1:0] solve_branch;
  logic [2:0] row;
  logic [2:0] position;
  logic       metric_owed;      // metric term of row 4 of the branch solved last
  logic       metric_owed_last;
  logic       fold_owed;        // energy of the round, due after its last square
  logic [2:0] since_diagonal;

  logic       sample_first;
  logic       sample_last;
  logic       can_sample;
  logic       can_copy;
  logic       tail;
  logic       extra_slot;
  logic       row_last;
  logic [3:0] column_sum;
  logic [2:0] column;
  logic [4:0] entry;
  logic [4:0] gram_word;
  logic       fold_ready;
  logic       solve_ready;
  logic       solve_mac;
  logic       pick_sample;
  logic       pick_copy;
  logic       pick_solve;
  logic       issued_sample;
  logic       issued_copy;
  logic       issued_solve;
  logic       stream_done;
  logic       window_first;
  logic       training_step;

  assign sample_first = (sample_count == 5'd0);
  assign sample_last = (sample_count == 5'(SYMBOLS - 1));
  assign can_sample = streaming && sample_active && (since_sample != 3'd0)
                    && (!sample_first || ((since_sample >= 3'd6) && !solve_busy));
  assign can_copy = streaming && !sample_active && copy_owed && (since_sample >= 3'd6) && !solve_busy;
  assign tail = !sample_active && !copy_owed && !solve_busy && metric_owed;

  // A row is four products, the metric term of the row before, and the diagonal product,
  // which goes last so that its correlation can be kept for the next metric term.
  assign extra_slot = (position == 3'd4) && ((row != 3'd0) || metric_owed);
  assign row_last = (position == 3'd5) || ((position == 3'd4) && !extra_slot);
  assign column_sum = 4'(row) + 4'(position) + 4'd1;
  assign column = row_last ? row : ((column_sum >= 4'd5) ? 3'(column_sum - 4'd5) : column_sum[2:0]);
  assign entry = 5'(row) * 5'd5 + 5'(column);
  assign gram_word = (ctx_mod ? 5'd17 : 5'd4) + 5'(entry[4:1]);

  // The energy operation goes three cycles after the last sample of a round, when its
  // last square is in, and always ahead of the next round's first sample.
  assign fold_ready = fold_owed && (since_sample >= 3'd2);
  assign solve_ready = fold_ready || solve_busy || (tail && (since_diagonal >= 3'd3));
  assign solve_mac = !fold_ready && solve_busy && !extra_slot;

  assign pick_sample = can_sample || (state == WINDOW);
  assign pick_copy = !pick_sample && can_copy;
  assign pick_solve = streaming && !pick_sample && !pick_copy && solve_ready;
  assign issued_sample = pick_sample && rd_gnt_search;
  assign issued_copy = pick_copy;
  assign issued_solve = pick_solve && (!solve_mac || trn_gnt);
  assign stream_done = !sample_active && !copy_owed && !solve_busy && !metric_owed && !fold_owed;
  assign window_first = (sample_count == 5'd0) && (sample_branch == 2'd0);
  assign training_step = (state == TRAINING) && trn_gnt;

  assign rd_req_search = pick_sample;
  assign rd_addr_search = 8'(FIRST_SYMBOL) + 8'(sample_count);
  assign trn_req = (state == TRAINING) || (pick_solve && solve_mac);
  assign trn_addr = {ctx_page, (state == TRAINING) ? (ctx_mod ? 5'd2 : 5'd0) + 5'(sample_count) : gram_word};

  // TOKENS
  // A token waits here for the four-cycle memory latency, so that it meets its read data.
  typedef struct packed {
    logic       sample;
    logic       window;
    logic       mac;
    logic       metric;
    logic       training;
    logic       first;
    logic       last;
    logic       round_first;
    logic       round_last;
    logic       ring_step;
    logic [2:0] column;
    logic       upper;
    logic [1:0] branch;
  } token_t;

  token_t token;
  token_t delay [4];

  always_comb begin
    token = '0;
    if (state == TRAINING) begin
      token.training = training_step;
      token.upper = sample_count[0];
    end else if (state == WINDOW) begin
      token.sample = issued_sample;
      token.window = issued_sample;
      token.branch = {sample_branch[0], sample_branch[1]};
    end else if (issued_sample) begin
      token.sample = 1'b1;
      token.first = sample_first;
      token.round_first = sample_first && (sample_branch == 2'd0);
      token.ring_step = 1'b1;
      token.branch = sample_branch;
    end else if (issued_copy) begin
      token.first = 1'b1;
    end else if (issued_solve) begin
      if (fold_ready) begin
        token.metric = 1'b1;
        token.first = 1'b1;
      end else if (!solve_busy || extra_slot) begin
        token.metric = 1'b1;
        token.round_first = solve_busy && (row == 3'd1) && (solve_branch == 2'd0);
        token.round_last = ((row == 3'd0) || !solve_busy) && metric_owed_last;
      end else begin
        token.mac = 1'b1;
        token.first = (position == 3'd0);
        token.last = row_last;
        token.column = column;
        token.upper = entry[0];
      end
    end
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
      delay[0] <= token;
      for (int i = 1; i < 4; i++) begin
        delay[i] <= delay[i-1];
      end
    end
  end

  token_t arrived;

  assign arrived = delay[3];

  // CONTROL
  logic compare_active;
  logic compares_done;
  logic last_win;

  assign last_win = win_valid && (win_branch == 2'd3) && (win_tap == 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      rerun <= 1'b0;
      search_done <= 1'b0;
      sample_branch <= '0;
      sample_count <= '0;
      round_base <= '0;
      round_pending <= 1'b0;
      sample_active <= 1'b0;
      since_sample <= '0;
      copy_owed <= 1'b0;
      owed_branch <= '0;
      solve_busy <= 1'b0;
      solve_branch <= '0;
      row <= '0;
      position <= '0;
      metric_owed <= 1'b0;
      metric_owed_last <= 1'b0;
      fold_owed <= 1'b0;
      since_diagonal <= '0;
    end else if (abort) begin
      state <= IDLE;
      rerun <= 1'b0;
      search_done <= 1'b0;
      sample_active <= 1'b0;
      copy_owed <= 1'b0;
      solve_busy <= 1'b0;
      metric_owed <= 1'b0;
      fold_owed <= 1'b0;
    end else begin
      search_done <= 1'b0;

      // sample stream
      if (issued_sample) begin
        since_sample <= '0;
      end else if (since_sample != 3'd7) begin
        since_sample <= since_sample + 3'd1;
      end
      // The lanes' phasors still step the last samples of a round after it is issued,
      // so the hypotheses change with the first sample of the next round.
      if (issued_sample && streaming && round_pending) begin
        round_pending <= 1'b0;
        round_base <= round_base + 7'(LANES);
      end
      if (issued_sample && streaming) begin
        sample_count <= sample_count + 5'd1;
        if (sample_last) begin
          sample_count <= '0;
          sample_branch <= sample_branch + 2'd1;
          copy_owed <= 1'b1;
          owed_branch <= sample_branch;
          if (sample_branch == 2'd3) begin
            fold_owed <= 1'b1;
            if (rerun || (round_base + 7'(LANES) >= 7'(HYPOTHESES))) begin
              sample_active <= 1'b0;
            end else begin
              round_pending <= 1'b1;
            end
          end
        end
      end

      // solve stream
      if ((issued_sample && streaming && sample_first && copy_owed) || issued_copy) begin
        copy_owed <= 1'b0;
        solve_busy <= 1'b1;
        solve_branch <= owed_branch;
        row <= '0;
        position <= '0;
      end
      if (since_diagonal != 3'd7) begin
        since_diagonal <= since_diagonal + 3'd1;
      end
      if (issued_solve) begin
        if (fold_ready) begin
          fold_owed <= 1'b0;
        end else if (!solve_busy) begin
          metric_owed <= 1'b0;
        end else if (extra_slot) begin
          position <= 3'd5;
          if (row == 3'd0) begin
            metric_owed <= 1'b0;
          end
        end else if (row_last) begin
          row <= row + 3'd1;
          position <= '0;
          since_diagonal <= '0;
          if (row == 3'd4) begin
            solve_busy <= 1'b0;
            metric_owed <= 1'b1;
            metric_owed_last <= (solve_branch == 2'd3) && !rerun;
          end
        end else begin
          position <= position + 3'd1;
        end
      end

      // phases
      case (state)
        IDLE: begin
          if (search_start) begin
            state <= TRAINING;
            rerun <= 1'b0;
            sample_count <= '0;
          end
        end
        TRAINING: begin
          if (training_step) begin
            sample_count <= sample_count + 5'd1;
            if (sample_count == 5'd1) begin
              state <= RUN;
              sample_count <= '0;
              sample_branch <= '0;
              round_base <= '0;
              round_pending <= 1'b0;
              sample_active <= 1'b1;
              since_sample <= 3'd7;
              metric_owed_last <= 1'b0;
            end
          end
        end
        RUN: begin
          if (stream_done) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          if (compares_done) begin
            state <= WINDOW;
            rerun <= 1'b1;
          end
        end
        WINDOW: begin
          if (issued_sample) begin
            sample_branch <= sample_branch + 2'd1;
            if (sample_branch == 2'd3) begin
              sample_count <= sample_count + 5'd1;
              if (sample_count == 5'(SYMBOLS - 1)) begin
                state <= RERUN;
                sample_count <= '0;
                sample_active <= 1'b1;
              end
            end
          end
        end
        RERUN: begin
          if (stream_done) begin
            state <= DRAIN;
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
  // The lanes' phasors answer a step in two cycles, so the steering waits two cycles here
  // to meet its sample four cycles after the grant.
  logic [1:0] steer_load;
  logic [1:0] steer_advance;
  logic [1:0] steer_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steer_load <= '0;
      steer_advance <= '0;
      steer_odd <= '0;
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
      steer_load <= '0;
      steer_advance <= '0;
      lane_phase_load <= 1'b0;
      lane_phase_advance <= 1'b0;
      lane_op_sample <= 1'b0;
      lane_op_mac <= 1'b0;
      lane_op_metric <= 1'b0;
      lane_op_first <= 1'b0;
    end else begin
      if (state == WINDOW) begin
        steer_load[0] <= issued_sample && window_first;
        steer_advance[0] <= issued_sample && !window_first && !sample_branch[0];
        steer_odd[0] <= !window_first;
      end else begin
        steer_load[0] <= issued_sample && sample_first;
        steer_advance[0] <= issued_sample && !sample_first;
        steer_odd[0] <= sample_branch[0] && sample_first;
      end
      steer_load[1] <= steer_load[0];
      steer_advance[1] <= steer_advance[0];
      steer_odd[1] <= steer_odd[0];
      lane_phase_load <= steer_load[1];
      lane_phase_advance <= steer_advance[1];
      lane_phase_odd <= steer_odd[1];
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
  logic [31:0] sample_word;
  logic [31:0] gram_entry;

  assign branch_sample = rd_data[95 - 24 * arrived.branch -: 24];
  assign sample_word = {16'(signed'(branch_sample[23:12])), 16'(signed'(branch_sample[11:0]))};
  assign gram_entry = arrived.upper ? trn_data[63:32] : trn_data[31:0];

  always_ff @(posedge gated_clk) begin
    lane_op_data <= arrived.sample ? sample_word : gram_entry;
  end

  always_ff @(posedge clk) begin
    if (rst_n && arrived.sample) begin
      assert (rd_valid_search)
      else $error("burst read data missing for a search token");
    end
    if (rst_n && (arrived.mac || arrived.training)) begin
      assert (trn_valid)
      else $error("training read data missing for a search token");
    end
    if (rst_n && issued_sample && streaming) begin
      assert (since_sample != 3'd0)
      else $error("search samples closer than two cycles");
    end
  end

  // TRAINING RING
  // Negated training indices, symbol 61 + p at position p. The ring turns once per
  // sample and four more times after the last sample of a branch, 26 steps a branch.
  // Its head reaches the lanes five cycles after the sample, for the tap stages.
  logic [3:0] ring [TRAINING_LENGTH];
  logic [4:0] ring_delay;
  logic [4:0] ring_uses;
  logic [2:0] ring_extra;
  logic       ring_turn;

  assign ring_turn = ring_delay[4] || (ring_extra != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_delay <= '0;
      ring_uses <= '0;
      ring_extra <= '0;
    end else if (abort || (state == IDLE)) begin
      ring_delay <= '0;
      ring_uses <= '0;
      ring_extra <= '0;
    end else begin
      ring_delay <= {ring_delay[3:0], arrived.ring_step};
      if (ring_extra != 3'd0) begin
        ring_extra <= ring_extra - 3'd1;
      end
      if (ring_delay[4]) begin
        ring_uses <= ring_uses + 5'd1;
        if (ring_uses == 5'(SYMBOLS - 1)) begin
          ring_uses <= '0;
          ring_extra <= 3'(TRAINING_LENGTH - SYMBOLS);
        end
      end
    end
  end

  // Each training word turns the ring by 16 places and lands at positions 16 to 25, and
  // the first word also at 0 to 5, so that both words share one write path.
  assign group_enable[RING] = busy && (arrived.training || ring_turn);
  assign group_enable[TAPS] = busy && ring_delay[4];

  always_ff @(posedge group_clk[RING]) begin
    if (arrived.training) begin
      for (int p = 0; p < TRAINING_LENGTH; p++) begin
        ring[p] <= ring[(p + 16) % TRAINING_LENGTH];
      end
      for (int p = 16; p < TRAINING_LENGTH; p++) begin
        ring[p] <= 4'd0 - trn_data[4*(p-16) +: 4];
      end
      if (!arrived.upper) begin
        for (int p = 0; p < 6; p++) begin
          ring[p] <= 4'd0 - trn_data[4*(p+10) +: 4];
        end
      end
    end else begin
      for (int p = 0; p < TRAINING_LENGTH; p++) begin
        ring[p] <= ring[(p + 1) % TRAINING_LENGTH];
      end
    end
  end

  // tap t rotates by the training symbol t places back
  always_ff @(posedge group_clk[TAPS]) begin
    lane_rotate_index <= {ring[0], ring[1], ring[2], ring[3], ring[4]};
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
  // comparison in rising k keeps the lowest hypothesis on a tie. A lane's metric
  // stays put until the first metric term of the next round, six solve slots later.
  logic signed [39:0] best_metric;
  logic               best_valid;
  logic signed [39:0] candidate;
  logic        [6:0]  candidate_hyp;
  logic               candidate_wins;
  logic        [6:0]  compare_base;
  logic [$clog2(LANES+1)-1:0] compare_index;

  assign candidate = lane_metric[40*compare_index +: 40];
  assign candidate_hyp = compare_base + 7'(compare_index);
  assign candidate_wins = (candidate_hyp < 7'(HYPOTHESES)) && (!best_valid || (candidate < best_metric));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_active <= 1'b0;
      compare_index <= '0;
      compare_base <= '0;
      compares_done <= 1'b0;
      best_valid <= 1'b0;
      best_hyp <= '0;
    end else if (abort) begin
      compare_active <= 1'b0;
    end else begin
      if (state == IDLE && search_start) begin
        best_valid <= 1'b0;
        compare_base <= '0;
        compares_done <= 1'b0;
      end
      if (lane_metric_valid && ((state == RUN) || (state == SETTLE))) begin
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
          compare_base <= compare_base + 7'(LANES);
          if (compare_base + 7'(LANES) >= 7'(HYPOTHESES)) begin
            compares_done <= 1'b1;
          end
        end
      end
    end
  end

  assign group_enable[BEST] = compare_active && candidate_wins;

  always_ff @(posedge group_clk[BEST]) begin
    best_metric <= candidate;
  end

  assign search_hyp = best_hyp;

  // A metric or energy operation rewrites the lanes' metric three cycles after it is sent.
  logic [2:0] metric_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_sent <= '0;
    end else begin
      metric_sent <= {metric_sent[1:0], lane_op_metric};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && compare_active) begin
      assert (!metric_sent[2])
      else $error("lane metric rewritten during its comparison");
    end
  end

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

  for (genvar b = 0; b < 4; b++) begin : gen_window_y
    logic [25:0] branch_y;

    assign group_enable[WINDOW_Y + b] = capture_valid[3] && (capture_branch[3] == 2'(b));

    always_ff @(posedge group_clk[WINDOW_Y + b]) begin
      branch_y <= {lane_result_h_re[12:0], lane_result_h_im[12:0]};
    end

    assign rerun_y_flat[26 * b +: 26] = branch_y;
  end

  always_ff @(posedge clk) begin
    if (rst_n && capture_valid[3]) begin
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
