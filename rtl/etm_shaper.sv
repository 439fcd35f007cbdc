// Envelope shaper

module etm_shaper (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] magnitude,
  input  logic        fill_in,
  input  logic [15:0] floor_level,
  input  logic [15:0] slew_limit,
  input  logic        bank_active,
  input  logic [31:0] table_rdata0,
  input  logic [31:0] table_rdata1,
  output logic        table_ce,
  output logic [7:0]  table_addr,
  output logic [15:0] envelope,
  output logic        fill_out
);

  logic               bank_q;
  logic        [7:0]  fraction_q;
  logic        [7:0]  fraction_read_q;
  logic        [15:0] value_q;
  logic signed [15:0] slope_q;
  logic        [15:0] value_delayed_q;
  logic signed [24:0] product_q;
  logic        [15:0] target_q;
  logic        [15:0] slew_q;
  logic        [15:0] envelope_q;
  logic        [5:0]  fill_q;

  logic        [31:0] table_word;
  logic signed [25:0] interpolated;
  logic signed [25:0] above_floor;
  logic        [15:0] clipped;
  logic        [15:0] target;
  logic signed [17:0] rise_excess;
  logic signed [17:0] fall_excess;
  logic        [15:0] slew_next;

  // Address the table
  assign table_ce = fill_in;
  assign table_addr = magnitude[15:8];

  always_ff @(posedge clk) begin
    bank_q <= bank_active;
    fraction_q <= magnitude[7:0];
  end

  // Take value and slope from the active bank
  assign table_word = bank_q ? table_rdata1 : table_rdata0;

  always_ff @(posedge clk) begin
    value_q <= table_word[15:0];
    slope_q <= table_word[31:16];
    fraction_read_q <= fraction_q;
  end

  // Multiply slope by fraction
  always_ff @(posedge clk) begin
    product_q <= slope_q * $signed({1'b0, fraction_read_q});
    value_delayed_q <= value_q;
  end

  // Interpolate, clip and apply the floor. The rounding half sits in the empty low byte of the
  // value, and the floor is compared before the clip so that both run beside one adder.
  assign interpolated = $signed({2'b0, value_delayed_q, 8'h80}) + 26'(product_q);
  assign above_floor = interpolated - $signed({2'b0, floor_level, 8'h00});

  assign clipped = interpolated < 0 ? 16'h0000
                 : interpolated[25:24] != 2'b00 ? 16'hffff
                 : interpolated[23:8];
  assign target = above_floor < 0 ? floor_level : clipped;

  always_ff @(posedge clk) begin
    target_q <= target;
  end

  // Limit the step against the previous output
  assign rise_excess = $signed({2'b0, target_q}) - $signed({2'b0, slew_q})
                     - $signed({2'b0, slew_limit});
  assign fall_excess = $signed({2'b0, target_q}) - $signed({2'b0, slew_q})
                     + $signed({2'b0, slew_limit});

  always_comb begin
    if (rise_excess > 0) begin
      slew_next = slew_q + slew_limit;
    end else if (fall_excess < 0) begin
      slew_next = slew_q - slew_limit;
    end else begin
      slew_next = target_q;
    end
  end

  // Hold the floor until the first sample arrives
  always_ff @(posedge clk) begin
    if (rst || !fill_q[3]) begin
      slew_q <= floor_level;
    end else begin
      slew_q <= slew_next;
    end
  end

  // Carry the result towards the filters
  always_ff @(posedge clk) begin
    envelope_q <= slew_q;
  end

  // Track the fill bit
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_q <= '0;
    end else begin
      fill_q <= {fill_q[4:0], fill_in};
    end
  end

  assign envelope = envelope_q;
  assign fill_out = fill_q[5];

endmodule
