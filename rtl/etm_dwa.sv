// Data-weighted averaging

module etm_dwa (
  input  logic        clk,
  input  logic        rst,
  input  logic [4:0]  code0,
  input  logic [4:0]  code1,
  input  logic        fill_in,
  output logic [61:0] sm_enable
);

  logic [4:0]  pointer_q;
  logic [4:0]  start0_q;
  logic [4:0]  start1_q;
  logic [4:0]  code0_q;
  logic [4:0]  code1_q;
  logic [30:0] mask0_q;
  logic [30:0] mask1_q;
  logic [61:0] sm_enable_q;
  logic [1:0]  fill_q;

  logic [4:0]  start1;

  // Reduce a sum of up to three codes modulo 31
  function automatic logic [4:0] wrap(input logic [6:0] sum);
    logic [6:0] reduced;
    reduced = sum;
    if (reduced >= 7'd62) begin
      reduced = reduced - 7'd62;
    end else if (reduced >= 7'd31) begin
      reduced = reduced - 7'd31;
    end
    return reduced[4:0];
  endfunction

  // Rotate a thermometer of the code to its start
  function automatic logic [30:0] rotate(input logic [4:0] code, input logic [4:0] start);
    logic [30:0] thermometer;
    thermometer = 31'h7fffffff >> (5'd31 - code);
    return 31'({thermometer, thermometer} >> (6'd31 - {1'b0, start}));
  endfunction

  // Advance the pointer
  assign start1 = wrap({2'b0, pointer_q} + {2'b0, code0});

  // Hold the pointer until real codes arrive, because the code registers upstream have no reset
  // and can still carry codes from before a short reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      pointer_q <= '0;
    end else if (fill_in) begin
      pointer_q <= wrap({2'b0, pointer_q} + {2'b0, code0} + {2'b0, code1});
    end
  end

  always_ff @(posedge clk) begin
    start0_q <= pointer_q;
    start1_q <= start1;
    code0_q <= code0;
    code1_q <= code1;
  end

  // Form the rotated masks
  always_ff @(posedge clk) begin
    mask0_q <= rotate(code0_q, start0_q);
    mask1_q <= rotate(code1_q, start1_q);
  end

  // Drive the switch stages
  always_ff @(posedge clk) begin
    if (rst || !fill_q[1]) begin
      sm_enable_q <= '0;
    end else begin
      sm_enable_q <= {mask1_q, mask0_q};
    end
  end

  // Track the fill bit
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_q <= '0;
    end else begin
      fill_q <= {fill_q[0], fill_in};
    end
  end

  assign sm_enable = sm_enable_q;

endmodule
