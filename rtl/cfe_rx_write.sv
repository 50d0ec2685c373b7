// Sample writer: packs both antenna streams into the burst banks and tracks the state of each slot.
module cfe_rx_write (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // ANTENNA STREAMS
  input  logic        rx_a0_valid,
  input  logic [23:0] rx_a0_data,
  input  logic        rx_a1_valid,
  input  logic [23:0] rx_a1_data,
  input  logic        rx_start,
  input  logic [1:0]  rx_slot,

  // CONFIGURATION
  input  logic [3:0]  modulation,
  input  logic        page,
  input  logic        train_valid,
  input  logic        bist_hold,     // BIST requested or running

  // SEQUENCER
  input  logic        take,
  input  logic [1:0]  take_slot,
  input  logic        release_slot,  // frees the slot owned by the sequencer
  input  logic        clear_complete,
  output logic        oldest_valid,
  output logic [1:0]  oldest_slot,
  output logic        oldest_mod,
  output logic        oldest_page,
  output logic        busy,

  // STATUS
  output logic [3:0]  complete,
  output logic [1:0]  page_in_use,
  output logic        overrun,
  output logic        rx_restart,

  // BURST BANKS
  output logic        wr_en_a0,
  output logic [1:0]  wr_slot_a0,
  output logic [7:0]  wr_addr_a0,
  output logic [47:0] wr_data_a0,
  output logic        wr_en_a1,
  output logic [1:0]  wr_slot_a1,
  output logic [7:0]  wr_addr_a1,
  output logic [47:0] wr_data_a1
);

  localparam logic [8:0] SAMPLES = 9'd312;

  // INPUT REGISTERS
  logic       valid_a0;
  logic       valid_a1;
  logic       start;
  logic [1:0] start_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a0 <= 1'b0;
      valid_a1 <= 1'b0;
      start <= 1'b0;
      start_slot <= 2'd0;
    end else begin
      valid_a0 <= rx_a0_valid;
      valid_a1 <= rx_a1_valid;
      start <= rx_start;
      start_slot <= rx_slot;
    end
  end

  // SAMPLE PAIRS
  // Each antenna shifts its samples through two registers on its own gated clock, so after an odd
  // sample the pair holds phase 0 and phase 1 of one symbol without any load mux.
  logic        clk_a0;
  logic        clk_a1;
  logic [23:0] sample_a0;
  logic [23:0] sample_a1;
  logic [23:0] previous_a0;
  logic [23:0] previous_a1;

  cfe_clock_gate u_gate_a0 (
    .clk       (clk),
    .enable    (rx_a0_valid),
    .test_mode (test_mode),
    .gated_clk (clk_a0)
  );

  cfe_clock_gate u_gate_a1 (
    .clk       (clk),
    .enable    (rx_a1_valid),
    .test_mode (test_mode),
    .gated_clk (clk_a1)
  );

  always_ff @(posedge clk_a0) begin
    sample_a0 <= rx_a0_data;
    previous_a0 <= sample_a0;
  end

  always_ff @(posedge clk_a1) begin
    sample_a1 <= rx_a1_data;
    previous_a1 <= sample_a1;
  end

  // SLOT STATE
  logic       receiving;
  logic [1:0] receive_slot;
  logic [8:0] count_a0;
  logic [8:0] count_a1;
  logic [3:0] waiting;           // complete, not yet taken
  logic [3:0] owned;             // taken by the sequencer
  logic [3:0] slot_mod;
  logic [3:0] slot_page;
  logic [5:0] older;             // pair (i, j), i < j: slot i completed before slot j

  // SAMPLE COUNT
  logic full_a0;
  logic full_a1;
  logic done;

  assign full_a0 = (count_a0 == SAMPLES) | ((count_a0 == SAMPLES - 9'd1) & valid_a0);
  assign full_a1 = (count_a1 == SAMPLES) | ((count_a1 == SAMPLES - 9'd1) & valid_a1);
  assign done = receiving & ~start & full_a0 & full_a1;

  // WRITES
  // rx_start comes with sample 0 of the new burst, so nothing is written in its cycle.
  assign wr_en_a0 = receiving & ~start & valid_a0 & count_a0[0];
  assign wr_en_a1 = receiving & ~start & valid_a1 & count_a1[0];
  assign wr_slot_a0 = receive_slot;
  assign wr_slot_a1 = receive_slot;
  assign wr_addr_a0 = count_a0[8:1];
  assign wr_addr_a1 = count_a1[8:1];
  assign wr_data_a0 = {previous_a0, sample_a0};
  assign wr_data_a1 = {previous_a1, sample_a1};

  // BURST START
  // A take or a release in the same cycle is applied first, so a new burst never lands on a slot
  // that the sequencer has just taken.
  logic [3:0] owned_now;
  logic [3:0] waiting_now;
  logic       drop;
  logic       accept;

  always_comb begin
    owned_now = owned;
    waiting_now = waiting;
    if (release_slot) begin
      owned_now = 4'b0000;
    end
    if (clear_complete) begin
      waiting_now = 4'b0000;
    end
    if (take) begin
      owned_now[take_slot] = 1'b1;
      waiting_now[take_slot] = 1'b0;
    end
  end

  assign drop = bist_hold | owned_now[start_slot];
  assign accept = start & ~drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
      rx_restart <= 1'b0;
    end else begin
      overrun <= start & (drop | waiting_now[start_slot]);
      rx_restart <= start & receiving;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      receive_slot <= 2'd0;
      count_a0 <= 9'd0;
      count_a1 <= 9'd0;
      waiting <= 4'b0000;
      owned <= 4'b0000;
      slot_mod <= 4'b0000;
      slot_page <= 4'b0000;
      older <= 6'b000000;
    end else begin
      owned <= owned_now;
      waiting <= waiting_now;

      if (start) begin
        receiving <= accept;
        count_a0 <= {8'd0, valid_a0};
        count_a1 <= {8'd0, valid_a1};
      end else if (receiving) begin
        if (valid_a0 && count_a0 != SAMPLES) begin
          count_a0 <= count_a0 + 9'd1;
        end
        if (valid_a1 && count_a1 != SAMPLES) begin
          count_a1 <= count_a1 + 9'd1;
        end
      end

      if (accept) begin
        receive_slot <= start_slot;
        waiting[start_slot] <= 1'b0;
        slot_mod[start_slot] <= modulation[start_slot];
        slot_page[start_slot] <= page;
      end

      if (done) begin
        receiving <= 1'b0;
        waiting[receive_slot] <= 1'b1;
        case (receive_slot)
          2'd0: older[2:0] <= 3'b000;
          2'd1: {older[4:3], older[0]} <= 3'b001;
          2'd2: {older[5], older[3], older[1]} <= 3'b011;
          default: {older[4], older[2], older[5]} <= 3'b111;
        endcase
      end
    end
  end

  // OLDEST COMPLETE BURST
  // older bits: 0 (0,1), 1 (0,2), 2 (0,3), 3 (1,2), 4 (1,3), 5 (2,3)
  logic [3:1] first;

  always_comb begin
    first[1] = waiting[1] & (~waiting[0] | ~older[0]) & (~waiting[2] | older[3]) & (~waiting[3] | older[4]);
    first[2] = waiting[2] & (~waiting[0] | ~older[1]) & (~waiting[1] | ~older[3]) & (~waiting[3] | older[5]);
    first[3] = waiting[3] & (~waiting[0] | ~older[2]) & (~waiting[1] | ~older[4]) & (~waiting[2] | ~older[5]);
  end

  assign oldest_valid = |waiting;
  assign oldest_slot = {first[2] | first[3], first[1] | first[3]};
  assign oldest_mod = slot_mod[oldest_slot];
  assign oldest_page = slot_page[oldest_slot];
  assign busy = receiving;

  // PAGES AND FLAGS
  // A received or waiting burst holds its page only while TRAIN_VALID is set, so that the host can
  // reload the page before a burst that cannot yet be taken uses it. A taken burst always holds it.
  logic [3:0] queued;
  logic [3:0] held;

  always_comb begin
    queued = waiting;
    if (receiving) begin
      queued[receive_slot] = 1'b1;
    end
  end

  assign held = owned | (queued & {4{train_valid}});

  assign page_in_use[0] = |(held & ~slot_page);
  assign page_in_use[1] = |(held & slot_page);
  assign complete = waiting | owned;

endmodule
