// Equalizer link: whitened vectors out with backpressure, decision beats in with their window checks.
module cfe_eq_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        abort,
  input  logic        pass_start,
  input  logic [1:0]  pass_number,
  input  logic [1:0]  ctx_tag,
  input  logic [7:0]  wm_progress,
  output logic        rd_req,
  output logic [7:0]  rd_addr,
  input  logic        rd_gnt,
  input  logic        rd_valid,
  input  logic [63:0] rd_data,
  output logic        eq_vec_valid,
  output logic [63:0] eq_vec_data,
  output logic        eq_vec_tap,
  output logic        eq_vec_last,
  output logic [1:0]  eq_vec_pass,
  output logic [1:0]  eq_vec_tag,
  input  logic        eq_vec_ready,
  output logic        stream_done,
  input  logic        eq_dec_valid,
  input  logic [15:0] eq_dec_data,
  input  logic        eq_dec_last,
  input  logic [1:0]  eq_dec_pass,
  input  logic [1:0]  eq_dec_tag,
  output logic        eq_dec_ready,
  output logic        dec_we,
  output logic [5:0]  dec_beat,
  output logic [15:0] dec_data,
  output logic        dec_discard,
  output logic        dec_short,
  output logic        window_done
);

  localparam logic [7:0] PASS_BEATS = 8'd161;
  localparam logic [7:0] TAP_BEATS = 8'd5;
  localparam logic [7:0] TAP_ADDRESS = 8'd156;
  localparam logic [5:0] WINDOW_BEATS = 6'd37;
  localparam int FIFO_DEPTH = 5;
  // Reads in flight, FIFO entries and the output beat together never exceed
  // this, so a returning read always has a place. Six covers the 4-cycle read
  // and the registered credit, which gives one beat per cycle.
  localparam logic [2:0] CREDITS = 3'd6;

  // PASS CONTEXT
  logic       streaming;
  logic [1:0] current_pass;
  logic [1:0] current_tag;

  // READ REQUESTS
  logic [7:0] read_index;
  logic [2:0] in_flight;
  logic [2:0] stale_reads;
  logic [2:0] fifo_count;
  logic [2:0] occupancy;
  logic       granted;
  logic       data_return;
  logic [2:0] in_flight_next;

  assign occupancy = in_flight + fifo_count + 3'(eq_vec_valid);
  assign rd_req = streaming && (read_index < PASS_BEATS) && (wm_progress > read_index) && (occupancy < CREDITS);
  assign rd_addr = (read_index < TAP_BEATS) ? TAP_ADDRESS + read_index : read_index - TAP_BEATS;
  assign granted = rd_req && rd_gnt;
  assign data_return = rd_valid && (stale_reads == 3'd0);
  assign in_flight_next = in_flight + 3'(granted) - 3'(data_return);

  // OUTPUT HANDSHAKE
  logic       out_free;
  logic       take_fifo;
  logic       take_direct;
  logic       push_fifo;
  logic [7:0] out_index;

  assign out_free = !eq_vec_valid || eq_vec_ready;
  assign take_fifo = out_free && (fifo_count != 3'd0);
  assign take_direct = out_free && (fifo_count == 3'd0) && data_return;
  assign push_fifo = data_return && !take_direct;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      current_pass <= 2'd0;
      current_tag <= 2'd0;
      read_index <= 8'd0;
      in_flight <= 3'd0;
      stale_reads <= 3'd0;
      fifo_count <= 3'd0;
      eq_vec_valid <= 1'b0;
      stream_done <= 1'b0;
    end else begin
      stream_done <= eq_vec_valid && eq_vec_ready && eq_vec_last;

      // Reads left in flight by an abort are dropped on return
      stale_reads <= stale_reads - 3'(rd_valid && stale_reads != 3'd0) + (abort ? in_flight_next : 3'd0);
      in_flight <= abort ? 3'd0 : in_flight_next;

      if (abort) begin
        streaming <= 1'b0;
        fifo_count <= 3'd0;
      end else begin
        if (pass_start) begin
          streaming <= 1'b1;
          current_pass <= pass_number;
          current_tag <= ctx_tag;
          read_index <= 8'd0;
        end else if (granted) begin
          read_index <= read_index + 8'd1;
        end
        if (eq_vec_valid && eq_vec_ready && eq_vec_last)
          streaming <= 1'b0;
        fifo_count <= fifo_count + 3'(push_fifo) - 3'(take_fifo);
      end

      // A beat on offer stays until taken, also across an abort
      if (out_free)
        eq_vec_valid <= !abort && (take_fifo || take_direct);
    end
  end

  // BEAT FLAGS
  // The flags and the beat count load through their own clock gates, so that
  // eq_vec_ready, which arrives late, reaches the gate enables and not the
  // hold multiplexers.
  logic beat_load;
  logic flag_clk;
  logic index_clk;

  assign beat_load = !abort && (take_fifo || take_direct);

  cfe_clock_gate u_flag_gate (
    .clk       (clk),
    .enable    (beat_load),
    .test_mode (test_mode),
    .gated_clk (flag_clk)
  );

  cfe_clock_gate u_index_gate (
    .clk       (clk),
    .enable    (beat_load || (!abort && pass_start)),
    .test_mode (test_mode),
    .gated_clk (index_clk)
  );

  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_vec_tap <= 1'b0;
      eq_vec_last <= 1'b0;
      eq_vec_pass <= 2'd0;
      eq_vec_tag <= 2'd0;
    end else begin
      eq_vec_tap <= (out_index < TAP_BEATS);
      eq_vec_last <= (out_index == PASS_BEATS - 8'd1);
      eq_vec_pass <= current_pass;
      eq_vec_tag <= current_tag;
    end
  end

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n)
      out_index <= 8'd0;
    else
      out_index <= beat_load ? out_index + 8'd1 : 8'd0;
  end

  // READ FIFO
  logic [FIFO_DEPTH-1:0][63:0] fifo_data;
  logic [FIFO_DEPTH-1:0] fifo_write;   // one-hot
  logic [FIFO_DEPTH-1:0] fifo_read;    // one-hot

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= FIFO_DEPTH'(1);
      fifo_read <= FIFO_DEPTH'(1);
    end else if (abort) begin
      fifo_write <= FIFO_DEPTH'(1);
      fifo_read <= FIFO_DEPTH'(1);
    end else begin
      if (push_fifo)
        fifo_write <= {fifo_write[FIFO_DEPTH-2:0], fifo_write[FIFO_DEPTH-1]};
      if (take_fifo)
        fifo_read <= {fifo_read[FIFO_DEPTH-2:0], fifo_read[FIFO_DEPTH-1]};
    end
  end

  // Each entry and the output beat have their own clock gate, so that none
  // needs a hold mux.
  for (genvar k = 0; k < FIFO_DEPTH; k++) begin : gen_entry
    logic entry_clk;
    logic [63:0] data;

    cfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (push_fifo && fifo_write[k]),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= rd_data;
    end

    assign fifo_data[k] = data;
  end

  logic beat_clk;

  cfe_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (take_fifo || take_direct),
    .test_mode (test_mode),
    .gated_clk (beat_clk)
  );

  // The gate already holds the handshake, so the source is picked by the FIFO
  // count and read pointer alone, which keeps eq_vec_ready off the data
  // select. The select is an AND-OR of decoded terms, which maps smaller than
  // an indexed multiplexer.
  logic [63:0] beat_source;

  always_comb begin
    beat_source = rd_data & {64{fifo_count == 3'd0}};
    for (int k = 0; k < FIFO_DEPTH; k++)
      beat_source |= fifo_data[k] & {64{fifo_count != 3'd0 && fifo_read[k]}};
  end

  always_ff @(posedge beat_clk) begin
    eq_vec_data <= beat_source;
  end

  // The FIFO never overflows while the credit rule holds
  always_ff @(posedge clk) begin
    if (rst_n && push_fifo)
      assert (fifo_count < 3'(FIFO_DEPTH) || take_fifo)
        else $error("vector FIFO overflow");
  end

  // DECISION WINDOW
  logic       window_open;
  logic [1:0] window_pass;
  logic [5:0] accepted;
  logic       take_beat;
  logic       accept;
  logic       closing_full;
  logic       closing_short;

  assign take_beat = eq_dec_valid && eq_dec_ready;
  assign accept = take_beat && window_open && (eq_dec_pass == window_pass) && (eq_dec_tag == current_tag);
  assign closing_full = accept && (accepted == WINDOW_BEATS - 6'd1);
  assign closing_short = accept && eq_dec_last && (accepted != WINDOW_BEATS - 6'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_dec_ready <= 1'b0;
      window_open <= 1'b0;
      window_pass <= 2'd0;
      accepted <= 6'd0;
      dec_we <= 1'b0;
      dec_beat <= 6'd0;
      dec_discard <= 1'b0;
      dec_short <= 1'b0;
      window_done <= 1'b0;
    end else begin
      eq_dec_ready <= 1'b1;
      dec_we <= accept;
      dec_discard <= take_beat && !accept;
      dec_short <= closing_short;
      window_done <= closing_full || closing_short;
      if (accept) begin
        dec_beat <= accepted;
        accepted <= accepted + 6'd1;
      end
      if (abort) begin
        window_open <= 1'b0;
      end else if (pass_start) begin
        window_open <= (pass_number != 2'd2);
        window_pass <= pass_number;
        accepted <= 6'd0;
      end else if (closing_full || closing_short) begin
        window_open <= 1'b0;
      end
    end
  end

  logic decision_clk;

  cfe_clock_gate u_decision_gate (
    .clk       (clk),
    .enable    (accept),
    .test_mode (test_mode),
    .gated_clk (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    dec_data <= eq_dec_data;
  end

endmodule
