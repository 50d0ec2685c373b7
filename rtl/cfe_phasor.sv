// Phase accumulator with a quarter-wave cosine and sine lookup.
module cfe_phasor (
    input  logic               clk,
    input  logic               load,        // phase takes load_phase
    input  logic        [15:0] load_phase,
    input  logic               advance,     // phase moves on by step
    input  logic        [15:0] step,
    output logic signed [15:0] cos_value,   // of the phase held three cycles earlier
    output logic signed [15:0] sin_value
);

  // ACCUMULATOR
  logic [15:0] phase;

  always_ff @(posedge clk) begin
    if (load) begin
      phase <= load_phase;
    end else if (advance) begin
      phase <= phase + step;
    end
  end

  // TABLE ADDRESSES
  // The phase is rounded to 1/1024 of a turn before the quadrant split.
  logic [9:0] table_index;
  logic [1:0] address_quadrant;
  logic [8:0] sin_address;
  logic [8:0] cos_address;

  assign table_index = phase[15:6] + 10'(phase[5]);

  always_ff @(posedge clk) begin
    address_quadrant <= table_index[9:8];
    sin_address <= {1'b0, table_index[7:0]};
    cos_address <= 9'd256 - {1'b0, table_index[7:0]};
  end

  // TABLE LOOKUP
  logic [14:0] sin_entry;
  logic [14:0] cos_entry;
  logic [14:0] sin_magnitude;
  logic [14:0] cos_magnitude;
  logic [1:0]  magnitude_quadrant;

  cfe_sine_table u_sin_table (
      .address(sin_address),
      .value  (sin_entry)
  );

  cfe_sine_table u_cos_table (
      .address(cos_address),
      .value  (cos_entry)
  );

  always_ff @(posedge clk) begin
    sin_magnitude <= sin_entry;
    cos_magnitude <= cos_entry;
    magnitude_quadrant <= address_quadrant;
  end

  // QUADRANT SIGNS
  logic signed [15:0] sin_positive;
  logic signed [15:0] cos_positive;

  assign sin_positive = {1'b0, sin_magnitude};
  assign cos_positive = {1'b0, cos_magnitude};

  always_ff @(posedge clk) begin
    case (magnitude_quadrant)
      2'd0: begin
        cos_value <= cos_positive;
        sin_value <= sin_positive;
      end
      2'd1: begin
        cos_value <= -sin_positive;
        sin_value <= cos_positive;
      end
      2'd2: begin
        cos_value <= -cos_positive;
        sin_value <= -sin_positive;
      end
      default: begin
        cos_value <= sin_positive;
        sin_value <= -cos_positive;
      end
    endcase
  end

endmodule
