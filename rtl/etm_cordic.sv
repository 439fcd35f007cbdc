// CORDIC magnitude

module etm_cordic (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] i_in,
  input  logic [15:0] q_in,
  input  logic        fill_in,
  output logic [15:0] magnitude,
  output logic        fill_out
);

  localparam int STAGES = 8;

  logic signed [21:0] x_q [STAGES + 1];
  logic signed [21:0] y_q [STAGES + 1];
  logic        [37:0] gain_high_q;
  logic signed [29:0] gain_low_q;
  logic        [15:0] magnitude_q;
  logic        [10:0] fill_q;

  logic [16:0] i_absolute;
  logic [16:0] q_absolute;
  logic [37:0] x_final;
  logic [15:0] product;

  // Fold to the first quadrant
  assign i_absolute = i_in[15] ? 17'd0 - {1'b1, i_in} : {1'b0, i_in};
  assign q_absolute = q_in[15] ? 17'd0 - {1'b1, q_in} : {1'b0, q_in};

  always_ff @(posedge clk) begin
    x_q[0] <= {1'b0, i_absolute, 4'b0};
    y_q[0] <= {1'b0, q_absolute, 4'b0};
  end

  // Run two vectoring iterations per stage
  for (genvar s = 1; s <= STAGES; s++) begin : g_stage
    localparam int FIRST = 2 * s - 2;
    localparam int SECOND = FIRST + 1;

    logic signed [21:0] x;
    logic signed [21:0] y;
    logic               clockwise;
    logic               second_clockwise;
    logic signed [21:0] x_term;
    logic signed [21:0] y_term;
    logic               x_borrow;
    logic               y_borrow;
    logic [SECOND:0]    x_low;
    logic [SECOND:0]    y_low;
    logic signed [21:0] x_shift;
    logic signed [21:0] y_shift;
    logic signed [21:0] x_term_shift;
    logic signed [21:0] y_term_shift;
    logic        [21:0] x_clockwise;
    logic        [21:0] x_counterclockwise;
    logic        [21:0] y_clockwise;
    logic        [21:0] y_counterclockwise;

    assign x = x_q[s - 1];
    assign y = y_q[s - 1];

    // Split the first iteration into terms
    assign clockwise = !y[21];
    assign x_term = clockwise ? (y >>> FIRST) : ~(y >>> FIRST);
    assign y_term = clockwise ? ~(x >>> FIRST) : (x >>> FIRST);
    assign x_borrow = !clockwise;
    assign y_borrow = clockwise;

    // Find the carries lost by shifting the first results
    assign x_low = {1'b0, x[FIRST:0]} + {1'b0, x_term[FIRST:0]} + (SECOND + 1)'(x_borrow);
    assign y_low = {1'b0, y[FIRST:0]} + {1'b0, y_term[FIRST:0]} + (SECOND + 1)'(y_borrow);

    // Find the direction of the second iteration
    assign second_clockwise = $signed(y + y_term + 22'(y_borrow)) >= 0;

    // Form both outcomes of the second iteration from the stage inputs, so that one carry chain
    // lies between the registers instead of two.
    assign x_shift = x >>> SECOND;
    assign y_shift = y >>> SECOND;
    assign x_term_shift = x_term >>> SECOND;
    assign y_term_shift = y_term >>> SECOND;

    assign x_clockwise = x + x_term + y_shift + y_term_shift
                       + 22'(x_borrow) + 22'(y_low[SECOND]);
    assign x_counterclockwise = x + x_term - y_shift - y_term_shift
                              + 22'(x_borrow) - 22'(y_low[SECOND]);
    assign y_clockwise = y + y_term - x_shift - x_term_shift
                       + 22'(y_borrow) - 22'(x_low[SECOND]);
    assign y_counterclockwise = y + y_term + x_shift + x_term_shift
                              + 22'(y_borrow) + 22'(x_low[SECOND]);

    always_ff @(posedge clk) begin
      if (second_clockwise) begin
        x_q[s] <= x_clockwise;
        y_q[s] <= y_clockwise;
      end else begin
        x_q[s] <= x_counterclockwise;
        y_q[s] <= y_counterclockwise;
      end
    end
  end

  // Multiply by 112561 (2^17 - 2^14 - 2^11 - 2^6 - 2^4 + 1) over two stages, with the rounding
  // half added to the lower part
  assign x_final = 38'(x_q[STAGES]);

  always_ff @(posedge clk) begin
    gain_high_q <= (x_final << 17) - (x_final << 14) - (x_final << 11);
    gain_low_q <= 30'sd1048576 + 30'(x_final) - 30'(x_final << 4) - 30'(x_final << 6);
  end

  // Take the rounded magnitude without a clip. The product never exceeds 65535 over all inputs,
  // and reaches it at (-32768, -32768).
  assign product = 16'((gain_high_q + 38'(gain_low_q)) >> 21);

  always_ff @(posedge clk) begin
    magnitude_q <= product;
  end

  // Track the fill bit
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_q <= '0;
    end else begin
      fill_q <= {fill_q[9:0], fill_in};
    end
  end

  assign magnitude = magnitude_q;
  assign fill_out = fill_q[10];

endmodule
