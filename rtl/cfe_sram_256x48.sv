// Single-port 48-bit SRAM bank with registered inputs and a captured read port.
module cfe_sram_256x48 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        req,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [47:0] wdata,
  output logic [47:0] rdata,
  input  logic        bist_en,
  input  logic        bist_req,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic [47:0] bist_wdata
);

  // INPUT REGISTERS
  // The functional and BIST requests share one set of registers, selected by the static bist_en,
  // and the registers feed both pin groups of the macro. A_BIST_EN picks the group inside.
  logic        req_q;
  logic        write_q;
  logic        read_q;  // read issued at the last edge
  logic [7:0]  addr_q;
  logic [47:0] wdata_q;

  // The request registers have no reset. The core reset asserts between clk edges, and clearing req_q
  // there would move A_MEN and the gate enable inside the macro's setup window or cut A_CLK short, which
  // leaves the word undefined. A registered access always completes, and the bank goes idle at the next
  // edge once its requesters are in reset.
  always_ff @(posedge clk) begin
    req_q <= bist_en ? bist_req : req;
    write_q <= bist_en ? bist_write : write;
    read_q <= req_q & ~write_q;
  end

  // Address and data load every cycle because the macro only samples them when req_q clocks it.
  always_ff @(posedge clk) begin
    addr_q <= bist_en ? bist_addr : addr;
    wdata_q <= bist_en ? bist_wdata : wdata;
  end

  // MACRO
  logic        macro_clk;
  logic [47:0] dout;

  cfe_clock_gate u_gate (
    .clk       (clk),
    .enable    (req_q),
    .test_mode (test_mode),
    .gated_clk (macro_clk)
  );

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (req_q),
    .A_WEN       (write_q),
    .A_REN       (~write_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (macro_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (req_q),
    .A_BIST_WEN  (write_q),
    .A_BIST_REN  (~write_q),
    .A_BIST_ADDR (addr_q),
    .A_BIST_DIN  (wdata_q),
    .A_BIST_BM   ({48{1'b1}})
  );

  // READ CAPTURE
  // The capture flops take A_DOUT with no logic in front, since the access time leaves under 2 ns
  // of the period. They hold their value through their own gate instead of an enable mux.
  logic        capture_clk;

  cfe_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_q),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata <= dout;
  end

endmodule
