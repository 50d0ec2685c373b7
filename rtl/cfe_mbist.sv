// March C- controller for the thirteen SRAM macros, tested one after another.
module cfe_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // SEQUENCER
  input  logic         bist_request,      // level from the register block
  input  logic         bist_grant,        // level or pulse from the sequencer
  output logic         bist_running,
  output logic         bist_done,         // pulse

  // RESULTS
  output logic [12:0]  bist_fail,
  output logic         bist_first_valid,
  output logic [3:0]   bist_first_macro,
  output logic [7:0]   bist_first_addr,

  // WRAPPER BIST PORTS
  output logic         bist_en,           // common to all macros
  output logic [12:0]  bist_req,          // one per macro
  output logic         bist_write,
  output logic [7:0]   bist_addr,         // training memory uses [5:0]
  output logic [63:0]  bist_wdata,        // burst banks use [47:0]
  input  logic [383:0] bist_rdata_burst,  // bank 2*slot+antenna at [48k+47:48k]
  input  logic [255:0] bist_rdata_white,  // slot s at [64s+63:64s]
  input  logic [63:0]  bist_rdata_train
);

  localparam int MACROS = 13;
  localparam logic [3:0] LAST_MACRO = 4'd12;  // training memory, 64 words

  // PHASES
  // Every phase around a change of bist_en lasts four cycles with all BIST requests low, so the
  // wrapper input registers and the gated macro clock have settled before the macros change port
  // group. The sequencer must keep the functional ports quiet from the grant on.
  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    ENTER,
    MARCH,
    DRAIN,
    LEAVE
  } phase_t;

  phase_t     phase;
  logic [1:0] quiet_count;
  logic       start;
  logic       march_end;
  logic       bist_active_q;  // macro BIST enable, held at 1 in the mbist timing mode

  // The request is still high in the cycle of the done pulse, so that cycle must not start a run.
  assign start = (phase == IDLE) & ~bist_done & bist_request & bist_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      quiet_count <= '0;
      bist_active_q <= 1'b0;
      bist_running <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      bist_done <= 1'b0;
      if (phase != IDLE && phase != MARCH) begin
        quiet_count <= quiet_count + 2'd1;
      end
      case (phase)
        IDLE: begin
          quiet_count <= '0;
          if (start) begin
            phase <= SETTLE;
            bist_running <= 1'b1;
          end
        end
        SETTLE: begin
          if (quiet_count == 2'd3) begin
            phase <= ENTER;
            bist_active_q <= 1'b1;
          end
        end
        ENTER: begin
          if (quiet_count == 2'd3) begin
            phase <= MARCH;
          end
        end
        MARCH: begin
          if (march_end) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          if (quiet_count == 2'd3) begin
            phase <= LEAVE;
            bist_active_q <= 1'b0;
          end
        end
        LEAVE: begin
          if (quiet_count == 2'd3) begin
            phase <= IDLE;
            bist_running <= 1'b0;
            bist_done <= 1'b1;
          end
        end
        default: begin
          phase <= IDLE;
          bist_active_q <= 1'b0;
          bist_running <= 1'b0;
        end
      endcase
    end
  end

  assign bist_en = bist_active_q;

  // DATAPATH CLOCK
  logic datapath_clk;

  cfe_clock_gate u_gate (
    .clk       (clk),
    .enable    (start | (phase != IDLE)),
    .test_mode (test_mode),
    .gated_clk (datapath_clk)
  );

  // MARCH SEQUENCE
  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0.
  // The data word is all zeros or all ones. One operation goes out every cycle.
  logic [3:0] macro;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;       // write half of a read-write pair
  logic [7:0] top_address;
  logic       descending;
  logic       single_op;
  logic       address_last;
  logic       operating;
  logic       read_op;
  logic       expected;

  assign top_address = (macro == LAST_MACRO) ? 8'd63 : 8'd255;
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign single_op = (element == 3'd0) | (element == 3'd5);
  assign address_last = descending ? (address == 8'd0) : (address == top_address);
  assign operating = phase == MARCH;
  assign march_end = operating & single_op & address_last & (element == 3'd5) & (macro == LAST_MACRO);

  always_ff @(posedge datapath_clk) begin
    if (start) begin
      macro <= '0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else if (operating) begin
      if (!single_op && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (!address_last) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end else if (element == 3'd5) begin
          element <= '0;
          address <= '0;
          macro <= macro + 4'd1;
        end else begin
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? top_address : 8'd0;
        end
      end
    end
  end

  // WRAPPER REQUEST
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      bist_req[m] = operating & (macro == 4'(m));
    end
  end

  assign bist_write = operating & ((element == 3'd0) | (second & (element != 3'd5)));
  assign bist_addr = address;
  assign bist_wdata = {64{(element == 3'd1) | (element == 3'd3)}};
  assign read_op = operating & ~bist_write;
  assign expected = (element == 3'd2) | (element == 3'd4);

  // READ PIPELINE
  // Wrapper read data is valid three cycles after the request, and its compare with the background a
  // cycle later (stage 3). The last read's result is then taken four cycles after the march ends, in
  // the last cycle of the drain phase, before any macro leaves its BIST port group.
  logic [3:0] pipe_valid;
  logic [3:0] pipe_expected;
  logic [3:0] pipe_macro [4];
  logic [7:0] pipe_address [4];

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[2:0], read_op};
    end
  end

  always_ff @(posedge datapath_clk) begin
    pipe_expected <= {pipe_expected[2:0], expected};
    pipe_macro[0] <= macro;
    pipe_address[0] <= address;
    for (int k = 1; k < 4; k++) begin
      pipe_macro[k] <= pipe_macro[k-1];
      pipe_address[k] <= pipe_address[k-1];
    end
  end

  // COMPARE
  // Each macro's read word is reduced to all-ones and all-zeros flags, registered before the macro
  // select and the result registers: in route-18 the reduction of burst bank a0_s0's word, the select
  // and the first-failure capture in one cycle were the worst setup path (-0.267 ns at the slow corner,
  // 25 endpoints).
  logic [MACROS-1:0] all_ones;
  logic [MACROS-1:0] all_zeros;
  logic [MACROS-1:0] ones_q;
  logic [MACROS-1:0] zeros_q;
  logic              error;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      all_ones[k] = &bist_rdata_burst[48*k +: 48];
      all_zeros[k] = ~|bist_rdata_burst[48*k +: 48];
    end
    for (int s = 0; s < 4; s++) begin
      all_ones[8+s] = &bist_rdata_white[64*s +: 64];
      all_zeros[8+s] = ~|bist_rdata_white[64*s +: 64];
    end
    all_ones[12] = &bist_rdata_train;
    all_zeros[12] = ~|bist_rdata_train;
  end

  always_ff @(posedge datapath_clk) begin
    ones_q <= all_ones;
    zeros_q <= all_zeros;
  end

  assign error = pipe_valid[3] & ~(pipe_expected[3] ? ones_q[pipe_macro[3]] : zeros_q[pipe_macro[3]]);

  // RESULTS
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
      bist_first_valid <= 1'b0;
      bist_first_macro <= '0;
      bist_first_addr <= '0;
    end else if (start) begin
      bist_fail <= '0;
      bist_first_valid <= 1'b0;
      bist_first_macro <= '0;
      bist_first_addr <= '0;
    end else if (error) begin
      bist_fail[pipe_macro[3]] <= 1'b1;
      if (!bist_first_valid) begin
        bist_first_valid <= 1'b1;
        bist_first_macro <= pipe_macro[3];
        bist_first_addr <= pipe_address[3];
      end
    end
  end

endmodule
