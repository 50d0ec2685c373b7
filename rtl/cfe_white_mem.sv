// Four whitened banks, one per slot, with write priority and a read port of fixed latency 4.
module cfe_white_mem (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [1:0]   ctx_slot,
  input  logic         wm_we,
  input  logic [7:0]   wm_addr,
  input  logic [63:0]  wm_data,
  input  logic         rd_req,
  input  logic [7:0]   rd_addr,
  output logic         rd_gnt,
  output logic         rd_valid,
  output logic [63:0]  rd_data,
  input  logic         bist_en,
  input  logic [3:0]   bist_req,
  input  logic [3:0]   bist_write,
  input  logic [31:0]  bist_addr,
  input  logic [255:0] bist_wdata,
  output logic [255:0] bist_rdata
);

  // ARBITER
  logic       access;
  logic [7:0] access_addr;

  assign rd_gnt = rd_req && !wm_we;
  assign access = wm_we || rd_req;
  assign access_addr = wm_we ? wm_addr : rd_addr;

  // VALID PIPELINE
  // Stage 1 is the wrapper input register, 2 the macro access, 3 the wrapper
  // capture and 4 the select register below.
  logic read_stage1;
  logic read_stage2;
  logic read_stage3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      read_stage3 <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      read_stage1 <= rd_gnt;
      read_stage2 <= read_stage1;
      read_stage3 <= read_stage2;
      rd_valid <= read_stage3;
    end
  end

  // BANKS
  logic [3:0]  bank_req;
  logic [63:0] bank_rdata [4];

  always_comb begin
    for (int slot = 0; slot < 4; slot++)
      bank_req[slot] = access && (ctx_slot == 2'(slot));
  end

  cfe_sram_256x64 u_bank_s0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .req        (bank_req[0]),
    .write      (wm_we),
    .addr       (access_addr),
    .wdata      (wm_data),
    .rdata      (bank_rdata[0]),
    .bist_en    (bist_en),
    .bist_req   (bist_req[0]),
    .bist_write (bist_write[0]),
    .bist_addr  (bist_addr[7:0]),
    .bist_wdata (bist_wdata[63:0])
  );

  cfe_sram_256x64 u_bank_s1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .req        (bank_req[1]),
    .write      (wm_we),
    .addr       (access_addr),
    .wdata      (wm_data),
    .rdata      (bank_rdata[1]),
    .bist_en    (bist_en),
    .bist_req   (bist_req[1]),
    .bist_write (bist_write[1]),
    .bist_addr  (bist_addr[15:8]),
    .bist_wdata (bist_wdata[127:64])
  );

  cfe_sram_256x64 u_bank_s2 (
    .clk        (clk),
    .test_mode  (test_mode),
    .req        (bank_req[2]),
    .write      (wm_we),
    .addr       (access_addr),
    .wdata      (wm_data),
    .rdata      (bank_rdata[2]),
    .bist_en    (bist_en),
    .bist_req   (bist_req[2]),
    .bist_write (bist_write[2]),
    .bist_addr  (bist_addr[23:16]),
    .bist_wdata (bist_wdata[191:128])
  );

  cfe_sram_256x64 u_bank_s3 (
    .clk        (clk),
    .test_mode  (test_mode),
    .req        (bank_req[3]),
    .write      (wm_we),
    .addr       (access_addr),
    .wdata      (wm_data),
    .rdata      (bank_rdata[3]),
    .bist_en    (bist_en),
    .bist_req   (bist_req[3]),
    .bist_write (bist_write[3]),
    .bist_addr  (bist_addr[31:24]),
    .bist_wdata (bist_wdata[255:192])
  );

  always_comb begin
    for (int slot = 0; slot < 4; slot++)
      bist_rdata[64 * slot +: 64] = bank_rdata[slot];
  end

  // SLOT SELECT
  // The slot is constant while a burst is streamed, so it selects the bank
  // directly in the capture cycle.
  logic select_clk;

  cfe_clock_gate u_gate (
    .clk       (clk),
    .enable    (read_stage3),
    .test_mode (test_mode),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    rd_data <= bank_rdata[ctx_slot];
  end

endmodule
