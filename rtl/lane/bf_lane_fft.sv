// ============================================================================
// bf_lane_fft.sv
// Streaming 8-point radix-2 DIF row FFT
// ============================================================================

module bf_lane_fft (
  input  logic                     core_clock,
  input  logic signed [17:0]       sample_real,
  input  logic signed [17:0]       sample_imag,
  input  logic                     hold_v0_step,
  input  logic                     u_twiddle_step,
  input  logic                     third_power_step,
  output logic [7:0][21:0]         bin_real,
  output logic [7:0][21:0]         bin_imag
);

  // Samples y[0] to y[7] arrive on consecutive cycles and every register
  // below loads in each cycle. The step inputs mark the single cycle in
  // which a held term or a twiddle choice applies.

  // --------------------------------------------------------------------------
  // Stage 1: y[n] and y[n+4]
  // --------------------------------------------------------------------------

  logic [3:0][17:0]   delay_real;
  logic [3:0][17:0]   delay_imag;
  logic signed [17:0] early_real;
  logic signed [17:0] early_imag;
  logic signed [18:0] u_real;
  logic signed [18:0] u_imag;
  logic signed [18:0] d_real;
  logic signed [18:0] d_imag;

  always_ff @(posedge core_clock) begin
    delay_real <= {delay_real[2:0], sample_real};
    delay_imag <= {delay_imag[2:0], sample_imag};
  end

  assign early_real = delay_real[3];
  assign early_imag = delay_imag[3];

  always_ff @(posedge core_clock) begin
    u_real <= 19'(early_real) + 19'(sample_real);
    u_imag <= 19'(early_imag) + 19'(sample_imag);
    d_real <= 19'(early_real) - 19'(sample_real);
    d_imag <= 19'(early_imag) - 19'(sample_imag);
  end

  // --------------------------------------------------------------------------
  // Stage 2, even half: u[n] and u[n+2]
  // --------------------------------------------------------------------------

  logic [1:0][18:0]   u_delay_real;
  logic [1:0][18:0]   u_delay_imag;
  logic signed [18:0] u_early_real;
  logic signed [18:0] u_early_imag;
  logic signed [19:0] u_sum_real;
  logic signed [19:0] u_sum_imag;
  logic signed [19:0] u_difference_real;
  logic signed [19:0] u_difference_imag;
  logic signed [19:0] u_reverse_real;
  logic signed [19:0] up_real;
  logic signed [19:0] up_imag;
  logic signed [19:0] uq_real;
  logic signed [19:0] uq_imag;
  logic signed [19:0] up_previous_real;
  logic signed [19:0] up_previous_imag;
  logic signed [19:0] uq_previous_real;
  logic signed [19:0] uq_previous_imag;

  always_ff @(posedge core_clock) begin
    u_delay_real <= {u_delay_real[0], u_real};
    u_delay_imag <= {u_delay_imag[0], u_imag};
  end

  assign u_early_real      = u_delay_real[1];
  assign u_early_imag      = u_delay_imag[1];
  assign u_sum_real        = 20'(u_early_real) + 20'(u_real);
  assign u_sum_imag        = 20'(u_early_imag) + 20'(u_imag);
  assign u_difference_real = 20'(u_early_real) - 20'(u_real);
  assign u_difference_imag = 20'(u_early_imag) - 20'(u_imag);
  assign u_reverse_real    = 20'(u_real) - 20'(u_early_real);

  // W4^1 = -j on the second pair
  always_ff @(posedge core_clock) begin
    up_real <= u_sum_real;
    up_imag <= u_sum_imag;
    if (u_twiddle_step) begin
      uq_real <= u_difference_imag;
      uq_imag <= u_reverse_real;
    end else begin
      uq_real <= u_difference_real;
      uq_imag <= u_difference_imag;
    end
    up_previous_real <= up_real;
    up_previous_imag <= up_imag;
    uq_previous_real <= uq_real;
    uq_previous_imag <= uq_imag;
  end

  // --------------------------------------------------------------------------
  // Stage 2, odd half: v[0] and v[2] = -j d[2]
  // --------------------------------------------------------------------------

  logic [1:0][18:0]   d_delay_real;
  logic [1:0][18:0]   d_delay_imag;
  logic signed [18:0] d_early_real;
  logic signed [18:0] d_early_imag;
  logic signed [19:0] vp_even_real;
  logic signed [19:0] vp_even_imag;
  logic signed [19:0] vq_even_real;
  logic signed [19:0] vq_even_imag;

  always_ff @(posedge core_clock) begin
    d_delay_real <= {d_delay_real[0], d_real};
    d_delay_imag <= {d_delay_imag[0], d_imag};
  end

  assign d_early_real = d_delay_real[1];
  assign d_early_imag = d_delay_imag[1];

  // Held until the odd pair is ready
  always_ff @(posedge core_clock) begin
    if (hold_v0_step) begin
      vp_even_real <= 20'(d_early_real) + 20'(d_imag);
      vp_even_imag <= 20'(d_early_imag) - 20'(d_real);
      vq_even_real <= 20'(d_early_real) - 20'(d_imag);
      vq_even_imag <= 20'(d_early_imag) + 20'(d_real);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2, odd half: v[1] = W8^1 d[1] and v[3] = W8^3 d[3]
  // --------------------------------------------------------------------------

  logic signed [19:0] rotated_real;
  logic signed [19:0] rotated_imag;
  logic [1:0][19:0]   rotated_delay_real;
  logic [1:0][19:0]   rotated_delay_imag;
  logic signed [19:0] rotated_early_real;
  logic signed [19:0] rotated_early_imag;
  logic signed [20:0] vp_odd_real;
  logic signed [20:0] vp_odd_imag;
  logic signed [20:0] vq_odd_real;
  logic signed [20:0] vq_odd_imag;

  bf_lane_rotate u_rotate (
    .core_clock  (core_clock),
    .in_real     (d_real),
    .in_imag     (d_imag),
    .third_power (third_power_step),
    .out_real    (rotated_real),
    .out_imag    (rotated_imag)
  );

  always_ff @(posedge core_clock) begin
    rotated_delay_real <= {rotated_delay_real[0], rotated_real};
    rotated_delay_imag <= {rotated_delay_imag[0], rotated_imag};
  end

  assign rotated_early_real = rotated_delay_real[1];
  assign rotated_early_imag = rotated_delay_imag[1];

  // -j (v[1] - v[3])
  always_ff @(posedge core_clock) begin
    vp_odd_real <= 21'(rotated_early_real) + 21'(rotated_real);
    vp_odd_imag <= 21'(rotated_early_imag) + 21'(rotated_imag);
    vq_odd_real <= 21'(rotated_early_imag) - 21'(rotated_imag);
    vq_odd_imag <= 21'(rotated_real) - 21'(rotated_early_real);
  end

  // --------------------------------------------------------------------------
  // Stage 3: 2-point butterflies in natural bin order
  // --------------------------------------------------------------------------

  assign bin_real[0] = 22'(up_previous_real) + 22'(up_real);
  assign bin_imag[0] = 22'(up_previous_imag) + 22'(up_imag);
  assign bin_real[4] = 22'(up_previous_real) - 22'(up_real);
  assign bin_imag[4] = 22'(up_previous_imag) - 22'(up_imag);
  assign bin_real[2] = 22'(uq_previous_real) + 22'(uq_real);
  assign bin_imag[2] = 22'(uq_previous_imag) + 22'(uq_imag);
  assign bin_real[6] = 22'(uq_previous_real) - 22'(uq_real);
  assign bin_imag[6] = 22'(uq_previous_imag) - 22'(uq_imag);

  assign bin_real[1] = 22'(vp_even_real) + 22'(vp_odd_real);
  assign bin_imag[1] = 22'(vp_even_imag) + 22'(vp_odd_imag);
  assign bin_real[5] = 22'(vp_even_real) - 22'(vp_odd_real);
  assign bin_imag[5] = 22'(vp_even_imag) - 22'(vp_odd_imag);
  assign bin_real[3] = 22'(vq_even_real) + 22'(vq_odd_real);
  assign bin_imag[3] = 22'(vq_even_imag) + 22'(vq_odd_imag);
  assign bin_real[7] = 22'(vq_even_real) - 22'(vq_odd_real);
  assign bin_imag[7] = 22'(vq_even_imag) - 22'(vq_odd_imag);

endmodule
