// Eight burst banks with the writer port, a two-way read arbiter and the slot select.
module cfe_burst_mem (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [1:0]   ctx_slot,

  // READ PORT
  input  logic         rd_req_search,
  input  logic [7:0]   rd_addr_search,
  output logic         rd_gnt_search,
  output logic         rd_valid_search,
  input  logic         rd_req_whiten,
  input  logic [7:0]   rd_addr_whiten,
  output logic         rd_gnt_whiten,
  output logic         rd_valid_whiten,
  output logic [95:0]  rd_data,

  // WRITE PORT
  input  logic         wr_en_a0,
  input  logic [1:0]   wr_slot_a0,
  input  logic [7:0]   wr_addr_a0,
  input  logic [47:0]  wr_data_a0,
  input  logic         wr_en_a1,
  input  logic [1:0]   wr_slot_a1,
  input  logic [7:0]   wr_addr_a1,
  input  logic [47:0]  wr_data_a1,

  // BIST, bank b = 2 * slot + antenna
  input  logic         bist_en,
  input  logic [7:0]   bist_req,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic [47:0]  bist_wdata,
  output logic [383:0] bist_rdata
);

  // ARBITER
  logic       rd_any;
  logic [7:0] rd_addr;

  assign rd_gnt_whiten = rd_req_whiten;
  assign rd_gnt_search = rd_req_search & ~rd_req_whiten;
  assign rd_any = rd_req_whiten | rd_req_search;
  assign rd_addr = rd_req_whiten ? rd_addr_whiten : rd_addr_search;

  // VALID PIPELINE
  // Stage 1 holds the wrapper input registers, 2 the macro access, 3 the wrapper capture and 4 the
  // select register below.
  logic [1:0] grant_stage1;
  logic [1:0] grant_stage2;
  logic [1:0] grant_stage3;
  logic [1:0] grant_stage4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_stage1 <= 2'b00;
      grant_stage2 <= 2'b00;
      grant_stage3 <= 2'b00;
      grant_stage4 <= 2'b00;
    end else begin
      grant_stage1 <= {rd_gnt_whiten, rd_gnt_search};
      grant_stage2 <= grant_stage1;
      grant_stage3 <= grant_stage2;
      grant_stage4 <= grant_stage3;
    end
  end

  assign rd_valid_search = grant_stage4[0];
  assign rd_valid_whiten = grant_stage4[1];

  // BANK REQUESTS
  // A write never meets a read on one bank because the writer and the sequencer own different
  // slots. The write still takes the bank first so that a stray read cannot corrupt a burst.
  logic [7:0]  bank_write;
  logic [7:0]  bank_req;
  logic [7:0]  bank_addr [8];
  logic [47:0] bank_rdata [8];

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      bank_write[2 * slot] = wr_en_a0 & (wr_slot_a0 == 2'(slot));
      bank_write[2 * slot + 1] = wr_en_a1 & (wr_slot_a1 == 2'(slot));
      bank_req[2 * slot] = bank_write[2 * slot] | (rd_any & (ctx_slot == 2'(slot)));
      bank_req[2 * slot + 1] = bank_write[2 * slot + 1] | (rd_any & (ctx_slot == 2'(slot)));
      bank_addr[2 * slot] = bank_write[2 * slot] ? wr_addr_a0 : rd_addr;
      bank_addr[2 * slot + 1] = bank_write[2 * slot + 1] ? wr_addr_a1 : rd_addr;
    end
  end

  // BANKS
  cfe_sram_256x48 u_bank_a0_s0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .req        (bank_req[0]),
    .write      (bank_write[0]),
    .addr       (bank_addr[0]),
    .wdata      (wr_data_a0),
    .rdata      (bank_rdata[0]),
    .bist_en    (bist_en),
    .bist_req   (bist_req[0]),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  cfe_sram_256x48 u_bank_a1_s0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .req        (bank_req[1]),
    .write      (bank_write[1]),
    .addr       (bank_addr[1]),
    .wdata      (wr_data_a1),
    .rdata      (bank_rdata[1]),
    .bist_en    (bist_en),
    .bist_req   (bist_req[1]),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  cfe_sram_256x48 u_bank_a0_s1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .req        (bank_req[2]),
    .write      (bank_write[2]),
    .addr       (bank_addr[2]),
    .wdata      (wr_data_a0),
    .rdata      (bank_rdata[2]),
    .bist_en    (bist_en),
    .bist_req   (bist_req[2]),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  cfe_sram_256x48 u_bank_a1_s1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .req        (bank_req[3]),
    .write      (bank_write[3]),
    .addr       (bank_addr[3]),
    .wdata      (wr_data_a1),
    .rdata      (bank_rdata[3]),
    .bist_en    (bist_en),
    .bist_req   (bist_req[3]),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  cfe_sram_256x48 u_bank_a0_s2 (
    .clk        (clk),
    .test_mode  (test_mode),
    .req        (bank_req[4]),
    .write      (bank_write[4]),
    .addr       (bank_addr[4]),
    .wdata      (wr_data_a0),
    .rdata      (bank_rdata[4]),
    .bist_en    (bist_en),
    .bist_req   (bist_req[4]),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  cfe_sram_256x48 u_bank_a1_s2 (
    .clk        (clk),
    .test_mode  (test_mode),
    .req        (bank_req[5]),
    .write      (bank_write[5]),
    .addr       (bank_addr[5]),
    .wdata      (wr_data_a1),
    .rdata      (bank_rdata[5]),
    .bist_en    (bist_en),
    .bist_req   (bist_req[5]),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  cfe_sram_256x48 u_bank_a0_s3 (
    .clk        (clk),
    .test_mode  (test_mode),
    .req        (bank_req[6]),
    .write      (bank_write[6]),
    .addr       (bank_addr[6]),
    .wdata      (wr_data_a0),
    .rdata      (bank_rdata[6]),
    .bist_en    (bist_en),
    .bist_req   (bist_req[6]),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  cfe_sram_256x48 u_bank_a1_s3 (
    .clk        (clk),
    .test_mode  (test_mode),
    .req        (bank_req[7]),
    .write      (bank_write[7]),
    .addr       (bank_addr[7]),
    .wdata      (wr_data_a1),
    .rdata      (bank_rdata[7]),
    .bist_en    (bist_en),
    .bist_req   (bist_req[7]),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bist_rdata[48 * bank +: 48] = bank_rdata[bank];
    end
  end

  // SLOT SELECT
  logic select_clk;

  cfe_clock_gate u_gate (
    .clk       (clk),
    .enable    (|grant_stage3),
    .test_mode (test_mode),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    rd_data <= {bank_rdata[{ctx_slot, 1'b0}], bank_rdata[{ctx_slot, 1'b1}]};
  end

endmodule
