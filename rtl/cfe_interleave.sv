// Joins the even and odd symbol units of the whitening datapath, covariance and re-estimate.
module cfe_interleave #(
  parameter bit PAIRED = 1       // 0: the even units take every symbol and the odd inputs are unused
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        pass_start,
  input  logic        sweep_start,

  // BURST READS
  input  logic        rd_req_even,
  input  logic [7:0]  rd_addr_even,
  input  logic        rd_req_odd,
  input  logic [7:0]  rd_addr_odd,
  output logic        rd_req_whiten,
  output logic [7:0]  rd_addr_whiten,
  output logic        pass_start_odd,
  output logic        read_go,

  // WHITENED WRITES
  input  logic        wm_we_even,
  input  logic [7:0]  wm_addr_even,
  input  logic [63:0] wm_data_even,
  input  logic [7:0]  wm_progress_even,
  input  logic        pass_written_even,
  input  logic        wm_we_odd,
  input  logic [7:0]  wm_addr_odd,
  input  logic [63:0] wm_data_odd,
  output logic        wm_we,
  output logic [7:0]  wm_addr,
  output logic [63:0] wm_data,
  output logic [7:0]  wm_progress,
  output logic        pass_written,

  // SWEEP RESULTS
  input  logic        sweep_done_even,
  input  logic        sweep_done_odd,
  input  logic        cov_idle_even,
  input  logic        cov_idle_odd,
  output logic        sweep_done,
  output logic        cov_idle,
  input  logic        cov_rd_window,
  input  logic [31:0] cov_rd_re_even,
  input  logic [31:0] cov_rd_im_even,
  input  logic [31:0] cov_rd_re_odd,
  input  logic [31:0] cov_rd_im_odd,
  output logic [31:0] cov_rd_re,
  output logic [31:0] cov_rd_im,
  input  logic [31:0] reest_rd_re_even,
  input  logic [31:0] reest_rd_im_even,
  input  logic [31:0] reest_rd_re_odd,
  input  logic [31:0] reest_rd_im_odd,
  output logic [31:0] reest_rd_re,
  output logic [31:0] reest_rd_im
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
    logic even_seen;
    logic odd_seen;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        even_seen <= 1'b0;
        odd_seen <= 1'b0;
      end else if (sweep_start || abort || sweep_done) begin
        even_seen <= 1'b0;
        odd_seen <= 1'b0;
      end else begin
        even_seen <= even_seen || sweep_done_even;
        odd_seen <= odd_seen || sweep_done_odd;
      end
    end

    assign sweep_done = (sweep_done_even || even_seen) && (sweep_done_odd || odd_seen);
    assign cov_idle = cov_idle_even && cov_idle_odd;

    // SUMS
    // Each unit holds the sums of its own symbols. The training window is summed by the
    // even unit alone, and the odd unit's sums join only in the re-estimate. A Gram or
    // correlation sum fits 23 bits, so the re-estimate halves are added in 24.
    logic [31:0] cov_odd_re;
    logic [31:0] cov_odd_im;
    logic [23:0] reest_sum_re;
    logic [23:0] reest_sum_im;

    assign cov_odd_re = cov_rd_re_odd & {32{cov_rd_window}};
    assign cov_odd_im = cov_rd_im_odd & {32{cov_rd_window}};
    assign cov_rd_re = cov_rd_re_even + cov_odd_re;
    assign cov_rd_im = cov_rd_im_even + cov_odd_im;

    assign reest_sum_re = reest_rd_re_even[23:0] + reest_rd_re_odd[23:0];
    assign reest_sum_im = reest_rd_im_even[23:0] + reest_rd_im_odd[23:0];
    assign reest_rd_re = 32'($signed(reest_sum_re));
    assign reest_rd_im = 32'($signed(reest_sum_im));
  end

endmodule
