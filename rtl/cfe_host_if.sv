// Host-clock half of the register port handshake.
module cfe_host_if (
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        test_mode,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CORE CROSSING
  output logic        host_req,    // level, synchronized in the core
  output logic        host_write,  // held from the rise of host_req
  output logic [11:0] host_addr,
  output logic [31:0] host_wdata,
  input  logic        core_ack,    // level from the core
  input  logic [31:0] core_rdata   // stable while core_ack is high
);

  // ACKNOWLEDGE SYNCHRONIZER
  // The synchronizer resets to 1, so after host_rst_n no request is passed until the real
  // acknowledge has been sampled low. This keeps an access that the core completed just before
  // the reset from being taken for the answer to the next request.
  logic ack_seen;

  cfe_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (host_clk),
    .rst_n (host_rst_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  // HANDSHAKE
  logic start;
  logic capture;

  assign start = reg_req & ~host_req & ~reg_ack & ~ack_seen;
  assign capture = ack_seen & host_req & ~reg_ack;

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      host_req <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      host_req <= start | (host_req & reg_req);
      reg_ack <= ack_seen & (reg_ack | host_req);
    end
  end

  // REQUEST HOLDING REGISTERS
  logic request_clk;

  cfe_clock_gate u_gate_request (
    .clk       (host_clk),
    .enable    (start),
    .test_mode (test_mode),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    host_write <= reg_write;
    host_addr <= reg_addr;
    host_wdata <= reg_wdata;
  end

  // READ DATA
  logic response_clk;

  cfe_clock_gate u_gate_response (
    .clk       (host_clk),
    .enable    (capture),
    .test_mode (test_mode),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
