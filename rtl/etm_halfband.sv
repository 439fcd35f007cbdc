// Halfband interpolator

module etm_halfband (
  input  logic               clk,
  input  logic               rst,
  input  logic [15:0]        envelope,
  input  logic               fill_in,
  output logic signed [17:0] z0,
  output logic signed [17:0] z1,
  output logic               fill_out
);

  localparam int TAPS = 12;
  localparam int PAIRS = 6;

  logic        [15:0] tap_q [TAPS];
  logic        [16:0] pair_q [PAIRS];
  logic signed [33:0] weighted_q [PAIRS];
  logic        [15:0] delayed_q [2];
  logic signed [17:0] z0_q;
  logic signed [17:0] z1_q;
  logic        [3:0]  fill_q;

  logic signed [33:0] pair [PAIRS];
  logic signed [33:0] weighted [PAIRS];
  logic signed [17:0] rounded;

  // Shift the tap line
  always_ff @(posedge clk) begin
    if (rst || !fill_in) begin
      tap_q[0] <= '0;
    end else begin
      tap_q[0] <= envelope;
    end
  end

  for (genvar k = 1; k < TAPS; k++) begin : g_tap
    always_ff @(posedge clk) begin
      if (rst) begin
        tap_q[k] <= '0;
      end else begin
        tap_q[k] <= tap_q[k - 1];
      end
    end
  end

  // Pre-add the symmetric pairs
  for (genvar k = 0; k < PAIRS; k++) begin : g_pair
    always_ff @(posedge clk) begin
      pair_q[k] <= tap_q[5 - k] + tap_q[6 + k];
    end

    assign pair[k] = $signed({17'b0, pair_q[k]});
  end

  // Weight each pair with its canonical signed digits
  assign weighted[0] = (pair[0] <<< 15) + (pair[0] <<< 13) + (pair[0] <<< 9)
                     - (pair[0] <<< 7) - (pair[0] <<< 1);
  assign weighted[1] = -(pair[1] <<< 14) + (pair[1] <<< 12) - (pair[1] <<< 8)
                     - (pair[1] <<< 5) - (pair[1] <<< 2);
  assign weighted[2] = (pair[2] <<< 13) - (pair[2] <<< 11) + (pair[2] <<< 8)
                     + (pair[2] <<< 4) + (pair[2] <<< 1);
  assign weighted[3] = -(pair[3] <<< 12) + (pair[3] <<< 10) - (pair[3] <<< 8)
                     - (pair[3] <<< 5) - (pair[3] <<< 3) - (pair[3] <<< 1);
  assign weighted[4] = (pair[4] <<< 11) - (pair[4] <<< 8) + (pair[4] <<< 6)
                     - (pair[4] <<< 4) - pair[4];
  assign weighted[5] = -(pair[5] <<< 10) + (pair[5] <<< 7) + (pair[5] <<< 4)
                     - pair[5];

  for (genvar k = 0; k < PAIRS; k++) begin : g_weighted
    always_ff @(posedge clk) begin
      weighted_q[k] <= weighted[k];
    end
  end

  // Sum the pairs and round
  assign rounded = 18'((weighted_q[0] + weighted_q[1] + weighted_q[2] + weighted_q[3]
                        + weighted_q[4] + weighted_q[5] + 34'sd32768) >>> 16);

  always_ff @(posedge clk) begin
    z0_q <= rounded;
  end

  // Delay the centre tap to match
  always_ff @(posedge clk) begin
    delayed_q[0] <= tap_q[5];
    delayed_q[1] <= delayed_q[0];
    z1_q <= $signed({2'b0, delayed_q[1]});
  end

  // Track the fill bit
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_q <= '0;
    end else begin
      fill_q <= {fill_q[2:0], fill_in};
    end
  end

  assign z0 = z0_q;
  assign z1 = z1_q;
  assign fill_out = fill_q[3];

endmodule
