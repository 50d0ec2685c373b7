// Joins the even and odd symbol units of the whitening datapath, covariance and re-estimate.
module cfe_interleave #(
  parameter bit PAIRED = 1       // 0: the even units take every symbol and the odd inputs are unused
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         abort,
  input  logic         pass_start,
  input  logic         sweep_start,
  input  logic         solve_start,
  input  logic         solve_mode,

  // BURST READS
  input  logic         rd_req_even,
  input  logic [7:0]   rd_addr_even,
  input  logic         rd_req_odd,
  input  logic [7:0]   rd_addr_odd,
  output logic         rd_req_whiten,
  output logic [7:0]   rd_addr_whiten,
  output logic         pass_start_odd,
  output logic         read_go,

  // WHITENED WRITES
  input  logic         wm_we_even,
  input  logic [7:0]   wm_addr_even,
  input  logic [63:0]  wm_data_even,
  input  logic [7:0]   wm_progress_even,
  input  logic         pass_written_even,
  input  logic         wm_we_odd,
  input  logic [7:0]   wm_addr_odd,
  input  logic [63:0]  wm_data_odd,
  output logic         wm_we,
  output logic [7:0]   wm_addr,
  output logic [63:0]  wm_data,
  output logic [7:0]   wm_progress,
  output logic         pass_written,

  // SWEEP RESULTS
  input  logic         sweep_done_even,
  input  logic         sweep_done_odd,
  input  logic         cov_idle_even,
  input  logic         cov_idle_odd,
  output logic         sweep_done,
  output logic         cov_idle,
  input  logic [3:0]   cov_rd_pair,
  input  logic [31:0]  cov_rd_re_even,
  input  logic [31:0]  cov_rd_im_even,
  input  logic [639:0] cov_sums_even,
  input  logic [639:0] cov_sums_odd,
  output logic [31:0]  cov_rd_re,
  output logic [31:0]  cov_rd_im,
  input  logic         reest_rd_sel,
  input  logic [4:0]   reest_rd_index,
  input  logic [31:0]  reest_rd_re_even,
  input  logic [31:0]  reest_rd_im_even,
  input  logic [799:0] corr_even,
  input  logic [799:0] corr_odd,
  input  logic [183:0] gram_even,
  input  logic [183:0] gram_odd,
  input  logic [7:0]   decisions_even,
  input  logic [7:0]   decisions_odd,
  output logic [31:0]  reest_rd_re,
  output logic [31:0]  reest_rd_im
);

  localparam logic [7:0] PASS_WORDS = 8'd161;

  if (!PAIRED) begin : gen_single
    assign pass_start_odd = 1'b0;
    assign read_go = 1'b0;
    assign rd_req_whiten = rd_req_even;
    assign rd_addr_whiten = rd_addr_even;
    assign wm_we = wm_we_even;
    assign wm_addr = wm_addr_even;
    assign wm_data = wm_data_even;
    assign wm_progress = wm_progress_even;
    assign pass_written = pass_written_even;
    assign sweep_done = sweep_done_even;
    assign cov_idle = cov_idle_even;
    assign cov_rd_re = cov_rd_re_even;
    assign cov_rd_im = cov_rd_im_even;
    assign reest_rd_re = reest_rd_re_even;
    assign reest_rd_im = reest_rd_im_even;
  end else begin : gen_paired

    // START OF THE ODD UNIT
    // The odd unit reads two cycles after the even one, so the two units' reads and
    // writes alternate. Its pass starts four cycles late, which interleaves the tap beats.
    logic [3:0] pass_delay;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pass_delay <= '0;
        read_go <= 1'b0;
      end else begin
        pass_delay <= abort ? 4'd0 : {pass_delay[2:0], pass_start};
        read_go <= rd_req_even && (rd_addr_even == 8'd0) && !abort;
      end
    end

    assign pass_start_odd = pass_delay[3];

    // BURST READS
    assign rd_req_whiten = rd_req_even || rd_req_odd;
    assign rd_addr_whiten = rd_req_odd ? rd_addr_odd : rd_addr_even;

    // WHITENED WRITES
    // The data is rounded in the write cycle, so the select is an AND-OR on the registered enables.
    assign wm_we = wm_we_even || wm_we_odd;
    assign wm_addr = (wm_addr_even & {8{wm_we_even}}) | (wm_addr_odd & {8{wm_we_odd}});
    assign wm_data = (wm_data_even & {64{wm_we_even}}) | (wm_data_odd & {64{wm_we_odd}});

    // Words are written in address order, so the count tells the stream port what it may read
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wm_progress <= 8'd0;
        pass_written <= 1'b0;
      end else begin
        pass_written <= wm_we && (wm_progress == PASS_WORDS - 8'd1) && !abort;
        if (pass_start)
          wm_progress <= 8'd0;
        else if (wm_we)
          wm_progress <= wm_progress + 8'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(rd_req_even && rd_req_odd))
          else $error("both whitening units read in one cycle");
        assert (!(wm_we_even && wm_we_odd))
          else $error("both whitening units write in one cycle");
      end
    end

    // SWEEP END
    // Both units' sums are final once both re-estimation units are done and both
    // covariance units idle. They are merged in the next cycle, and the sweep ends with it.
    logic even_seen;
    logic odd_seen;
    logic merge;
    logic merged;

    assign merge = (sweep_done_even || even_seen) && (sweep_done_odd || odd_seen) && cov_idle_even && cov_idle_odd
                && !merged && !sweep_start && !abort;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        even_seen <= 1'b0;
        odd_seen <= 1'b0;
        merged <= 1'b0;
        sweep_done <= 1'b0;
      end else begin
        sweep_done <= merge;
        if (sweep_start || abort) begin
          even_seen <= 1'b0;
          odd_seen <= 1'b0;
          merged <= 1'b0;
        end else begin
          even_seen <= even_seen || sweep_done_even;
          odd_seen <= odd_seen || sweep_done_odd;
          merged <= merged || merge;
        end
      end
    end

    assign cov_idle = cov_idle_even && cov_idle_odd;

    // MERGED SUMS
    // Each unit holds the sums of its own symbols. The two are added into registers of
    // their own, which the solver reads, so that its read path has no adder. The training
    // window is summed by the even covariance unit alone and is copied at the training
    // solve's start.
    logic       window_copy;
    logic       cov_clk;
    logic       reest_clk;
    logic signed [31:0] cov_re [10];
    logic signed [31:0] cov_im [10];
    logic signed [19:0] corr_re [20];
    logic signed [19:0] corr_im [20];
    logic signed [22:0] gram_re [1:4];
    logic signed [22:0] gram_im [1:4];
    logic [7:0]         decision_count;

    assign window_copy = solve_start && !solve_mode;

    cfe_clock_gate u_cov_gate (
      .clk       (clk),
      .enable    (merge || window_copy),
      .test_mode (test_mode),
      .gated_clk (cov_clk)
    );

    cfe_clock_gate u_reest_gate (
      .clk       (clk),
      .enable    (merge),
      .test_mode (test_mode),
      .gated_clk (reest_clk)
    );

    always_ff @(posedge cov_clk) begin
      for (int p = 0; p < 10; p++) begin
        cov_re[p] <= cov_sums_even[64 * p + 32 +: 32] + (cov_sums_odd[64 * p + 32 +: 32] & {32{!window_copy}});
        cov_im[p] <= cov_sums_even[64 * p +: 32] + (cov_sums_odd[64 * p +: 32] & {32{!window_copy}});
      end
    end

    always_ff @(posedge reest_clk) begin
      for (int i = 0; i < 20; i++) begin
        corr_re[i] <= corr_even[40 * i + 20 +: 20] + corr_odd[40 * i + 20 +: 20];
        corr_im[i] <= corr_even[40 * i +: 20] + corr_odd[40 * i +: 20];
      end
      for (int k = 1; k < 5; k++) begin
        gram_re[k] <= gram_even[46 * (k - 1) + 23 +: 23] + gram_odd[46 * (k - 1) + 23 +: 23];
        gram_im[k] <= gram_even[46 * (k - 1) +: 23] + gram_odd[46 * (k - 1) +: 23];
      end
      decision_count <= decisions_even + decisions_odd;
    end

    // READ PORTS
    // As in cfe_cov and cfe_reest: AND-OR trees on a one-hot decode of the index.
    // Covariance pairs above 9 and correlation words from 20 on read zero. Gram word
    // i is lag i, i - 5, i - 9 or i - 12, with the decision count at lag 0 and at
    // every index from 14 on.
    function automatic logic [2:0] gram_lag(input logic [4:0] index);
      if (index < 5'd5)
        return 3'(index);
      else if (index < 5'd9)
        return 3'(index - 5'd5);
      else if (index < 5'd12)
        return 3'(index - 5'd9);
      else if (index < 5'd14)
        return 3'(index - 5'd12);
      else
        return 3'd0;
    endfunction

    logic [15:0] cov_pick;
    logic [19:0] corr_pick;
    logic [4:0]  gram_pick;
    logic signed [19:0] corr_read_re;
    logic signed [19:0] corr_read_im;
    logic signed [22:0] gram_read_re;
    logic signed [22:0] gram_read_im;

    assign cov_pick = 16'd1 << cov_rd_pair;

    always_comb begin
      cov_rd_re = '0;
      cov_rd_im = '0;
      for (int p = 0; p < 10; p++) begin
        cov_rd_re |= cov_re[p] & {32{cov_pick[p]}};
        cov_rd_im |= cov_im[p] & {32{cov_pick[p]}};
      end
    end

    always_comb begin
      corr_pick = '0;
      gram_pick = '0;
      if (reest_rd_sel) begin
        for (int i = 0; i < 20; i++)
          corr_pick[i] = (reest_rd_index == 5'(i));
      end else begin
        for (int i = 0; i < 32; i++)
          if (reest_rd_index == 5'(i))
            gram_pick[gram_lag(5'(i))] = 1'b1;
      end

      corr_read_re = '0;
      corr_read_im = '0;
      for (int i = 0; i < 20; i++) begin
        corr_read_re |= corr_re[i] & {20{corr_pick[i]}};
        corr_read_im |= corr_im[i] & {20{corr_pick[i]}};
      end

      gram_read_re = 23'({decision_count, 14'd0}) & {23{gram_pick[0]}};
      gram_read_im = '0;
      for (int k = 1; k < 5; k++) begin
        gram_read_re |= gram_re[k] & {23{gram_pick[k]}};
        gram_read_im |= gram_im[k] & {23{gram_pick[k]}};
      end
    end

    assign reest_rd_re = 32'(corr_read_re) | 32'(gram_read_re);
    assign reest_rd_im = 32'(corr_read_im) | 32'(gram_read_im);
  end

endmodule
