// Burst sequencer: takes complete bursts, runs the search, solves and passes, and hands the banks to BIST.
module cfe_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // CONFIGURATION
  input  logic        enable,
  input  logic        train_valid,
  input  logic [19:0] watchdog_limit,

  // SAMPLE WRITER
  input  logic        oldest_valid,
  input  logic [1:0]  oldest_slot,
  input  logic        oldest_mod,
  input  logic        oldest_page,
  input  logic        writer_busy,
  output logic        take,
  output logic [1:0]  take_slot,
  output logic        release_slot,
  output logic        clear_complete,

  // BURST CONTEXT
  output logic [1:0]  ctx_slot,
  output logic        ctx_mod,
  output logic        ctx_page,
  output logic [1:0]  ctx_tag,
  output logic [5:0]  ctx_hyp,
  output logic        abort,

  // SEARCH AND COVARIANCE
  output logic        search_start,
  input  logic        search_done,
  input  logic [5:0]  search_hyp,
  input  logic        cov_idle,

  // SOLVER
  output logic        solve_start,
  output logic        solve_mode,
  input  logic        solve_done,

  // PASSES AND SWEEPS
  output logic        pass_start,
  output logic [1:0]  pass_number,
  output logic        window_start,
  input  logic        pass_written,
  input  logic        stream_done,
  input  logic        window_done,
  output logic        sweep_start,
  input  logic        sweep_done,

  // BIST
  input  logic        bist_request,
  output logic        bist_grant,
  input  logic        bist_done,

  // STATUS
  output logic        busy,
  output logic        wdog_abort,
  output logic        bist_abort,
  output logic        burst_done,
  output logic [19:0] burst_cycles
);

  typedef enum logic [3:0] {
    IDLE,
    SEARCH,
    SOLVE,
    PASS,
    SWEEP,
    FINISH,
    ABORT,
    BIST_WAIT,
    BIST_RUN,
    BIST_CLEAR
  } state_t;

  state_t state;

  // TAKE
  assign take = (state == IDLE) & enable & train_valid & ~bist_request & oldest_valid;
  assign take_slot = oldest_slot;

  // STATE DECODE
  assign busy = (state == SEARCH) | (state == SOLVE) | (state == PASS) | (state == SWEEP);
  assign abort = (state == ABORT);
  assign release_slot = (state == FINISH) | (state == ABORT);
  assign burst_done = (state == FINISH);
  // The grant drops with bist_done so that a BIST controller back in its idle state does not see
  // the request and the grant together again before the request is cleared.
  assign bist_grant = (state == BIST_RUN) & ~bist_done;
  assign clear_complete = (state == BIST_CLEAR);

  // BURST TIMER
  logic        timer_clk;
  logic [19:0] cycles;
  logic        timeout;

  cfe_clock_gate u_gate (
    .clk       (clk),
    .enable    (busy | take),
    .test_mode (test_mode),
    .gated_clk (timer_clk)
  );

  always_ff @(posedge timer_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles <= 20'd0;
    end else if (take) begin
      cycles <= 20'd1;
    end else begin
      cycles <= cycles + 20'd1;
    end
  end

  assign timeout = cycles >= watchdog_limit;

  // PHASE FLAGS
  // The search and the sweep count as finished one cycle after their done pulse at the earliest,
  // and only once the covariance unit has no accumulation in flight.
  logic search_seen;
  logic sweep_seen;
  logic written_seen;
  logic stream_seen;
  logic window_seen;
  logic search_complete;
  logic sweep_complete;
  logic pass_complete;
  logic pass_enter;

  assign search_complete = search_seen & cov_idle;
  assign sweep_complete = sweep_seen & cov_idle;
  assign pass_complete = (written_seen | pass_written) & (stream_seen | stream_done)
                       & (window_seen | window_done | (pass_number == 2'd2));
  assign pass_enter = (state == SOLVE) & solve_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_seen <= 1'b0;
      sweep_seen <= 1'b0;
      written_seen <= 1'b0;
      stream_seen <= 1'b0;
      window_seen <= 1'b0;
    end else if (take || pass_enter) begin
      search_seen <= 1'b0;
      sweep_seen <= 1'b0;
      written_seen <= 1'b0;
      stream_seen <= 1'b0;
      window_seen <= 1'b0;
    end else begin
      search_seen <= search_seen | search_done;
      sweep_seen <= sweep_seen | sweep_done;
      written_seen <= written_seen | pass_written;
      stream_seen <= stream_seen | stream_done;
      window_seen <= window_seen | window_done;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      search_start <= 1'b0;
      solve_start <= 1'b0;
      solve_mode <= 1'b0;
      pass_start <= 1'b0;
      window_start <= 1'b0;
      pass_number <= 2'd0;
      sweep_start <= 1'b0;
      wdog_abort <= 1'b0;
      bist_abort <= 1'b0;
      burst_cycles <= 20'd0;
    end else begin
      search_start <= 1'b0;
      solve_start <= 1'b0;
      pass_start <= 1'b0;
      window_start <= 1'b0;
      sweep_start <= 1'b0;
      wdog_abort <= 1'b0;
      bist_abort <= 1'b0;

      if (busy && (timeout || bist_request)) begin
        state <= ABORT;
        wdog_abort <= timeout;
        bist_abort <= ~timeout;
      end else begin
        case (state)
          IDLE: begin
            if (bist_request) begin
              state <= BIST_WAIT;
            end else if (take) begin
              state <= SEARCH;
              search_start <= 1'b1;
              solve_mode <= 1'b0;
              pass_number <= 2'd0;
            end
          end

          SEARCH: begin
            if (search_complete) begin
              state <= SOLVE;
              solve_start <= 1'b1;
            end
          end

          SOLVE: begin
            if (solve_done) begin
              state <= PASS;
              pass_start <= 1'b1;
              window_start <= (pass_number != 2'd1) | ~solve_mode;
              if (solve_mode) begin
                pass_number <= pass_number + 2'd1;
              end
            end
          end

          PASS: begin
            if (pass_complete) begin
              if (pass_number == 2'd2) begin
                state <= FINISH;
                burst_cycles <= cycles;
              end else begin
                state <= SWEEP;
                sweep_start <= 1'b1;
              end
            end
          end

          SWEEP: begin
            if (sweep_complete) begin
              state <= SOLVE;
              solve_start <= 1'b1;
              solve_mode <= 1'b1;
            end
          end

          BIST_WAIT: begin
            if (!writer_busy) begin
              state <= BIST_RUN;
            end
          end

          BIST_RUN: begin
            if (bist_done) begin
              state <= BIST_CLEAR;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // CONTEXT
  // The tag leaves reset at 3 so that the first burst taken gets tag 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_slot <= 2'd0;
      ctx_mod <= 1'b0;
      ctx_page <= 1'b0;
      ctx_tag <= 2'd3;
      ctx_hyp <= 6'd0;
    end else begin
      if (take) begin
        ctx_slot <= oldest_slot;
        ctx_mod <= oldest_mod;
        ctx_page <= oldest_page;
        ctx_tag <= ctx_tag + 2'd1;
      end
      if (search_done && state == SEARCH) begin
        ctx_hyp <= search_hyp;
      end
    end
  end

endmodule
