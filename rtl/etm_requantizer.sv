// Noise-shaping requantizer

module etm_requantizer (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] x0,
  input  logic [15:0] x1,
  input  logic        fill_in,
  output logic [4:0]  code0,
  output logic [4:0]  code1,
  output logic        fill_out
);

  logic [15:0] x0_q;
  logic [15:0] x1_q;
  logic [10:0] error_state1_q;
  logic [10:0] error_state2_q;
  logic [10:0] error_state3_q;
  logic [10:0] error_state4_q;
  logic [15:0] bracket0_q;
  logic [15:0] bracket1_q;
  logic [4:0]  code0_q;
  logic [4:0]  code1_q;
  logic [2:0]  fill_q;

  logic [10:0] error0;
  logic [10:0] error1;
  logic [15:0] bracket0;
  logic [15:0] bracket1;
  logic [4:0]  code0_next;
  logic [4:0]  code1_next;

  // Capture the input, zero until the first sample arrives
  always_ff @(posedge clk) begin
    if (rst || !fill_in) begin
      x0_q <= '0;
      x1_q <= '0;
    end else begin
      x0_q <= x0;
      x1_q <= x1;
    end
  end

  // Sum the earlier sample
  assign error0 = x0_q[10:0]
                + {error_state1_q[9:0], 1'b0}
                - {error_state2_q[9:0], 1'b0}
                + {error_state3_q[9:0], 1'b0}
                - error_state4_q;

  // Form the later bracket beside it
  assign bracket1 = x1_q
                  - {4'b0, error_state1_q, 1'b0}
                  + {4'b0, error_state2_q, 1'b0}
                  - {5'b0, error_state3_q};

  // Feed the earlier error ahead
  assign error1 = bracket1[10:0] + {error0[9:0], 1'b0};

  // Update the loop state
  always_ff @(posedge clk) begin
    if (rst) begin
      error_state1_q <= 11'd1024;
      error_state2_q <= 11'd1024;
      error_state3_q <= 11'd1024;
      error_state4_q <= 11'd1024;
    end else begin
      error_state1_q <= error1;
      error_state2_q <= error0;
      error_state3_q <= error_state1_q;
      error_state4_q <= error_state2_q;
    end
  end

  // Keep the older terms for the codes
  assign bracket0 = x0_q
                  + {4'b0, error_state3_q, 1'b0}
                  - {5'b0, error_state4_q};

  always_ff @(posedge clk) begin
    bracket0_q <= bracket0;
    bracket1_q <= bracket1;
  end

  // Rebuild the sums from the registered errors
  assign code0_next = 5'((bracket0_q
                         + {4'b0, error_state3_q, 1'b0}
                         - {4'b0, error_state4_q, 1'b0}) >> 11);
  assign code1_next = 5'((bracket1_q + {4'b0, error_state2_q, 1'b0}) >> 11);

  always_ff @(posedge clk) begin
    code0_q <= code0_next;
    code1_q <= code1_next;
  end

  // Track the fill bit
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_q <= '0;
    end else begin
      fill_q <= {fill_q[1:0], fill_in};
    end
  end

  assign code0 = code0_q;
  assign code1 = code1_q;
  assign fill_out = fill_q[2];

endmodule
