// Phase accumulator with a first-octant cosine and sine lookup.
module cfe_phasor #(
    parameter int LATENCY = 3   // 3, or 1 with the lookup after the accumulator and no output register
) (
    input  logic               clk,
    input  logic               load,        // phase takes load_phase
    input  logic        [15:0] load_phase,
    input  logic               advance,     // phase moves on by step
    input  logic        [15:0] step,
    output logic signed [15:0] cos_value,   // of the phase held LATENCY cycles earlier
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

  // TABLE ADDRESS
  // The phase is rounded to 1/1024 of a turn before the quadrant split. An offset past
  // the octant reads the table at 256 - offset with sine and cosine swapped.
  logic [9:0] table_index;
  logic [7:0] offset;
  logic       past_octant;
  logic [1:0] address_quadrant;
  logic       address_swap;
  logic [7:0] octant_address;

  assign table_index = phase[15:6] + 10'(phase[5]);
  assign offset = table_index[7:0];
  assign past_octant = offset[7] && (offset[6:0] != 7'd0);

  if (LATENCY == 1) begin : gen_direct_address
    assign address_quadrant = table_index[9:8];
    assign address_swap = past_octant ^ table_index[8];
    assign octant_address = past_octant ? 8'd0 - offset : offset;
  end else begin : gen_registered_address
    always_ff @(posedge clk) begin
      address_quadrant <= table_index[9:8];
      address_swap <= past_octant ^ table_index[8];
      octant_address <= past_octant ? 8'd0 - offset : offset;
    end
  end

  // TABLE LOOKUP
  logic [14:0] sin_entry;
  logic [14:0] cos_entry;
  logic [14:0] sin_magnitude;
  logic [14:0] cos_magnitude;
  logic [1:0]  magnitude_quadrant;
  logic        magnitude_swap;

  cfe_sine_table u_table (
      .address  (octant_address),
      .sin_value(sin_entry),
      .cos_value(cos_entry)
  );

  always_ff @(posedge clk) begin
    sin_magnitude <= sin_entry;
    cos_magnitude <= cos_entry;
    magnitude_quadrant <= address_quadrant;
    magnitude_swap <= address_swap;
  end

  // QUADRANT SIGNS
  // Quadrants 1 and 3 swap cosine and sine, which the octant swap may undo.
  logic signed [15:0] cos_positive;
  logic signed [15:0] sin_positive;
  logic signed [15:0] cos_signed;
  logic signed [15:0] sin_signed;

  assign cos_positive = {1'b0, magnitude_swap ? sin_magnitude : cos_magnitude};
  assign sin_positive = {1'b0, magnitude_swap ? cos_magnitude : sin_magnitude};
  assign cos_signed = (magnitude_quadrant[0] ^ magnitude_quadrant[1]) ? -cos_positive : cos_positive;
  assign sin_signed = magnitude_quadrant[1] ? -sin_positive : sin_positive;

  if (LATENCY == 1) begin : gen_direct_output
    assign cos_value = cos_signed;
    assign sin_value = sin_signed;
  end else begin : gen_registered_output
    always_ff @(posedge clk) begin
      cos_value <= cos_signed;
      sin_value <= sin_signed;
    end
  end

endmodule
