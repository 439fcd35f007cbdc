// Table memory model
module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] mem [256];

  // Overwrite plainly and read the old word
  always @(posedge clk) begin
    if (ce_in) begin
      assert ((^{addr_in, we_in}) !== 1'bx)
        else $error("fakeram7_256x32: unknown address or write enable while enabled");
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
