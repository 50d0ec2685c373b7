// Core-side register file with the training memory port, status and counters.
module cfe_regs #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        host_rst_n,    // host_clk domain
  input  logic        test_mode,

  // REGISTER CROSSING
  input  logic        host_req,
  input  logic        host_write,
  input  logic [11:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic        core_ack,
  output logic [31:0] core_rdata,

  // CONFIGURATION
  output logic        enable,
  output logic        page,
  output logic        train_valid,
  output logic [3:0]  modulation,
  output logic [15:0] load_r,
  output logic [15:0] load_g,
  output logic [19:0] watchdog_limit,

  // STATUS EVENTS
  input  logic        wdog_abort,
  input  logic        r_clamped,
  input  logic        g_kept,
  input  logic        overrun,
  input  logic        dec_discard,
  input  logic        dec_short,
  input  logic        bist_abort,
  input  logic        burst_done,
  input  logic        rx_restart,
  input  logic [5:0]  result_hyp,    // sampled with burst_done
  input  logic [1:0]  result_slot,
  input  logic [1:0]  result_tag,
  input  logic [19:0] burst_cycles,
  input  logic [3:0]  slot_complete,
  input  logic        busy,

  // MEMORY BIST
  output logic        bist_request,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [12:0] bist_fail,
  input  logic        bist_first_valid,
  input  logic [3:0]  bist_first_macro,
  input  logic [7:0]  bist_first_addr,

  // TRAINING MEMORY
  input  logic [1:0]  page_in_use,
  output logic        mem_req,
  output logic        mem_write,
  output logic [5:0]  mem_addr,
  output logic [63:0] mem_wdata,
  input  logic [63:0] mem_rdata,

  // SEARCH READ PORT
  input  logic        trn_req,
  input  logic [5:0]  trn_addr,
  output logic        trn_gnt,
  output logic        trn_valid,
  output logic [63:0] trn_data
);

  // REGISTER ADDRESSES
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

  // PORT RESET
  // The core half of the handshake is reset by the host reset, not by rst_n. The host reset comes in
  // through a plain two-flop synchronizer, so it asserts at a clk edge and never cuts a register write
  // or a training-memory access part way.
  logic port_meta;
  logic port_held;
  logic port_rst_n;

  always_ff @(posedge clk) begin
    port_meta <= host_rst_n;
    port_held <= port_meta;
  end

  assign port_rst_n = test_mode ? host_rst_n : port_held;

  // REQUEST SYNCHRONIZER
  logic request_seen;

  cfe_sync u_req_sync (
    .clk   (clk),
    .rst_n (port_rst_n),
    .d     (host_req),
    .q     (request_seen)
  );

  // CORE READY
  logic core_ready;

  cfe_sync u_core_sync (
    .clk   (clk),
    .rst_n (port_rst_n),
    .d     (rst_n),
    .q     (core_ready)
  );

  // ACCESS SEQUENCE
  // The command is copied when the synchronized request is first seen and executed only if the
  // request stays high for the next four cycles. A host reset close to the copy cycle drops the
  // request inside that window, so a command copied from a host side in reset is never executed.
  // rst_n leaves the sequence running. Execution waits in HOLD until the core is out of reset, and the
  // acknowledge waits in SETTLE until core_ready has covered the execute edge and the one after it. An
  // access that rst_n met is executed again, so a request is acknowledged exactly once and after the
  // core has performed it.
  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    EXECUTE,
    SETTLE,
    RESPOND
  } access_state_t;

  access_state_t state;
  logic [1:0] count;
  logic take;
  logic executing;
  logic train_go;
  logic mem_take;       // register access owns the macro
  logic memory_access;  // the access in SETTLE went to the training memory
  logic core_lost;      // core reset seen since EXECUTE

  assign take = (state == IDLE) & request_seen;
  assign executing = state == EXECUTE;

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      state <= IDLE;
      count <= '0;
      core_ack <= 1'b0;
      mem_take <= 1'b0;
      memory_access <= 1'b0;
      core_lost <= 1'b0;
    end else begin
      mem_take <= executing & train_go;
      core_lost <= (executing | (state == SETTLE)) & (core_lost | ~core_ready);
      case (state)
        IDLE: begin
          count <= '0;
          if (request_seen) begin
            state <= HOLD;
          end
        end
        HOLD: begin
          if (!request_seen) begin
            state <= IDLE;
          end else if (count != 2'd3) begin
            count <= count + 2'd1;
          end else if (core_ready) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          state <= SETTLE;
          count <= train_go ? 2'd0 : 2'd1;
          memory_access <= train_go;
        end
        SETTLE: begin
          count <= count + 2'd1;
          if (count == 2'd3) begin
            if (core_lost | ~core_ready) begin
              state <= HOLD;
            end else begin
              state <= RESPOND;
              core_ack <= 1'b1;
            end
          end
        end
        RESPOND: begin
          if (!request_seen) begin
            state <= IDLE;
            core_ack <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
          core_ack <= 1'b0;
        end
      endcase
    end
  end

  // COMMAND
  logic        command_clk;
  logic        cmd_write;
  logic [11:0] cmd_addr;
  logic [31:0] cmd_wdata;

  cfe_clock_gate u_gate_command (
    .clk       (clk),
    .enable    (take),
    .test_mode (test_mode),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    cmd_write <= host_write;
    cmd_addr <= host_addr;
    cmd_wdata <= host_wdata;
  end

  // DECODE
  logic       write_strobe;
  logic       is_train;
  logic [5:0] word;
  logic       upper;
  logic       bist_lock;
  logic       page_busy;
  logic       train_ok;
  logic       refuse_bist;
  logic       refuse_page;

  assign write_strobe = executing & cmd_write;
  assign is_train = cmd_addr[11:7] == 5'b10000;
  assign word = cmd_addr[6:1];
  assign upper = cmd_addr[0];
  assign bist_lock = bist_request | bist_busy;
  assign page_busy = page_in_use[word[5]];

  assign refuse_bist = is_train & bist_lock;
  assign refuse_page = is_train & ~bist_lock & cmd_write & page_busy;
  assign train_ok = is_train & ~bist_lock & ~(cmd_write & page_busy);
  assign train_go = train_ok & (~cmd_write | upper);

  // CONTROL AND MODULATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      page <= 1'b0;
      train_valid <= 1'b0;
      modulation <= '0;
    end else begin
      if (write_strobe && cmd_addr == ADDR_CONTROL) begin
        enable <= cmd_wdata[0];
        page <= cmd_wdata[1];
        train_valid <= cmd_wdata[2];
      end
      // BIST leaves the training memory undefined
      if (bist_done) begin
        train_valid <= 1'b0;
      end
      if (write_strobe && cmd_addr == ADDR_MODULATION) begin
        modulation <= cmd_wdata[3:0];
      end
    end
  end

  // LOADING AND WATCHDOG
  // These keep the free clock because of their non-zero reset values. A gated flop sees no clock
  // while the gate is shut, and a simulator that starts with rst_n already low gives it no reset
  // edge either.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_r <= 16'h028F;
      load_g <= 16'h0000;
      watchdog_limit <= 20'h10000;
    end else begin
      if (write_strobe && cmd_addr == ADDR_LOADING) begin
        load_r <= cmd_wdata[15:0];
        load_g <= cmd_wdata[31:16];
      end
      if (write_strobe && cmd_addr == ADDR_WATCHDOG) begin
        watchdog_limit <= cmd_wdata[19:0];
      end
    end
  end

  // STATUS
  logic [10:0] status;
  logic [10:0] status_set;
  logic [10:0] status_clear;

  assign status_set = {
    rx_restart,
    burst_done,
    bist_abort,
    dec_short,
    dec_discard,
    overrun,
    g_kept,
    r_clamped,
    executing & refuse_bist,
    executing & refuse_page,
    wdog_abort
  };
  assign status_clear = (write_strobe && cmd_addr == ADDR_STATUS) ? cmd_wdata[10:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // COUNTERS
  function automatic logic [15:0] saturating_count(logic [15:0] value, logic clear, logic increment);
    logic [15:0] base;
    base = clear ? 16'd0 : value;
    return (increment && base != 16'hFFFF) ? base + 16'd1 : base;
  endfunction

  logic [15:0] overrun_count;
  logic [15:0] discard_count;
  logic [15:0] burst_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_count <= '0;
      discard_count <= '0;
      burst_count <= '0;
    end else begin
      overrun_count <= saturating_count(overrun_count, write_strobe && cmd_addr == ADDR_OVERRUN_COUNT, overrun);
      discard_count <= saturating_count(discard_count, write_strobe && cmd_addr == ADDR_DISCARD_COUNT, dec_discard);
      burst_count <= burst_count + {15'd0, burst_done};
    end
  end

  // BURST RESULT
  // The pivot flags of a burst are collected here from the solver pulses and dropped when the
  // burst ends, so an aborted burst never leaks its flags into the next result.
  logic burst_end;
  logic burst_r_clamped;
  logic burst_g_kept;

  assign burst_end = burst_done | wdog_abort | bist_abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_r_clamped <= 1'b0;
      burst_g_kept <= 1'b0;
    end else begin
      burst_r_clamped <= ~burst_end & (burst_r_clamped | r_clamped);
      burst_g_kept <= ~burst_end & (burst_g_kept | g_kept);
    end
  end

  logic        result_clk;
  logic [11:0] result;
  logic [15:0] cycles_last;
  logic [15:0] cycles_max;
  logic [15:0] cycles_clipped;

  assign cycles_clipped = (|burst_cycles[19:16]) ? 16'hFFFF : burst_cycles[15:0];

  cfe_clock_gate u_gate_result (
    .clk       (clk),
    .enable    (burst_done),
    .test_mode (test_mode),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
      cycles_last <= '0;
      cycles_max <= '0;
    end else begin
      result <= {burst_g_kept | g_kept, burst_r_clamped | r_clamped, result_tag, result_slot, result_hyp};
      cycles_last <= cycles_clipped;
      if (cycles_clipped > cycles_max) begin
        cycles_max <= cycles_clipped;
      end
    end
  end

  // BIST CONTROL
  logic bist_finished;
  logic bist_start;

  assign bist_start = write_strobe && cmd_addr == ADDR_BIST_CONTROL && cmd_wdata[0] && !bist_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_request <= 1'b0;
      bist_finished <= 1'b0;
    end else begin
      if (bist_done) begin
        bist_request <= 1'b0;
        bist_finished <= 1'b1;
      end else if (bist_start) begin
        bist_request <= 1'b1;
        bist_finished <= 1'b0;
      end
    end
  end

  // TRAINING HOLDING REGISTER
  logic        hold_clk;
  logic [31:0] hold_low;

  cfe_clock_gate u_gate_hold (
    .clk       (clk),
    .enable    (executing & train_ok & cmd_write & ~upper),
    .test_mode (test_mode),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_low <= cmd_wdata;
  end

  // TRAINING MEMORY PORT
  // A register access takes the macro in the cycle after EXECUTE and the search is held off for
  // that cycle. Nothing is granted while BIST is requested or running.
  assign trn_gnt = ~mem_take & ~bist_lock;
  assign mem_req = mem_take | (trn_req & trn_gnt);
  assign mem_write = mem_take & cmd_write;
  assign mem_addr = mem_take ? word : trn_addr;
  assign mem_wdata = {cmd_wdata, hold_low};

  // SEARCH READ DATA
  logic [2:0] trn_pipe;
  logic       train_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trn_pipe <= '0;
      trn_valid <= 1'b0;
    end else begin
      trn_pipe <= {trn_pipe[1:0], trn_req & trn_gnt};
      trn_valid <= trn_pipe[2];
    end
  end

  cfe_clock_gate u_gate_train (
    .clk       (clk),
    .enable    (trn_pipe[2]),
    .test_mode (test_mode),
    .gated_clk (train_clk)
  );

  always_ff @(posedge train_clk) begin
    trn_data <= mem_rdata;
  end

  // READ DATA
  logic [31:0] register_value;
  logic [31:0] read_value;
  logic        read_capture;
  logic        read_clk;

  always_comb begin
    case (cmd_addr)
      ADDR_CAPABILITY: register_value = {20'd0, 8'd64, 4'(LANES)};
      ADDR_CONTROL: register_value = {29'd0, train_valid, page, enable};
      ADDR_MODULATION: register_value = {28'd0, modulation};
      ADDR_LOADING: register_value = {load_g, load_r};
      ADDR_WATCHDOG: register_value = {12'd0, watchdog_limit};
      ADDR_STATUS: register_value = {21'd0, status};
      ADDR_STATE: register_value = {26'd0, slot_complete, bist_busy, busy};
      ADDR_RESULT: register_value = {20'd0, result};
      ADDR_BURST_CYCLES: register_value = {cycles_max, cycles_last};
      ADDR_OVERRUN_COUNT: register_value = {16'd0, overrun_count};
      ADDR_DISCARD_COUNT: register_value = {16'd0, discard_count};
      ADDR_BURST_COUNT: register_value = {16'd0, burst_count};
      ADDR_BIST_CONTROL: register_value = {29'd0, bist_finished & ~|bist_fail, bist_finished, bist_request};
      ADDR_BIST_FAIL: register_value = {19'd0, bist_fail};
      ADDR_BIST_FIRST: register_value = {bist_first_valid, 19'd0, bist_first_macro, bist_first_addr};
      default: register_value = '0;
    endcase
  end

  assign read_value = executing ? register_value : (upper ? mem_rdata[63:32] : mem_rdata[31:0]);
  assign read_capture = ~cmd_write & ((executing & ~train_go) | (state == SETTLE && count == 2'd3 && memory_access));

  cfe_clock_gate u_gate_read (
    .clk       (clk),
    .enable    (read_capture),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    core_rdata <= read_value;
  end

endmodule
