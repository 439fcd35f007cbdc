// Transmit input register

module etm_input (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] tx_i,
  input  logic [15:0] tx_q,
  input  logic        tx_valid,
  output logic [15:0] i_q,
  output logic [15:0] q_q,
  output logic        valid_q,
  output logic        fill_q
);

  // Zero the sample in a gap of the valid stream
  always_ff @(posedge clk) begin
    if (tx_valid) begin
      i_q <= tx_i;
      q_q <= tx_q;
    end else begin
      i_q <= '0;
      q_q <= '0;
    end
    valid_q <= tx_valid;
  end

  // Start the fill bit out of reset
  always_ff @(posedge clk) begin
    fill_q <= !rst;
  end

endmodule
