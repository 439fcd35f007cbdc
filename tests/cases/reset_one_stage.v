// Reset synchronizer with one retiming flop

module reset_one_stage (
  input  clk,
  input  rst_n,
  input  d,
  output q0,
  output q1
);

  wire high;
  wire stage0;
  wire stage1;
  wire retimed;
  wire reset;

  TIEHIx1_ASAP7_75t_L u_high (.H(high));

  DFFASRHQNx1_ASAP7_75t_L u_sync0 (.CLK(clk), .D(high), .QN(stage0), .RESETN(rst_n), .SETN(high));
  DFFASRHQNx1_ASAP7_75t_L u_sync1 (.CLK(clk), .D(stage0), .QN(stage1), .RESETN(rst_n), .SETN(high));

  // only one plain flop between the synchronizer and the logic
  DFFHQNx1_ASAP7_75t_L u_retime (.CLK(clk), .D(stage1), .QN(retimed));
  AND2x2_ASAP7_75t_L u_gate (.A(retimed), .B(d), .Y(reset));
  DFFHQNx1_ASAP7_75t_L u_logic0 (.CLK(clk), .D(reset), .QN(q0));
  DFFHQNx1_ASAP7_75t_L u_logic1 (.CLK(clk), .D(reset), .QN(q1));

endmodule
