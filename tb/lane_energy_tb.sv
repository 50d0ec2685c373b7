// Exhaustive check of the lane's energy step: for every 13-bit input and several running totals,
// add_square(total, x) must equal total plus the 24-bit square of x, modulo 2^31. Run by
// `make lane-energy-test`; it prints PASS or FAIL and ends with a non-zero status on a miss.
// The check calls a function only, so the lane's clock gates need no more than a port list here.
module sg13g2_slgcp_1 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);
  assign GCLK = 1'b0;
endmodule

module lane_energy_tb;
  cfe_lane u_lane ();

  initial begin
    logic [30:0] start;
    logic [30:0] want;
    logic [30:0] got;
    logic [23:0] square;
    int          misses;
    misses = 0;
    for (int k = 0; k < 8; k++) begin
      case (k)
        0: start = 31'd0;
        1: start = 31'h7fff_ffff;
        2: start = 31'h00ff_ffff;
        3: start = 31'h7f00_0000;
        default: start = 31'($urandom);
      endcase
      for (int v = -4096; v < 4096; v++) begin
        square = 24'(v * v);
        want = start + 31'(square);
        got = u_lane.add_square(start, 13'(v));
        if (got !== want) begin
          misses++;
          if (misses <= 4)
            $display("MISS x=%0d total=%h: got %h, want %h", v, start, got, want);
        end
      end
    end
    if (misses == 0) begin
      $display("PASS lane energy: 8 totals x 8192 inputs");
    end else begin
      $display("FAIL lane energy: %0d misses", misses);
      $fatal(1, "lane energy");
    end
    $finish;
  end
endmodule
