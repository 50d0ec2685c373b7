`timescale 1ns / 1ps

module cfe_tb #(
  parameter int LANES = 2
);

  // CASE FILES
  localparam int WORDS = 904;
  localparam int CASE_CAPACITY = 16;
  localparam int ANTENNA_WORD = 32;
  localparam int DECISION_WORD = 344;
  localparam int VECTOR_WORD = 418;
  localparam int META_WORD = 901;
  localparam int LOADING_WORD = 902;
  localparam int WORKLOAD_CASES = 5;

  // BURST FRAMING
  localparam int SAMPLES = 312;
  localparam int SYMBOLS = 156;
  localparam int TAPS = 5;
  localparam int PASS_BEATS = 161;
  localparam int DECISION_BEATS = 37;
  localparam int MAX_BURSTS = 48;

  // REGISTER MAP
  localparam logic [11:0] ADDR_CAPABILITY = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h001;
  localparam logic [11:0] ADDR_MODULATION = 12'h002;
  localparam logic [11:0] ADDR_LOADING = 12'h003;
  localparam logic [11:0] ADDR_WATCHDOG = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h005;
  localparam logic [11:0] ADDR_STATE = 12'h006;
  localparam logic [11:0] ADDR_RESULT = 12'h007;
  localparam logic [11:0] ADDR_BURST_CYCLES = 12'h008;
  localparam logic [11:0] ADDR_OVERRUN_COUNT = 12'h009;
  localparam logic [11:0] ADDR_DISCARD_COUNT = 12'h00A;
  localparam logic [11:0] ADDR_BURST_COUNT = 12'h00B;
  localparam logic [11:0] ADDR_BIST_CONTROL = 12'h010;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h011;
  localparam logic [11:0] ADDR_BIST_FIRST = 12'h012;
  localparam logic [11:0] ADDR_TRAIN = 12'h800;

  // REGISTER FIELDS
  localparam logic [31:0] ENABLE = 32'h1;
  localparam logic [31:0] PAGE_ONE = 32'h2;
  localparam logic [31:0] TRAIN_VALID = 32'h4;
  localparam logic [31:0] WDOG_ABORT = 32'h001;
  localparam logic [31:0] PAGE_REFUSED = 32'h002;
  localparam logic [31:0] BIST_REFUSED = 32'h004;
  localparam logic [31:0] R_CLAMPED = 32'h008;
  localparam logic [31:0] G_KEPT = 32'h010;
  localparam logic [31:0] OVERRUN = 32'h020;
  localparam logic [31:0] DEC_DISCARD = 32'h040;
  localparam logic [31:0] DEC_SHORT = 32'h080;
  localparam logic [31:0] BIST_ABORT = 32'h100;
  localparam logic [31:0] BURST_DONE = 32'h200;
  localparam logic [31:0] RX_RESTART = 32'h400;
  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] BIST_RUNNING = 32'h2;
  localparam logic [31:0] BIST_REQUESTED = 32'h1;
  localparam logic [31:0] BIST_DONE = 32'h2;
  localparam logic [31:0] BIST_PASS = 32'h4;
  localparam logic [31:0] LOADING_RESET = 32'h0000_028F;
  localparam logic [31:0] WATCHDOG_RESET = 32'h0001_0000;

  // CLOCKS
  localparam real HOST_PERIOD = 38.462;
  localparam real HOST_OFFSET = 5.117;

  real period_ns = 7.326;
  logic clk = 1'b0;
  logic host_clk = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(HOST_OFFSET);
    forever #(HOST_PERIOD / 2.0) host_clk = ~host_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // DEVICE UNDER TEST
  logic rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic rx_a0_valid = 1'b0;
  logic rx_a1_valid = 1'b0;
  logic [23:0] rx_a0_data = '0;
  logic [23:0] rx_a1_data = '0;
  logic rx_start = 1'b0;
  logic [1:0] rx_slot = '0;
  logic eq_vec_valid;
  logic eq_vec_ready = 1'b0;
  logic [63:0] eq_vec_data;
  logic eq_vec_tap;
  logic eq_vec_last;
  logic [1:0] eq_vec_pass;
  logic [1:0] eq_vec_tag;
  logic eq_dec_valid = 1'b0;
  logic eq_dec_ready;
  logic [15:0] eq_dec_data = '0;
  logic eq_dec_last = 1'b0;
  logic [1:0] eq_dec_pass = '0;
  logic [1:0] eq_dec_tag = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0] scan_out;

  // Sign-off runs the design as it stands. The throughput build defines THROUGHPUT_LANES and sets
  // LANES on the bench top to run it at the other lane counts.
`ifdef THROUGHPUT_LANES
  cfe #(
      .LANES(LANES)
  ) dut (
`else
  cfe dut (
`endif
      .clk(clk),
      .rst_n(rst_n),
      .host_clk(host_clk),
      .host_rst_n(host_rst_n),
      .rx_a0_valid(rx_a0_valid),
      .rx_a1_valid(rx_a1_valid),
      .rx_a0_data(rx_a0_data),
      .rx_a1_data(rx_a1_data),
      .rx_start(rx_start),
      .rx_slot(rx_slot),
      .eq_vec_valid(eq_vec_valid),
      .eq_vec_ready(eq_vec_ready),
      .eq_vec_data(eq_vec_data),
      .eq_vec_tap(eq_vec_tap),
      .eq_vec_last(eq_vec_last),
      .eq_vec_pass(eq_vec_pass),
      .eq_vec_tag(eq_vec_tag),
      .eq_dec_valid(eq_dec_valid),
      .eq_dec_ready(eq_dec_ready),
      .eq_dec_data(eq_dec_data),
      .eq_dec_last(eq_dec_last),
      .eq_dec_pass(eq_dec_pass),
      .eq_dec_tag(eq_dec_tag),
      .reg_req(reg_req),
      .reg_write(reg_write),
      .reg_addr(reg_addr),
      .reg_wdata(reg_wdata),
      .reg_ack(reg_ack),
      .reg_rdata(reg_rdata),
      .scan_en(1'b0),
      .test_mode(1'b0),
      .scan_in(8'h00),
      .scan_out(scan_out)
  );

  // VERDICT
  string test_name = "workload";
  int failures = 0;
  longint limit_cycles = 200000;

  task automatic finish_run();
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed in test %s", failures, test_name);
    $finish;
  endtask

  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL %0.3f ns (cycle %0d): %s", $realtime, cycle, reason);
  endfunction

  always @(posedge clk) begin
    if (failures >= 20) begin
      $display("stopping after %0d failures", failures);
      finish_run();
    end
    if (cycle > limit_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit_cycles));
      finish_run();
    end
  end

  // CASE STORE
  logic [63:0] store [CASE_CAPACITY * WORDS];
  logic [63:0] image [WORDS];
  int case_count = 0;

  function automatic string case_name(int index);
    case (index)
      0: return "gmsk_nominal";
      1: return "psk8_nominal";
      2: return "gmsk_edge_low";
      3: return "psk8_edge_high";
      4: return "high_snr";
      5: return "dead_antenna";
      6: return "all_zero";
      7: return "decision_errors";
      8: return "coloured";
      9: return "gram_kept";
      10: return "psk8_tie";
      11: return "gram_carry";
      default: return "";
    endcase
  endfunction

  function automatic int case_index(string name);
    for (int c = 0; c < case_count; c++) if (case_name(c) == name) return c;
    fail($sformatf("case %s is not in the case list", name));
    return 0;
  endfunction

  task automatic load_cases();
    while (case_name(case_count) != "" && case_count < CASE_CAPACITY) begin
      for (int i = 0; i < WORDS; i++) image[i] = 64'hBADC_0DE0_BADC_0DE0;
      $readmemh({"tests/cases/", case_name(case_count), ".hex"}, image);
      // A short or missing file leaves the fill pattern in the reserved last word.
      if (image[WORDS-1] !== 64'd0 || image[0] === 64'hBADC_0DE0_BADC_0DE0)
        fail($sformatf("tests/cases/%s.hex is missing or not %0d words", case_name(case_count), WORDS));
      for (int i = 0; i < WORDS; i++) store[case_count*WORDS+i] = image[i];
      case_count++;
    end
    if (case_count == 0) fail("no case files");
  endtask

  function automatic logic [63:0] case_word(int c, int index);
    return store[c*WORDS+index];
  endfunction

  function automatic logic [23:0] case_sample(int c, int antenna, int k);
    logic [63:0] word = case_word(c, ANTENNA_WORD + antenna * SYMBOLS + k / 2);
    return (k % 2 == 0) ? word[47:24] : word[23:0];
  endfunction

  function automatic logic [63:0] case_beat(int c, int pass, int index);
    return case_word(c, VECTOR_WORD + pass * PASS_BEATS + index);
  endfunction

  function automatic logic [15:0] case_decisions(int c, int pass, int beat);
    logic [63:0] word = case_word(c, DECISION_WORD + pass * DECISION_BEATS + beat);
    return word[15:0];
  endfunction

  function automatic bit case_psk(int c);
    logic [63:0] meta = case_word(c, META_WORD);
    return meta[8];
  endfunction

  function automatic logic [31:0] case_loading(int c);
    logic [63:0] word = case_word(c, LOADING_WORD);
    return word[31:0];
  endfunction

  // Words of the other modulation are never read by a burst, so pages may carry them inverted.
  function automatic bit page_word_used(bit psk, int word);
    if (psk) return word == 2 || word == 3 || (word >= 17 && word <= 29);
    return word == 0 || word == 1 || (word >= 4 && word <= 16);
  endfunction

  function automatic logic [63:0] page_word(int c, int word, bit poison);
    logic [63:0] value = case_word(c, word);
    if (poison && !page_word_used(case_psk(c), word)) value = ~value;
    return value;
  endfunction

  // BURSTS
  typedef enum int {
    FREE,
    QUEUED,
    STREAMING,
    COMPLETE,
    RUNNING,
    DONE,
    CUT,
    DROPPED
  } burst_state_t;

  int burst_total = 0;
  burst_state_t b_state [MAX_BURSTS];
  int b_case [MAX_BURSTS];
  int b_slot [MAX_BURSTS];
  int b_samples [MAX_BURSTS];     // per antenna, fewer than 312 for an interrupted burst
  int b_tail [MAX_BURSTS];        // stray samples after the burst
  int b_gap [MAX_BURSTS];         // percent of idle antenna cycles
  bit b_takeable [MAX_BURSTS];
  bit b_cut_ok [MAX_BURSTS];
  bit [2:0] b_exact [MAX_BURSTS];
  int b_tag [MAX_BURSTS];
  int b_progress [MAX_BURSTS];
  int b_streamed [MAX_BURSTS];
  int b_stall_at [MAX_BURSTS];
  bit b_quiet [MAX_BURSTS];
  int b_after_quiet [MAX_BURSTS];
  longint b_complete_at [MAX_BURSTS];
  longint b_first_beat_at [MAX_BURSTS];
  longint b_done_at [MAX_BURSTS];
  longint b_free_at [MAX_BURSTS];
  real b_complete_ns [MAX_BURSTS];
  real b_done_ns [MAX_BURSTS];

  // decision faults, by pass
  bit b_silent [MAX_BURSTS][2];
  int b_hold [MAX_BURSTS][2];        // cycles from the end of the pass to its first decision beat
  int b_returned [MAX_BURSTS][2];    // decision beats taken with the burst's tag
  int b_last_at [MAX_BURSTS][2];
  int b_extra [MAX_BURSTS][2];
  int b_wrong_pass_at [MAX_BURSTS][2];
  int b_wrong_tag_at [MAX_BURSTS][2];
  int b_wrong_tag_count [MAX_BURSTS][2];
  int b_wrong_tag_delta [MAX_BURSTS][2];

  function automatic int new_burst(int c, int slot);
    int id = burst_total;
    if (id >= MAX_BURSTS) begin
      fail("bench burst table full");
      return 0;
    end
    burst_total++;
    b_state[id] = FREE;
    b_case[id] = c;
    b_slot[id] = slot;
    b_samples[id] = SAMPLES;
    b_tail[id] = 0;
    b_gap[id] = 0;
    b_takeable[id] = 1;
    b_cut_ok[id] = 0;
    b_exact[id] = 3'b111;
    b_tag[id] = -1;
    b_progress[id] = 0;
    b_streamed[id] = 0;
    b_stall_at[id] = -1;
    b_quiet[id] = 0;
    b_after_quiet[id] = 0;
    b_complete_at[id] = 0;
    b_first_beat_at[id] = 0;
    b_done_at[id] = 0;
    b_free_at[id] = 0;
    for (int p = 0; p < 2; p++) begin
      b_silent[id][p] = 0;
      b_hold[id][p] = 0;
      b_returned[id][p] = 0;
      b_last_at[id][p] = DECISION_BEATS - 1;
      b_extra[id][p] = 0;
      b_wrong_pass_at[id][p] = -1;
      b_wrong_tag_at[id][p] = -1;
      b_wrong_tag_count[id][p] = 1;
      b_wrong_tag_delta[id][p] = 1;
    end
    return id;
  endfunction

  function automatic string burst_label(int id);
    return $sformatf("burst %0d (%s, slot %0d, tag %0d)", id, case_name(b_case[id]), b_slot[id], b_tag[id]);
  endfunction

  // RESET TRACKING
  int core_up = 0;         // cycles since rst_n rose
  int core_down = 0;       // cycles since rst_n fell
  int host_up = 0;
  bit bench_started = 0;
  wire core_live = rst_n && core_up >= 6;
  wire core_held = !rst_n && core_down >= 3;
  wire host_live = host_rst_n && host_up >= 3;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) core_up <= 0;
    else if (core_up < 1000) core_up <= core_up + 1;

  always @(posedge clk or posedge rst_n)
    if (rst_n) core_down <= 0;
    else if (core_down < 1000) core_down <= core_down + 1;

  always @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) host_up <= 0;
    else if (host_up < 1000) host_up <= host_up + 1;

  // CORE RESET RELEASE
  // The two-flop synchronizer releases the core at the second clk edge after rst_n rises. A registered
  // output can first change at the third edge, and eq_dec_ready must be high from then on.
  int release_checks = 0;

  always @(negedge clk) begin
    if (rst_n && core_up <= 2 && (eq_dec_ready !== 1'b0 || eq_vec_valid !== 1'b0))
      fail($sformatf("%0d clk edges after rst_n rose: eq_dec_ready %b eq_vec_valid %b", core_up, eq_dec_ready,
                     eq_vec_valid));
    if (rst_n && core_up == 3) begin
      release_checks++;
      if (eq_dec_ready !== 1'b1)
        fail($sformatf("eq_dec_ready %b after the third clk edge after rst_n rose", eq_dec_ready));
    end
  end

  // ANTENNA STREAMS
  int rx_jobs[$];
  int take_queue[$];     // complete bursts, oldest first

  task automatic rx_idle();
    rx_start = 1'b0;
    rx_slot = 2'($urandom());
    rx_a0_valid = 1'b0;
    rx_a1_valid = 1'b0;
    rx_a0_data = 24'($urandom());
    rx_a1_data = 24'($urandom());
  endtask

  task automatic stream_burst(int id);
    int c = b_case[id];
    int total = b_samples[id];
    int sent0 = 1;
    int sent1 = 1;
    bit go0;
    bit go1;
    b_state[id] = STREAMING;
    rx_start = 1'b1;
    rx_slot = 2'(b_slot[id]);
    rx_a0_valid = 1'b1;
    rx_a1_valid = 1'b1;
    rx_a0_data = case_sample(c, 0, 0);
    rx_a1_data = case_sample(c, 1, 0);
    @(negedge clk);
    rx_start = 1'b0;
    rx_slot = 2'($urandom());
    while (sent0 < total || sent1 < total) begin
      go0 = sent0 < total && $urandom_range(99) >= b_gap[id];
      go1 = sent1 < total && $urandom_range(99) >= b_gap[id];
      rx_a0_valid = go0;
      rx_a1_valid = go1;
      rx_a0_data = go0 ? case_sample(c, 0, sent0) : 24'($urandom());
      rx_a1_data = go1 ? case_sample(c, 1, sent1) : 24'($urandom());
      sent0 += int'(go0);
      sent1 += int'(go1);
      b_streamed[id] = sent0 < sent1 ? sent0 : sent1;
      @(negedge clk);
    end
    b_streamed[id] = total;
    if (total == SAMPLES && b_takeable[id]) begin
      b_state[id] = COMPLETE;
      b_complete_at[id] = cycle;
      b_complete_ns[id] = $realtime;
      take_queue.push_back(id);
    end else begin
      b_state[id] = DROPPED;
    end
    for (int k = 0; k < b_tail[id]; k++) begin
      rx_a0_valid = 1'b1;
      rx_a1_valid = 1'b1;
      rx_a0_data = 24'($urandom());
      rx_a1_data = 24'($urandom());
      @(negedge clk);
    end
    rx_idle();
  endtask

  // Inputs change on the falling edge so that no edge of the core sees them move.
  initial begin
    forever begin
      @(negedge clk);
      if (rx_jobs.size() == 0) rx_idle();
      else stream_burst(rx_jobs.pop_front());
    end
  end

  // EQUALIZER MODEL
  int current = -1;
  int next_tag = 0;
  int finished_total = 0;
  longint last_free_at = 0;
  int ready_percent = 100;
  int stall_left = 0;
  bit stall_bursts = 0;
  bit ready_hold = 0;
  int decision_delay_min = 4;
  int decision_delay_max = 4;
  logic [20:0] decision_queue[$];  // tag, pass, last, data
  longint decision_due[$];
  longint decision_last_due = 0;
  int decisions_sent = 0;
  bit vector_held = 0;
  logic [69:0] vector_offer = '0;
  logic ready_next = 1'b0;
  logic decision_valid_next = 1'b0;
  logic [20:0] decision_next = '0;

  function automatic void push_decision(logic [15:0] data, logic last, int pass, int tag, int hold = 0);
    longint due = cycle + longint'(hold) + longint'($urandom_range(decision_delay_max, decision_delay_min));
    if (due <= decision_last_due) due = decision_last_due + 1;
    decision_last_due = due;
    decision_queue.push_back({2'(tag), 2'(pass), last, data});
    decision_due.push_back(due);
  endfunction

  function automatic void drop_decisions(int tag);
    logic [20:0] kept[$];
    longint kept_due[$];
    foreach (decision_queue[i]) begin
      if (decision_queue[i][20:19] != 2'(tag)) begin
        kept.push_back(decision_queue[i]);
        kept_due.push_back(decision_due[i]);
      end
    end
    decision_queue = kept;
    decision_due = kept_due;
  endfunction

  // Beats of a held pass wait until its stream has ended
  logic [20:0] held_decisions[$];

  function automatic void queue_decision(int id, logic [15:0] data, logic last, int pass, int tag);
    if (b_hold[id][pass] > 0) held_decisions.push_back({2'(tag), 2'(pass), last, data});
    else push_decision(data, last, pass, tag);
  endfunction

  function automatic void release_held(int hold);
    foreach (held_decisions[i])
      push_decision(held_decisions[i][15:0], held_decisions[i][16], int'(held_decisions[i][18:17]),
                    int'(held_decisions[i][20:19]), hold);
    held_decisions.delete();
  endfunction

  function automatic void answer(int id, int pass, int beat);
    int tag = b_tag[id];
    if (b_silent[id][pass]) return;
    if (beat == b_wrong_pass_at[id][pass]) queue_decision(id, 16'($urandom()), 1'b1, pass == 0 ? 1 : 2, tag);
    if (beat == b_wrong_tag_at[id][pass])
      for (int k = 0; k < b_wrong_tag_count[id][pass]; k++)
        queue_decision(id, 16'($urandom()), 1'b1, pass, tag + b_wrong_tag_delta[id][pass]);
    queue_decision(id, case_decisions(b_case[id], pass, beat), beat == b_last_at[id][pass], pass, tag);
    if (beat == DECISION_BEATS - 1)
      for (int k = 0; k < b_extra[id][pass]; k++) queue_decision(id, 16'($urandom()), 1'($urandom()), pass, tag);
  endfunction

  function automatic bit start_burst();
    int id;
    if (take_queue.size() == 0) begin
      fail($sformatf("beat with pass %0d tag %0d on the vector link while no burst is waiting", eq_vec_pass, eq_vec_tag));
      current = -1;
      return 0;
    end
    id = take_queue.pop_front();
    b_tag[id] = int'(eq_vec_tag);
    if (eq_vec_tag != 2'(next_tag))
      fail($sformatf("%s started with tag %0d, expected %0d", burst_label(id), eq_vec_tag, next_tag % 4));
    next_tag = (int'(eq_vec_tag) + 1) % 4;
    b_state[id] = RUNNING;
    b_first_beat_at[id] = cycle;
    b_free_at[id] = last_free_at;
    current = id;
    return 1;
  endfunction

  function automatic void take_vector();
    int id;
    int pass;
    int index;
    logic [63:0] want;
    if (current >= 0 && b_state[current] == CUT && eq_vec_tag == 2'(b_tag[current])) begin
      fail($sformatf("%s: beat with pass %0d after the abort", burst_label(current), eq_vec_pass));
      return;
    end
    if (current < 0 || b_state[current] != RUNNING || eq_vec_tag != 2'(b_tag[current])) begin
      if (current >= 0 && b_state[current] == RUNNING) begin
        if (!b_cut_ok[current])
          fail($sformatf("%s ended after %0d beats, a new tag %0d appeared", burst_label(current),
                         b_progress[current], eq_vec_tag));
        b_state[current] = CUT;
        drop_decisions(b_tag[current]);
      end
      if (!start_burst()) return;
    end
    id = current;
    pass = b_progress[id] / PASS_BEATS;
    index = b_progress[id] % PASS_BEATS;
    want = case_beat(b_case[id], pass, index);
    if (eq_vec_pass != 2'(pass))
      fail($sformatf("%s beat %0d: eq_vec_pass %0d, expected %0d", burst_label(id), index, eq_vec_pass, pass));
    if (eq_vec_tap != (index < TAPS))
      fail($sformatf("%s pass %0d beat %0d: eq_vec_tap %0d", burst_label(id), pass, index, eq_vec_tap));
    if (eq_vec_last != (index == PASS_BEATS - 1))
      fail($sformatf("%s pass %0d beat %0d: eq_vec_last %0d", burst_label(id), pass, index, eq_vec_last));
    if (b_exact[id][pass] && eq_vec_data !== want)
      fail($sformatf("%s pass %0d beat %0d: eq_vec_data %016h, case file %016h", burst_label(id), pass, index,
                     eq_vec_data, want));
    // No pass may start while the window of the pass before is still open
    if (index == 0 && pass > 0 && (b_silent[id][pass-1] || b_hold[id][pass-1] > 0) &&
        b_returned[id][pass-1] < DECISION_BEATS)
      fail($sformatf("%s: pass %0d started after %0d of the %0d decision beats of pass %0d", burst_label(id), pass,
                     b_returned[id][pass-1], DECISION_BEATS, pass - 1));
    if (b_quiet[id]) begin
      b_after_quiet[id]++;
      if (b_after_quiet[id] > 1)
        fail($sformatf("%s: pass %0d beat %0d offered after the abort", burst_label(id), pass, index));
    end
    if (pass < 2 && index >= TAPS && (index - TAPS) % 4 == 3 && (index - TAPS) / 4 < DECISION_BEATS)
      answer(id, pass, (index - TAPS) / 4);
    if (pass < 2 && index == PASS_BEATS - 1 && b_hold[id][pass] > 0) release_held(b_hold[id][pass]);
    b_progress[id]++;
    if (b_progress[id] == b_stall_at[id]) ready_hold = 1;
    if (b_progress[id] == 3 * PASS_BEATS) begin
      b_state[id] = DONE;
      b_done_at[id] = cycle;
      b_done_ns[id] = $realtime;
      last_free_at = cycle;
      finished_total++;
    end
  endfunction

  always @(posedge clk) begin
    if (core_held && bench_started && (eq_vec_valid !== 1'b0 || eq_dec_ready !== 1'b0))
      fail($sformatf("rst_n low but eq_vec_valid %b eq_dec_ready %b", eq_vec_valid, eq_dec_ready));
    if (core_live) begin
      if (eq_dec_ready !== 1'b1) fail("eq_dec_ready low while the core is out of reset");
      if (vector_held) begin
        if (eq_vec_valid !== 1'b1) fail("eq_vec_valid fell before the offered beat was taken");
        else if ({eq_vec_data, eq_vec_tap, eq_vec_last, eq_vec_pass, eq_vec_tag} !== vector_offer)
          fail($sformatf("offered beat changed before it was taken: %h to %h", vector_offer,
                         {eq_vec_data, eq_vec_tap, eq_vec_last, eq_vec_pass, eq_vec_tag}));
      end
      if (eq_vec_valid === 1'b1 && eq_vec_ready) take_vector();
      vector_held = eq_vec_valid === 1'b1 && !eq_vec_ready;
      vector_offer = {eq_vec_data, eq_vec_tap, eq_vec_last, eq_vec_pass, eq_vec_tag};

      if (eq_dec_valid && eq_dec_ready) begin
        decisions_sent++;
        if (current >= 0 && eq_dec_pass < 2 && eq_dec_tag == 2'(b_tag[current]))
          b_returned[current][int'(eq_dec_pass)]++;
      end
      if (!eq_dec_valid || eq_dec_ready) begin
        if (decision_queue.size() > 0 && decision_due[0] <= cycle) begin
          decision_next = decision_queue.pop_front();
          void'(decision_due.pop_front());
          decision_valid_next = 1'b1;
        end else begin
          decision_next = 21'($urandom());
          decision_valid_next = 1'b0;
        end
      end
    end else begin
      vector_held = 0;
    end

    if (stall_left > 0) stall_left--;
    else if (stall_bursts && $urandom_range(999) < 4) stall_left = $urandom_range(40, 8);
    ready_next = !ready_hold && stall_left == 0 && $urandom_range(99) < ready_percent;
  end

  always @(negedge clk) begin
    eq_vec_ready = ready_next;
    eq_dec_valid = decision_valid_next;
    {eq_dec_tag, eq_dec_pass, eq_dec_last, eq_dec_data} = decision_next;
  end

  // The equalizer is reset with rst_n, and every burst of the core is lost.
  always @(negedge rst_n) begin
    if (bench_started) begin
      if (current >= 0 && b_state[current] == RUNNING) begin
        if (!b_cut_ok[current]) fail($sformatf("%s lost to a core reset", burst_label(current)));
        b_state[current] = CUT;
      end
      current = -1;
      foreach (take_queue[i]) b_state[take_queue[i]] = DROPPED;
      take_queue.delete();
      next_tag = 0;
      decision_queue.delete();
      decision_due.delete();
      held_decisions.delete();
      decision_valid_next = 1'b0;
      eq_dec_valid = 1'b0;
      #0.5;
      if (eq_vec_valid !== 1'b0 || eq_dec_ready !== 1'b0)
        fail($sformatf("0.5 ns after rst_n fell: eq_vec_valid %b eq_dec_ready %b", eq_vec_valid, eq_dec_ready));
    end
  end

  task automatic inject_decision(logic [15:0] data, logic last, int pass, int tag);
    @(posedge clk);
    push_decision(data, last, pass, tag);
  endtask

  // REGISTER PORT
  bit request_open = 0;
  longint ack_rise_cycle = 0;
  int host_timeout = 400;

  int ack_rises = 0;

  always @(posedge reg_ack) begin
    ack_rise_cycle = cycle;
    ack_rises++;
    if (host_live && !request_open) fail("reg_ack rose without a request");
  end

  always @(negedge reg_ack) begin
    if (host_rst_n && reg_req === 1'b1) fail("reg_ack fell while reg_req was high");
  end

  // The test sequence has priority over the background training reader on the port.
  bit port_busy = 0;
  int port_waiting = 0;
  int ack_hold = 0;  // host cycles that reg_req stays high after reg_ack is seen

  task automatic access(bit write, logic [11:0] addr, logic [31:0] data, output logic [31:0] rdata);
    int waited = 0;
    int acks_before;
    port_waiting++;
    while (port_busy) @(negedge host_clk);
    port_busy = 1;
    port_waiting--;
    @(negedge host_clk);
    acks_before = ack_rises;
    request_open = 1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = write ? data : $urandom();
    do begin
      @(negedge host_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < host_timeout);
    rdata = reg_rdata;
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack within %0d host cycles for %s of 0x%03h", host_timeout, write ? "write" : "read", addr));
    repeat (ack_hold) @(negedge host_clk);
    reg_req = 1'b0;
    reg_write = 1'($urandom());
    reg_addr = 12'($urandom());
    reg_wdata = $urandom();
    waited = 0;
    do begin
      @(negedge host_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < host_timeout);
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack stayed high after the request to 0x%03h fell", addr));
    if (ack_rises - acks_before != 1)
      fail($sformatf("%0d acknowledges for the %s of 0x%03h", ack_rises - acks_before, write ? "write" : "read", addr));
    request_open = 0;
    port_busy = 0;
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, addr, data, ignored);
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data);
    access(1'b0, addr, '0, data);
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] mask, logic [31:0] want, string what);
    logic [31:0] value;
    read_reg(addr, value);
    if ((value & mask) !== (want & mask))
      fail($sformatf("%s: register 0x%03h reads %08h, expected %08h under mask %08h", what, addr, value, want, mask));
  endtask

  bit train_writing = 0;
  int train_writes = 0;

  task automatic write_train(int word, logic [63:0] value);
    train_writing = 1;
    write_reg(ADDR_TRAIN + 12'(2 * word), value[31:0]);
    write_reg(ADDR_TRAIN + 12'(2 * word + 1), value[63:32]);
    train_writes++;
    train_writing = 0;
  endtask

  task automatic read_train(int word, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    read_reg(ADDR_TRAIN + 12'(2 * word), low);
    read_reg(ADDR_TRAIN + 12'(2 * word + 1), high);
    value = {high, low};
  endtask

  task automatic expect_train(int word, logic [63:0] want, string what);
    logic [63:0] value;
    read_train(word, value);
    if (value !== want) fail($sformatf("%s: training word %0d reads %016h, expected %016h", what, word, value, want));
  endtask

  // CONFIGURATION
  logic [31:0] control_shadow = '0;
  logic [3:0] modulation_shadow = '0;
  logic [31:0] loading_shadow = LOADING_RESET;
  logic [63:0] page_shadow [64];
  bit page_known [2] = '{0, 0};
  int lanes = 0;
  int search_rounds = 0;

  task automatic set_control(logic [31:0] value);
    write_reg(ADDR_CONTROL, value);
    control_shadow = value;
  endtask

  task automatic set_page(int page);
    logic [31:0] value = (control_shadow & ~PAGE_ONE) | (page != 0 ? PAGE_ONE : 32'h0);
    if (value != control_shadow) set_control(value);
  endtask

  task automatic set_loading(logic [31:0] value);
    if (value != loading_shadow) begin
      write_reg(ADDR_LOADING, value);
      loading_shadow = value;
    end
  endtask

  task automatic load_page(int page, int c, bit poison);
    for (int w = 0; w < 32; w++) begin
      page_shadow[32*page+w] = page_word(c, w, poison);
      write_train(32 * page + w, page_shadow[32*page+w]);
    end
    page_known[page] = 1;
  endtask

  function automatic bit page_serves(int page, int c);
    if (!page_known[page]) return 0;
    for (int w = 0; w < 30; w++)
      if (page_word_used(case_psk(c), w) && page_shadow[32*page+w] !== case_word(c, w)) return 0;
    return 1;
  endfunction

  // Sets the slot's modulation bit and queues the samples.
  task automatic send(int id);
    logic [3:0] bits = modulation_shadow;
    bits[b_slot[id]] = case_psk(b_case[id]);
    if (bits != modulation_shadow) begin
      write_reg(ADDR_MODULATION, 32'(bits));
      modulation_shadow = bits;
    end
    b_state[id] = QUEUED;
    rx_jobs.push_back(id);
  endtask

  task automatic send_and_wait(int id);
    send(id);
    while (b_state[id] == QUEUED || b_state[id] == STREAMING) @(posedge clk);
  endtask

  function automatic void forget(int id);
    int kept[$];
    foreach (take_queue[i]) if (take_queue[i] != id) kept.push_back(take_queue[i]);
    take_queue = kept;
    b_state[id] = DROPPED;
  endfunction

  // No beat of an aborted burst may follow, so it leaves the vector link.
  function automatic void close_aborted(int id);
    if (b_state[id] == RUNNING) b_state[id] = CUT;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until(longint when);
    while (cycle < when) @(posedge clk);
  endtask

  task automatic wait_progress(int id, int beats);
    while (b_progress[id] < beats && b_state[id] != DONE && b_state[id] != CUT && b_state[id] != DROPPED)
      @(posedge clk);
  endtask

  task automatic wait_finished(int id);
    while (b_state[id] != DONE && b_state[id] != CUT && b_state[id] != DROPPED) @(posedge clk);
    if (b_state[id] != DONE && !b_cut_ok[id]) fail($sformatf("%s did not finish", burst_label(id)));
  endtask

  task automatic wait_idle();
    while (rx_jobs.size() != 0 || take_queue.size() != 0 || (current >= 0 && b_state[current] == RUNNING))
      @(posedge clk);
  endtask

  // BACKGROUND TRAINING READS
  // These reads take the macro from the lanes while bursts run, and no result may change. A read that
  // overlaps a training write is not compared.
  bit train_reads_on = 0;
  int train_reads = 0;
  int train_compared = 0;

  initial begin
    int word;
    int upper;
    int writes_before;
    logic [31:0] value;
    forever begin
      @(negedge host_clk);
      if (!train_reads_on || port_busy || port_waiting != 0 || train_writing) continue;
      word = $urandom_range(63);
      upper = $urandom_range(1);
      writes_before = train_writes;
      read_reg(ADDR_TRAIN + 12'(2 * word + upper), value);
      train_reads++;
      if (train_writes == writes_before && !train_writing && page_known[word / 32]) begin
        train_compared++;
        if (value !== page_shadow[word][32*upper+:32])
          fail($sformatf("background read of training word %0d half %0d: %08h, expected %08h", word, upper, value,
                         page_shadow[word][32*upper+:32]));
      end
    end
  end

  // COMMON CHECKS
  task automatic check_reset_values(logic [3:0] modulation, string what);
    logic [31:0] value;
    read_reg(ADDR_CAPABILITY, value);
    if (value[11:4] != 8'd64 || value[31:12] != 0 || value[3:0] == 0)
      fail($sformatf("%s: CAPABILITY %08h, expected grid 64 and some lanes", what, value));
    if (lanes != 0 && value[3:0] != 4'(lanes)) fail($sformatf("%s: CAPABILITY lanes changed to %0d", what, value[3:0]));
    lanes = int'(value[3:0]);
    search_rounds = (64 + lanes - 1) / lanes;
    expect_reg(ADDR_CONTROL, '1, 32'h0, what);
    expect_reg(ADDR_MODULATION, '1, 32'(modulation), what);
    expect_reg(ADDR_LOADING, '1, LOADING_RESET, what);
    expect_reg(ADDR_WATCHDOG, '1, WATCHDOG_RESET, what);
    expect_reg(ADDR_STATUS, '1, 32'h0, what);
    expect_reg(ADDR_STATE, '1, 32'h0, what);
    expect_reg(ADDR_RESULT, '1, 32'h0, what);
    expect_reg(ADDR_BURST_CYCLES, '1, 32'h0, what);
    expect_reg(ADDR_OVERRUN_COUNT, '1, 32'h0, what);
    expect_reg(ADDR_DISCARD_COUNT, '1, 32'h0, what);
    expect_reg(ADDR_BURST_COUNT, '1, 32'h0, what);
    expect_reg(ADDR_BIST_CONTROL, '1, 32'h0, what);
    expect_reg(ADDR_BIST_FAIL, '1, 32'h0, what);
    expect_reg(ADDR_BIST_FIRST, '1, 32'h0, what);
    control_shadow = '0;
    modulation_shadow = modulation;
    loading_shadow = LOADING_RESET;
  endtask

  task automatic check_result(int id, bit flags_known);
    logic [31:0] want;
    logic [31:0] mask = 32'h0000_03FF;
    logic [63:0] meta = case_word(b_case[id], META_WORD);
    want = {20'h0, 1'(meta[10]), 1'(meta[9]), 2'(b_tag[id]), 2'(b_slot[id]), meta[5:0]};
    if (flags_known) mask = 32'hFFFF_FFFF;
    expect_reg(ADDR_RESULT, mask, want, $sformatf("RESULT after %s", burst_label(id)));
  endtask

  task automatic start_config(int c);
    if (!page_serves(0, c)) load_page(0, c, 1'b0);
    set_loading(case_loading(c));
    set_control(ENABLE | TRAIN_VALID);
  endtask

  // BRING-UP
  task automatic bring_up();
    load_cases();
    #(3.1 * HOST_PERIOD);
    host_rst_n = 1'b1;
    wait_cycles(9);
    #(0.37 * period_ns);
    rst_n = 1'b1;
    wait_cycles(8);
    bench_started = 1;
    if (eq_vec_valid !== 1'b0) fail("eq_vec_valid high after reset");
    check_reset_values(4'h0, "after power-up reset");
  endtask

  // BACK-TO-BACK STREAM
  // Every burst is sent while the one before it is processed; a change of LOADING waits for an idle block.
  int stream_worst = 0;
  int stream_register_worst = 0;
  bit stream_waited = 0;
  real stream_start_ns = 0.0;
  real stream_end_ns = 0.0;

  task automatic run_stream(int cases[$], int slot_base);
    int ids[$];
    int sent = 0;
    int count = cases.size();
    logic [31:0] cycles;
    logic [31:0] finished;
    logic [31:0] first_count;
    longint measured;
    longint taken;
    read_reg(ADDR_BURST_COUNT, first_count);
    for (int k = 0; k < count; k++) ids.push_back(new_burst(cases[k], (slot_base + k) % 4));
    stream_worst = 0;
    stream_register_worst = 0;
    stream_waited = 0;
    for (int k = 0; k < count; k++) begin
      while (sent < count && sent <= k + 1 && (sent == k || case_loading(cases[sent]) == loading_shadow)) begin
        set_loading(case_loading(cases[sent]));
        if (!page_serves(sent % 2, cases[sent])) load_page(sent % 2, cases[sent], 1'b0);
        set_page(sent % 2);
        if ((control_shadow & (ENABLE | TRAIN_VALID)) != (ENABLE | TRAIN_VALID))
          set_control(control_shadow | ENABLE | TRAIN_VALID);
        send_and_wait(ids[sent]);
        if (sent > 0 && b_state[ids[sent-1]] == DONE) stream_waited = 1;
        sent++;
      end
      wait_finished(ids[k]);
      if (k == 0) stream_start_ns = b_complete_ns[ids[0]];
      stream_end_ns = b_done_ns[ids[k]];
      check_result(ids[k], 1'b1);
      read_reg(ADDR_BURST_CYCLES, cycles);
      read_reg(ADDR_BURST_COUNT, finished);
      taken = b_complete_at[ids[k]] > b_free_at[ids[k]] ? b_complete_at[ids[k]] : b_free_at[ids[k]];
      measured = b_done_at[ids[k]] - taken;
      $display("%s: %0d cycles at the ports, BURST_CYCLES %0d (largest %0d)", burst_label(ids[k]), measured,
               cycles[15:0], cycles[31:16]);
      if (longint'(cycles[15:0]) > measured + 2 || longint'(cycles[15:0]) + 16 < measured)
        fail($sformatf("%s: BURST_CYCLES %0d, port-side count %0d", burst_label(ids[k]), cycles[15:0], measured));
      if (int'(cycles[15:0]) > stream_register_worst) stream_register_worst = int'(cycles[15:0]);
      if (cycles[31:16] < cycles[15:0]) fail($sformatf("BURST_CYCLES largest %0d below last %0d", cycles[31:16], cycles[15:0]));
      if (measured > longint'(stream_worst)) stream_worst = int'(measured);
      if (finished[15:0] != 16'(first_count + k + 1))
        fail($sformatf("BURST_COUNT %0d after %0d bursts of the stream", finished[15:0], k + 1));
    end
  endtask

  // TESTS
  task automatic test_workload();
    int cases[$];
    logic [31:0] status_want = BURST_DONE;
    limit_cycles = 120000;
    for (int c = 0; c < WORKLOAD_CASES; c++) begin
      cases.push_back(c);
      if (case_loading(c) != case_loading(0)) fail($sformatf("workload case %s has its own LOADING", case_name(c)));
      if ((case_word(c, META_WORD) & 64'h200) != 0) status_want |= R_CLAMPED;
      if ((case_word(c, META_WORD) & 64'h400) != 0) status_want |= G_KEPT;
    end
    load_page(0, 0, 1'b0);
    load_page(1, 0, 1'b0);
    run_stream(cases, 0);
    if (stream_waited) fail("workload: a burst arrived after the sequencer had gone idle");
    expect_reg(ADDR_STATUS, '1, status_want, "STATUS after the workload");
    expect_reg(ADDR_OVERRUN_COUNT, '1, 32'h0, "workload");
    expect_reg(ADDR_DISCARD_COUNT, '1, 32'h0, "workload");
    expect_reg(ADDR_BURST_CYCLES, 32'hFFFF_0000, 32'(stream_register_worst) << 16, "largest BURST_CYCLES");
    expect_reg(ADDR_STATE, '1, 32'h0, "STATE after the workload");
    $display("BURST_CYCLES register: largest %0d", stream_register_worst);
    $display("FIGURE burst_cycles %0d", stream_worst);
    $display("FIGURE search_rounds %0d", search_rounds);
    $display("FIGURE busy_start_ns %0d", $rtoi(stream_start_ns));
    $display("FIGURE busy_end_ns %0d", $rtoi(stream_end_ns + 1.0));
  endtask

  task automatic test_cases();
    int cases[$];
    logic [31:0] status_want = BURST_DONE;
    limit_cycles = 120000;
    for (int c = WORKLOAD_CASES; c < case_count; c++) if (case_loading(c) == LOADING_RESET) cases.push_back(c);
    for (int c = WORKLOAD_CASES; c < case_count; c++) if (case_loading(c) != LOADING_RESET) cases.push_back(c);
    foreach (cases[k]) begin
      if ((case_word(cases[k], META_WORD) & 64'h200) != 0) status_want |= R_CLAMPED;
      if ((case_word(cases[k], META_WORD) & 64'h400) != 0) status_want |= G_KEPT;
    end
    load_page(0, cases[0], 1'b0);
    load_page(1, cases[0], 1'b0);
    decision_delay_min = 1;
    decision_delay_max = 14;
    train_reads_on = 1;
    run_stream(cases, 1);
    train_reads_on = 0;
    $display("background training reads: %0d, %0d compared", train_reads, train_compared);
    if (train_compared < 100) fail($sformatf("only %0d background training reads compared", train_compared));
    expect_reg(ADDR_OVERRUN_COUNT, '1, 32'h0, "case stream");
    expect_reg(ADDR_DISCARD_COUNT, '1, 32'h0, "case stream");
    expect_reg(ADDR_STATUS, '1, status_want, "STATUS after the case stream");
  endtask

  task automatic test_backpressure();
    int first;
    int second;
    limit_cycles = 70000;
    ready_percent = 45;
    stall_bursts = 1;
    decision_delay_min = 1;
    decision_delay_max = 12;
    first = new_burst(case_index("psk8_nominal"), 2);
    second = new_burst(case_index("gmsk_nominal"), 3);
    b_gap[first] = 35;
    b_gap[second] = 20;
    b_tail[first] = 17;
    start_config(b_case[first]);
    send(first);
    send_and_wait(second);
    wait_finished(first);
    check_result(first, 1'b1);
    wait_finished(second);
    check_result(second, 1'b1);
    expect_reg(ADDR_STATUS, '1, BURST_DONE, "STATUS after the bursts with backpressure");
    expect_reg(ADDR_BURST_COUNT, '1, 32'd2, "backpressure");
  endtask

  task automatic test_decisions();
    int mixed;
    int short_burst;
    int late;
    int free_tag;
    logic [31:0] value;
    limit_cycles = 70000;
    decision_delay_min = 2;
    decision_delay_max = 9;
    mixed = new_burst(case_index("psk8_nominal"), 0);
    short_burst = new_burst(case_index("gmsk_nominal"), 1);
    late = new_burst(case_index("psk8_edge_high"), 2);

    // beats with no window open
    inject_decision(16'h1234, 1'b1, 0, 0);
    inject_decision(16'h4321, 1'b0, 1, 0);
    inject_decision(16'hFFFF, 1'b1, 2, 3);
    wait_cycles(20);
    expect_reg(ADDR_DISCARD_COUNT, '1, 32'd3, "decision beats with no burst");
    expect_reg(ADDR_STATUS, '1, DEC_DISCARD, "decision beats with no burst");
    write_reg(ADDR_DISCARD_COUNT, 32'hFFFF_FFFF);
    expect_reg(ADDR_DISCARD_COUNT, '1, 32'd0, "DISCARD_COUNT after a write");
    write_reg(ADDR_STATUS, DEC_DISCARD);
    expect_reg(ADDR_STATUS, '1, 32'h0, "STATUS after write-one-to-clear");

    // wrong pass, wrong tag and extra beats; pass 1 without eq_dec_last
    b_wrong_pass_at[mixed][0] = 5;
    b_wrong_tag_at[mixed][0] = 17;
    b_extra[mixed][0] = 2;
    b_wrong_tag_at[mixed][1] = 30;
    b_wrong_tag_delta[mixed][1] = 3;
    b_last_at[mixed][1] = -1;

    // eq_dec_last on beat 20, the rest of the pass follows the closed window
    b_last_at[short_burst][0] = 20;
    b_exact[short_burst] = 3'b001;

    start_config(b_case[mixed]);
    send_and_wait(mixed);
    send_and_wait(short_burst);

    // no window during pass 2
    wait_progress(mixed, 2 * PASS_BEATS + 40);
    free_tag = b_tag[mixed];
    inject_decision(16'hA5A5, 1'b1, 2, free_tag);
    inject_decision(16'h5A5A, 1'b0, 0, free_tag);
    wait_finished(mixed);
    check_result(mixed, 1'b1);
    expect_reg(ADDR_DISCARD_COUNT, '1, 32'd7, $sformatf("DISCARD_COUNT after %s", burst_label(mixed)));
    read_reg(ADDR_STATUS, value);
    if ((value & (DEC_DISCARD | DEC_SHORT | BURST_DONE | WDOG_ABORT)) != (DEC_DISCARD | BURST_DONE))
      fail($sformatf("STATUS %08h after %s, expected DEC_DISCARD and BURST_DONE only", value, burst_label(mixed)));
    write_reg(ADDR_STATUS, BURST_DONE);
    expect_reg(ADDR_STATUS, DEC_DISCARD | BURST_DONE, DEC_DISCARD, "STATUS after clearing BURST_DONE alone");
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_reg(ADDR_STATUS, '1, 32'h0, "STATUS after clearing every bit");
    write_reg(ADDR_DISCARD_COUNT, 32'h0);

    wait_finished(short_burst);
    check_result(short_burst, 1'b0);
    expect_reg(ADDR_DISCARD_COUNT, '1, 32'd16, $sformatf("DISCARD_COUNT after %s", burst_label(short_burst)));
    expect_reg(ADDR_STATUS, DEC_DISCARD | DEC_SHORT | BURST_DONE | WDOG_ABORT, DEC_DISCARD | DEC_SHORT | BURST_DONE,
               $sformatf("STATUS after %s", burst_label(short_burst)));
    expect_reg(ADDR_BURST_COUNT, '1, 32'd2, "decision faults");

    // decisions held back until long after each pass has been streamed
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    write_reg(ADDR_DISCARD_COUNT, 32'h0);
    b_hold[late][0] = 2000;
    b_hold[late][1] = 2000;
    start_config(b_case[late]);
    send_and_wait(late);
    wait_progress(late, 2 * PASS_BEATS);
    expect_reg(ADDR_STATE, BUSY, BUSY, $sformatf("STATE while %s waits for decisions", burst_label(late)));
    expect_reg(ADDR_STATUS, BURST_DONE, 32'h0, $sformatf("STATUS while %s waits for decisions", burst_label(late)));
    expect_reg(ADDR_BURST_COUNT, '1, 32'd2, $sformatf("BURST_COUNT while %s waits for decisions", burst_label(late)));
    if (b_returned[late][1] >= DECISION_BEATS)
      fail($sformatf("%s: the held decisions came back before the registers were read", burst_label(late)));
    wait_finished(late);
    check_result(late, 1'b1);
    expect_reg(ADDR_DISCARD_COUNT, '1, 32'd0, $sformatf("DISCARD_COUNT after %s", burst_label(late)));
    expect_reg(ADDR_STATUS, '1, BURST_DONE, $sformatf("STATUS after %s", burst_label(late)));
    expect_reg(ADDR_BURST_COUNT, '1, 32'd3, "held decisions");
  endtask

  task automatic test_watchdog();
    int first;
    int stuck;
    int mute;
    int after;
    int cut;
    int exact;
    longint latency;
    longint duration;
    longint limit;
    longint taken;
    bit offered;
    logic [31:0] value;
    limit_cycles = 180000;
    first = new_burst(case_index("gmsk_edge_low"), 0);
    stuck = new_burst(case_index("gmsk_nominal"), 1);
    mute = new_burst(case_index("gmsk_nominal"), 3);
    after = new_burst(case_index("psk8_nominal"), 2);

    start_config(b_case[first]);
    send_and_wait(first);
    wait_finished(first);
    check_result(first, 1'b1);
    latency = b_first_beat_at[first] - b_complete_at[first];
    duration = b_done_at[first] - b_complete_at[first];

    // stall the vector link in pass 0 and never return a decision
    limit = latency + 600;
    write_reg(ADDR_WATCHDOG, 32'(limit));
    expect_reg(ADDR_WATCHDOG, '1, 32'(limit), "WATCHDOG");
    b_silent[stuck][0] = 1;
    b_silent[stuck][1] = 1;
    b_stall_at[stuck] = 61;
    b_cut_ok[stuck] = 1;
    send_and_wait(stuck);
    taken = b_complete_at[stuck];
    wait_until(taken + limit - 250);
    if (b_progress[stuck] != 61 || eq_vec_valid !== 1'b1)
      fail($sformatf("%s: expected a held beat after 61 beats, saw %0d beats and eq_vec_valid %b", burst_label(stuck),
                     b_progress[stuck], eq_vec_valid));
    expect_reg(ADDR_STATUS, WDOG_ABORT, 32'h0, "STATUS before the watchdog limit");
    wait_until(taken + limit + 100);
    expect_reg(ADDR_STATUS, WDOG_ABORT, WDOG_ABORT, "STATUS after the watchdog limit");
    expect_reg(ADDR_STATE, 32'h1 << (2 + b_slot[stuck]), 32'h0, "complete flag of the aborted slot");
    offered = eq_vec_valid === 1'b1;
    if (!offered) fail("the beat offered before the abort was withdrawn");
    b_quiet[stuck] = 1;
    ready_hold = 0;
    wait_cycles(300);
    if (b_after_quiet[stuck] != 1)
      fail($sformatf("%s: %0d beats after the abort, expected only the held one", burst_label(stuck), b_after_quiet[stuck]));
    if (eq_vec_valid !== 1'b0) fail("eq_vec_valid high after the aborted burst's held beat was taken");
    close_aborted(stuck);
    expect_reg(ADDR_STATE, '1, 32'h0, "STATE after the abort");
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);

    // a free vector link and no decision at all
    // The limit is well above a whole burst, so a pass 0 that did not wait for its window would finish.
    limit = duration + 1500;
    write_reg(ADDR_WATCHDOG, 32'(limit));
    b_silent[mute][0] = 1;
    b_silent[mute][1] = 1;
    b_cut_ok[mute] = 1;
    send_and_wait(mute);
    taken = b_complete_at[mute];
    wait_progress(mute, PASS_BEATS);
    wait_until(taken + limit - 200);
    if (b_progress[mute] != PASS_BEATS || eq_vec_valid !== 1'b0)
      fail($sformatf("%s: expected the vector link idle after pass 0, saw %0d beats and eq_vec_valid %b",
                     burst_label(mute), b_progress[mute], eq_vec_valid));
    expect_reg(ADDR_STATUS, '1, 32'h0, $sformatf("STATUS while %s waits for decisions", burst_label(mute)));
    expect_reg(ADDR_STATE, BUSY, BUSY, $sformatf("STATE while %s waits for decisions", burst_label(mute)));
    wait_until(taken + limit + 100);
    expect_reg(ADDR_STATUS, '1, WDOG_ABORT, $sformatf("STATUS after %s", burst_label(mute)));
    expect_reg(ADDR_STATE, '1, 32'h0, $sformatf("STATE after %s", burst_label(mute)));
    expect_reg(ADDR_BURST_COUNT, '1, 32'd1, $sformatf("BURST_COUNT after %s", burst_label(mute)));
    check_result(first, 1'b1);
    if (b_progress[mute] != PASS_BEATS) fail($sformatf("%s: %0d beats, expected pass 0 alone", burst_label(mute),
                                                       b_progress[mute]));
    close_aborted(mute);

    // the aborted burst's window is closed
    inject_decision(16'h3C3C, 1'b1, 0, b_tag[mute]);
    wait_cycles(20);
    expect_reg(ADDR_DISCARD_COUNT, '1, 32'h1, "decision beat after the abort");
    write_reg(ADDR_WATCHDOG, WATCHDOG_RESET);
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    write_reg(ADDR_DISCARD_COUNT, 32'h0);
    expect_reg(ADDR_DISCARD_COUNT, '1, 32'h0, "DISCARD_COUNT before the next burst");

    // stale decisions of the aborted burst inside the next window
    b_wrong_tag_at[after][0] = 3;
    b_wrong_tag_count[after][0] = 2;
    b_wrong_tag_delta[after][0] = 3;
    send_and_wait(after);
    wait_finished(after);
    if (b_tag[after] != (b_tag[mute] + 1) % 4) fail("tag after the aborted burst");
    check_result(after, 1'b1);
    expect_reg(ADDR_DISCARD_COUNT, '1, 32'd2, "stale decision beats");
    read_reg(ADDR_STATUS, value);
    if ((value & (DEC_DISCARD | WDOG_ABORT | BURST_DONE)) != (DEC_DISCARD | BURST_DONE))
      fail($sformatf("STATUS %08h after the burst behind the abort", value));
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    write_reg(ADDR_DISCARD_COUNT, 32'h0);

    // watchdog aborts across a search round
    // A round of the search takes 209 cycles, and a limit of 900 cycles falls in its fifth round at any
    // lane count. The limits step through one round 13 cycles at a time, so the aborts meet the lanes at
    // many points of their operation stream. A burst cut in the search offers no beat, but its take used
    // a tag.
    for (int k = 0; k < 16; k++) begin
      cut = new_burst(case_index(k % 2 == 0 ? "gmsk_nominal" : "psk8_nominal"), k % 4);
      b_cut_ok[cut] = 1;
      limit = 900 + 13 * k;
      write_reg(ADDR_WATCHDOG, 32'(limit));
      send_and_wait(cut);
      wait_until(b_complete_at[cut] + limit + 60);
      expect_reg(ADDR_STATUS, WDOG_ABORT | BURST_DONE, WDOG_ABORT,
                 $sformatf("STATUS after %s with a limit of %0d", burst_label(cut), limit));
      expect_reg(ADDR_STATE, '1, 32'h0, $sformatf("STATE after %s with a limit of %0d", burst_label(cut), limit));
      if (b_progress[cut] != 0) fail($sformatf("%s: %0d beats before an abort in the search", burst_label(cut),
                                               b_progress[cut]));
      forget(cut);
      b_tag[cut] = next_tag;
      next_tag = (next_tag + 1) % 4;
      write_reg(ADDR_STATUS, WDOG_ABORT);
    end
    write_reg(ADDR_WATCHDOG, WATCHDOG_RESET);

    exact = new_burst(case_index("psk8_edge_high"), 0);
    start_config(b_case[exact]);
    send_and_wait(exact);
    wait_finished(exact);
    check_result(exact, 1'b1);
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);

    // BIST request in the search
    cut = new_burst(case_index("gmsk_nominal"), 1);
    b_cut_ok[cut] = 1;
    send_and_wait(cut);
    wait_until(b_complete_at[cut] + 2914);
    write_reg(ADDR_BIST_CONTROL, 32'h1);
    wait_cycles(60);
    expect_reg(ADDR_STATUS, BIST_ABORT | BURST_DONE, BIST_ABORT, $sformatf("STATUS after BIST cut %s",
                                                                            burst_label(cut)));
    if (b_progress[cut] != 0) fail($sformatf("%s: %0d beats before BIST was requested", burst_label(cut),
                                             b_progress[cut]));
    forget(cut);
    b_tag[cut] = next_tag;
    next_tag = (next_tag + 1) % 4;
    do begin
      wait_cycles(1500);
      read_reg(ADDR_BIST_CONTROL, value);
    end while (!value[1]);
    if (value != (BIST_DONE | BIST_PASS)) fail($sformatf("BIST_CONTROL %08h after BIST, expected DONE and PASS", value));
    control_shadow = ENABLE;
    page_known[0] = 0;
    page_known[1] = 0;

    exact = new_burst(case_index("gmsk_edge_low"), 2);
    start_config(b_case[exact]);
    send_and_wait(exact);
    wait_finished(exact);
    check_result(exact, 1'b1);
  endtask

  task automatic test_pages();
    int gmsk_case;
    int psk_case;
    int third_case;
    int first;
    int second;
    int third;
    logic [63:0] value;
    limit_cycles = 90000;
    gmsk_case = case_index("gmsk_nominal");
    psk_case = case_index("psk8_edge_high");
    third_case = case_index("gmsk_edge_low");
    first = new_burst(gmsk_case, 0);
    second = new_burst(psk_case, 1);
    third = new_burst(third_case, 2);
    // The first burst must still run when TRAIN_VALID is cleared below, at any lane count, so its
    // pass 0 decisions come late.
    b_hold[first][0] = 6000;

    load_page(0, gmsk_case, 1'b1);
    for (int w = 32; w < 64; w++) begin
      page_shadow[w] = {$urandom(), $urandom()};
      write_train(w, page_shadow[w]);
    end
    page_known[1] = 1;
    for (int w = 0; w < 64; w += 9) expect_train(w, page_shadow[w], "training memory after loading");
    set_loading(case_loading(gmsk_case));
    set_control(ENABLE | TRAIN_VALID);
    send_and_wait(first);

    // writes to the page in use, and the holding register
    write_reg(ADDR_TRAIN + 12'(2 * 62), 32'h1357_9BDF);
    write_reg(ADDR_TRAIN + 12'(2 * 30 + 1), 32'hDEAD_0001);
    expect_train(30, page_shadow[30], "word of the page in use after a refused write");
    write_reg(ADDR_TRAIN + 12'(2 * 31), 32'hDEAD_0002);
    expect_reg(ADDR_STATUS, PAGE_REFUSED, PAGE_REFUSED, "STATUS after writing the page in use");
    write_reg(ADDR_TRAIN + 12'(2 * 63 + 1), 32'h2468_ACE0);
    page_shadow[63] = 64'h2468_ACE0_1357_9BDF;
    expect_train(63, page_shadow[63], "holding register after refused writes");
    expect_train(62, page_shadow[62], "word whose low half went to the holding register");
    expect_train(31, page_shadow[31], "word of the page in use after a refused low half");
    if (b_state[first] == DONE) fail("the first burst finished before the writes to its page were tried");
    write_reg(ADDR_STATUS, PAGE_REFUSED);
    expect_reg(ADDR_STATUS, PAGE_REFUSED, 32'h0, "PAGE_REFUSED cleared");

    // idle page written while the lanes run, with every word inverted
    set_page(1);
    for (int w = 32; w < 64; w++) begin
      page_shadow[w] = ~case_word(psk_case, w - 32);
      write_train(w, page_shadow[w]);
    end
    for (int w = 0; w < 64; w += 3) expect_train(w, page_shadow[w], "training read while the lanes run");

    // second burst on page 1, then PAGE back to 0 while both pages are in use
    send_and_wait(second);
    set_page(0);
    write_train(32 + 5, 64'h0123_4567_89AB_CDEF);
    expect_train(32 + 5, page_shadow[32+5], "word of the waiting burst's page");
    expect_reg(ADDR_STATUS, PAGE_REFUSED, PAGE_REFUSED, "STATUS after writing the waiting burst's page");
    write_reg(ADDR_STATUS, PAGE_REFUSED);

    // TRAIN_VALID clear: the running burst keeps page 0, the waiting one frees page 1 for its reload
    set_control(control_shadow & ~TRAIN_VALID);
    write_train(30, 64'h0F1E_2D3C_4B5A_6978);
    expect_train(30, page_shadow[30], "word of the running burst's page without TRAIN_VALID");
    expect_reg(ADDR_STATUS, PAGE_REFUSED, PAGE_REFUSED, "STATUS after writing the running burst's page");
    write_reg(ADDR_STATUS, PAGE_REFUSED);
    if (b_state[first] == DONE) fail("the first burst finished before TRAIN_VALID was cleared");
    load_page(1, psk_case, 1'b1);
    expect_reg(ADDR_STATUS, PAGE_REFUSED, 32'h0, "reloading the waiting burst's page without TRAIN_VALID");
    if (b_state[second] != COMPLETE)
      fail($sformatf("%s was taken before TRAIN_VALID was set again", burst_label(second)));
    set_control(control_shadow | TRAIN_VALID);

    // first burst done: reload page 0 while the second runs on page 1
    wait_finished(first);
    check_result(first, 1'b1);
    load_page(0, third_case, 1'b1);
    expect_reg(ADDR_STATUS, PAGE_REFUSED, 32'h0, "reloading the idle page");
    send_and_wait(third);
    set_page(1);

    // page 1 is free once the second burst is done; the third burst keeps page 0
    wait_finished(second);
    check_result(second, 1'b1);
    for (int w = 32; w < 64; w++) begin
      page_shadow[w] = ~case_word(third_case, w - 32);
      write_train(w, page_shadow[w]);
    end
    expect_reg(ADDR_STATUS, PAGE_REFUSED, 32'h0, "writing page 1 after its burst");
    for (int w = 0; w < 32; w += 5) expect_train(w, page_shadow[w], "page of the running burst");
    wait_finished(third);
    check_result(third, 1'b1);
  endtask

  task automatic test_bist();
    int cut;
    int lost;
    int parked;
    int fresh;
    int started;
    logic [31:0] value;
    limit_cycles = 160000;
    cut = new_burst(case_index("psk8_nominal"), 0);
    lost = new_burst(case_index("gmsk_nominal"), 1);
    parked = new_burst(case_index("gmsk_nominal"), 2);
    fresh = new_burst(case_index("psk8_edge_high"), 2);
    b_takeable[lost] = 0;
    b_takeable[parked] = 0;

    start_config(b_case[cut]);
    send_and_wait(cut);
    wait_progress(cut, PASS_BEATS + 40);
    b_cut_ok[cut] = 1;
    write_reg(ADDR_BIST_CONTROL, 32'h1);
    started = int'(cycle);
    wait_cycles(20);
    b_quiet[cut] = 1;
    b_after_quiet[cut] = 0;
    wait_cycles(40);
    expect_reg(ADDR_STATUS, BIST_ABORT, BIST_ABORT, "STATUS after BIST was requested in a burst");
    expect_reg(ADDR_BIST_CONTROL, '1, BIST_REQUESTED, "BIST_CONTROL while BIST runs");
    expect_reg(ADDR_STATE, BIST_RUNNING, BIST_RUNNING, "STATE while BIST runs");

    // training memory refused, other registers work
    read_reg(ADDR_TRAIN + 12'd6, value);
    if (value != 0) fail($sformatf("training read during BIST returned %08h", value));
    expect_reg(ADDR_STATUS, BIST_REFUSED, BIST_REFUSED, "STATUS after a training read during BIST");
    write_reg(ADDR_STATUS, BIST_REFUSED);
    write_reg(ADDR_TRAIN + 12'd7, 32'h600D_F00D);
    expect_reg(ADDR_STATUS, BIST_REFUSED, BIST_REFUSED, "STATUS after a training write during BIST");
    write_reg(ADDR_LOADING, 32'h0001_0300);
    expect_reg(ADDR_LOADING, '1, 32'h0001_0300, "LOADING written during BIST");
    write_reg(ADDR_LOADING, loading_shadow);

    // bursts dropped and decisions discarded
    write_reg(ADDR_DISCARD_COUNT, 32'h0);
    inject_decision(16'h0F0F, 1'b1, 0, b_tag[cut] + 1);
    inject_decision(16'h0F0F, 1'b0, 1, b_tag[cut]);
    inject_decision(16'h0F0F, 1'b1, 0, b_tag[cut]);
    send_and_wait(lost);
    expect_reg(ADDR_DISCARD_COUNT, '1, 32'd3, "decision beats during BIST");
    expect_reg(ADDR_OVERRUN_COUNT, '1, 32'd1, "burst received during BIST");
    expect_reg(ADDR_STATUS, OVERRUN, OVERRUN, "burst received during BIST");
    expect_reg(ADDR_BIST_CONTROL, BIST_REQUESTED, BIST_REQUESTED, "BIST still running after the dropped burst");
    if (b_after_quiet[cut] != 0) fail($sformatf("%s: beats after BIST was requested", burst_label(cut)));
    close_aborted(cut);

    do begin
      wait_cycles(1500);
      read_reg(ADDR_BIST_CONTROL, value);
    end while (!value[1]);
    $display("BIST took about %0d cycles", int'(cycle) - started);
    if (value != (BIST_DONE | BIST_PASS)) fail($sformatf("BIST_CONTROL %08h after BIST, expected DONE and PASS", value));
    expect_reg(ADDR_BIST_FAIL, '1, 32'h0, "BIST_FAIL");
    expect_reg(ADDR_BIST_FIRST, 32'h8000_0000, 32'h0, "BIST_FIRST valid bit");
    expect_reg(ADDR_STATE, '1, 32'h0, "STATE after BIST");
    expect_reg(ADDR_CONTROL, '1, ENABLE, "CONTROL after BIST");
    control_shadow = ENABLE;
    page_known[0] = 0;
    page_known[1] = 0;

    // no burst is taken before TRAIN_VALID; a new burst on the same slot replaces the parked one
    send_and_wait(parked);
    wait_cycles(400);
    expect_reg(ADDR_STATE, '1, 32'h1 << (2 + b_slot[parked]), "parked burst without TRAIN_VALID");
    send_and_wait(fresh);
    wait_cycles(400);
    expect_reg(ADDR_OVERRUN_COUNT, '1, 32'd2, "burst replacing the parked one");
    expect_reg(ADDR_STATE, '1, 32'h1 << (2 + b_slot[fresh]), "replacing burst without TRAIN_VALID");

    // the waiting burst latched page 0, which the host reloads before setting TRAIN_VALID
    load_page(0, b_case[fresh], 1'b0);
    expect_reg(ADDR_STATUS, PAGE_REFUSED, 32'h0, "reloading the page of a burst waiting for TRAIN_VALID");
    expect_train(9, page_shadow[9], "training memory after BIST");
    if (current >= 0 && b_state[current] == RUNNING) fail("a burst was taken before TRAIN_VALID was set");
    set_control(ENABLE | TRAIN_VALID);
    wait_finished(fresh);
    if (b_tag[fresh] != 1) fail($sformatf("%s: expected tag 1 after the aborted burst", burst_label(fresh)));
    check_result(fresh, 1'b1);
  endtask

  // rst_n pulse across an access
  real cut_ns = 0.0;
  int cut_cycles = 0;
  bit cut_done = 0;
  longint cut_released = 0;

  task automatic test_resets();
    int done_before;
    int lost;
    int cut_rx;
    int last;
    bit held_done;
    longint released;
    logic [31:0] value;
    int word;
    logic [63:0] train_value;
    limit_cycles = 110000;
    host_timeout = 600;
    done_before = new_burst(case_index("gmsk_edge_low"), 0);
    lost = new_burst(case_index("psk8_nominal"), 1);
    cut_rx = new_burst(case_index("gmsk_nominal"), 2);
    last = new_burst(case_index("psk8_edge_high"), 3);

    // field widths and unlisted addresses
    write_reg(ADDR_WATCHDOG, 32'hFFFF_FFFF);
    expect_reg(ADDR_WATCHDOG, '1, 32'h000F_FFFF, "WATCHDOG width");
    write_reg(ADDR_MODULATION, 32'hFFFF_FFF5);
    expect_reg(ADDR_MODULATION, '1, 32'h5, "MODULATION width");
    modulation_shadow = 4'h5;
    write_reg(ADDR_LOADING, 32'hFFFF_FFFF);
    expect_reg(ADDR_LOADING, '1, 32'hFFFF_FFFF, "LOADING width");
    loading_shadow = 32'hFFFF_FFFF;
    write_reg(ADDR_CONTROL, 32'hFFFF_FFF8);
    expect_reg(ADDR_CONTROL, '1, 32'h0, "CONTROL reserved bits");
    write_reg(12'h00C, 32'hFFFF_FFFF);
    expect_reg(12'h00C, '1, 32'h0, "unlisted address 0x00C");
    write_reg(12'h013, 32'hFFFF_FFFF);
    expect_reg(12'h013, '1, 32'h0, "unlisted address 0x013");
    expect_reg(12'h7FF, '1, 32'h0, "unlisted address 0x7FF");
    expect_reg(12'h880, '1, 32'h0, "unlisted address 0x880");
    write_reg(ADDR_CAPABILITY, 32'h0);
    expect_reg(ADDR_CAPABILITY, 32'hFFF, 32'((64 << 4) | lanes), "CAPABILITY after a write");
    write_reg(ADDR_WATCHDOG, 32'h0003_0000);

    // a finished burst and a second one that rst_n cuts in pass 1
    start_config(b_case[done_before]);
    inject_decision(16'h7777, 1'b1, 1, 2);
    send_and_wait(done_before);
    send_and_wait(lost);
    wait_finished(done_before);
    check_result(done_before, 1'b1);
    wait_progress(lost, PASS_BEATS + 80);
    b_cut_ok[lost] = 1;
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    wait_cycles(5);
    held_done = 0;
    fork
      begin
        write_reg(ADDR_MODULATION, 32'h9);
        held_done = 1;
      end
    join_none
    wait_cycles(30);
    #(0.61 * period_ns);
    rst_n = 1'b1;
    released = cycle;
    while (!held_done) @(posedge clk);
    if (ack_rise_cycle <= released) fail("held register request acknowledged before rst_n rose");
    check_reset_values(4'h9, "after rst_n in a pass");

    // rst_n while a burst is received, and an access in the first host cycle after it
    start_config(b_case[cut_rx]);
    b_takeable[cut_rx] = 0;
    send(cut_rx);
    while (b_streamed[cut_rx] < 150) @(posedge clk);
    #(0.55 * period_ns);
    rst_n = 1'b0;
    wait_cycles(12);
    #(0.2 * period_ns);
    rst_n = 1'b1;
    expect_reg(ADDR_CONTROL, '1, 32'h0, "read in the first host cycle after rst_n");
    expect_reg(ADDR_STATE, '1, 32'h0, "STATE after rst_n in reception");
    expect_reg(ADDR_STATUS, '1, 32'h0, "STATUS after rst_n in reception");
    expect_reg(ADDR_MODULATION, '1, 32'h0, "MODULATION after rst_n in reception");
    control_shadow = '0;
    loading_shadow = LOADING_RESET;
    modulation_shadow = 4'h0;
    while (b_state[cut_rx] == QUEUED || b_state[cut_rx] == STREAMING) @(posedge clk);

    // the training memory survives rst_n
    set_loading(case_loading(b_case[last]));
    set_control(ENABLE | TRAIN_VALID);
    send_and_wait(last);
    if (b_state[last] != COMPLETE && b_state[last] != RUNNING) fail("burst after the core resets not accepted");

    // host_rst_n cuts a write before the core performs it
    write_reg(ADDR_MODULATION, 32'h3);
    wait_progress(last, 1);
    @(negedge host_clk);
    request_open = 1;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = ADDR_MODULATION;
    reg_wdata = 32'hC;
    // Two core cycles are less than the four that the core waits before it performs a request.
    #(2.0 * period_ns);
    host_rst_n = 1'b0;
    reg_req = 1'b0;
    request_open = 0;
    #0.5;
    if (reg_ack !== 1'b0) fail("reg_ack high 0.5 ns after host_rst_n fell");
    repeat (3) @(posedge host_clk);
    #(0.4 * HOST_PERIOD);
    host_rst_n = 1'b1;
    expect_reg(ADDR_LOADING, '1, loading_shadow, "read in the first host cycle after host_rst_n cut a write");
    expect_reg(ADDR_MODULATION, '1, 32'h3, "write cut by host_rst_n before the core took it");

    // host_rst_n after the core performed the write
    @(negedge host_clk);
    request_open = 1;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = ADDR_MODULATION;
    reg_wdata = 32'hA;
    #(13.0 * period_ns);
    host_rst_n = 1'b0;
    reg_req = 1'b0;
    request_open = 0;
    #0.5;
    if (reg_ack !== 1'b0) fail("reg_ack high 0.5 ns after host_rst_n fell");
    repeat (2) @(posedge host_clk);
    #(0.7 * HOST_PERIOD);
    host_rst_n = 1'b1;
    expect_reg(ADDR_WATCHDOG, '1, WATCHDOG_RESET, "read in the first host cycle after host_rst_n");
    expect_reg(ADDR_MODULATION, '1, 32'hA, "write completed by the core before host_rst_n");

    // host_rst_n while reg_ack is high, then a read of another register
    @(negedge host_clk);
    request_open = 1;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDR_MODULATION;
    while (reg_ack !== 1'b1) @(negedge host_clk);
    #(0.2 * HOST_PERIOD);
    host_rst_n = 1'b0;
    reg_req = 1'b0;
    request_open = 0;
    #0.5;
    if (reg_ack !== 1'b0) fail("reg_ack high 0.5 ns after host_rst_n fell during an acknowledge");
    @(negedge host_clk);
    host_rst_n = 1'b1;
    expect_reg(ADDR_LOADING, '1, loading_shadow, "first read after host_rst_n cut an acknowledge");
    write_reg(ADDR_MODULATION, 32'h5);
    expect_reg(ADDR_MODULATION, '1, 32'h5, "write after host_rst_n");
    modulation_shadow = 4'h5;
    expect_reg(ADDR_CONTROL, '1, ENABLE | TRAIN_VALID, "CONTROL across host_rst_n");
    expect_reg(ADDR_LOADING, '1, loading_shadow, "LOADING across host_rst_n");

    wait_finished(last);
    if (b_tag[last] != 0) fail($sformatf("%s: expected tag 0 after rst_n", burst_label(last)));
    check_result(last, 1'b1);
    expect_reg(ADDR_BURST_COUNT, '1, 32'd1, "BURST_COUNT after the resets");

    // rst_n at points across a register access
    // The pulse starts a fixed time after reg_req rises, stepped through the whole handshake, and the host
    // keeps reg_req up to three cycles after reg_ack. A write of LOADING is followed at once by a read of
    // MODULATION, which holds 0 throughout, so an acknowledge left over from the write shows as a wrong
    // read. Training words keep their values across rst_n.
    write_reg(ADDR_MODULATION, 32'h0);
    modulation_shadow = 4'h0;
    for (int k = 0; k < 75; k++) begin
      cut_ns = 3.0 + 16.3 * (k / 3);
      cut_cycles = (k < 6 || k % 4 == 3) ? 20 : 2;
      ack_hold = (k % 3 == 0) ? 2 : (k / 3) % 4;
      cut_done = 0;
      fork
        begin
          @(posedge reg_req);
          #(cut_ns);
          rst_n = 1'b0;
          wait_cycles(cut_cycles);
          #(0.45 * period_ns);
          rst_n = 1'b1;
          cut_released = cycle;
          cut_done = 1;
        end
      join_none
      word = (5 * k) % 32;
      case (k % 3)
        0: begin
          write_reg(ADDR_LOADING, 32'h1357_0000 + 32'(k));
          if (cut_ns < 19.0 && (!cut_done || ack_rise_cycle <= cut_released))
            fail($sformatf("write held by rst_n %0.1f ns after reg_req acknowledged before the core left reset", cut_ns));
          expect_reg(ADDR_MODULATION, '1, 32'h0, $sformatf("read after a write cut by rst_n at %0.1f ns", cut_ns));
        end
        1: begin
          read_train(word, train_value);
          if (train_value !== page_shadow[word])
            fail($sformatf("training word %0d read across rst_n at %0.1f ns: %016h, expected %016h", word, cut_ns,
                           train_value, page_shadow[word]));
        end
        default: begin
          page_shadow[word] = {$urandom, $urandom};
          write_train(word, page_shadow[word]);
        end
      endcase
      while (!cut_done) @(posedge clk);
      wait_cycles(4);
      if (k % 3 == 0) begin
        read_reg(ADDR_LOADING, value);
        if (value !== 32'h1357_0000 + 32'(k) && value !== LOADING_RESET)
          fail($sformatf("LOADING %08h after a write cut by rst_n at %0.1f ns", value, cut_ns));
      end else begin
        expect_train(word, page_shadow[word], $sformatf("training word after rst_n at %0.1f ns", cut_ns));
      end
    end
    ack_hold = 0;
    loading_shadow = LOADING_RESET;
    control_shadow = '0;
  endtask

  task automatic test_overrun();
    int running;
    int intruder;
    int replaced;
    int replacing;
    int restarted;
    int restarting;
    logic [31:0] value;
    limit_cycles = 70000;
    running = new_burst(case_index("gmsk_nominal"), 0);
    intruder = new_burst(case_index("psk8_nominal"), 0);
    replaced = new_burst(case_index("gmsk_edge_low"), 1);
    replacing = new_burst(case_index("psk8_nominal"), 1);
    restarted = new_burst(case_index("gmsk_edge_low"), 2);
    restarting = new_burst(case_index("psk8_edge_high"), 3);
    b_takeable[intruder] = 0;
    b_samples[restarted] = 100;
    b_tail[replacing] = 9;

    start_config(b_case[running]);
    send_and_wait(running);
    send_and_wait(intruder);
    send_and_wait(replaced);
    forget(replaced);
    send_and_wait(replacing);
    send(restarted);
    send_and_wait(restarting);
    if (b_progress[running] != 0) fail("the first burst reached pass 0 before the overruns were sent");
    expect_reg(ADDR_OVERRUN_COUNT, '1, 32'd2, "OVERRUN_COUNT");
    read_reg(ADDR_STATUS, value);
    if ((value & (OVERRUN | RX_RESTART | BURST_DONE)) != (OVERRUN | RX_RESTART))
      fail($sformatf("STATUS %08h, expected OVERRUN and RX_RESTART", value));
    read_reg(ADDR_STATE, value);
    if (value[5:3] != 3'b101) fail($sformatf("STATE %08h, expected slots 1 and 3 complete and slot 2 empty", value));
    write_reg(ADDR_OVERRUN_COUNT, 32'h1234);
    expect_reg(ADDR_OVERRUN_COUNT, '1, 32'h0, "OVERRUN_COUNT after a write");

    wait_finished(running);
    check_result(running, 1'b1);
    wait_finished(replacing);
    check_result(replacing, 1'b1);
    wait_finished(restarting);
    check_result(restarting, 1'b1);
    expect_reg(ADDR_BURST_COUNT, '1, 32'd3, "BURST_COUNT after overruns");
    expect_reg(ADDR_STATE, '1, 32'h0, "STATE after overruns");
  endtask

  // TAKE ORDER
  // Bursts that complete while another is processed are taken oldest first, whatever their slots. In the
  // schedule a digit sends a burst to that slot and waits until it is complete, and a dot waits until the
  // burst in process has finished, when the block takes the oldest of those waiting; the rest are finished
  // at the end. Every two slots wait together in both orders, three slots wait together at four takes, and
  // the order in which the other slots last completed differs from take to take. The equalizer model
  // expects the bursts in completion order, so a burst taken out of order fails on its beats, and
  // check_result reads its slot in RESULT. At each dot STATE must show the block busy and the slots of every
  // unfinished burst complete, so no burst finished before those sent after it had completed.
  task automatic test_order();
    string schedule = "021.30..1.2.30..2.31..0.3.2..13...023..20..132.";
    int pending[$];
    int id;
    int c = 0;
    int total = 0;
    logic [31:0] value;
    logic [31:0] want;
    for (int k = 0; k < schedule.len(); k++) if (schedule[k] != ".") total++;
    limit_cycles = cycle + longint'(total) * 16000;
    start_config(0);
    for (int k = 0; k <= schedule.len(); k++) begin
      if (k < schedule.len() && schedule[k] != ".") begin
        if (!page_serves(0, c % WORKLOAD_CASES))
          fail($sformatf("order: page 0 does not serve %s", case_name(c % WORKLOAD_CASES)));
        id = new_burst(c % WORKLOAD_CASES, int'(schedule[k]) - int'("0"));
        c++;
        send_and_wait(id);
        pending.push_back(id);
        continue;
      end
      if (pending.size() == 0) begin
        fail($sformatf("order step %0d: no burst in process", k));
        continue;
      end
      want = BUSY;
      foreach (pending[i]) want |= 32'h1 << (2 + b_slot[pending[i]]);
      read_reg(ADDR_STATE, value);
      if ((value & 32'h3D) != want)
        fail($sformatf("order step %0d: STATE %08h, expected %08h", k, value, want));
      // at the end every burst left is finished
      do begin
        id = pending.pop_front();
        wait_finished(id);
        check_result(id, 1'b1);
      end while (k == schedule.len() && pending.size() > 0);
    end
    expect_reg(ADDR_BURST_COUNT, '1, 32'(c), "BURST_COUNT after the order schedule");
    expect_reg(ADDR_OVERRUN_COUNT, '1, 32'h0, "order");
    expect_reg(ADDR_STATE, '1, 32'h0, "STATE after the order schedule");
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    bring_up();
    case (test_name)
      "workload": test_workload();
      "cases": test_cases();
      "backpressure": test_backpressure();
      "decisions": test_decisions();
      "watchdog": test_watchdog();
      "pages": test_pages();
      "bist": test_bist();
      "resets": test_resets();
      "overrun": test_overrun();
      "order": test_order();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(50);
    if (take_queue.size() != 0) fail($sformatf("%0d bursts still waiting at the end", take_queue.size()));
    if (release_checks == 0) fail("no release of rst_n was checked");
    $display("test %s: %0d bursts finished, %0d decision beats sent, %0d cycles", test_name, finished_total,
             decisions_sent, cycle);
    finish_run();
  end

endmodule
