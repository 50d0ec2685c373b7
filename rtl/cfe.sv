// Dual-antenna frequency-offset and channel estimator.
module cfe #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        host_clk,
  input  logic        host_rst_n,

  // ANTENNA STREAMS
  input  logic        rx_a0_valid,
  input  logic [23:0] rx_a0_data,
  input  logic        rx_a1_valid,
  input  logic [23:0] rx_a1_data,
  input  logic        rx_start,
  input  logic [1:0]  rx_slot,

  // VECTOR LINK
  output logic        eq_vec_valid,
  output logic [63:0] eq_vec_data,
  output logic        eq_vec_tap,
  output logic        eq_vec_last,
  output logic [1:0]  eq_vec_pass,
  output logic [1:0]  eq_vec_tag,
  input  logic        eq_vec_ready,

  // DECISION LINK
  input  logic        eq_dec_valid,
  input  logic [15:0] eq_dec_data,
  input  logic        eq_dec_last,
  input  logic [1:0]  eq_dec_pass,
  input  logic [1:0]  eq_dec_tag,
  output logic        eq_dec_ready,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic host_reset_n;

  cfe_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  cfe_reset_sync u_host_reset (
    .clk       (host_clk),
    .rst_n_in  (host_rst_n),
    .test_mode (test_mode),
    .rst_n_out (host_reset_n)
  );

  // SCAN
  // scan_en and scan_in stay unconnected until the chains are stitched into the netlist.
  assign scan_out = 8'd0;

  // CONFIGURATION AND STATUS
  logic        enable;
  logic        page;
  logic        train_valid;
  logic [3:0]  modulation;
  logic [15:0] load_r;
  logic [15:0] load_g;
  logic [19:0] watchdog_limit;
  logic        wdog_abort;
  logic        overrun;
  logic        dec_discard;
  logic        dec_short;
  logic        bist_abort;
  logic        burst_done;
  logic        rx_restart;
  logic [19:0] burst_cycles;
  logic [3:0]  slot_complete;
  logic [1:0]  page_in_use;
  logic        busy;

  // BURST CONTEXT
  logic [1:0]  ctx_slot;
  logic        ctx_mod;
  logic        ctx_page;
  logic [1:0]  ctx_tag;
  logic [5:0]  ctx_hyp;
  logic        abort;

  // HOST CROSSING
  logic        host_req;
  logic        host_write;
  logic [11:0] host_addr;
  logic [31:0] host_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

  cfe_host_if u_host_if (
    .host_clk   (host_clk),
    .host_rst_n (host_reset_n),
    .test_mode  (test_mode),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .host_req   (host_req),
    .host_write (host_write),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata)
  );

  // MEMORY BIST
  logic         bist_request;
  logic         bist_grant;
  logic         bist_running;
  logic         bist_done;
  logic [12:0]  bist_fail;
  logic         bist_first_valid;
  logic [3:0]   bist_first_macro;
  logic [7:0]   bist_first_addr;
  logic         bist_en;
  logic [12:0]  bist_req;
  logic         bist_write;
  logic [7:0]   bist_addr;
  logic [63:0]  bist_wdata;
  logic [383:0] bist_rdata_burst;
  logic [255:0] bist_rdata_white;
  logic [63:0]  train_rdata;

  cfe_mbist u_mbist (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .bist_request     (bist_request),
    .bist_grant       (bist_grant),
    .bist_running     (bist_running),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_first_valid (bist_first_valid),
    .bist_first_macro (bist_first_macro),
    .bist_first_addr  (bist_first_addr),
    .bist_en          (bist_en),
    .bist_req         (bist_req),
    .bist_write       (bist_write),
    .bist_addr        (bist_addr),
    .bist_wdata       (bist_wdata),
    .bist_rdata_burst (bist_rdata_burst),
    .bist_rdata_white (bist_rdata_white),
    .bist_rdata_train (train_rdata)
  );

  // REGISTERS AND TRAINING MEMORY
  logic        solve_clamped;
  logic        solve_kept;
  logic        mem_req;
  logic        mem_write;
  logic [5:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic        trn_req;
  logic [5:0]  trn_addr;
  logic        trn_gnt;
  logic        trn_valid;
  logic [63:0] trn_data;

  cfe_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .host_rst_n       (host_reset_n),
    .test_mode        (test_mode),
    .host_req         (host_req),
    .host_write       (host_write),
    .host_addr        (host_addr),
    .host_wdata       (host_wdata),
    .core_ack         (core_ack),
    .core_rdata       (core_rdata),
    .enable           (enable),
    .page             (page),
    .train_valid      (train_valid),
    .modulation       (modulation),
    .load_r           (load_r),
    .load_g           (load_g),
    .watchdog_limit   (watchdog_limit),
    .wdog_abort       (wdog_abort),
    .r_clamped        (solve_clamped),
    .g_kept           (solve_kept),
    .overrun          (overrun),
    .dec_discard      (dec_discard),
    .dec_short        (dec_short),
    .bist_abort       (bist_abort),
    .burst_done       (burst_done),
    .rx_restart       (rx_restart),
    .result_hyp       (ctx_hyp),
    .result_slot      (ctx_slot),
    .result_tag       (ctx_tag),
    .burst_cycles     (burst_cycles),
    .slot_complete    (slot_complete),
    .busy             (busy),
    .bist_request     (bist_request),
    .bist_busy        (bist_running),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_first_valid (bist_first_valid),
    .bist_first_macro (bist_first_macro),
    .bist_first_addr  (bist_first_addr),
    .page_in_use      (page_in_use),
    .mem_req          (mem_req),
    .mem_write        (mem_write),
    .mem_addr         (mem_addr),
    .mem_wdata        (mem_wdata),
    .mem_rdata        (train_rdata),
    .trn_req          (trn_req),
    .trn_addr         (trn_addr),
    .trn_gnt          (trn_gnt),
    .trn_valid        (trn_valid),
    .trn_data         (trn_data)
  );

  cfe_sram_64x64 u_train_mem (
    .clk        (clk),
    .test_mode  (test_mode),
    .req        (mem_req),
    .write      (mem_write),
    .addr       (mem_addr),
    .wdata      (mem_wdata),
    .rdata      (train_rdata),
    .bist_en    (bist_en),
    .bist_req   (bist_req[12]),
    .bist_write (bist_write),
    .bist_addr  (bist_addr[5:0]),
    .bist_wdata (bist_wdata)
  );

  // SAMPLE WRITER
  logic        take;
  logic [1:0]  take_slot;
  logic        release_slot;
  logic        clear_complete;
  logic        oldest_valid;
  logic [1:0]  oldest_slot;
  logic        oldest_mod;
  logic        oldest_page;
  logic        writer_busy;
  logic        wr_en_a0;
  logic [1:0]  wr_slot_a0;
  logic [7:0]  wr_addr_a0;
  logic [47:0] wr_data_a0;
  logic        wr_en_a1;
  logic [1:0]  wr_slot_a1;
  logic [7:0]  wr_addr_a1;
  logic [47:0] wr_data_a1;

  cfe_rx_write u_rx_write (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .rx_a0_valid    (rx_a0_valid),
    .rx_a0_data     (rx_a0_data),
    .rx_a1_valid    (rx_a1_valid),
    .rx_a1_data     (rx_a1_data),
    .rx_start       (rx_start),
    .rx_slot        (rx_slot),
    .modulation     (modulation),
    .page           (page),
    .train_valid    (train_valid),
    .bist_hold      (bist_request | bist_running),
    .take           (take),
    .take_slot      (take_slot),
    .release_slot   (release_slot),
    .clear_complete (clear_complete),
    .oldest_valid   (oldest_valid),
    .oldest_slot    (oldest_slot),
    .oldest_mod     (oldest_mod),
    .oldest_page    (oldest_page),
    .busy           (writer_busy),
    .complete       (slot_complete),
    .page_in_use    (page_in_use),
    .overrun        (overrun),
    .rx_restart     (rx_restart),
    .wr_en_a0       (wr_en_a0),
    .wr_slot_a0     (wr_slot_a0),
    .wr_addr_a0     (wr_addr_a0),
    .wr_data_a0     (wr_data_a0),
    .wr_en_a1       (wr_en_a1),
    .wr_slot_a1     (wr_slot_a1),
    .wr_addr_a1     (wr_addr_a1),
    .wr_data_a1     (wr_data_a1)
  );

  // SEQUENCER
  logic       search_start;
  logic       search_done;
  logic [5:0] search_hyp;
  logic       cov_idle;
  logic       solve_start;
  logic       solve_mode;
  logic       solve_done;
  logic       pass_start;
  logic [1:0] pass_number;
  logic       window_start;
  logic       pass_written;
  logic       stream_done;
  logic       window_done;
  logic       sweep_start;
  logic       sweep_done;

  cfe_seq u_seq (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .enable         (enable),
    .train_valid    (train_valid),
    .watchdog_limit (watchdog_limit),
    .oldest_valid   (oldest_valid),
    .oldest_slot    (oldest_slot),
    .oldest_mod     (oldest_mod),
    .oldest_page    (oldest_page),
    .writer_busy    (writer_busy),
    .take           (take),
    .take_slot      (take_slot),
    .release_slot   (release_slot),
    .clear_complete (clear_complete),
    .ctx_slot       (ctx_slot),
    .ctx_mod        (ctx_mod),
    .ctx_page       (ctx_page),
    .ctx_tag        (ctx_tag),
    .ctx_hyp        (ctx_hyp),
    .abort          (abort),
    .search_start   (search_start),
    .search_done    (search_done),
    .search_hyp     (search_hyp),
    .cov_idle       (cov_idle),
    .solve_start    (solve_start),
    .solve_mode     (solve_mode),
    .solve_done     (solve_done),
    .pass_start     (pass_start),
    .pass_number    (pass_number),
    .window_start   (window_start),
    .pass_written   (pass_written),
    .stream_done    (stream_done),
    .window_done    (window_done),
    .sweep_start    (sweep_start),
    .sweep_done     (sweep_done),
    .bist_request   (bist_request),
    .bist_grant     (bist_grant),
    .bist_done      (bist_done),
    .busy           (busy),
    .wdog_abort     (wdog_abort),
    .bist_abort     (bist_abort),
    .burst_done     (burst_done),
    .burst_cycles   (burst_cycles)
  );

  // BURST MEMORY
  logic        rd_req_search;
  logic [7:0]  rd_addr_search;
  logic        rd_gnt_search;
  logic        rd_valid_search;
  logic        rd_req_whiten;
  logic [7:0]  rd_addr_whiten;
  logic        rd_gnt_whiten;
  logic        rd_valid_whiten;
  logic [95:0] rd_data;

  cfe_burst_mem u_burst_mem (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .ctx_slot        (ctx_slot),
    .rd_req_search   (rd_req_search),
    .rd_addr_search  (rd_addr_search),
    .rd_gnt_search   (rd_gnt_search),
    .rd_valid_search (rd_valid_search),
    .rd_req_whiten   (rd_req_whiten),
    .rd_addr_whiten  (rd_addr_whiten),
    .rd_gnt_whiten   (rd_gnt_whiten),
    .rd_valid_whiten (rd_valid_whiten),
    .rd_data         (rd_data),
    .wr_en_a0        (wr_en_a0),
    .wr_slot_a0      (wr_slot_a0),
    .wr_addr_a0      (wr_addr_a0),
    .wr_data_a0      (wr_data_a0),
    .wr_en_a1        (wr_en_a1),
    .wr_slot_a1      (wr_slot_a1),
    .wr_addr_a1      (wr_addr_a1),
    .wr_data_a1      (wr_data_a1),
    .bist_en         (bist_en),
    .bist_req        (bist_req[7:0]),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata[47:0]),
    .bist_rdata      (bist_rdata_burst)
  );

  // OFFSET SEARCH
  logic                win_valid;
  logic [1:0]          win_branch;
  logic [2:0]          win_tap;
  logic [17:0]         win_c_re;
  logic [17:0]         win_c_im;
  logic [17:0]         win_h_re;
  logic [17:0]         win_h_im;
  logic                rerun_y_valid;
  logic [7:0]          rerun_y_symbol;
  logic [103:0]        rerun_y_flat;
  logic [LANES-1:0]    lane_enable;
  logic [6*LANES-1:0]  lane_hypothesis;
  logic                lane_phase_load;
  logic                lane_phase_advance;
  logic                lane_phase_odd;
  logic                lane_op_sample;
  logic                lane_op_mac;
  logic                lane_op_metric;
  logic                lane_op_first;
  logic                lane_op_last;
  logic                lane_op_round_first;
  logic                lane_op_round_last;
  logic [2:0]          lane_op_column;
  logic [31:0]         lane_op_data;
  logic [19:0]         lane_rotate_index;
  logic [LANES-1:0]    lane_metric_valid;
  logic [40*LANES-1:0] lane_metric;
  logic [LANES-1:0]    lane_result_valid;
  logic [17*LANES-1:0] lane_result_c_re;
  logic [17*LANES-1:0] lane_result_c_im;
  logic [18*LANES-1:0] lane_result_h_re;
  logic [18*LANES-1:0] lane_result_h_im;

  cfe_search #(
    .LANES (LANES)
  ) u_search (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .abort               (abort),
    .ctx_mod             (ctx_mod),
    .ctx_page            (ctx_page),
    .search_start        (search_start),
    .search_done         (search_done),
    .search_hyp          (search_hyp),
    .win_valid           (win_valid),
    .win_branch          (win_branch),
    .win_tap             (win_tap),
    .win_c_re            (win_c_re),
    .win_c_im            (win_c_im),
    .win_h_re            (win_h_re),
    .win_h_im            (win_h_im),
    .rerun_y_valid       (rerun_y_valid),
    .rerun_y_symbol      (rerun_y_symbol),
    .rerun_y_flat        (rerun_y_flat),
    .rd_req_search       (rd_req_search),
    .rd_addr_search      (rd_addr_search),
    .rd_gnt_search       (rd_gnt_search),
    .rd_valid_search     (rd_valid_search),
    .rd_data             (rd_data),
    .trn_req             (trn_req),
    .trn_addr            (trn_addr),
    .trn_gnt             (trn_gnt),
    .trn_valid           (trn_valid),
    .trn_data            (trn_data),
    .lane_enable         (lane_enable),
    .lane_hypothesis     (lane_hypothesis),
    .lane_phase_load     (lane_phase_load),
    .lane_phase_advance  (lane_phase_advance),
    .lane_phase_odd      (lane_phase_odd),
    .lane_op_sample      (lane_op_sample),
    .lane_op_mac         (lane_op_mac),
    .lane_op_metric      (lane_op_metric),
    .lane_op_first       (lane_op_first),
    .lane_op_last        (lane_op_last),
    .lane_op_round_first (lane_op_round_first),
    .lane_op_round_last  (lane_op_round_last),
    .lane_op_column      (lane_op_column),
    .lane_op_data        (lane_op_data),
    .lane_rotate_index   (lane_rotate_index),
    .lane_metric_valid   (lane_metric_valid[0]),
    .lane_metric         (lane_metric),
    .lane_result_valid   (lane_result_valid[0]),
    .lane_result_c_re    (lane_result_c_re[16:0]),
    .lane_result_c_im    (lane_result_c_im[16:0]),
    .lane_result_h_re    (lane_result_h_re[17:0]),
    .lane_result_h_im    (lane_result_h_im[17:0])
  );

  // Every lane finishes with lane 0 and only lane 0 reruns the winner, so the other lanes' valid
  // and result outputs are left unread.
  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    cfe_lane u_lane (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .test_mode      (test_mode),
      .enable         (lane_enable[i]),
      .abort          (abort),
      .hypothesis     (lane_hypothesis[6 * i +: 6]),
      .phase_load     (lane_phase_load),
      .phase_advance  (lane_phase_advance),
      .phase_odd      (lane_phase_odd),
      .op_sample      (lane_op_sample),
      .op_mac         (lane_op_mac),
      .op_metric      (lane_op_metric),
      .op_first       (lane_op_first),
      .op_last        (lane_op_last),
      .op_round_first (lane_op_round_first),
      .op_round_last  (lane_op_round_last),
      .op_column      (lane_op_column),
      .op_data        (lane_op_data),
      .rotate_index   (lane_rotate_index),
      .metric_valid   (lane_metric_valid[i]),
      .metric         (lane_metric[40 * i +: 40]),
      .result_valid   (lane_result_valid[i]),
      .result_c_re    (lane_result_c_re[17 * i +: 17]),
      .result_c_im    (lane_result_c_im[17 * i +: 17]),
      .result_h_re    (lane_result_h_re[18 * i +: 18]),
      .result_h_im    (lane_result_h_im[18 * i +: 18])
    );
  end

  // SYMBOL UNITS
  // With three lanes or more the search is short enough that the passes and sweeps must take two
  // cycles a symbol to keep a burst within its cycle budget. A second covariance, re-estimation and
  // whitening unit then takes the odd symbols, and cfe_interleave joins each pair.
  localparam bit PAIRED = (LANES > 2);

  // COVARIANCE
  logic         cov_rd_window;
  logic [3:0]   cov_rd_pair;
  logic [31:0]  cov_rd_re;
  logic [31:0]  cov_rd_im;
  logic         cov_idle_even;
  logic [31:0]  cov_rd_re_even;
  logic [31:0]  cov_rd_im_even;
  logic [639:0] cov_sums_flat_even;
  logic         sweep_valid;
  logic [7:0]   sweep_symbol;
  logic [103:0] sweep_y_flat;
  logic         cov_load;
  logic         cov_multiply;
  logic [25:0]  cov_pair_first;
  logic [25:0]  cov_pair_second;
  logic [25:0]  cov_power;
  logic [25:0]  cov_cross_left;
  logic [25:0]  cov_cross_third;
  logic         cov_cross_negate;
  logic         cov_sum;
  logic         cov_sum_first;
  logic [127:0] cov_bases;
  logic [127:0] cov_sums;

  // The covariance products and sums are formed on the whitening units
  cfe_cov u_cov (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .abort            (abort),
    .search_start     (search_start),
    .sweep_start      (sweep_start),
    .rerun_y_valid    (rerun_y_valid),
    .rerun_y_symbol   (rerun_y_symbol),
    .rerun_y_flat     (rerun_y_flat),
    .sweep_valid      (sweep_valid),
    .sweep_symbol     (sweep_symbol),
    .sweep_y_flat     (sweep_y_flat),
    .cov_idle         (cov_idle_even),
    .cov_rd_window    (cov_rd_window),
    .cov_rd_pair      (cov_rd_pair),
    .cov_rd_re        (cov_rd_re_even),
    .cov_rd_im        (cov_rd_im_even),
    .sum_flat         (cov_sums_flat_even),
    .cov_load         (cov_load),
    .cov_multiply     (cov_multiply),
    .cov_pair_first   (cov_pair_first),
    .cov_pair_second  (cov_pair_second),
    .cov_power        (cov_power),
    .cov_cross_left   (cov_cross_left),
    .cov_cross_third  (cov_cross_third),
    .cov_cross_negate (cov_cross_negate),
    .cov_sum          (cov_sum),
    .cov_sum_first    (cov_sum_first),
    .cov_bases        (cov_bases),
    .cov_sums         (cov_sums)
  );

  logic         cov_idle_odd;
  logic [639:0] cov_sums_flat_odd;
  logic         sweep_valid_odd;
  logic [7:0]   sweep_symbol_odd;
  logic [103:0] sweep_y_flat_odd;
  logic         cov_load_odd;
  logic         cov_multiply_odd;
  logic [25:0]  cov_pair_first_odd;
  logic [25:0]  cov_pair_second_odd;
  logic [25:0]  cov_power_odd;
  logic [25:0]  cov_cross_left_odd;
  logic [25:0]  cov_cross_third_odd;
  logic         cov_cross_negate_odd;
  logic         cov_sum_odd;
  logic         cov_sum_first_odd;
  logic [127:0] cov_bases_odd;
  logic [127:0] cov_sums_odd;

  if (PAIRED) begin : gen_cov_odd
    cfe_cov u_cov_odd (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .test_mode        (test_mode),
      .abort            (abort),
      .search_start     (search_start),
      .sweep_start      (sweep_start),
      .rerun_y_valid    (1'b0),
      .rerun_y_symbol   (8'd0),
      .rerun_y_flat     (104'd0),
      .sweep_valid      (sweep_valid_odd),
      .sweep_symbol     (sweep_symbol_odd),
      .sweep_y_flat     (sweep_y_flat_odd),
      .cov_idle         (cov_idle_odd),
      .cov_rd_window    (cov_rd_window),
      .cov_rd_pair      (cov_rd_pair),
      .cov_rd_re        (),
      .cov_rd_im        (),
      .sum_flat         (cov_sums_flat_odd),
      .cov_load         (cov_load_odd),
      .cov_multiply     (cov_multiply_odd),
      .cov_pair_first   (cov_pair_first_odd),
      .cov_pair_second  (cov_pair_second_odd),
      .cov_power        (cov_power_odd),
      .cov_cross_left   (cov_cross_left_odd),
      .cov_cross_third  (cov_cross_third_odd),
      .cov_cross_negate (cov_cross_negate_odd),
      .cov_sum          (cov_sum_odd),
      .cov_sum_first    (cov_sum_first_odd),
      .cov_bases        (cov_bases_odd),
      .cov_sums         (cov_sums_odd)
    );
  end else begin : gen_cov_single
    assign cov_idle_odd = 1'b1;
    assign cov_sums_flat_odd = '0;
  end

  // SOLVER
  logic         reest_rd_sel;
  logic [4:0]   reest_rd_index;
  logic [31:0]  reest_rd_re;
  logic [31:0]  reest_rd_im;
  logic [319:0] white_m_flat;
  logic [6:0]   white_shift;  // signed
  logic [719:0] chan_flat;

  cfe_solver u_solver (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .abort          (abort),
    .solve_start    (solve_start),
    .solve_mode     (solve_mode),
    .load_r         (load_r),
    .load_g         (load_g),
    .ctx_hyp        (ctx_hyp),
    .solve_done     (solve_done),
    .solve_clamped  (solve_clamped),
    .solve_kept     (solve_kept),
    .win_valid      (win_valid),
    .win_branch     (win_branch),
    .win_tap        (win_tap),
    .win_c_re       (win_c_re),
    .win_c_im       (win_c_im),
    .win_h_re       (win_h_re),
    .win_h_im       (win_h_im),
    .cov_rd_window  (cov_rd_window),
    .cov_rd_pair    (cov_rd_pair),
    .cov_rd_re      (cov_rd_re),
    .cov_rd_im      (cov_rd_im),
    .reest_rd_sel   (reest_rd_sel),
    .reest_rd_index (reest_rd_index),
    .reest_rd_re    (reest_rd_re),
    .reest_rd_im    (reest_rd_im),
    .white_m_flat   (white_m_flat),
    .white_shift    (white_shift),
    .chan_flat      (chan_flat)
  );

  // RE-ESTIMATION
  logic         dec_we;
  logic [5:0]   dec_beat;
  logic [15:0]  dec_data;
  logic         sweep_done_even;
  logic [31:0]  reest_rd_re_even;
  logic [31:0]  reest_rd_im_even;
  logic [799:0] corr_flat_even;
  logic [183:0] gram_flat_even;
  logic [7:0]   decision_total_even;
  logic         sweep_done_odd;
  logic [799:0] corr_flat_odd;
  logic [183:0] gram_flat_odd;
  logic [7:0]   decision_total_odd;

  cfe_reest #(
    .STRIDE (PAIRED ? 2 : 1),
    .PARITY (0)
  ) u_reest (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .abort          (abort),
    .window_start   (window_start),
    .dec_we         (dec_we),
    .dec_beat       (dec_beat),
    .dec_data       (dec_data),
    .sweep_start    (sweep_start),
    .sweep_valid    (sweep_valid),
    .sweep_symbol   (sweep_symbol),
    .sweep_y_flat   (sweep_y_flat),
    .sweep_done     (sweep_done_even),
    .reest_rd_sel   (reest_rd_sel),
    .reest_rd_index (reest_rd_index),
    .reest_rd_re    (reest_rd_re_even),
    .reest_rd_im    (reest_rd_im_even),
    .corr_flat      (corr_flat_even),
    .gram_flat      (gram_flat_even),
    .decision_total (decision_total_even)
  );

  if (PAIRED) begin : gen_reest_odd
    cfe_reest #(
      .STRIDE (2),
      .PARITY (1)
    ) u_reest_odd (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .test_mode      (test_mode),
      .abort          (abort),
      .window_start   (window_start),
      .dec_we         (dec_we),
      .dec_beat       (dec_beat),
      .dec_data       (dec_data),
      .sweep_start    (sweep_start),
      .sweep_valid    (sweep_valid_odd),
      .sweep_symbol   (sweep_symbol_odd),
      .sweep_y_flat   (sweep_y_flat_odd),
      .sweep_done     (sweep_done_odd),
      .reest_rd_sel   (reest_rd_sel),
      .reest_rd_index (reest_rd_index),
      .reest_rd_re    (),
      .reest_rd_im    (),
      .corr_flat      (corr_flat_odd),
      .gram_flat      (gram_flat_odd),
      .decision_total (decision_total_odd)
    );
  end else begin : gen_reest_single
    assign sweep_done_odd = 1'b0;
    assign {corr_flat_odd, gram_flat_odd, decision_total_odd} = '0;
  end

  // WHITENING
  logic [7:0]  wm_progress;
  logic        wm_we;
  logic [7:0]  wm_addr;
  logic [63:0] wm_data;
  logic        rd_req_even;
  logic [7:0]  rd_addr_even;
  logic        wm_we_even;
  logic [7:0]  wm_addr_even;
  logic [63:0] wm_data_even;
  logic [7:0]  wm_progress_even;
  logic        pass_written_even;
  logic        rd_req_odd;
  logic [7:0]  rd_addr_odd;
  logic        wm_we_odd;
  logic [7:0]  wm_addr_odd;
  logic [63:0] wm_data_odd;
  logic        pass_start_odd;
  logic        read_go;

  cfe_whiten #(
    .STRIDE (PAIRED ? 2 : 1),
    .PARITY (0)
  ) u_whiten (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .abort            (abort),
    .ctx_hyp          (ctx_hyp),
    .pass_start       (pass_start),
    .pass_number      (pass_number),
    .sweep_start      (sweep_start),
    .read_go          (1'b0),
    .white_m_flat     (white_m_flat),
    .white_shift      (white_shift),
    .chan_flat        (chan_flat),
    .rd_req_whiten    (rd_req_even),
    .rd_addr_whiten   (rd_addr_even),
    .rd_gnt_whiten    (rd_gnt_whiten),
    .rd_valid_whiten  (rd_valid_whiten),
    .rd_data          (rd_data),
    .sweep_valid      (sweep_valid),
    .sweep_symbol     (sweep_symbol),
    .sweep_y_flat     (sweep_y_flat),
    .wm_we            (wm_we_even),
    .wm_addr          (wm_addr_even),
    .wm_data          (wm_data_even),
    .pass_written     (pass_written_even),
    .wm_progress      (wm_progress_even),
    .cov_load         (cov_load),
    .cov_multiply     (cov_multiply),
    .cov_pair_first   (cov_pair_first),
    .cov_pair_second  (cov_pair_second),
    .cov_power        (cov_power),
    .cov_cross_left   (cov_cross_left),
    .cov_cross_third  (cov_cross_third),
    .cov_cross_negate (cov_cross_negate),
    .cov_sum          (cov_sum),
    .cov_sum_first    (cov_sum_first),
    .cov_bases        (cov_bases),
    .cov_sums         (cov_sums)
  );

  if (PAIRED) begin : gen_whiten_odd
    cfe_whiten #(
      .STRIDE (2),
      .PARITY (1)
    ) u_whiten_odd (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .test_mode        (test_mode),
      .abort            (abort),
      .ctx_hyp          (ctx_hyp),
      .pass_start       (pass_start_odd),
      .pass_number      (pass_number),
      .sweep_start      (sweep_start),
      .read_go          (read_go),
      .white_m_flat     (white_m_flat),
      .white_shift      (white_shift),
      .chan_flat        (chan_flat),
      .rd_req_whiten    (rd_req_odd),
      .rd_addr_whiten   (rd_addr_odd),
      .rd_gnt_whiten    (rd_gnt_whiten),
      .rd_valid_whiten  (rd_valid_whiten),
      .rd_data          (rd_data),
      .sweep_valid      (sweep_valid_odd),
      .sweep_symbol     (sweep_symbol_odd),
      .sweep_y_flat     (sweep_y_flat_odd),
      .wm_we            (wm_we_odd),
      .wm_addr          (wm_addr_odd),
      .wm_data          (wm_data_odd),
      .pass_written     (),
      .wm_progress      (),
      .cov_load         (cov_load_odd),
      .cov_multiply     (cov_multiply_odd),
      .cov_pair_first   (cov_pair_first_odd),
      .cov_pair_second  (cov_pair_second_odd),
      .cov_power        (cov_power_odd),
      .cov_cross_left   (cov_cross_left_odd),
      .cov_cross_third  (cov_cross_third_odd),
      .cov_cross_negate (cov_cross_negate_odd),
      .cov_sum          (cov_sum_odd),
      .cov_sum_first    (cov_sum_first_odd),
      .cov_bases        (cov_bases_odd),
      .cov_sums         (cov_sums_odd)
    );
  end else begin : gen_whiten_single
    assign {rd_req_odd, wm_we_odd} = '0;
    assign {rd_addr_odd, wm_addr_odd} = '0;
    assign wm_data_odd = '0;
  end

  cfe_interleave #(
    .PAIRED (PAIRED)
  ) u_interleave (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .abort            (abort),
    .pass_start       (pass_start),
    .sweep_start      (sweep_start),
    .solve_start      (solve_start),
    .solve_mode       (solve_mode),
    .rd_req_even      (rd_req_even),
    .rd_addr_even     (rd_addr_even),
    .rd_req_odd       (rd_req_odd),
    .rd_addr_odd      (rd_addr_odd),
    .rd_req_whiten    (rd_req_whiten),
    .rd_addr_whiten   (rd_addr_whiten),
    .pass_start_odd   (pass_start_odd),
    .read_go          (read_go),
    .wm_we_even       (wm_we_even),
    .wm_addr_even     (wm_addr_even),
    .wm_data_even     (wm_data_even),
    .wm_progress_even (wm_progress_even),
    .pass_written_even (pass_written_even),
    .wm_we_odd        (wm_we_odd),
    .wm_addr_odd      (wm_addr_odd),
    .wm_data_odd      (wm_data_odd),
    .wm_we            (wm_we),
    .wm_addr          (wm_addr),
    .wm_data          (wm_data),
    .wm_progress      (wm_progress),
    .pass_written     (pass_written),
    .sweep_done_even  (sweep_done_even),
    .sweep_done_odd   (sweep_done_odd),
    .cov_idle_even    (cov_idle_even),
    .cov_idle_odd     (cov_idle_odd),
    .sweep_done       (sweep_done),
    .cov_idle         (cov_idle),
    .cov_rd_pair      (cov_rd_pair),
    .cov_rd_re_even   (cov_rd_re_even),
    .cov_rd_im_even   (cov_rd_im_even),
    .cov_sums_even    (cov_sums_flat_even),
    .cov_sums_odd     (cov_sums_flat_odd),
    .cov_rd_re        (cov_rd_re),
    .cov_rd_im        (cov_rd_im),
    .reest_rd_sel     (reest_rd_sel),
    .reest_rd_index   (reest_rd_index),
    .reest_rd_re_even (reest_rd_re_even),
    .reest_rd_im_even (reest_rd_im_even),
    .corr_even        (corr_flat_even),
    .corr_odd         (corr_flat_odd),
    .gram_even        (gram_flat_even),
    .gram_odd         (gram_flat_odd),
    .decisions_even   (decision_total_even),
    .decisions_odd    (decision_total_odd),
    .reest_rd_re      (reest_rd_re),
    .reest_rd_im      (reest_rd_im)
  );

  // WHITENED MEMORY
  logic        wm_rd_req;
  logic [7:0]  wm_rd_addr;
  logic        wm_rd_gnt;
  logic        wm_rd_valid;
  logic [63:0] wm_rd_data;

  cfe_white_mem u_white_mem (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .ctx_slot   (ctx_slot),
    .wm_we      (wm_we),
    .wm_addr    (wm_addr),
    .wm_data    (wm_data),
    .rd_req     (wm_rd_req),
    .rd_addr    (wm_rd_addr),
    .rd_gnt     (wm_rd_gnt),
    .rd_valid   (wm_rd_valid),
    .rd_data    (wm_rd_data),
    .bist_en    (bist_en),
    .bist_req   (bist_req[11:8]),
    .bist_write ({4{bist_write}}),
    .bist_addr  ({4{bist_addr}}),
    .bist_wdata ({4{bist_wdata}}),
    .bist_rdata (bist_rdata_white)
  );

  // STREAM PORT
  cfe_eq_port u_eq_port (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .abort        (abort),
    .pass_start   (pass_start),
    .pass_number  (pass_number),
    .ctx_tag      (ctx_tag),
    .wm_progress  (wm_progress),
    .rd_req       (wm_rd_req),
    .rd_addr      (wm_rd_addr),
    .rd_gnt       (wm_rd_gnt),
    .rd_valid     (wm_rd_valid),
    .rd_data      (wm_rd_data),
    .eq_vec_valid (eq_vec_valid),
    .eq_vec_data  (eq_vec_data),
    .eq_vec_tap   (eq_vec_tap),
    .eq_vec_last  (eq_vec_last),
    .eq_vec_pass  (eq_vec_pass),
    .eq_vec_tag   (eq_vec_tag),
    .eq_vec_ready (eq_vec_ready),
    .eq_dec_valid (eq_dec_valid),
    .eq_dec_data  (eq_dec_data),
    .eq_dec_last  (eq_dec_last),
    .eq_dec_pass  (eq_dec_pass),
    .eq_dec_tag   (eq_dec_tag),
    .eq_dec_ready (eq_dec_ready),
    .stream_done  (stream_done),
    .window_done  (window_done),
    .dec_we       (dec_we),
    .dec_beat     (dec_beat),
    .dec_data     (dec_data),
    .dec_discard  (dec_discard),
    .dec_short    (dec_short)
  );

endmodule
