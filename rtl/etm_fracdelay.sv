// Fractional-delay filter

module etm_fracdelay #(
  parameter int FD_TAPS = 4
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic signed [17:0]        z0,
  input  logic signed [17:0]        z1,
  input  logic                      fill_in,
  input  logic [16*FD_TAPS-1:0]     coef,
  output logic [15:0]               x0,
  output logic [15:0]               x1,
  output logic                      fill_out
);

  localparam int PHASES = 2;

  logic signed [17:0] history_q [FD_TAPS + 1];
  logic signed [25:0] upper_q [PHASES][FD_TAPS];
  logic signed [25:0] lower_q [PHASES][FD_TAPS];
  logic signed [33:0] product_q [PHASES][FD_TAPS];
  logic signed [36:0] sum_q [PHASES];
  logic        [15:0] result_q [PHASES];
  logic        [4:0]  fill_q;

  // Shift the u history two samples per cycle
  always_ff @(posedge clk) begin
    if (rst || !fill_in) begin
      history_q[0] <= '0;
      history_q[1] <= '0;
    end else begin
      history_q[0] <= z1;
      history_q[1] <= z0;
    end
  end

  for (genvar j = 2; j <= FD_TAPS; j++) begin : g_history
    always_ff @(posedge clk) begin
      if (rst) begin
        history_q[j] <= '0;
      end else begin
        history_q[j] <= history_q[j - 2];
      end
    end
  end

  // Filter both phases with the same coefficients
  for (genvar p = 0; p < PHASES; p++) begin : g_phase
    logic signed [36:0] sum;
    logic signed [22:0] rounded;
    logic        [15:0] result;

    for (genvar t = 0; t < FD_TAPS; t++) begin : g_tap
      logic signed [17:0] sample;
      logic signed [7:0]  coef_upper;
      logic signed [8:0]  coef_lower;

      // Take u[2n + p - t] from the history
      assign sample = history_q[t + 1 - p];

      // Multiply in two halves of the coefficient
      assign coef_upper = coef[16 * t + 15 -: 8];
      assign coef_lower = {1'b0, coef[16 * t + 7 -: 8]};

      always_ff @(posedge clk) begin
        upper_q[p][t] <= sample * coef_upper;
        lower_q[p][t] <= sample * coef_lower;
      end

      // Recombine the halves
      always_ff @(posedge clk) begin
        product_q[p][t] <= (34'(upper_q[p][t]) <<< 8) + 34'(lower_q[p][t]);
      end
    end

    // Sum the taps
    always_comb begin
      sum = '0;
      for (int t = 0; t < FD_TAPS; t++) begin
        sum = sum + 37'(product_q[p][t]);
      end
    end

    always_ff @(posedge clk) begin
      sum_q[p] <= sum;
    end

    // Round and clamp to the requantizer range
    assign rounded = 23'((sum_q[p] + 37'sd8192) >>> 14);

    assign result = rounded < 23'sd6141 ? 16'd6141
                  : rounded > 23'sd57347 ? 16'd57347
                  : rounded[15:0];

    always_ff @(posedge clk) begin
      result_q[p] <= result;
    end
  end

  // Track the fill bit
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_q <= '0;
    end else begin
      fill_q <= {fill_q[3:0], fill_in};
    end
  end

  assign x0 = result_q[0];
  assign x1 = result_q[1];
  assign fill_out = fill_q[4];

endmodule
