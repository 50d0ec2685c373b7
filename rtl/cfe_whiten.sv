// Derotation and 4x4 whitening of the burst into the whitened bank, and derotated samples for the re-estimate.
module cfe_whiten #(
  parameter int STRIDE = 1,      // 2 for one of a pair of units, which take alternate symbols
  parameter int PARITY = 0       // first symbol
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         abort,
  input  logic         pass_start,
  input  logic [1:0]   pass_number,
  input  logic         sweep_start,
  input  logic         read_go,
  input  logic [319:0] white_m_flat,
  input  logic [6:0]   white_shift,
  input  logic [719:0] chan_flat,
  input  logic [5:0]   ctx_hyp,
  output logic         rd_req_whiten,
  output logic [7:0]   rd_addr_whiten,
  input  logic         rd_gnt_whiten,
  input  logic         rd_valid_whiten,
  input  logic [95:0]  rd_data,
  output logic         wm_we,
  output logic [7:0]   wm_addr,
  output logic [63:0]  wm_data,
  output logic         pass_written,
  output logic [7:0]   wm_progress,
  output logic         sweep_valid,
  output logic [7:0]   sweep_symbol,
  output logic [103:0] sweep_y_flat,
  input  logic         cov_load,
  input  logic         cov_multiply,
  input  logic [25:0]  cov_pair_first,
  input  logic [25:0]  cov_pair_second,
  input  logic [25:0]  cov_power,
  input  logic [25:0]  cov_cross_left,
  input  logic [25:0]  cov_cross_third,
  input  logic         cov_cross_negate,
  input  logic         cov_sum,
  input  logic         cov_sum_first,
  input  logic [127:0] cov_bases,
  output logic [127:0] cov_sums
);

  localparam int ACC_BITS = 38;
  localparam logic [7:0] FIRST_SYMBOL = 8'(PARITY);
  localparam logic [7:0] PASS_LAST = 8'(156 - STRIDE + PARITY);
  localparam logic [7:0] SWEEP_LAST = 8'(152 - STRIDE + PARITY);
  localparam logic [7:0] TAP_ADDRESS = 8'(156 + PARITY);
  localparam logic [7:0] PASS_WORDS = 8'd161;
  localparam logic [2:0] TAP_BEATS = 3'((5 - PARITY + STRIDE - 1) / STRIDE);   // taps PARITY, PARITY + STRIDE, ...
  localparam logic [7:0] OWN_WORDS = 8'(156 / STRIDE + TAP_BEATS);
  localparam logic [5:0] TAP_STEPS = 6'(8 * TAP_BEATS + 3);     // beats of 8 loads, then 3 cycles to drain
  localparam logic       LEADS = (PARITY == 0);                  // starts its reads without read_go

  // Start of a sum cycle
  localparam logic [1:0] BASE_HIGH = 2'd0;       // half >> 12, first high part of a tap
  localparam logic [1:0] BASE_ACC = 2'd1;        // running sum
  localparam logic [1:0] BASE_SHIFT = 2'd2;      // high-part sum << 12, low half bits below
  localparam logic [1:0] BASE_HALF = 2'd3;       // half, first product of a symbol

  // PASS AND SWEEP CONTROL
  logic       active;
  logic       pass_mode;
  logic       tap_active;
  logic [5:0] tap_step;
  logic       read_active;
  logic [7:0] read_symbol;
  logic [1:0] since_grant;
  logic [3:0] return_pipe;
  logic       sample_gate;     // copy of data_return for the sample select only
  logic       granted;
  logic       data_return;
  logic       stage1;
  logic       stage2;
  logic       stage3;
  logic [7:0] last_symbol;

  assign last_symbol = pass_mode ? PASS_LAST : SWEEP_LAST;
  assign rd_req_whiten = read_active && (since_grant == 2'd0);
  assign rd_addr_whiten = read_symbol;
  assign granted = rd_req_whiten && rd_gnt_whiten;
  assign data_return = return_pipe[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      pass_mode <= 1'b0;
      tap_active <= 1'b0;
      tap_step <= 6'd0;
      read_active <= 1'b0;
      read_symbol <= 8'd0;
      since_grant <= 2'd0;
      return_pipe <= 4'd0;
      sample_gate <= 1'b0;
      stage1 <= 1'b0;
      stage2 <= 1'b0;
      stage3 <= 1'b0;
    end else begin
      // Returns are timed from the grant, which keeps rd_valid_whiten off the
      // derotation select. Reads granted before an abort return unseen.
      return_pipe <= abort ? 4'd0 : {return_pipe[2:0], granted};
      sample_gate <= (since_grant == 2'd3) && !abort;

      if (abort) begin
        active <= 1'b0;
        tap_active <= 1'b0;
        read_active <= 1'b0;
        since_grant <= 2'd0;
        stage1 <= 1'b0;
        stage2 <= 1'b0;
        stage3 <= 1'b0;
      end else begin
        if (pass_start) begin
          active <= 1'b1;
          pass_mode <= 1'b1;
          tap_active <= 1'b1;
          tap_step <= 6'd0;
          read_symbol <= FIRST_SYMBOL;
        end else if (sweep_start) begin
          active <= 1'b1;
          pass_mode <= 1'b0;
          read_active <= LEADS;
          read_symbol <= FIRST_SYMBOL;
        end

        // TAP BEATS
        if (tap_active && !pass_start) begin
          tap_step <= tap_step + 6'd1;
          if (tap_step == TAP_STEPS - 6'd1) begin
            tap_active <= 1'b0;
            read_active <= LEADS;
          end
        end

        // SYMBOL READS
        // One read every four cycles, matching one derotated branch per cycle. The
        // second unit of a pair starts on read_go, two cycles after the first unit's
        // first read, so that the two units' reads and writes alternate.
        if (!LEADS && read_go)
          read_active <= 1'b1;

        if (granted) begin
          since_grant <= 2'd1;
          read_symbol <= read_symbol + 8'(STRIDE);
          if (read_symbol == last_symbol)
            read_active <= 1'b0;
        end else if (since_grant != 2'd0) begin
          since_grant <= since_grant + 2'd1;
        end

        // SYMBOL PIPELINE
        stage1 <= data_return;
        stage2 <= stage1;
        stage3 <= stage2;

        if (pass_written)
          active <= 1'b0;
        if (!pass_mode && sweep_valid && sweep_symbol == SWEEP_LAST)
          active <= 1'b0;
      end
    end
  end

  // CLOCK GATES
  // Every register group below has its own gate, so that none needs a hold
  // mux. The phasor runs on the unit gate while a pass or sweep is active.
  logic unit_enable;
  logic unit_clk;
  logic config_enable;
  logic config_clk;
  logic phase_enable;
  logic phase_clk;

  assign unit_enable = active || pass_start || sweep_start;

  cfe_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .test_mode (test_mode),
    .gated_clk (unit_clk)
  );

  cfe_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_enable),
    .test_mode (test_mode),
    .gated_clk (config_clk)
  );

  cfe_clock_gate u_phase_gate (
    .clk       (clk),
    .enable    (phase_enable),
    .test_mode (test_mode),
    .gated_clk (phase_clk)
  );

  // OUTPUT SHIFT
  // The shift is signed and taps use it plus 4. A negative shift is a left
  // shift without rounding. The rounders shift the sum, padded with 8 zero
  // bits, right by the shift plus 8, which covers both directions. Shifts
  // beyond -8 or 37 give the same outputs as those limits, so they are
  // clamped.
  logic signed [7:0] tap_total;
  logic signed [7:0] symbol_total;
  logic [5:0] tap_shift;
  logic [5:0] symbol_shift;
  logic [5:0] out_shift;
  logic       use_symbol_shift;
  logic signed [ACC_BITS-1:0] round_bias;   // half of the output step
  logic signed [7:0] phase_step;      // units of 4

  function automatic logic [5:0] padded_shift(input logic signed [7:0] total);
    if (total < -8'sd8)
      padded_shift = 6'd0;
    else if (total > 8'sd37)
      padded_shift = 6'd45;
    else
      padded_shift = 6'(total + 8'sd8);
  endfunction

  function automatic logic signed [ACC_BITS-1:0] half_of(input logic [5:0] shift);
    if (shift > 6'd8)
      half_of = ACC_BITS'(1) <<< (shift - 6'd9);
    else
      half_of = '0;
  endfunction

  assign symbol_total = 8'($signed(white_shift));
  assign tap_total = symbol_total + 8'sd4;
  assign tap_shift = padded_shift(tap_total);
  assign symbol_shift = padded_shift(symbol_total);
  assign use_symbol_shift = tap_active && (tap_step == TAP_STEPS - 6'd1);

  assign config_enable = pass_start || sweep_start || use_symbol_shift;

  logic signed [7:0] phase_step_next;

  // The step of (ctx_hyp - 32) * 12 is a multiple of 4, so it is held in units
  // of 4 and the symbol phase, which moves by twice the step, in units of 8.
  assign phase_step_next = config_enable ? 8'($signed(7'(ctx_hyp) - 7'sd32) * 8'sd3) : phase_step;

  always_ff @(posedge config_clk) begin
    out_shift <= pass_start ? tap_shift : symbol_shift;
    phase_step <= phase_step_next;
  end

  assign round_bias = half_of(out_shift);

  // PHASOR
  // A read granted in cycle t returns in t+4, and phases p0, p1, p0, p1 of the
  // symbol must meet branches 0 to 3 from then on. A phase reaches the digit
  // registers five cycles after it is loaded, so every phase is loaded one
  // cycle ahead, from the next values of since_grant and symbol_phase. This is
  // exact because the whitening read is never refused.
  logic [12:0] symbol_phase;     // units of 8
  logic [12:0] symbol_phase_next;
  logic [13:0] load_quarters;
  logic [1:0]  since_grant_next;
  logic [15:0] load_phase;

  always_comb begin
    since_grant_next = since_grant;
    if (abort)
      since_grant_next = 2'd0;
    else if (granted)
      since_grant_next = 2'd1;
    else if (since_grant != 2'd0)
      since_grant_next = since_grant + 2'd1;
  end

  assign phase_enable = pass_start || sweep_start || (since_grant == 2'd3);
  assign symbol_phase_next = !phase_enable ? symbol_phase
                           : (pass_start || sweep_start) ? ((PARITY != 0) ? 13'(phase_step_next) : 13'd0)
                           : (STRIDE == 2) ? symbol_phase + 13'(phase_step) + 13'(phase_step)
                           : symbol_phase + 13'(phase_step);
  assign load_quarters = since_grant_next[0] ? {symbol_phase_next, 1'b0} + 14'(phase_step_next)
                                             : {symbol_phase_next, 1'b0};
  assign load_phase = {load_quarters, 2'b00};

  always_ff @(posedge phase_clk) begin
    symbol_phase <= symbol_phase_next;
  end

  // The phase is loaded every cycle, so the lookup of cfe_phasor is built
  // here without its accumulator. The quadrant signs are applied to the
  // digits instead of the values: negating every digit of a recoded value
  // gives the same products as recoding its negation. The table address
  // waits one more cycle in place of the phasor's value register.
  logic [15:0] phase;
  logic [9:0]  table_index;
  logic [7:0]  offset;
  logic        past_octant;
  logic [1:0][1:0] address_quadrant;   // packed, so netlist bit names follow the stages
  logic [1:0]      address_swap;
  logic [1:0][7:0] octant_address;
  logic [14:0] sin_entry;
  logic [14:0] cos_entry;
  logic [14:0] sin_magnitude;
  logic [14:0] cos_magnitude;
  logic [1:0]  magnitude_quadrant;
  logic        magnitude_swap;
  logic [15:0] cos_positive;
  logic [15:0] sin_positive;
  logic        cos_negative;
  logic        sin_negative;

  assign table_index = phase[15:6] + 10'(phase[5]);
  assign offset = table_index[7:0];
  assign past_octant = offset[7] && (offset[6:0] != 7'd0);

  always_ff @(posedge unit_clk) begin
    phase <= load_phase;
    address_quadrant[0] <= table_index[9:8];
    address_swap[0] <= past_octant ^ table_index[8];
    octant_address[0] <= past_octant ? 8'd0 - offset : offset;
    address_quadrant[1] <= address_quadrant[0];
    address_swap[1] <= address_swap[0];
    octant_address[1] <= octant_address[0];
  end

  cfe_sine_table u_table (
    .address   (octant_address[1]),
    .sin_value (sin_entry),
    .cos_value (cos_entry)
  );

  always_ff @(posedge unit_clk) begin
    sin_magnitude <= sin_entry;
    cos_magnitude <= cos_entry;
    magnitude_quadrant <= address_quadrant[1];
    magnitude_swap <= address_swap[1];
  end

  assign cos_positive = {1'b0, magnitude_swap ? sin_magnitude : cos_magnitude};
  assign sin_positive = {1'b0, magnitude_swap ? cos_magnitude : sin_magnitude};
  assign cos_negative = magnitude_quadrant[0] ^ magnitude_quadrant[1];
  assign sin_negative = magnitude_quadrant[1];

  // BOOTH PRODUCTS
  // The right operand is recoded in radix-4 digits and every digit selects
  // 0, a or 2a. A product is negated by negating every digit, which keeps
  // subtractions out of the adder trees.
  function automatic logic [2:0] booth_digit(input logic [2:0] window, input logic negate);
    logic one;
    logic two;
    one = window[0] ^ window[1];
    two = (window == 3'b011) || (window == 3'b100);
    booth_digit = {window[2] ^ negate, two, one};
  endfunction

  // PHASOR DIGITS
  // The sin digits of the imaginary part are negated, so they differ from
  // those of the real part in the sign only.
  typedef logic [7:0][2:0] phase_digits_t;

  function automatic phase_digits_t recode_phase(input logic signed [15:0] value, input logic negate);
    logic [16:0] window;
    window = {value, 1'b0};
    for (int i = 0; i < 8; i++)
      recode_phase[i] = booth_digit(window[2 * i +: 3], negate);
  endfunction

  phase_digits_t cos_digits;
  phase_digits_t sin_digits;
  phase_digits_t sin_recoded;
  logic [7:0]    sin_negated;

  assign sin_recoded = recode_phase(sin_positive, sin_negative);

  always_ff @(posedge unit_clk) begin
    cos_digits <= recode_phase(cos_positive, cos_negative);
    sin_digits <= sin_recoded;
    for (int i = 0; i < 8; i++)
      sin_negated[i] <= !sin_recoded[i][2];
  end

  // CARRY-SAVE TREES
  // Full-adder levels take the rows of a product down to two. Carries out of
  // the top bit are dropped, as in the two's complement sum.
  function automatic logic [1:0][29:0] reduce_rows(input logic [8:0][29:0] rows, input int count);
    logic [29:0] x;
    logic [29:0] y;
    logic [29:0] z;
    int next;
    while (count > 2) begin
      next = 0;
      for (int i = 0; i + 2 < count; i += 3) begin
        x = rows[i];
        y = rows[i + 1];
        z = rows[i + 2];
        rows[next] = x ^ y ^ z;
        rows[next + 1] = ((x & y) | (x & z) | (y & z)) << 1;
        next += 2;
      end
      for (int i = count - count % 3; i < count; i++) begin
        rows[next] = rows[i];
        next++;
      end
      count = next;
    end
    reduce_rows = {rows[1], rows[0]};
  endfunction

  // A row is a signed multiple of a with its top bit inverted in place of
  // the sign extension, which adds a power of two to the row. The sum of
  // those offsets is taken back by a constant in the last row, which also
  // holds the +1 of every negated row.
  localparam logic [29:0] FILTER_SIGNS = 30'h0AAB0000;     // -(2^16 + 2^18 + ... + 2^28), 29 bits
  localparam logic [29:0] WIDE_SIGNS = 30'h15560000;       // -(2^17 + 2^19 + ... + 2^29)
  localparam logic [29:0] COMMON_BIAS = 30'h0AAAC000;      // 2^29 - (2^14 + 2^16 + ... + 2^28)

  // Unit C, 16 x 13 bits
  function automatic logic signed [28:0] filter_product(input logic signed [15:0] a, input logic signed [12:0] b,
                                                       input logic negate);
    logic [14:0]      window;
    logic [2:0]       digit;
    logic [16:0]      part;
    logic [8:0][29:0] rows;
    logic [1:0][29:0] reduced;
    window = {b[12], b, 1'b0};
    rows = '0;
    rows[7] = FILTER_SIGNS;
    for (int i = 0; i < 7; i++) begin
      digit = booth_digit(window[2 * i +: 3], negate);
      part = digit[0] ? 17'(a) : (digit[1] ? 17'(a) << 1 : 17'd0);
      part = part ^ {17{digit[2]}};
      rows[i] = 30'({!part[16], part[15:0]}) << (2 * i);
      rows[7][2 * i] = digit[2];
    end
    reduced = reduce_rows(rows, 8);
    filter_product = 29'(reduced[0] + reduced[1]);
  endfunction

  // COMPLEX PRODUCTS
  // Units A and B form m v from three real products: common = m_re (v_re +
  // v_im), re = common - v_im (m_re + m_im) and im = common + v_re (m_im -
  // m_re). The filter sums are formed ahead of the operand registers. The
  // sample sum is formed in the product cycle, so the common product recodes
  // m_re instead, and it is registered in carry-save form to keep the two
  // adders off one path.
  function automatic logic signed [29:0] wide_product(input logic signed [16:0] a, input logic signed [12:0] b,
                                                     input logic negate);
    logic [14:0]      window;
    logic [2:0]       digit;
    logic [17:0]      part;
    logic [8:0][29:0] rows;
    logic [1:0][29:0] reduced;
    window = {b[12], b, 1'b0};
    rows = '0;
    rows[7] = WIDE_SIGNS;
    for (int i = 0; i < 7; i++) begin
      digit = booth_digit(window[2 * i +: 3], negate);
      part = digit[0] ? 18'(a) : (digit[1] ? 18'(a) << 1 : 18'd0);
      part = part ^ {18{digit[2]}};
      rows[i] = 30'({!part[17], part[16:0]}) << (2 * i);
      rows[7][2 * i] = digit[2];
    end
    reduced = reduce_rows(rows, 8);
    wide_product = reduced[0] + reduced[1];
  endfunction

  // Every row of the common product is positive, and COMMON_BIAS makes the
  // two outputs add up to the product plus 2^29 with no carry out of bit 29.
  // The +1 of the last digit has the weight of the lowest bias bit, so the
  // two are added in place.
  function automatic logic [1:0][29:0] common_product(input logic signed [15:0] m, input logic signed [13:0] x);
    logic [16:0]      window;
    logic [2:0]       digit;
    logic [14:0]      part;
    logic [8:0][29:0] rows;
    window = {m, 1'b0};
    rows[8] = COMMON_BIAS;
    for (int i = 0; i < 8; i++) begin
      digit = booth_digit(window[2 * i +: 3], 1'b0);
      part = digit[0] ? 15'(x) : (digit[1] ? 15'(x) << 1 : 15'd0);
      part = part ^ {15{digit[2]}};
      rows[i] = 30'({!part[14], part[13:0]}) << (2 * i);
      if (i < 7)
        rows[8][2 * i] = digit[2];
      else
        rows[8][16:14] = {digit[2], !digit[2], !digit[2]};
    end
    common_product = reduce_rows(rows, 9);
  endfunction

  // DEROTATION
  // Branch 0 is taken straight from the returned word so that the last branch
  // is derotated three cycles later and the read-to-write loop fits 10 cycles.
  // The other three wait in a word that shifts by one sample per cycle. The
  // derotation has no pipeline register for the same reason.
  logic [71:0] held_word;
  logic [1:0]  derot_branch;
  logic        derot_active;
  logic signed [12:0] new_re;
  logic signed [12:0] new_im;
  logic [3:0][12:0]   held_re;
  logic [3:0][12:0]   held_im;

  assign derot_active = data_return || stage1 || stage2 || stage3;

  always_comb begin
    derot_branch = 2'd0;
    if (stage1)
      derot_branch = 2'd1;
    else if (stage2)
      derot_branch = 2'd2;
    else if (stage3)
      derot_branch = 2'd3;
  end

  // The derotation is a module of its own so that synthesis maps it apart
  // from the rest of the unit, and changes elsewhere leave its timing alone.
  cfe_whiten_derotate u_derotate (
    .returned    (rd_data[95:72]),
    .sample_gate (sample_gate),
    .held        (held_word[71:48]),
    .cos_digits  (cos_digits),
    .sin_digits  (sin_digits),
    .sin_negated (sin_negated),
    .new_re      (new_re),
    .new_im      (new_im)
  );

  logic word_clk;

  cfe_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (derot_active || abort),
    .test_mode (test_mode),
    .gated_clk (word_clk)
  );

  // The word is empty whenever a read returns, so the sample select is an
  // OR. It shifts out to zero after branch 3, and an abort clears it. The
  // load is selected by the stage flags to keep data_return lightly loaded.
  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n)
      held_word <= '0;
    else if (abort)
      held_word <= '0;
    else if (stage1 || stage2 || stage3)
      held_word <= {held_word[47:0], 24'd0};
    else
      held_word <= rd_data[71:0];
  end

  always_ff @(posedge clk) begin
    if (rst_n)
      assert (sample_gate == data_return)
        else $error("sample select out of step with the returned read");
    if (rst_n && data_return)
      assert (held_word[71:48] == 24'd0)
        else $error("burst read returned before the previous symbol left the derotator");
  end

  for (genvar k = 0; k < 4; k++) begin : gen_held
    logic held_clk;
    logic [12:0] value_re;
    logic [12:0] value_im;

    cfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (derot_active && derot_branch == 2'(k)),
      .test_mode (test_mode),
      .gated_clk (held_clk)
    );

    always_ff @(posedge held_clk) begin
      value_re <= new_re;
      value_im <= new_im;
    end

    assign held_re[k] = value_re;
    assign held_im[k] = value_im;
  end

  // WHITENING FILTER ENTRIES
  logic signed [15:0] m_re [4][4];
  logic signed [15:0] m_im [4][4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        m_re[i][j] = '0;
        m_im[i][j] = '0;
        if (j <= i) begin
          m_re[i][j] = white_m_flat[32 * (i * (i + 1) / 2 + j) + 16 +: 16];
          m_im[i][j] = white_m_flat[32 * (i * (i + 1) / 2 + j) +: 16];
        end
      end
    end
  end

  // TAP COLUMN
  // A channel entry is split into a signed high part (bits 17:12) and an
  // unsigned low part (bits 11:0), so that the multipliers stay 16 x 13 bits.
  // The high part is summed first and shifted up 12 bits before the low part.
  logic [2:0]  tap_number;
  logic [2:0]  tap_load;
  logic [17:0] column_re [4];
  logic [17:0] column_im [4];
  logic signed [12:0] high_re [4];
  logic signed [12:0] high_im [4];
  logic signed [12:0] low_re [4];
  logic signed [12:0] low_im [4];

  assign tap_number = 3'(STRIDE * tap_step[5:3] + PARITY);
  assign tap_load = tap_step[2:0];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      column_re[b] = '0;
      column_im[b] = '0;
      for (int l = 0; l < 5; l++) begin
        column_re[b] |= chan_flat[36 * (5 * b + l) + 18 +: 18] & {18{tap_number == 3'(l)}};
        column_im[b] |= chan_flat[36 * (5 * b + l) +: 18] & {18{tap_number == 3'(l)}};
      end
      high_re[b] = 13'($signed(column_re[b][17:12]));
      high_im[b] = 13'($signed(column_im[b][17:12]));
      low_re[b] = {1'b0, column_re[b][11:0]};
      low_im[b] = {1'b0, column_im[b][11:0]};
    end
  end

  // OPERAND SCHEDULE
  // Unit A sums row 3, unit B row 0 and then row 2, and unit C, with two
  // multipliers, the real and then the imaginary part of row 1. A symbol takes
  // four loads and a tap beat eight (high parts, then low parts). Outside the
  // passes, cov_load takes the operands of u_cov instead.
  logic tap_loading;
  logic symbol_loading;
  logic load;

  logic signed [15:0] a_next_m_re;
  logic signed [15:0] a_next_m_im;
  logic signed [12:0] a_next_v_re;
  logic signed [12:0] a_next_v_im;
  logic [1:0]         a_next_base;
  logic               a_next_final;

  logic signed [15:0] b_next_m_re;
  logic signed [15:0] b_next_m_im;
  logic signed [12:0] b_next_v_re;
  logic signed [12:0] b_next_v_im;
  logic [1:0]         b_next_base;
  logic               b_next_final;
  logic               b_next_row2;

  logic signed [15:0] c_next_m_first;
  logic signed [15:0] c_next_m_second;
  logic               c_next_negate;
  logic signed [12:0] c_next_v_first;
  logic signed [12:0] c_next_v_second;
  logic [1:0]         c_next_base;
  logic               c_next_final;
  logic               c_next_imag;

  logic signed [12:0] c_source_re;
  logic signed [12:0] c_source_im;
  logic [1:0]         c_column;
  logic               c_high;

  // The derotated value arrives late, so it enters every operand through the
  // last mux only. The other sources are selected in the blocks below.
  logic signed [12:0] a_early_v_re;
  logic signed [12:0] a_early_v_im;
  logic signed [12:0] b_early_v_re;
  logic signed [12:0] b_early_v_im;
  logic signed [12:0] c_early_v_first;
  logic signed [12:0] c_early_v_second;
  logic               a_take_new;
  logic               b_take_new;
  logic               c_take_new;

  assign a_take_new = symbol_loading;
  assign b_take_new = symbol_loading && (derot_branch == 2'd0);
  assign c_take_new = symbol_loading && !derot_branch[1];
  assign a_next_v_re = a_take_new ? new_re : a_early_v_re;
  assign a_next_v_im = a_take_new ? new_im : a_early_v_im;
  assign b_next_v_re = b_take_new ? new_re : b_early_v_re;
  assign b_next_v_im = b_take_new ? new_im : b_early_v_im;
  assign c_next_v_first = c_take_new ? new_re : c_early_v_first;
  assign c_next_v_second = c_take_new ? new_im : c_early_v_second;

  assign tap_loading = tap_active && (tap_step < TAP_STEPS - 6'd3);
  assign symbol_loading = pass_mode && derot_active;
  assign load = tap_loading || symbol_loading;

  always_comb begin
    // unit A, row 3
    a_next_final = 1'b0;
    if (tap_loading) begin
      a_next_m_re = m_re[3][tap_load[1:0]];
      a_next_m_im = m_im[3][tap_load[1:0]];
      a_early_v_re = tap_load[2] ? low_re[tap_load[1:0]] : high_re[tap_load[1:0]];
      a_early_v_im = tap_load[2] ? low_im[tap_load[1:0]] : high_im[tap_load[1:0]];
      a_next_base = BASE_ACC;
      if (tap_load == 3'd0)
        a_next_base = BASE_HIGH;
      if (tap_load == 3'd4)
        a_next_base = BASE_SHIFT;
      a_next_final = (tap_load == 3'd7);
    end else begin
      a_next_m_re = m_re[3][derot_branch];
      a_next_m_im = m_im[3][derot_branch];
      a_early_v_re = cov_pair_first[12:0];
      a_early_v_im = cov_pair_first[25:13];
      a_next_base = (derot_branch == 2'd0) ? BASE_HALF : BASE_ACC;
      a_next_final = (derot_branch == 2'd3);
    end
    if (cov_load) begin
      a_next_m_re = 16'($signed(cov_pair_second[25:13]));
      a_next_m_im = 16'($signed(cov_pair_second[12:0]));
    end
  end

  always_comb begin
    // unit B, row 0 then row 2
    b_next_base = BASE_ACC;
    b_next_final = 1'b0;
    b_next_row2 = 1'b1;
    if (tap_loading) begin
      case (tap_load)
        3'd0, 3'd1: begin
          b_next_m_re = m_re[0][0];
          b_next_m_im = m_im[0][0];
        end
        3'd2, 3'd5: begin
          b_next_m_re = m_re[2][0];
          b_next_m_im = m_im[2][0];
        end
        3'd3, 3'd6: begin
          b_next_m_re = m_re[2][1];
          b_next_m_im = m_im[2][1];
        end
        default: begin
          b_next_m_re = m_re[2][2];
          b_next_m_im = m_im[2][2];
        end
      endcase
      case (tap_load)
        3'd0: begin
          b_early_v_re = high_re[0];
          b_early_v_im = high_im[0];
          b_next_base = BASE_HIGH;
        end
        3'd1: begin
          b_early_v_re = low_re[0];
          b_early_v_im = low_im[0];
          b_next_base = BASE_SHIFT;
          b_next_final = 1'b1;
          b_next_row2 = 1'b0;
        end
        3'd2: begin
          b_early_v_re = high_re[0];
          b_early_v_im = high_im[0];
          b_next_base = BASE_HIGH;
        end
        3'd3: begin
          b_early_v_re = high_re[1];
          b_early_v_im = high_im[1];
        end
        3'd4: begin
          b_early_v_re = high_re[2];
          b_early_v_im = high_im[2];
        end
        3'd5: begin
          b_early_v_re = low_re[0];
          b_early_v_im = low_im[0];
          b_next_base = BASE_SHIFT;
        end
        3'd6: begin
          b_early_v_re = low_re[1];
          b_early_v_im = low_im[1];
        end
        default: begin
          b_early_v_re = low_re[2];
          b_early_v_im = low_im[2];
          b_next_final = 1'b1;
        end
      endcase
    end else begin
      case (derot_branch)
        2'd0: begin
          b_next_m_re = m_re[0][0];
          b_next_m_im = m_im[0][0];
          b_early_v_re = '0;
          b_early_v_im = '0;
          b_next_base = BASE_HALF;
          b_next_final = 1'b1;
          b_next_row2 = 1'b0;
        end
        2'd1: begin
          b_next_m_re = m_re[2][0];
          b_next_m_im = m_im[2][0];
          b_early_v_re = held_re[0];
          b_early_v_im = held_im[0];
          b_next_base = BASE_HALF;
        end
        2'd2: begin
          b_next_m_re = m_re[2][1];
          b_next_m_im = m_im[2][1];
          b_early_v_re = held_re[1];
          b_early_v_im = held_im[1];
        end
        default: begin
          b_next_m_re = m_re[2][2];
          b_next_m_im = m_im[2][2];
          b_early_v_re = held_re[2];
          b_early_v_im = held_im[2];
          b_next_final = 1'b1;
        end
      endcase
    end
    if (cov_load) begin
      b_next_m_re = 16'($signed(cov_power[25:13]));
      b_next_m_im = 16'($signed(cov_power[12:0]));
      b_early_v_re = cov_power[12:0];
      b_early_v_im = cov_power[25:13];
    end
  end

  always_comb begin
    // unit C, row 1: real part is m_re v_re - m_im v_im, imaginary part m_re v_im + m_im v_re
    c_next_base = BASE_ACC;
    c_next_final = 1'b0;
    c_source_re = '0;
    c_source_im = '0;
    if (tap_loading) begin
      c_column = {1'b0, tap_load[0]};
      c_high = !tap_load[1];
      c_next_imag = tap_load[2];
      c_source_re = c_high ? high_re[c_column] : low_re[c_column];
      c_source_im = c_high ? high_im[c_column] : low_im[c_column];
      if (tap_load[1:0] == 2'd0)
        c_next_base = BASE_HIGH;
      if (tap_load[1:0] == 2'd2)
        c_next_base = BASE_SHIFT;
      c_next_final = (tap_load[1:0] == 2'd3);
    end else begin
      c_column = {1'b0, derot_branch[0]};
      c_high = 1'b0;
      c_next_imag = derot_branch[1];
      if (derot_branch[1]) begin
        c_source_re = held_re[c_column];
        c_source_im = held_im[c_column];
      end
      c_next_base = derot_branch[0] ? BASE_ACC : BASE_HALF;
      c_next_final = derot_branch[0];
    end
    c_next_m_first = (m_re[1][0] & {16{!c_column[0]}}) | (m_re[1][1] & {16{c_column[0]}});
    c_next_m_second = (m_im[1][0] & {16{!c_column[0]}}) | (m_im[1][1] & {16{c_column[0]}});
    c_next_negate = !c_next_imag;
    if (c_next_imag) begin
      c_early_v_first = c_source_im;
      c_early_v_second = c_source_re;
    end else begin
      c_early_v_first = c_source_re;
      c_early_v_second = c_source_im;
    end
    if (cov_load) begin
      c_next_m_first = 16'($signed(cov_cross_left[25:13]));
      c_next_m_second = 16'($signed(cov_cross_left[12:0]));
      c_next_negate = cov_cross_negate;
      c_early_v_first = cov_cross_third[25:13];
      c_early_v_second = cov_cross_third[12:0];
    end
  end

  // OPERAND REGISTERS
  logic signed [15:0] a_m_re;
  logic signed [16:0] a_m_sum;
  logic signed [16:0] a_m_difference;
  logic signed [12:0] a_v_re;
  logic signed [12:0] a_v_im;
  logic signed [15:0] b_m_re;
  logic signed [16:0] b_m_sum;
  logic signed [16:0] b_m_difference;
  logic signed [12:0] b_v_re;
  logic signed [12:0] b_v_im;
  logic signed [15:0] c_m_first;
  logic signed [15:0] c_m_second;
  logic               c_negate;
  logic signed [12:0] c_v_first;
  logic signed [12:0] c_v_second;

  logic operand_clk;

  cfe_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (load || cov_load),
    .test_mode (test_mode),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    a_m_re <= a_next_m_re;
    a_m_sum <= 17'(a_next_m_re) + 17'(a_next_m_im);
    a_m_difference <= 17'(a_next_m_im) - 17'(a_next_m_re);
    a_v_re <= a_next_v_re;
    a_v_im <= a_next_v_im;
    b_m_re <= b_next_m_re;
    b_m_sum <= 17'(b_next_m_re) + 17'(b_next_m_im);
    b_m_difference <= 17'(b_next_m_im) - 17'(b_next_m_re);
    b_v_re <= b_next_v_re;
    b_v_im <= b_next_v_im;
    c_m_first <= c_next_m_first;
    c_m_second <= c_next_m_second;
    c_negate <= c_next_negate;
    c_v_first <= c_next_v_first;
    c_v_second <= c_next_v_second;
  end

  // MAC CONTROL
  // A load is followed by a product cycle and then a sum cycle. Every sum
  // cycle adds the products to a single start, because the rounding half is
  // folded into the start of each sum. A symbol sum starts from the half. A
  // tap sum starts from the half shifted down 12 bits, and its low 12 bits
  // fill the zero bits left by the shift of the high-part sum. A finished sum
  // stays in its register for one cycle, in which it is rounded.
  logic       product_valid;
  logic       sum_valid;
  logic [1:0] a_product_base;
  logic [1:0] b_product_base;
  logic [1:0] c_product_base;
  logic       a_product_final;
  logic       b_product_final;
  logic       c_product_final;
  logic       b_product_row2;
  logic       c_product_imag;
  logic [1:0] a_sum_base;
  logic [1:0] b_sum_base;
  logic [1:0] c_sum_base;
  logic       a_round;
  logic       b_round;
  logic       c_round;
  logic       b_round_row2;
  logic       c_round_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      a_product_base <= BASE_HIGH;
      b_product_base <= BASE_HIGH;
      c_product_base <= BASE_HIGH;
      a_product_final <= 1'b0;
      b_product_final <= 1'b0;
      c_product_final <= 1'b0;
      b_product_row2 <= 1'b0;
      c_product_imag <= 1'b0;
      a_sum_base <= BASE_HIGH;
      b_sum_base <= BASE_HIGH;
      c_sum_base <= BASE_HIGH;
      a_round <= 1'b0;
      b_round <= 1'b0;
      c_round <= 1'b0;
      b_round_row2 <= 1'b0;
      c_round_imag <= 1'b0;
    end else if (abort) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      a_product_final <= 1'b0;
      b_product_final <= 1'b0;
      c_product_final <= 1'b0;
      a_round <= 1'b0;
      b_round <= 1'b0;
      c_round <= 1'b0;
    end else begin
      product_valid <= load;
      sum_valid <= product_valid;
      if (load) begin
        a_product_base <= a_next_base;
        b_product_base <= b_next_base;
        c_product_base <= c_next_base;
        b_product_row2 <= b_next_row2;
        c_product_imag <= c_next_imag;
      end
      a_product_final <= load && a_next_final;
      b_product_final <= load && b_next_final;
      c_product_final <= load && c_next_final;
      if (product_valid) begin
        a_sum_base <= a_product_base;
        b_sum_base <= b_product_base;
        c_sum_base <= c_product_base;
        b_round_row2 <= b_product_row2;
        c_round_imag <= c_product_imag;
      end else if (cov_multiply) begin
        a_sum_base <= BASE_ACC;
        b_sum_base <= BASE_ACC;
        c_sum_base <= BASE_ACC;
      end
      a_round <= a_product_final;
      b_round <= b_product_final;
      c_round <= c_product_final;
    end
  end

  // PRODUCTS
  // The products of a part are added in the sum cycle.
  logic [1:0][29:0]   a_common;     // carry-save, plus 2^29
  logic signed [29:0] a_re_other;
  logic signed [29:0] a_im_other;
  logic [1:0][29:0]   b_common;
  logic signed [29:0] b_re_other;
  logic signed [29:0] b_im_other;
  logic signed [28:0] c_first;
  logic signed [28:0] c_second;
  logic product_clk;

  cfe_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (product_valid || cov_multiply),
    .test_mode (test_mode),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    a_common <= common_product(a_m_re, 14'(a_v_re) + 14'(a_v_im));
    a_re_other <= wide_product(a_m_sum, a_v_im, 1'b1);
    a_im_other <= wide_product(a_m_difference, a_v_re, 1'b0);
    b_common <= common_product(b_m_re, 14'(b_v_re) + 14'(b_v_im));
    b_re_other <= wide_product(b_m_sum, b_v_im, 1'b1);
    b_im_other <= wide_product(b_m_difference, b_v_re, 1'b0);
    c_first <= filter_product(c_m_first, c_v_first, 1'b0);
    c_second <= filter_product(c_m_second, c_v_second, c_negate);
  end

  always_ff @(posedge clk) begin
    if (rst_n && cov_load)
      assert (!load)
        else $error("covariance operands loaded during a pass");
  end

  // SUMS
  logic signed [ACC_BITS-1:0] a_acc_re;
  logic signed [ACC_BITS-1:0] a_acc_im;
  logic signed [ACC_BITS-1:0] b_acc_re;
  logic signed [ACC_BITS-1:0] b_acc_im;
  logic signed [ACC_BITS-1:0] c_acc;
  logic signed [ACC_BITS-1:0] a_sum_re;
  logic signed [ACC_BITS-1:0] a_sum_im;
  logic signed [ACC_BITS-1:0] b_sum_re;
  logic signed [ACC_BITS-1:0] b_sum_im;
  logic signed [ACC_BITS-1:0] c_sum;

  function automatic logic signed [ACC_BITS-1:0] base_of(input logic signed [ACC_BITS-1:0] acc, input logic [1:0] select,
                                                         input logic signed [ACC_BITS-1:0] half);
    case (select)
      BASE_ACC: base_of = acc;
      BASE_SHIFT: base_of = {acc[ACC_BITS-13:0], half[11:0]};
      BASE_HALF: base_of = half;
      default: base_of = half >>> 12;
    endcase
  endfunction

  // COVARIANCE SUMS
  // With m = x_j and v = (im_i, re_i), unit A gives the real part of
  // x_i conj(x_j) in its imaginary sum and the imaginary part in its real
  // one. Unit B squares a branch the same way, and unit C forms the cross
  // pairs with branch 3. The running sums of u_cov enter through the
  // accumulator input of the base, which the sum base selects in cov_sum
  // cycles, and leave from the accumulators. The first symbol after a restart
  // adds to zero.
  logic signed [ACC_BITS-1:0] a_start_re;
  logic signed [ACC_BITS-1:0] a_start_im;
  logic signed [ACC_BITS-1:0] b_start_im;
  logic signed [ACC_BITS-1:0] c_start;
  logic                       take_base;
  logic                       take_acc;

  assign take_base = cov_sum && !cov_sum_first;
  assign take_acc = !cov_sum;
  assign a_start_re = (ACC_BITS'($signed(cov_bases[95:64])) & {ACC_BITS{take_base}}) | (a_acc_re & {ACC_BITS{take_acc}});
  assign a_start_im = (ACC_BITS'($signed(cov_bases[127:96])) & {ACC_BITS{take_base}}) | (a_acc_im & {ACC_BITS{take_acc}});
  assign b_start_im = (ACC_BITS'($signed(cov_bases[31:0])) & {ACC_BITS{take_base}}) | (b_acc_im & {ACC_BITS{take_acc}});
  assign c_start = (ACC_BITS'($signed(cov_bases[63:32])) & {ACC_BITS{take_base}}) | (c_acc & {ACC_BITS{take_acc}});
  assign cov_sums = {a_acc_im[31:0], a_acc_re[31:0], c_acc[31:0], b_acc_im[31:0]};

  // The other product enters with its sign bit inverted and the bits above it
  // set, which is its value less 2^29 and takes back the bias of the common
  // product.
  function automatic logic [ACC_BITS-1:0] less_bias(input logic [29:0] product);
    less_bias = {{(ACC_BITS - 30){1'b1}}, !product[29], product[28:0]};
  endfunction

  assign a_sum_re = base_of(a_start_re, a_sum_base, round_bias) + ACC_BITS'(a_common[0]) + ACC_BITS'(a_common[1])
                  + less_bias(a_re_other);
  assign a_sum_im = base_of(a_start_im, a_sum_base, round_bias) + ACC_BITS'(a_common[0]) + ACC_BITS'(a_common[1])
                  + less_bias(a_im_other);
  assign b_sum_re = base_of(b_acc_re, b_sum_base, round_bias) + ACC_BITS'(b_common[0]) + ACC_BITS'(b_common[1])
                  + less_bias(b_re_other);
  assign b_sum_im = base_of(b_start_im, b_sum_base, round_bias) + ACC_BITS'(b_common[0]) + ACC_BITS'(b_common[1])
                  + less_bias(b_im_other);
  assign c_sum = base_of(c_start, c_sum_base, round_bias) + ACC_BITS'(c_first) + ACC_BITS'(c_second);

  logic acc_clk;

  cfe_clock_gate u_acc_gate (
    .clk       (clk),
    .enable    (sum_valid || cov_sum),
    .test_mode (test_mode),
    .gated_clk (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    a_acc_re <= a_sum_re;
    a_acc_im <= a_sum_im;
    b_acc_re <= b_sum_re;
    b_acc_im <= b_sum_im;
    c_acc <= c_sum;
  end

  // ROUNDING AND SATURATION
  // A rounder shifts the finished sum, padded with 8 zero bits, right by
  // out_shift and keeps 8 bits. The sum saturates when a bit at or above
  // out_shift + 7 of the padded sum differs from its sign, which the shared
  // mask selects.
  logic [ACC_BITS+7:0] overflow_mask;

  always_comb begin
    for (int p = 0; p < ACC_BITS + 8; p++)
      overflow_mask[p] = (7'(p) >= 7'(out_shift) + 7'd7);
  end

  function automatic logic [7:0] saturate_shift(input logic signed [ACC_BITS-1:0] value, input logic [5:0] shift,
                                                input logic [ACC_BITS+7:0] mask);
    logic [ACC_BITS+7:0] padded;
    logic [ACC_BITS+7:0] by32;
    logic [22:0] by16;
    logic [14:0] by8;
    logic [10:0] by4;
    logic [8:0]  by2;
    logic [7:0]  by1;
    logic        sign;
    padded = {value, 8'd0};
    sign = padded[ACC_BITS+7];
    for (int i = 0; i < ACC_BITS + 8; i++)
      by32[i] = (shift[5] && i + 32 < ACC_BITS + 8) ? padded[i + 32] : (shift[5] ? sign : padded[i]);
    for (int i = 0; i < 23; i++)
      by16[i] = shift[4] ? by32[i + 16] : by32[i];
    for (int i = 0; i < 15; i++)
      by8[i] = shift[3] ? by16[i + 8] : by16[i];
    for (int i = 0; i < 11; i++)
      by4[i] = shift[2] ? by8[i + 4] : by8[i];
    for (int i = 0; i < 9; i++)
      by2[i] = shift[1] ? by4[i + 2] : by4[i];
    for (int i = 0; i < 8; i++)
      by1[i] = shift[0] ? by2[i + 1] : by2[i];
    if (|((padded ^ {(ACC_BITS + 8){sign}}) & mask))
      saturate_shift = {sign, {7{!sign}}};
    else
      saturate_shift = by1;
  endfunction

  // Rows 0 and the real part of row 1 finish early and are held. The other
  // three are rounded from the sums while wm_we is high, in the cycle after
  // their last term, so wm_data is not registered here. The memory wrapper
  // registers it.
  logic       row0_take;
  logic       row1_take;
  logic       row0_clk;
  logic       row1_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row0_take <= 1'b0;
      row1_take <= 1'b0;
    end else begin
      row0_take <= b_round && !b_round_row2 && !abort;
      row1_take <= c_round && !c_round_imag && !abort;
    end
  end

  cfe_clock_gate u_row0_gate (
    .clk       (clk),
    .enable    (row0_take),
    .test_mode (test_mode),
    .gated_clk (row0_clk)
  );

  cfe_clock_gate u_row1_gate (
    .clk       (clk),
    .enable    (row1_take),
    .test_mode (test_mode),
    .gated_clk (row1_clk)
  );

  logic [7:0] b_rounded_re;
  logic [7:0] b_rounded_im;
  logic [7:0] c_rounded;
  logic [15:0] row0;
  logic [7:0]  row1_re;

  assign b_rounded_re = saturate_shift(b_acc_re, out_shift, overflow_mask);
  assign b_rounded_im = saturate_shift(b_acc_im, out_shift, overflow_mask);
  assign c_rounded = saturate_shift(c_acc, out_shift, overflow_mask);

  always_ff @(posedge row0_clk) begin
    row0 <= {b_rounded_re, b_rounded_im};
  end

  always_ff @(posedge row1_clk) begin
    row1_re <= c_rounded;
  end

  assign wm_data = {row0, row1_re, c_rounded, b_rounded_re, b_rounded_im,
                    saturate_shift(a_acc_re, out_shift, overflow_mask), saturate_shift(a_acc_im, out_shift, overflow_mask)};

  // WHITENED WRITES
  // Words STRIDE apart: the taps from 156 + PARITY, then the symbols from PARITY.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wm_we <= 1'b0;
      wm_addr <= TAP_ADDRESS;
      wm_progress <= 8'd0;
      pass_written <= 1'b0;
    end else begin
      wm_we <= a_round && !abort;
      pass_written <= wm_we && (wm_progress == OWN_WORDS - 8'd1) && !abort;
      if (pass_start) begin
        wm_addr <= TAP_ADDRESS;
        wm_progress <= 8'd0;
      end else if (wm_we) begin
        wm_addr <= (wm_addr >= PASS_WORDS - 8'(STRIDE)) ? FIRST_SYMBOL : wm_addr + 8'(STRIDE);
        wm_progress <= wm_progress + 8'd1;
      end
    end
  end

  // SWEEP OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_valid <= 1'b0;
      sweep_symbol <= 8'd0;
    end else begin
      sweep_valid <= stage3 && !pass_mode && !abort;
      if (sweep_start)
        sweep_symbol <= FIRST_SYMBOL;
      else if (sweep_valid)
        sweep_symbol <= sweep_symbol + 8'(STRIDE);
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++)
      sweep_y_flat[26 * b +: 26] = {held_re[b], held_im[b]};
  end

  // The burst memory answers exactly four cycles after the grant
  always_ff @(posedge clk) begin
    if (rst_n && data_return)
      assert (rd_valid_whiten)
        else $error("burst read returned later than four cycles after its grant");
  end

  // READ TO WRITE LATENCY
  // Every symbol read in a pass must be written at most 10 cycles after its
  // read was granted. A pass restarted in the meantime is still in its tap
  // beats, which excludes reads left over from an aborted pass.
  always_ff @(posedge clk) begin
    if (rst_n && active && pass_mode && !tap_active && !abort && $past(granted && pass_mode, 10))
      assert ((wm_we && wm_addr == $past(rd_addr_whiten, 10))
              || (wm_progress > 8'(TAP_BEATS) + $past(rd_addr_whiten, 10) / 8'(STRIDE)))
        else $error("whitened write of symbol %0d later than 10 cycles after its read", $past(rd_addr_whiten, 10));
  end

  // The second unit of a pair starts once, after its tap beats and before its first read
  always_ff @(posedge clk) begin
    if (rst_n && !LEADS && read_go)
      assert (active && !tap_active && !read_active && read_symbol == FIRST_SYMBOL && !abort)
        else $error("read_go outside the start of a pass or sweep");
  end

endmodule

// Derotation of one sample by the recoded phasor.
module cfe_whiten_derotate (
  input  logic        [23:0]     returned,
  input  logic                   sample_gate,
  input  logic        [23:0]     held,
  input  logic        [7:0][2:0] cos_digits,
  input  logic        [7:0][2:0] sin_digits,
  input  logic        [7:0]      sin_negated,
  output logic signed [12:0]     new_re,
  output logic signed [12:0]     new_im
);

  typedef logic [7:0][2:0] phase_digits_t;

  // CARRY-SAVE TREE
  function automatic logic [1:0][26:0] reduce_derotation(input logic [15:0][26:0] rows);
    logic [26:0] x;
    logic [26:0] y;
    logic [26:0] z;
    int count;
    int next;
    count = 16;
    while (count > 2) begin
      next = 0;
      for (int i = 0; i + 2 < count; i += 3) begin
        x = rows[i];
        y = rows[i + 1];
        z = rows[i + 2];
        rows[next] = x ^ y ^ z;
        rows[next + 1] = ((x & y) | (x & z) | (y & z)) << 1;
        next += 2;
      end
      for (int i = count - count % 3; i < count; i++) begin
        rows[next] = rows[i];
        next++;
      end
      count = next;
    end
    reduce_derotation = {rows[1], rows[0]};
  endfunction

  // ROWS
  // The phasor values are recoded, so the late sample only selects rows. A
  // row is the 13-bit signed multiple of the sample with its top bit inverted
  // in place of the sign extension. The +1 of a negated row goes into the two
  // free low bits of the next row. The last two, the rounding constant and the
  // sum of the sign offsets go into the free top bits of the first rows.
  localparam logic [26:0] DEROTATION_SIGNS = 27'h5558000;     // 2^13 - 2 (2^12 + 2^14 + ... + 2^26)

  function automatic logic signed [26:0] derotated_part(input phase_digits_t first_digits, input logic signed [11:0] b_first,
                                                       input phase_digits_t second_digits, input logic signed [11:0] b_second);
    logic [2:0]        digit;
    logic [12:0]       part;
    logic [26:0]       row;
    logic [15:0][26:0] rows;
    logic [1:0][26:0]  reduced;
    logic [1:0]        carry;
    carry = '0;
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 8; i++) begin
        digit = p == 0 ? first_digits[i] : second_digits[i];
        if (p == 0)
          part = digit[0] ? 13'(b_first) : (digit[1] ? 13'(b_first) << 1 : 13'd0);
        else
          part = digit[0] ? 13'(b_second) : (digit[1] ? 13'(b_second) << 1 : 13'd0);
        part = part ^ {13{digit[2]}};
        row = 27'({!part[12], part[11:0]}) << (2 * i);
        if (i > 0)
          row[2 * i - 2] = carry[p];
        rows[8 * p + i] = row;
        carry[p] = digit[2];
      end
    end
    rows[0] = rows[0] | DEROTATION_SIGNS | (27'(carry[0]) << 14);
    rows[8] = rows[8] | (27'(carry[1]) << 14);
    reduced = reduce_derotation(rows);
    derotated_part = reduced[0] + reduced[1];
  endfunction

  // SAMPLE SELECT
  // The held word is empty whenever a read returns, so the select is an OR.
  logic [23:0]        sample;
  logic signed [26:0] sum_re;     // bits above 26 never reach the result
  logic signed [26:0] sum_im;
  phase_digits_t      sin_negative_digits;

  assign sample = (returned & {24{sample_gate}}) | held;

  always_comb begin
    sin_negative_digits = sin_digits;
    for (int i = 0; i < 8; i++)
      sin_negative_digits[i][2] = sin_negated[i];
  end

  assign sum_re = derotated_part(cos_digits, sample[23:12], sin_digits, sample[11:0]);
  assign sum_im = derotated_part(cos_digits, sample[11:0], sin_negative_digits, sample[23:12]);
  assign new_re = sum_re[26:14];
  assign new_im = sum_im[26:14];

endmodule
