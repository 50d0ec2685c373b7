// Latch-based clock gate. An enable that moves inside the latch's setup window before the rising edge
// leaves the latch undecided, and the model then gives a runt pulse, as the cell may.
module sg13g2_slgcp_1 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK = 1'b0);
  localparam real SETUP_NS = 0.3;
  localparam real RUNT_NS = 0.1;

  logic    latched;
  realtime moved = -1.0;

  always @(posedge GATE or negedge GATE or posedge SCE or negedge SCE) moved = $realtime;

  always_latch begin
    if (!CLK) latched = GATE | SCE;
  end

  always @(posedge CLK) begin
    if (moved >= 0.0 && $realtime > moved && $realtime - moved < SETUP_NS) begin
      GCLK = 1'b1;
      #(RUNT_NS);
      GCLK = 1'b0;
    end else begin
      GCLK = latched;
    end
  end

  always @(negedge CLK) GCLK = 1'b0;
endmodule

module sram_reset_tb;
  localparam real PERIOD_NS = 7.326;
  localparam int BANKS = 3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        req = 1'b0;
  logic        write = 1'b0;
  logic [7:0]  addr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] rdata [BANKS];

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // BANKS UNDER TEST
  // All three wrappers see the same requests. The 64-word bank takes the low address bits and the
  // 48-bit bank the low data bits, so the test stays inside word 63 and checks 48 bits there.
  logic [47:0] burst_rdata;

  cfe_sram_64x64 u_train (
    .clk        (clk),
    .test_mode  (1'b0),
    .req        (req),
    .write      (write),
    .addr       (addr[5:0]),
    .wdata      (wdata),
    .rdata      (rdata[0]),
    .bist_en    (1'b0),
    .bist_req   (1'b0),
    .bist_write (1'b0),
    .bist_addr  (6'd0),
    .bist_wdata (64'd0)
  );

  cfe_sram_256x48 u_burst (
    .clk        (clk),
    .test_mode  (1'b0),
    .req        (req),
    .write      (write),
    .addr       (addr),
    .wdata      (wdata[47:0]),
    .rdata      (burst_rdata),
    .bist_en    (1'b0),
    .bist_req   (1'b0),
    .bist_write (1'b0),
    .bist_addr  (8'd0),
    .bist_wdata (48'd0)
  );

  assign rdata[1] = {16'd0, burst_rdata};

  cfe_sram_256x64 u_white (
    .clk        (clk),
    .test_mode  (1'b0),
    .req        (req),
    .write      (write),
    .addr       (addr),
    .wdata      (wdata),
    .rdata      (rdata[2]),
    .bist_en    (1'b0),
    .bist_req   (1'b0),
    .bist_write (1'b0),
    .bist_addr  (8'd0),
    .bist_wdata (64'd0)
  );

  // VERDICT
  int failures = 0;
  bit armed = 1'b0;
  realtime last_rise = -1.0;

  function automatic void fail(string reason);
    failures++;
    if (failures <= 20) $display("FAIL %0.3f ns: %s", $realtime, reason);
  endfunction

  always @(posedge clk) last_rise = $realtime;

  // PIN CHECKS
  // Every macro input and clock-gate enable may move only in the time step of a rising clk edge,
  // and every macro clock pulse is a full half period.
  task automatic at_edge(string bank, string pin);
    if (armed && $realtime != last_rise) fail($sformatf("%s %s moved between clk edges", bank, pin));
  endtask

  task automatic pulse_width(string bank, realtime rose);
    if (armed && $realtime - rose < PERIOD_NS / 2.0 - 0.01)
      fail($sformatf("%s A_CLK high for %0.3f ns", bank, $realtime - rose));
  endtask

  realtime train_rose = 0.0;
  realtime burst_rose = 0.0;
  realtime white_rose = 0.0;

  always @(u_train.u_macro.A_MEN) at_edge("train", "A_MEN");
  always @(u_train.u_macro.A_WEN or u_train.u_macro.A_REN) at_edge("train", "A_WEN/A_REN");
  always @(u_train.u_macro.A_ADDR or u_train.u_macro.A_DIN) at_edge("train", "A_ADDR/A_DIN");
  always @(u_train.u_gate.enable) at_edge("train", "macro gate enable");
  always @(u_train.u_capture_gate.enable) at_edge("train", "capture gate enable");
  always @(posedge u_train.macro_clk) train_rose = $realtime;
  always @(negedge u_train.macro_clk) pulse_width("train", train_rose);

  always @(u_burst.u_macro.A_MEN) at_edge("burst", "A_MEN");
  always @(u_burst.u_macro.A_WEN or u_burst.u_macro.A_REN) at_edge("burst", "A_WEN/A_REN");
  always @(u_burst.u_macro.A_ADDR or u_burst.u_macro.A_DIN) at_edge("burst", "A_ADDR/A_DIN");
  always @(u_burst.u_gate.enable) at_edge("burst", "macro gate enable");
  always @(u_burst.u_capture_gate.enable) at_edge("burst", "capture gate enable");
  always @(posedge u_burst.macro_clk) burst_rose = $realtime;
  always @(negedge u_burst.macro_clk) pulse_width("burst", burst_rose);

  always @(u_white.u_macro.A_MEN) at_edge("white", "A_MEN");
  always @(u_white.u_macro.A_WEN or u_white.u_macro.A_REN) at_edge("white", "A_WEN/A_REN");
  always @(u_white.u_macro.A_ADDR or u_white.u_macro.A_DIN) at_edge("white", "A_ADDR/A_DIN");
  always @(u_white.u_gate.enable) at_edge("white", "macro gate enable");
  always @(u_white.u_capture_gate.enable) at_edge("white", "capture gate enable");
  always @(posedge u_white.macro_clk) white_rose = $realtime;
  always @(negedge u_white.macro_clk) pulse_width("white", white_rose);

  // ACCESSES
  // A request is driven after a falling edge and held for one rising edge, as the register port and
  // the search present it. The macro is clocked one edge later and the word captured one after that.
  localparam int WORDS = 4;
  localparam logic [7:0] FIRST_WORD = 8'd60;

  logic [63:0] expected [WORDS];

  task automatic request(bit is_write, int word, logic [63:0] data);
    @(negedge clk);
    req = 1'b1;
    write = is_write;
    addr = FIRST_WORD + 8'(word);
    wdata = data;
    @(negedge clk);
    req = 1'b0;
    write = 1'($urandom);
    addr = 8'($urandom);
    wdata = {$urandom, $urandom};
  endtask

  task automatic read_back(string what);
    logic [63:0] mask;
    for (int w = 0; w < WORDS; w++) begin
      request(1'b0, w, '0);
      repeat (2) @(negedge clk);
      for (int b = 0; b < BANKS; b++) begin
        mask = (b == 1) ? 64'h0000_FFFF_FFFF_FFFF : '1;
        if ((rdata[b] & mask) !== (expected[w] & mask))
          fail($sformatf("%s: bank %0d word %0d reads %016h, expected %016h", what, b, w, rdata[b] & mask,
                         expected[w] & mask));
      end
    end
  endtask

  // One access with rst_n falling at a point of it. Window 0 is the half cycle in which the request is
  // presented and offset counts from the falling edge; window 1 is the cycle before the macro's edge and
  // window 2 the cycle before the capture, with offset counted from the rising edge. A read stands for the
  // search, whose request falls with the core reset. A write stands for the register port, whose request
  // does not.
  task automatic cut_access(bit is_write, int word, int window, real offset_ns);
    logic [63:0] data = {$urandom, $urandom};
    string what = $sformatf("%s of word %0d, rst_n %0.2f ns into window %0d", is_write ? "write" : "read", word,
                            offset_ns, window);
    fork
      request(is_write, word, data);
      begin
        @(negedge clk);
        repeat (window) @(posedge clk);
        #(offset_ns);
        rst_n = 1'b0;
        if (!is_write) req = 1'b0;
      end
    join
    repeat (3) @(posedge clk);
    #(0.4 * PERIOD_NS);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    if (is_write) expected[word] = data;
    read_back(what);
  endtask

  // SEQUENCE
  real offsets [3][3];
  int  cases = 0;

  initial begin
    repeat (3) @(posedge clk);
    #(0.3 * PERIOD_NS);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    armed = 1'b1;

    for (int w = 0; w < WORDS; w++) begin
      expected[w] = {$urandom, $urandom};
      request(1'b1, w, expected[w]);
    end
    repeat (2) @(posedge clk);
    read_back("after loading");

    offsets[0] = '{0.4, 2.0, 0.5 * PERIOD_NS - 0.1};
    offsets[1] = '{0.4, 0.5 * PERIOD_NS + 0.4, PERIOD_NS - 0.1};
    offsets[2] = offsets[1];
    for (int window = 0; window < 3; window++) begin
      for (int k = 0; k < 3; k++) begin
        cut_access(1'b1, (window + k) % WORDS, window, offsets[window][k]);
        cut_access(1'b0, (window + k + 1) % WORDS, window, offsets[window][k]);
        cases += 2;
      end
    end

    if (failures == 0) begin
      $display("PASS sram reset: %0d accesses cut by rst_n in %0d banks", cases, BANKS);
    end else begin
      $display("FAIL sram reset: %0d checks failed", failures);
      $fatal(1, "sram reset");
    end
    $finish;
  end

  initial begin
    #(2000.0 * PERIOD_NS);
    $display("FAIL sram reset: watchdog");
    $fatal(1, "sram reset watchdog");
  end
endmodule
